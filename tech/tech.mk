TECH_DIR ?= build/tech
PYTHON ?= python3
TECH_FILES := $(addprefix $(TECH_DIR)/,cells.tcl dont_use.txt synth_dont_use.txt tracks.tcl \
	rc_nominal.tcl rc_corners.tcl rc_slow.tcl rc_fast.tcl rc_summary.tsv layers_lane.tcl layers_top.tcl \
	rc_lane_nominal.tcl rc_top_nominal.tcl rc_summary_lane.tsv rc_summary_top.tsv)

.PHONY: tech
tech: $(TECH_FILES)

$(TECH_FILES) &: tech/make_tech.py
	$(PYTHON) tech/make_tech.py --out $(TECH_DIR)

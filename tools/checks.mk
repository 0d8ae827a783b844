# OWN CHECKS
POPPY ?= poppy
LAYPNR ?= laypnr
CHECKS_DIR ?= build/checks
CHECK_THREADS ?= 4
CELL_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
SRAM_DIR_CHECKS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
CHECK_LIBERTY := $(CELL_LIB_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)
CELL_MODELS := $(CELL_LIB_DIR)/verilog/sg13g2_udp.v $(CELL_LIB_DIR)/verilog/sg13g2_stdcell.v \
	$(SRAM_DIR_CHECKS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_DIR_CHECKS)/verilog/$(SRAM).v
ROUTER_RUN := $(LAYPNR) -threads $(CHECK_THREADS) -no_splash -exit

.PHONY: checks
checks: check-scan check-control-x check-flat-timing check-rc check-stage-slack

# SCAN SHIFT
# Both levels shift through the placed netlists with stitched chains, the top with the lane's
# netlist in each of its four places.
SCAN_SIMULATE := $(POPPY) sim --top scan_tb --threads $(CHECK_THREADS) -nospecify +notimingchecks -f
SCAN_LANE_NETLIST ?= build/lane/5_stitch.v
SCAN_TOP_NETLIST ?= build/top/5_stitch.v
SCAN_COMMON = --simulate "$(SCAN_SIMULATE)" $(addprefix --liberty ,$(CHECK_LIBERTY)) $(addprefix --model ,$(CELL_MODELS))
SCAN_LANE = $(PYTHON) scripts/scan_shift.py --top sst_lane --chains 8 --clock core_clk=0-7 $(SCAN_COMMON)
SCAN_TOP = $(PYTHON) scripts/scan_shift.py --top sst_top --chains 36 --clock core_clk=0-34 --clock ring_clk=35 $(SCAN_COMMON)

.PHONY: check-scan check-scan-lane check-scan-top
check-scan: check-scan-lane check-scan-top
check-scan-lane:
	$(SCAN_LANE) $(SCAN_LANE_NETLIST) --work $(CHECKS_DIR)/scan_lane
check-scan-top:
	$(SCAN_TOP) $(SCAN_TOP_NETLIST) --block $(SCAN_LANE_NETLIST) --work $(CHECKS_DIR)/scan_top

# CONTROL OUTPUTS AFTER RESET
# Four-state runs from unknown registers, on the RTL and on the synthesized netlists.
CONTROL_X_SIMULATE := $(POPPY) sim --top control_x_tb --threads $(CHECK_THREADS) -nospecify +notimingchecks -f
CONTROL_X = $(PYTHON) scripts/control_x.py --simulate "$(CONTROL_X_SIMULATE)" $(addprefix --model ,$(CELL_MODELS))

.PHONY: check-control-x check-control-x-rtl check-control-x-synth check-control-x-final
check-control-x: check-control-x-rtl check-control-x-synth check-control-x-final
check-control-x-rtl:
	$(CONTROL_X) --design designs/sst_top.json --work $(CHECKS_DIR)/control_x_rtl
check-control-x-synth:
	$(CONTROL_X) --netlist $(SYNTH_DIR)/sst_top/sst_top.v --netlist $(SYNTH_DIR)/sst_lane/sst_lane.v \
		--work $(CHECKS_DIR)/control_x_synth
check-control-x-final:
	$(CONTROL_X) --netlist build/top/final.v --netlist build/lane/final.v --work $(CHECKS_DIR)/control_x_final

# FLAT TIMING
# Each level's parasitics at each corner are sign-off's own where its run has left them, else the
# flow's extraction, which uses the same rules.
SIGNOFF_OUT_LANE ?= build/signoff/sst_lane
SIGNOFF_OUT_TOP ?= build/signoff/sst_top
corner_spef = $(firstword $(wildcard $(1)/parasitics/$(2).spef) $(3))
FLAT_SDC ?= constraints/sst_top.sdc
FLAT_TOP ?= top
FLAT_ENV = LANE_NETLIST=build/lane/final.v TOP_NETLIST=build/$(FLAT_TOP)/final.v SDC=$(FLAT_SDC) \
	LANE_SPEF_SLOW=$(call corner_spef,$(SIGNOFF_OUT_LANE),slow_1p08V_125C,build/lane/final.spef) \
	LANE_SPEF_FAST=$(call corner_spef,$(SIGNOFF_OUT_LANE),fast_1p32V_m40C,build/lane/final.spef) \
	TOP_SPEF_SLOW=$(call corner_spef,$(SIGNOFF_OUT_TOP),slow_1p08V_125C,build/$(FLAT_TOP)/final.spef) \
	TOP_SPEF_FAST=$(call corner_spef,$(SIGNOFF_OUT_TOP),fast_1p32V_m40C,build/$(FLAT_TOP)/final.spef)
FLAT_DIR ?= $(CHECKS_DIR)/flat_timing

.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(FLAT_DIR)
	$(FLAT_ENV) SIGNOFF_MODE=func OUT_DIR=$(FLAT_DIR) $(ROUTER_RUN) -log $(FLAT_DIR)/func.log scripts/flat_timing.tcl
	$(FLAT_ENV) SIGNOFF_MODE=shift OUT_DIR=$(FLAT_DIR) $(ROUTER_RUN) -log $(FLAT_DIR)/shift.log scripts/flat_timing.tcl

# PRE-ROUTE RC AGAINST EXTRACTION
# The estimate prices the routed design's own global routes with the level's per-layer RC, so it
# differs from the extraction by the RC model and by the layers and lengths that global routing
# chose. RC_INPUT_DIR holds each level's final database and SPEF.
RC_INPUT_DIR ?= build
.PHONY: check-rc check-rc-lane check-rc-top
check-rc: check-rc-lane check-rc-top
check-rc-lane check-rc-top: check-rc-%:
	@mkdir -p $(CHECKS_DIR)/rc_$*
	LEVEL=$* BUILD_DIR=$(RC_INPUT_DIR)/$* TECH_DIR=$(TECH_DIR) SDC=constraints/sst_$*.sdc OUT_DIR=$(CHECKS_DIR)/rc_$* \
		$(ROUTER_RUN) -log $(CHECKS_DIR)/rc_$*/estimate.log scripts/rc_estimate.tcl
	$(PYTHON) scripts/rc_correlation.py --level $* --tech $(TECH_DIR) --estimate $(CHECKS_DIR)/rc_$*/estimate.spef \
		--extracted $(RC_INPUT_DIR)/$*/final.spef --lengths $(CHECKS_DIR)/rc_$*/lengths.tsv \
		--table $(CHECKS_DIR)/rc_$*/table.rst

# STAGE SLACK AGAINST SIGN-OFF
.PHONY: check-stage-slack check-stage-slack-lane check-stage-slack-top
check-stage-slack: check-stage-slack-lane check-stage-slack-top
check-stage-slack-lane:
	$(PYTHON) scripts/stage_slack.py --level lane --netlist $(LANE_NETLIST) --sdc $(LANE_SDC) --tech $(TECH_DIR) \
		--report $(SIGNOFF_OUT_LANE)/report.json --router "$(ROUTER_RUN)" --work $(CHECKS_DIR)/stage_lane
check-stage-slack-top:
	$(PYTHON) scripts/stage_slack.py --level top --netlist $(TOP_NETLIST) --sdc $(TOP_SDC) --tech $(TECH_DIR) \
		--report $(SIGNOFF_OUT_TOP)/report.json --router "$(ROUTER_RUN)" --work $(CHECKS_DIR)/stage_top

# CHECKS ON BAD INPUTS
# Each check must fail on an input with one known fault, and say why: $(1) is what its output
# must contain, $(2) the command.
BROKEN_DIR := $(CHECKS_DIR)/broken
BREAK_CHAIN = $(PYTHON) tests/cases/break_chain.py $(addprefix --liberty ,$(CHECK_LIBERTY))
SPARE_NAME = $(PYTHON) tests/cases/spare_name.py $(addprefix --liberty ,$(CHECK_LIBERTY))

define expect_fault
	@echo "expecting a failure with '$(1)'"
	@$(2) >$(BROKEN_DIR)/last.log 2>&1; status=$$?; grep -E -v '^(read|wrote) ' $(BROKEN_DIR)/last.log | tail -n 14; \
	  test $$status -ne 0 && grep -E -q -- '$(1)' $(BROKEN_DIR)/last.log
endef

.PHONY: checks-fail-on-faults
checks-fail-on-faults:
	@mkdir -p $(BROKEN_DIR)
	$(BREAK_CHAIN) $(SCAN_LANE_NETLIST) $(BROKEN_DIR)/lane_swapped.v --top sst_lane --swap 2 5
	$(call expect_fault,shift chain 2: .* wrong,$(SCAN_LANE) $(BROKEN_DIR)/lane_swapped.v --work $(BROKEN_DIR)/scan_swapped)
	$(BREAK_CHAIN) $(SCAN_LANE_NETLIST) $(BROKEN_DIR)/lane_cut.v --top sst_lane --cut 3 200
	$(call expect_fault,shift chain 3: .* wrong,$(SCAN_LANE) $(BROKEN_DIR)/lane_cut.v --work $(BROKEN_DIR)/scan_cut)
	$(BREAK_CHAIN) $(SCAN_TOP_NETLIST) $(BROKEN_DIR)/top_swapped.v --top sst_top --swap 33 34
	$(call expect_fault,shift chain 33: .* wrong,$(SCAN_TOP) $(BROKEN_DIR)/top_swapped.v --block $(SCAN_LANE_NETLIST) \
		--work $(BROKEN_DIR)/scan_top_swapped)
	$(SPARE_NAME) $(SCAN_LANE_NETLIST) $(BROKEN_DIR)/lane_spare_name.v --top sst_lane --flop 3 200 --off-chain
	$(call expect_fault,spare spare_flop_[0-9]+: D is not on a tie cell,$(SCAN_LANE) $(BROKEN_DIR)/lane_spare_name.v \
		--work $(BROKEN_DIR)/scan_spare_name)
	$(SPARE_NAME) $(SCAN_TOP_NETLIST) $(BROKEN_DIR)/top_spare_name.v --top sst_top --flop 33 5
	$(call expect_fault,spare spare_flop_[0-9]+ is on chain 33,$(SCAN_TOP) $(BROKEN_DIR)/top_spare_name.v \
		--block $(SCAN_LANE_NETLIST) --work $(BROKEN_DIR)/scan_top_spare_name)
	$(call expect_fault,unknown fe_slot,$(CONTROL_X) --design designs/sst_top.json --patch tests/cases/unreset_phase.patch \
		--work $(BROKEN_DIR)/control_x_phase)
	$(call expect_fault,unknown fe_code,$(CONTROL_X) --design designs/sst_top.json --patch tests/cases/unreset_integral.patch \
		--work $(BROKEN_DIR)/control_x_integral)
	$(call expect_fault,func +setup slow worst +-,$(MAKE) --no-print-directory check-flat-timing \
		FLAT_SDC=tests/cases/flat_timing_tight.sdc FLAT_DIR=$(BROKEN_DIR)/flat_timing)
	$(PYTHON) tests/cases/scale_spef.py build/lane/final.spef $(BROKEN_DIR)/lane_scaled.spef --cap 1.15
	LEVEL=lane BUILD_DIR=build/lane TECH_DIR=$(TECH_DIR) SDC=$(LANE_SDC) OUT_DIR=$(BROKEN_DIR)/rc_lane \
		$(ROUTER_RUN) -log $(BROKEN_DIR)/rc_estimate.log scripts/rc_estimate.tcl >/dev/null
	$(call expect_fault,wire capacitance .*FAIL,$(PYTHON) scripts/rc_correlation.py --level lane \
		--estimate $(BROKEN_DIR)/lane_scaled.spef --extracted build/lane/final.spef \
		--lengths $(BROKEN_DIR)/rc_lane/lengths.tsv --table $(BROKEN_DIR)/rc_scaled.rst)
	$(PYTHON) tests/cases/scale_layer_rc.py $(TECH_DIR) $(BROKEN_DIR)/tech_metal4 --layer Metal4 --cap 1.2
	LEVEL=lane BUILD_DIR=build/lane TECH_DIR=$(BROKEN_DIR)/tech_metal4 SDC=$(LANE_SDC) OUT_DIR=$(BROKEN_DIR)/rc_metal4 \
		$(ROUTER_RUN) -log $(BROKEN_DIR)/rc_metal4.log scripts/rc_estimate.tcl >/dev/null
	$(call expect_fault,FAIL signal Metal4: capacitance,$(PYTHON) scripts/rc_correlation.py --level lane \
		--tech $(BROKEN_DIR)/tech_metal4 --estimate $(BROKEN_DIR)/rc_metal4/estimate.spef \
		--extracted build/lane/final.spef --lengths $(BROKEN_DIR)/rc_metal4/lengths.tsv --table $(BROKEN_DIR)/rc_metal4.rst)
	$(call expect_fault,^final .*FAIL,$(PYTHON) scripts/stage_slack.py --level lane --netlist $(LANE_NETLIST) \
		--sdc $(LANE_SDC) --tech $(TECH_DIR) --report tests/cases/signoff_low.json --router "$(ROUTER_RUN)" \
		--work $(BROKEN_DIR)/stage_lane)

# TAKEN SPARES
# Copies of the routed top in which spare_nand2_0 drives a load, as a taken spare would, and is
# listed as taken. That copy passes both checks. Each further run must fail on exactly one fault: a
# used spare left off the list, a free spare moved off its tie, a listed name that is no spare, or
# a listed spare that is still free.
SPARE_TAKE = $(PYTHON) tests/cases/spare_take.py --top sst_top $(addprefix --liberty ,$(CHECK_LIBERTY))
SPARE_NETLIST ?= build/top/final.v
SPARE_DEF ?= build/top/final.def
FLOORPLAN_TOP = $(PYTHON) scripts/check_floorplan.py top --start build/top/2_scan.def

.PHONY: check-spare-faults
checks-fail-on-faults: check-spare-faults
check-spare-faults:
	@mkdir -p $(BROKEN_DIR)
	$(SPARE_TAKE) $(SPARE_NETLIST) $(BROKEN_DIR)/top_taken.v --load spare_nand2_0
	$(SPARE_TAKE) $(SPARE_NETLIST) $(BROKEN_DIR)/top_unlisted.v --load spare_nand2_0 --load spare_nor2_0
	$(SPARE_TAKE) $(SPARE_NETLIST) $(BROKEN_DIR)/top_untied.v --load spare_nand2_0 --untie spare_inv_0
	$(SPARE_TAKE) $(SPARE_DEF) $(BROKEN_DIR)/top_taken.def --netlist $(SPARE_NETLIST) --load spare_nand2_0
	$(SPARE_TAKE) $(SPARE_DEF) $(BROKEN_DIR)/top_unlisted.def --netlist $(SPARE_NETLIST) --load spare_nand2_0 \
		--load spare_nor2_0
	$(SPARE_TAKE) $(SPARE_DEF) $(BROKEN_DIR)/top_untied.def --netlist $(SPARE_NETLIST) --load spare_nand2_0 \
		--untie spare_inv_0
	printf 'spare_nand2_0\n' >$(BROKEN_DIR)/taken.txt
	printf 'spare_nand2_0\nspare_nand2_30\n' >$(BROKEN_DIR)/taken_unknown.txt
	printf 'spare_nand2_0\nspare_buf_0\n' >$(BROKEN_DIR)/taken_free.txt
	$(SCAN_TOP) $(BROKEN_DIR)/top_taken.v --block $(SCAN_LANE_NETLIST) --taken $(BROKEN_DIR)/taken.txt \
		--work $(BROKEN_DIR)/scan_taken >$(BROKEN_DIR)/scan_taken.log
	$(FLOORPLAN_TOP) --placed $(BROKEN_DIR)/top_taken.def --taken $(BROKEN_DIR)/taken.txt >$(BROKEN_DIR)/floorplan_taken.log
	$(call expect_fault,spare spare_nor2_0: Y drives a load \(not on the taken list\),$(SCAN_TOP) \
		$(BROKEN_DIR)/top_unlisted.v --block $(SCAN_LANE_NETLIST) --taken $(BROKEN_DIR)/taken.txt \
		--work $(BROKEN_DIR)/scan_unlisted)
	$(call expect_fault,spare spare_inv_0: A is not on a tie cell,$(SCAN_TOP) $(BROKEN_DIR)/top_untied.v \
		--block $(SCAN_LANE_NETLIST) --taken $(BROKEN_DIR)/taken.txt --work $(BROKEN_DIR)/scan_untied)
	$(call expect_fault,taken spare spare_nand2_30 is not a spare,$(SCAN_TOP) $(BROKEN_DIR)/top_taken.v \
		--block $(SCAN_LANE_NETLIST) --taken $(BROKEN_DIR)/taken_unknown.txt --work $(BROKEN_DIR)/scan_unknown)
	$(call expect_fault,taken spare spare_buf_0 is still free,$(SCAN_TOP) $(BROKEN_DIR)/top_taken.v \
		--block $(SCAN_LANE_NETLIST) --taken $(BROKEN_DIR)/taken_free.txt --work $(BROKEN_DIR)/scan_free)
	$(call expect_fault,spare spare_nor2_0: Y drives a load \(not on the taken list\),$(FLOORPLAN_TOP) \
		--placed $(BROKEN_DIR)/top_unlisted.def --taken $(BROKEN_DIR)/taken.txt)
	$(call expect_fault,spare spare_inv_0: A is not on a tie cell,$(FLOORPLAN_TOP) \
		--placed $(BROKEN_DIR)/top_untied.def --taken $(BROKEN_DIR)/taken.txt)
	$(call expect_fault,taken spare spare_nand2_30 is not a spare,$(FLOORPLAN_TOP) \
		--placed $(BROKEN_DIR)/top_taken.def --taken $(BROKEN_DIR)/taken_unknown.txt)
	$(call expect_fault,taken spare spare_buf_0 is still free,$(FLOORPLAN_TOP) \
		--placed $(BROKEN_DIR)/top_taken.def --taken $(BROKEN_DIR)/taken_free.txt)

# RELEASE 1.1 TOP
# The own checks again on the ECO'd top: scan shift through its final netlist, whose chains now
# hold the new registers, the four-state runs on the patched RTL and netlists, flat timing with its
# sign-off parasitics, and the ECO stage's slack against its sign-off run.
SIGNOFF_OUT_ECO ?= build/signoff/sst_top_eco
ECO_TOP_NETLIST ?= build/synth/sst_top_eco/sst_top.v

.PHONY: checks-eco check-scan-eco check-control-x-eco check-flat-timing-eco check-stage-slack-eco
checks-eco: check-scan-eco check-control-x-eco check-flat-timing-eco check-stage-slack-eco
check-scan-eco:
	$(SCAN_TOP) build/top_eco/final.v --block $(SCAN_LANE_NETLIST) --work $(CHECKS_DIR)/scan_top_eco
check-control-x-eco:
	$(CONTROL_X) --design designs/sst_top_eco.json --work $(CHECKS_DIR)/control_x_rtl_eco
	$(CONTROL_X) --netlist $(ECO_TOP_NETLIST) --netlist $(SYNTH_DIR)/sst_lane/sst_lane.v \
		--work $(CHECKS_DIR)/control_x_synth_eco
	$(CONTROL_X) --netlist build/top_eco/final.v --netlist build/lane/final.v --work $(CHECKS_DIR)/control_x_final_eco
check-flat-timing-eco:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=top_eco SIGNOFF_OUT_TOP=$(SIGNOFF_OUT_ECO) \
		FLAT_DIR=$(CHECKS_DIR)/flat_timing_eco
check-stage-slack-eco:
	$(PYTHON) scripts/stage_slack.py --level top --build-dir build/top_eco --stages 12_patch,final \
		--margin 12_patch=0.0 --netlist $(ECO_TOP_NETLIST) --sdc $(TOP_SDC) --tech $(TECH_DIR) \
		--report $(SIGNOFF_OUT_ECO)/report.json --router "$(ROUTER_RUN)" --work $(CHECKS_DIR)/stage_top_eco

# RELEASE 1.3 TOP
# The own checks again on the metal-only ECO top: scan shift through its final netlist with the
# taken spares judged as functional cells, the floorplan check on its routed DEF against the base
# top's start, the four-state runs on the patched RTL and netlists, flat timing with its sign-off
# parasitics, the metal stage's slack against its sign-off run, and the write latency on the
# patched RTL.
SIGNOFF_OUT_METAL ?= build/signoff/sst_top_metal
METAL_TAKEN := build/top_metal/spares_taken.txt

.PHONY: checks-metal check-scan-metal check-floorplan-metal check-control-x-metal check-flat-timing-metal \
	check-stage-slack-metal check-latency-metal
checks-metal: check-scan-metal check-floorplan-metal check-control-x-metal check-flat-timing-metal \
	check-stage-slack-metal check-latency-metal
check-scan-metal:
	$(SCAN_TOP) build/top_metal/final.v --block $(SCAN_LANE_NETLIST) --taken $(METAL_TAKEN) \
		--work $(CHECKS_DIR)/scan_top_metal
check-floorplan-metal:
	$(PYTHON) scripts/check_floorplan.py top --start build/top/2_scan.def --placed build/top_metal/final.def \
		--taken $(METAL_TAKEN)
check-control-x-metal:
	$(CONTROL_X) --design designs/sst_top_eco.json --work $(CHECKS_DIR)/control_x_rtl_metal
	$(CONTROL_X) --netlist $(ECO_TOP_NETLIST) --netlist $(SYNTH_DIR)/sst_lane/sst_lane.v \
		--work $(CHECKS_DIR)/control_x_synth_metal
	$(CONTROL_X) --netlist build/top_metal/final.v --netlist build/lane/final.v --work $(CHECKS_DIR)/control_x_final_metal
check-flat-timing-metal:
	$(MAKE) --no-print-directory check-flat-timing FLAT_TOP=top_metal SIGNOFF_OUT_TOP=$(SIGNOFF_OUT_METAL) \
		FLAT_DIR=$(CHECKS_DIR)/flat_timing_metal
check-stage-slack-metal:
	$(PYTHON) scripts/stage_slack.py --level top --build-dir build/top_metal --stages 12_metal,final \
		--margin 12_metal=0.0 --netlist $(ECO_TOP_NETLIST) --sdc $(TOP_SDC) --tech $(TECH_DIR) \
		--report $(SIGNOFF_OUT_METAL)/report.json --router "$(ROUTER_RUN)" --work $(CHECKS_DIR)/stage_top_metal
check-latency-metal:
	RTL_DIR=build/eco/src/rtl LATENCY_WORK=build/latency_metal scripts/run_latency.sh

# RESET TREES
# Depth, cells, fanout, slew and recovery and removal slack of each reset tree, with sign-off's
# parasitics of each corner. A report for the run record, not a check.
.PHONY: report-reset-trees
report-reset-trees:
	@mkdir -p $(CHECKS_DIR)/reset_trees
	for level in lane top; do \
	  for pair in slow:slow_1p08V_125C fast:fast_1p32V_m40C; do \
	    corner=$${pair%%:*}; \
	    LEVEL=$$level CORNER=$$corner NETLIST=build/$$level/final.v SDC=constraints/sst_$$level.sdc SIGNOFF_MODE=func \
	      SPEF=build/signoff/sst_$$level/parasitics/$${pair#*:}.spef LANE_LIB=build/lane/sst_lane_$$corner.lib \
	      $(ROUTER_RUN) -log $(CHECKS_DIR)/reset_trees/$${level}_$$corner.log scripts/reset_trees.tcl >/dev/null || exit 1; \
	  done; \
	done
	grep -h "^reset tree" $(CHECKS_DIR)/reset_trees/*.log

# PATHS THROUGH THE TAKEN SPARES
# Worst setup and hold slack through the spares that the metal-only change took, on the flat design
# with sign-off's parasitics. A report for the run record, not a check.
.PHONY: report-spare-slack
report-spare-slack:
	@mkdir -p $(CHECKS_DIR)/spare_slack
	$(MAKE) --no-print-directory FLAT_TOP=top_metal SIGNOFF_OUT_TOP=$(SIGNOFF_OUT_METAL) spare-slack-run
spare-slack-run:
	$(FLAT_ENV) SIGNOFF_MODE=func TAKEN=$(METAL_TAKEN) $(ROUTER_RUN) -log $(CHECKS_DIR)/spare_slack/func.log \
		scripts/spare_slack.tcl

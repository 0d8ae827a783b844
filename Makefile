SHELL := /bin/bash
.DEFAULT_GOAL := all

include tech/tech.mk
include tools/tools.mk
include tools/pnr.mk
include flow/views.mk
include tools/checks.mk

SIGNOFF ?= signoff
PYTHON ?= python3
SO_DIR := build/signoff-runs

# MODEL AND CASES
# The vectors in tests/cases are generated and committed. This target writes
# them again and fails when they differ from what is committed.
.PHONY: cases
cases:
	$(PYTHON) tests/cases/gen_cases.py
	git diff --exit-code -- tests/cases

# ECO SOURCES
# A functional ECO on a routed top takes its RTL, model and testbench changes as patches in eco/,
# applied to a copy of the frozen sources under build/eco/src. The patched generator then writes
# the copy's case files again. With no patch in eco/ the copy equals the sources.
ECO_SRC := build/eco/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_INPUTS := $(ECO_PATCHES) $(sort $(wildcard rtl/*.sv tb/*.sv model/*.py tests/cases/faults/*) $(filter-out %/faults,$(wildcard tests/cases/*)))

$(eval $(call stamped,build/eco/sources,$(ECO_INPUTS),\
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests && cp -r rtl tb model $(ECO_SRC)/ && cp -r tests/cases $(ECO_SRC)/tests/ && \
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SRC) <$$$$patch || exit 1; done && \
	$(PYTHON) $(ECO_SRC)/tests/cases/gen_cases.py >build/eco/cases.log && date >$$@))

.PHONY: eco-sources
eco-sources: build/eco/sources

# THE PATCH
# Registers whose next state differs between the two netlists, proved by an SMT solver, and the
# patched netlist's cones for them, as edits to the routed top. The script also writes the [frozen]
# table for the ECO's own sign-off configuration.
KIT_SLOW_LIB = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(eval $(call stamped,build/top_eco/patch.tcl,scripts/eco_patch.py build/synth/sst_top/sst_top.v \
	  build/synth/sst_top_eco/sst_top.v build/top/final.def build/lane/sst_lane.lef $(KIT_SLOW_LIB),\
	$(PYTHON) scripts/eco_patch.py --old build/synth/sst_top/sst_top.v --new build/synth/sst_top_eco/sst_top.v \
	  --routed build/top/final.def --liberty $(KIT_SLOW_LIB) --block-lef build/lane/sst_lane.lef \
	  --tcl $$@ --summary build/top_eco/patch.json --frozen build/top_eco/frozen.toml))

# THE METAL-ONLY PATCH
# The same changed registers, each rectified at one point of its routed cone by spare gates
# (scripts/eco_metal.py). The script writes the edits, the list of taken spares and the [frozen]
# table of the change's sign-off configuration, which is committed as METAL_FROZEN and must match.
METAL_FROZEN ?= signoff/sst_top_metal.frozen.toml
KIT_CELL_LEF = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

$(eval $(call stamped,build/top_metal/patch.tcl,scripts/eco_metal.py scripts/eco_patch.py build/synth/sst_top/sst_top.v \
	  build/synth/sst_top_eco/sst_top.v build/top/final.def build/lane/sst_lane.lef $(KIT_SLOW_LIB) $(KIT_CELL_LEF) $(TOP_SDC),\
	$(PYTHON) scripts/eco_metal.py --old build/synth/sst_top/sst_top.v --new build/synth/sst_top_eco/sst_top.v \
	  --routed build/top/final.def --liberty $(KIT_SLOW_LIB) --cell-lef $(KIT_CELL_LEF) --block-lef build/lane/sst_lane.lef \
	  --tcl $$@ --summary build/top_metal/patch.json --taken build/top_metal/spares_taken.txt \
	  --sdc $(TOP_SDC) --frozen build/top_metal/frozen.toml >build/top_metal/patch.log && \
	cmp -s build/top_metal/frozen.toml $(METAL_FROZEN) || { \
	  echo "$(METAL_FROZEN) differs from build/top_metal/frozen.toml (written by the patch)"; rm -f $$@; exit 1; }))

.PHONY: top-metal-edits
top-metal-edits: build/top_metal/patch.tcl

# FUNCTION
.PHONY: bench bench-lane mutants
bench:
	$(SIGNOFF) run signoff/sst_top.toml --only lock,design,bench,coverage --out $(SO_DIR)/top-bench
bench-lane:
	$(SIGNOFF) run signoff/sst_lane.toml --only lock,design,bench,coverage --out $(SO_DIR)/lane-bench
mutants:
	$(SIGNOFF) run signoff/sst_top.toml --only mutants --out $(SO_DIR)/top-mutants
	$(SIGNOFF) run signoff/sst_lane.toml --only mutants --out $(SO_DIR)/lane-mutants

# PLACED DESIGN CHECKS
.PHONY: check-lane-floorplan check-top-floorplan early
check-lane-floorplan: build/lane/5_stitch.odb
	$(PYTHON) scripts/check_floorplan.py lane --start build/lane/2_scan.def --placed build/lane/5_stitch.def
check-top-floorplan: build/top/5_stitch.odb
	$(PYTHON) scripts/check_floorplan.py top --start build/top/2_scan.def --placed build/top/5_stitch.def
early: build/lane/5_stitch.odb build/synth/sst_top/sst_top.v
	$(SIGNOFF) run signoff/sst_lane.toml --early build/lane/5_stitch.def --out $(SO_DIR)/lane-early
	$(SIGNOFF) run signoff/sst_top.toml --early build/synth/sst_top/sst_top.v --out $(SO_DIR)/top-early

# CI
# The landing checks: lock, design, bench, coverage and mutants at both
# levels, the lane through global placement with its checks, equivalence of
# that netlist, and the early constraint checks of both levels.
.PHONY: ci
ci:
	$(MAKE) bench bench-lane
	$(MAKE) lane-place check-lane-floorplan
	$(MAKE) equiv-placed-lane
	$(MAKE) early
	$(MAKE) mutants

.PHONY: all
all: views

# HAND-OFF VIEWS
# The top is synthesized and laid out against the routed lane's abstract and
# slow view, so the lane is finished first.
LANE_VIEWS_FOR_TOP := LANE_LIB=build/lane/sst_lane_slow.lib LANE_LEF=build/lane/sst_lane.lef

.PHONY: views
views:
	$(MAKE) lane-outputs
	$(MAKE) $(LANE_VIEWS_FOR_TOP) top-outputs

# SIGN-OFF
# Both levels from a clean checkout to GDS, then the sign-off command on each, the lane first
# because the top needs its pass, then the own checks. A failing step does not stop the later
# ones, and the target fails at the end.
.PHONY: signoff
signoff: views
	status=0; \
	$(MAKE) lane-power-sources || status=1; \
	$(SIGNOFF) run signoff/sst_lane.toml || status=1; \
	$(SIGNOFF) run signoff/sst_top.toml || status=1; \
	$(MAKE) -k -j 3 checks check-latency || status=1; \
	exit $$status

# The release bars, on both levels.
.PHONY: release
release:
	status=0; \
	$(SIGNOFF) run signoff/sst_lane.toml --release --out $(SO_DIR)/release-lane || status=1; \
	$(SIGNOFF) run signoff/sst_top.toml --release --out $(SO_DIR)/release-top || status=1; \
	exit $$status

# Worst slack per launch and capture clock of the top, from its last sign-off run.
.PHONY: clock-groups
clock-groups:
	$(PYTHON) scripts/clock_groups.py --run build/signoff/sst_top \
		$(foreach lane,0 1 2 3,--block-clock u_lane$(lane)=core_clk)

# STRICT ANTENNA
# The kit's antenna deck read strictly over the top's merged GDS, lanes and
# SRAMs included, since nets that cross a lane's edge are joined to their
# diodes only on the higher metals.
ANTENNA_DIR := $(CHECKS_DIR)/antenna

.PHONY: check-antenna check-antenna-fault
check-antenna:
	$(PYTHON) scripts/strict_antenna.py --gds build/top/final.gds --top sst_top --out $(ANTENNA_DIR)/top
check-antenna-fault:
	@mkdir -p $(ANTENNA_DIR) $(BROKEN_DIR)
	$(PYTHON) scripts/antenna_bad_gds.py $(ANTENNA_DIR)/bad.gds
	$(call expect_fault,STRICT ANTENNA FAIL,$(PYTHON) scripts/strict_antenna.py --gds $(ANTENNA_DIR)/bad.gds \
		--top ANTENNA_BAD --out $(ANTENNA_DIR)/bad)
checks: check-antenna check-sdc
checks-fail-on-faults: check-antenna-fault check-sdc-fault

.PHONY: check-antenna-eco
check-antenna-eco:
	$(PYTHON) scripts/strict_antenna.py --gds build/top_eco/final.gds --top sst_top --out $(ANTENNA_DIR)/top_eco
checks-eco: check-antenna-eco check-sdc-top_eco

.PHONY: check-antenna-metal
check-antenna-metal:
	$(PYTHON) scripts/strict_antenna.py --gds build/top_metal/final.gds --top sst_top --out $(ANTENNA_DIR)/top_metal
checks-metal: check-antenna-metal check-sdc-top_metal

# HIERARCHICAL DRC
# The kit's full deck, extra rules included, run hierarchically. No sign-off run reads the extra
# rules inside a lane: the lane's own run leaves them out over 10,000 cells, and the top's counts
# no marker inside a lane.
# One thread: on 4 threads the deck crashed once inside KLayout's threaded local processing and
# used about one core for most of its time; on one thread the release 1.3 top took 83.3 minutes
# against 78.7 on 4 (run 021's record, Hierarchical DRC).
DRC_DEEP_DIR := $(CHECKS_DIR)/drc_deep
DRC_DEEP_THREADS := 1

.PHONY: check-drc-deep check-drc-deep-lane check-drc-deep-top check-drc-deep-top-eco check-drc-deep-top-metal \
	check-drc-deep-fault
check-drc-deep: check-drc-deep-lane check-drc-deep-top
check-drc-deep-lane:
	$(PYTHON) scripts/drc_deep.py --gds build/lane/final.gds --top sst_lane --out $(DRC_DEEP_DIR)/lane --threads $(DRC_DEEP_THREADS)
check-drc-deep-top:
	$(PYTHON) scripts/drc_deep.py --gds build/top/final.gds --top sst_top --out $(DRC_DEEP_DIR)/top --threads $(DRC_DEEP_THREADS)
check-drc-deep-top-eco:
	$(PYTHON) scripts/drc_deep.py --gds build/top_eco/final.gds --top sst_top --out $(DRC_DEEP_DIR)/top_eco --threads $(DRC_DEEP_THREADS)
check-drc-deep-top-metal:
	$(PYTHON) scripts/drc_deep.py --gds build/top_metal/final.gds --top sst_top --out $(DRC_DEEP_DIR)/top_metal --threads $(DRC_DEEP_THREADS)
check-drc-deep-fault:
	@mkdir -p $(DRC_DEEP_DIR) $(BROKEN_DIR)
	$(PYTHON) scripts/drc_bad_gds.py $(DRC_DEEP_DIR)/bad.gds
	$(call expect_fault,DEEP DRC FAIL,$(PYTHON) scripts/drc_deep.py --gds $(DRC_DEEP_DIR)/bad.gds \
		--top DRC_BAD --out $(DRC_DEEP_DIR)/bad --threads $(DRC_DEEP_THREADS))
checks-fail-on-faults: check-drc-deep-fault

# LANE FEED POINTS
# The lane's ir sources in signoff/sst_lane.toml follow the top's straps.
# This writes them again from the built views and fails when they differ.
.PHONY: lane-power-sources
lane-power-sources:
	$(PYTHON) scripts/lane_power_sources.py --lef build/lane/sst_lane.lef --top-def build/top/final.def \
		>build/lane/power_sources.toml
	grep -v '^#' build/lane/power_sources.toml >build/lane/power_sources.body
	grep -F -x -f build/lane/power_sources.body signoff/sst_lane.toml | cmp -s - build/lane/power_sources.body \
		|| { echo "signoff/sst_lane.toml: the lane's feed points differ from build/lane/power_sources.toml"; exit 1; }

# LATENCY
# Event window to SRAM write, measured on the write port of each bank.
.PHONY: check-latency
check-latency:
	scripts/run_latency.sh

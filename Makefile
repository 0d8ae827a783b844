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
# The vectors in tests/cases are generated and committed; this target checks
# that the generator still writes exactly what is committed.
.PHONY: cases
cases:
	$(PYTHON) tests/cases/gen_cases.py --check

# FUNCTION
.PHONY: bench bench-lane mutants
bench:
	$(SIGNOFF) run signoff/sst_top.toml --only lock,design,bench --out $(SO_DIR)/top-bench
bench-lane:
	$(SIGNOFF) run signoff/sst_lane.toml --only lock,design,bench --out $(SO_DIR)/lane-bench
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
# The landing checks: lock, design, bench and mutants at both levels, the
# lane through global placement with its checks, equivalence of that
# netlist, and the early constraint checks of both levels.
.PHONY: ci
ci:
	$(MAKE) bench bench-lane
	$(MAKE) lane-place check-lane-floorplan
	$(MAKE) equiv-placed-lane
	$(MAKE) early
	$(MAKE) mutants

.PHONY: all
all: lane-detail-place top-detail-place pictures

# LATENCY
# Event window to SRAM write, measured on the write port of each bank.
.PHONY: check-latency
check-latency:
	scripts/run_latency.sh

# SYNTHESIS
GATESYN ?= gatesyn
EQCHECK ?= eqcheck
SYNTH_THREADS ?= 4
SYNTH_DIR ?= build/synth
TECH_DIR ?= build/tech
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))

SRAM := RM_IHPSG13_2P_256x32_c2_bm_bist
SRAM_LIB := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(SRAM)_slow_1p08V_125C.lib
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(SRAM).lef

# The hardened lane's slow view and abstract, once the lane is laid out. Without them the top
# keeps sst_lane as a black box with guessed pin times. They are taken whenever they exist, so
# that no target reached outside make views synthesizes the top again against the black box.
LANE_LIB ?= $(wildcard build/lane/sst_lane_slow.lib)
LANE_LEF ?= $(wildcard build/lane/sst_lane.lef)

SYNTH_INPUTS := tools/synth.tcl $(TECH_DIR)/cells.tcl $(TECH_DIR)/rc_slow.tcl $(RTL_FILES)

define run_synthesis
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top $(1) out $(@D) sdc constraints/$(1).sdc tech $(TECH_DIR) \
		threads $(SYNTH_THREADS) rtl "$(RTL_FILES)" macro_libs "$(2)" macro_lefs "$(3)" blackbox "$(4)" \
		resets "$(5)" \
		> $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt
endef

# A netlist is rebuilt only when the sum over its inputs' contents changes.
define synth_stamp
$(SYNTH_DIR)/$(1)/inputs.sum: FORCE $(filter build/%,$(2))
	@mkdir -p $$(@D)
	@md5sum $(2) >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call synth_stamp,sst_lane,$(SYNTH_INPUTS) constraints/sst_lane.sdc))
$(eval $(call synth_stamp,sst_top,$(SYNTH_INPUTS) constraints/sst_top.sdc $(LANE_LIB) $(LANE_LEF)))

$(SYNTH_DIR)/sst_lane/sst_lane.v: $(SYNTH_DIR)/sst_lane/inputs.sum
	$(call run_synthesis,sst_lane,$(SRAM_LIB),$(SRAM_LEF),,core_rst_n)

$(SYNTH_DIR)/sst_top/sst_top.v: $(SYNTH_DIR)/sst_top/inputs.sum
	$(call run_synthesis,sst_top,$(LANE_LIB),$(LANE_LEF),sst_lane,core_rst_n ring_rst_n)

.PHONY: synth synth-lane synth-top
synth: synth-lane synth-top
synth-lane: $(SYNTH_DIR)/sst_lane/sst_lane.v
synth-top: $(SYNTH_DIR)/sst_top/sst_top.v

# EQUIVALENCE
# eqcheck refuses paths through links, and build/ is one, so the job runs in the real folder.
.PHONY: equiv-synth-lane equiv-synth-top
equiv-synth-lane: $(SYNTH_DIR)/sst_lane/sst_lane.v
	cd $$(realpath $(SYNTH_DIR)) && $(EQCHECK) --config sst_lane.eqcheck.yaml
equiv-synth-top: $(SYNTH_DIR)/sst_top/sst_top.v
	cd $$(realpath $(SYNTH_DIR)) && $(EQCHECK) --config sst_top.eqcheck.yaml

# EQUIVALENCE OF THE PLACED LANE
# The placed netlist carries the stitched chains. The check holds scan_en at 0
# and compares everything but scan_out, which is taken off both sides.
EQ_PLACED := build/eq/placed_lane
SRAM_VERILOG_LIBS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(SRAM_LIB)

.PHONY: equiv-placed-lane
equiv-placed-lane: build/lane/5_stitch.odb
	@mkdir -p $(EQ_PLACED)/run
	$(GATESYN) ref --top sst_lane $(addprefix --lib ,$(SRAM_VERILOG_LIBS)) --remove-port scan_out \
		--findings $(EQ_PLACED)/run/reference.findings -o $(EQ_PLACED)/run/reference.v \
		$(filter-out rtl/sst_top.sv rtl/top_control.sv rtl/clkpin_loop.sv rtl/results_unit.sv rtl/ring_side.sv rtl/ring_core.sv rtl/ring_master.sv,$(RTL_FILES)) \
		> $(EQ_PLACED)/ref.log 2>&1 || { tail -n 20 $(EQ_PLACED)/ref.log; exit 1; }
	$(PYTHON) scripts/drop_ports.py build/lane/5_stitch.v $(EQ_PLACED)/run/placed.v --port scan_out
	printf '%s\n' \
		"input_paths:" \
		"  - ['run/reference.v', 'run/reference.v.boxes']" \
		"  - ['run/placed.v', 'run/reference.v.boxes']" \
		"verilog_design1_top: 'sst_lane'" \
		"verilog_design2_top: 'sst_lane'" \
		"liberty_files: ['$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib', '$(SRAM_LIB)']" \
		"mode: replace" \
		"reset: {core_rst_n: 0}" \
		"reset_cycles: 2" \
		"golden_x: dont_care" \
		"coarse_cells: true" \
		"clock: [core_clk]" \
		"constants: {scan_en: 0}" \
		"control_rule: off" \
		"hints: ['$(realpath $(SYNTH_DIR))/sst_lane/stages']" \
		"threads: $(SYNTH_THREADS)" \
		"budget_wall_s: 1800" \
		"report_json: 'run/eqcheck.json'" \
		"log_file: 'run/eqcheck.log'" > $(EQ_PLACED)/placed_lane.eqcheck.yaml
	cd $$(realpath $(EQ_PLACED)) && $(EQCHECK) --config placed_lane.eqcheck.yaml

# TOOLS PRESENT
.PHONY: tools-check
tools-check:
	@for tool in $(GATESYN) $(EQCHECK) laypnr poppy; do \
	  command -v $$tool >/dev/null || { echo "tools-check: $$tool is not installed"; exit 1; }; \
	done
	@$(GATESYN) --version | head -n 1

# RELEASE 1.1
# The patched top is synthesized from the ECO's copy of the sources against the lane's views, with
# the same script, so that its registers keep the frozen netlist's names.
ECO_RTL_FILES := $(addprefix build/eco/src/,$(RTL_FILES))
$(ECO_RTL_FILES): build/eco/sources ;

$(eval $(call synth_stamp,sst_top_eco,tools/synth.tcl $(TECH_DIR)/cells.tcl $(TECH_DIR)/rc_slow.tcl $(ECO_RTL_FILES) \
	constraints/sst_top.sdc $(LANE_LIB) $(LANE_LEF)))

$(SYNTH_DIR)/sst_top_eco/sst_top.v: $(SYNTH_DIR)/sst_top_eco/inputs.sum
	@mkdir -p $(@D)
	$(GATESYN) tools/synth.tcl top sst_top out $(@D) sdc constraints/sst_top.sdc tech $(TECH_DIR) \
		threads $(SYNTH_THREADS) rtl "$(ECO_RTL_FILES)" macro_libs "$(LANE_LIB)" macro_lefs "$(LANE_LEF)" \
		blackbox sst_lane resets "core_rst_n ring_rst_n" \
		> $(@D)/synth.log 2>&1 || { tail -n 40 $(@D)/synth.log; exit 1; }
	@cat $(@D)/counts.txt

.PHONY: synth-top-eco
synth-top-eco: $(SYNTH_DIR)/sst_top_eco/sst_top.v

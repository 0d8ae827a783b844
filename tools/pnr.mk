# PLACE AND ROUTE
PNR_THREADS ?= 4
PNR := PNR_SETTINGS=tools/pnr_settings.tcl laypnr -threads $(PNR_THREADS) -no_splash -exit
TECH_DIR ?= build/tech
LANE_NETLIST ?= build/synth/sst_lane/sst_lane.v
TOP_NETLIST ?= build/synth/sst_top/sst_top.v
LANE_SDC ?= constraints/sst_lane.sdc
TOP_SDC ?= constraints/sst_top.sdc

PNR_COMMON := flow/kit.tcl flow/outline.tcl flow/load.tcl tools/pnr_settings.tcl $(TECH_DIR)/cells.tcl $(TECH_DIR)/tracks.tcl \
	$(TECH_DIR)/rc_slow.tcl $(TECH_DIR)/rc_corners.tcl

# A stage reruns only when the sum over its inputs changes. Each .sum is rewritten only then,
# so dates from a fresh checkout or a touched file do not count.
# Every top stage reads the lane's abstract and timing views, so each of them counts them too.
STAGE_VIEWS_lane :=
STAGE_VIEWS_top = $(LANE_VIEWS)

define pnr_stage
build/$(1)/$(2).sum: FORCE $(filter build/%,$(3) $(PNR_COMMON) $(TECH_DIR)/layers_$(1).tcl $(STAGE_VIEWS_$(1)))
	@mkdir -p build/$(1)
	@md5sum $(3) $(5) $(PNR_COMMON) flow/$(1).tcl $(TECH_DIR)/layers_$(1).tcl $(STAGE_VIEWS_$(1)) >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

build/$(1)/$(2).odb: build/$(1)/$(2).sum
	LEVEL=$(1) BUILD_DIR=build/$(1) TECH_DIR=$(TECH_DIR) NETLIST=$(4) SDC=$(5) SIGNOFF_MODE=func \
	  $(PNR) -log build/$(1)/$(2).log $(lastword $(3))
endef

$(eval $(call pnr_stage,lane,1_floorplan,$(LANE_NETLIST) $(LANE_SDC) flow/pins.tcl flow/lane_floorplan.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,2_scan,build/lane/1_floorplan.odb flow/scan_swap.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,3_grid,build/lane/2_scan.odb flow/rows.tcl flow/lane_grid.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,4_global,build/lane/3_grid.odb flow/global_place.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,5_stitch,build/lane/4_global.odb flow/spares.tcl flow/scan_stitch.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,6_repair,build/lane/5_stitch.odb flow/reset_tree.tcl flow/repair_place.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,7_detail,build/lane/6_repair.odb flow/detail_place.tcl,$(LANE_NETLIST),$(LANE_SDC)))

LANE_VIEWS := build/lane/sst_lane.lef build/lane/sst_lane_slow.lib build/lane/sst_lane_fast.lib

$(eval $(call pnr_stage,top,1_floorplan,$(LANE_VIEWS) $(TOP_NETLIST) $(TOP_SDC) flow/pins.tcl flow/top_floorplan.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,2_scan,build/top/1_floorplan.odb flow/scan_swap.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,3_grid,build/top/2_scan.odb flow/rows.tcl flow/top_grid.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,4_global,build/top/3_grid.odb flow/global_place.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,5_stitch,build/top/4_global.odb flow/spares.tcl flow/scan_stitch.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,6_repair,build/top/5_stitch.odb flow/reset_tree.tcl flow/repair_place.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,7_detail,build/top/6_repair.odb flow/detail_place.tcl,$(TOP_NETLIST),$(TOP_SDC)))

.PHONY: lane-floorplan lane-place lane-detail-place top-floorplan top-place top-detail-place FORCE
lane-floorplan: build/lane/3_grid.odb
lane-place: build/lane/5_stitch.odb
lane-detail-place: build/lane/7_detail.odb
top-floorplan: build/top/3_grid.odb
top-place: build/top/5_stitch.odb
top-detail-place: build/top/7_detail.odb
FORCE:

# CLOCK TREE, ROUTING AND HAND-OFF
# A file made by a command outside the stages, stamped like a stage: $(1) the file, $(2) its inputs, $(3) the command.
define stamped
$(1).sum: FORCE $(filter build/%,$(2))
	@mkdir -p $$(@D)
	@md5sum $(2) >$$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$(1): $(1).sum
	$(3)
endef

ROUTE_COMMON := flow/clocking.tcl /opt/signoff/sdc.tcl

$(eval $(call pnr_stage,lane,8_clock,build/lane/7_detail.odb $(ROUTE_COMMON) flow/tree_repair.tcl flow/lane_clock.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,9_global,build/lane/8_clock.odb flow/clocking.tcl flow/ports.tcl flow/global_route.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,10_route,build/lane/9_global.odb flow/detail_route.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,11_eco,build/lane/10_route.odb flow/clocking.tcl flow/ports.tcl flow/eco.tcl,$(LANE_NETLIST),$(LANE_SDC)))
$(eval $(call pnr_stage,lane,final,build/lane/11_eco.odb $(ROUTE_COMMON) flow/final.tcl,$(LANE_NETLIST),$(LANE_SDC)))

$(eval $(call stamped,build/lane/sst_lane.lef,build/lane/final.odb flow/abstract.tcl $(PNR_COMMON) flow/lane.tcl,\
	LEVEL=lane BUILD_DIR=build/lane TECH_DIR=$(TECH_DIR) SDC=$(LANE_SDC) \
	  $(PNR) -log build/lane/abstract.log flow/abstract.tcl))

$(eval $(call stamped,build/top/sst_top.lef,build/top/final.odb flow/abstract.tcl $(PNR_COMMON) flow/top.tcl,\
	LEVEL=top BUILD_DIR=build/top TECH_DIR=$(TECH_DIR) SDC=$(TOP_SDC) \
	  $(PNR) -log build/top/abstract.log flow/abstract.tcl))

$(eval $(call pnr_stage,top,8_clock,build/top/7_detail.odb build/lane/clock_latency.tsv $(ROUTE_COMMON) flow/tree_repair.tcl flow/top_clock.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,9_global,build/top/8_clock.odb flow/clocking.tcl flow/ports.tcl flow/global_route.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,10_route,build/top/9_global.odb flow/detail_route.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,11_eco,build/top/10_route.odb flow/clocking.tcl flow/ports.tcl flow/eco.tcl,$(TOP_NETLIST),$(TOP_SDC)))
$(eval $(call pnr_stage,top,final,build/top/11_eco.odb $(ROUTE_COMMON) flow/final.tcl,$(TOP_NETLIST),$(TOP_SDC)))

.PHONY: lane-clock lane-route lane-final lane-abstract top-clock top-route top-final
lane-clock: build/lane/8_clock.odb
lane-route: build/lane/10_route.odb
lane-final: build/lane/final.odb
lane-abstract: build/lane/sst_lane.lef
top-clock: build/top/8_clock.odb
top-route: build/top/10_route.odb
top-final: build/top/final.odb
build/lane/clock_latency.tsv: build/lane/final.odb ;

# RELEASE 1.1 ECO
# One stage on release 1.0's routed top makes the functional change, in a folder of its own. The
# hand-off stage reads its input as 11_eco, so that name points at the ECO's database there.
ECO_PATCH := build/top_eco/patch.tcl
ECO_PNR := PNR_SETTINGS=tools/eco_settings.tcl laypnr -threads $(PNR_THREADS) -no_splash -exit

$(eval $(call stamped,build/top_eco/12_patch.odb,build/top/final.odb $(ECO_PATCH) flow/eco_patch.tcl flow/clocking.tcl \
	  flow/ports.tcl /opt/signoff/sdc.tcl $(PNR_COMMON) tools/eco_settings.tcl flow/top.tcl $(TECH_DIR)/layers_top.tcl \
	  $(LANE_VIEWS) $(TOP_SDC),\
	LEVEL=top BUILD_DIR=build/top_eco TECH_DIR=$(TECH_DIR) SDC=$(TOP_SDC) ECO_PATCH=$(ECO_PATCH) SIGNOFF_MODE=func \
	  $(ECO_PNR) -log build/top_eco/12_patch.log flow/eco_patch.tcl))

$(eval $(call stamped,build/top_eco/final.odb,build/top_eco/12_patch.odb $(ROUTE_COMMON) flow/final.tcl $(PNR_COMMON) \
	  flow/top.tcl $(TECH_DIR)/layers_top.tcl $(LANE_VIEWS) $(TOP_SDC),\
	ln -sf 12_patch.odb build/top_eco/11_eco.odb && \
	LEVEL=top BUILD_DIR=build/top_eco TECH_DIR=$(TECH_DIR) SDC=$(TOP_SDC) SIGNOFF_MODE=func \
	  $(PNR) -log build/top_eco/final.log flow/final.tcl))

$(eval $(call stamped,build/top_eco/sst_top.lef,build/top_eco/final.odb flow/abstract.tcl $(PNR_COMMON) flow/top.tcl,\
	LEVEL=top BUILD_DIR=build/top_eco TECH_DIR=$(TECH_DIR) SDC=$(TOP_SDC) \
	  $(PNR) -log build/top_eco/abstract.log flow/abstract.tcl))

.PHONY: top-eco-patch top-eco-final
top-eco-patch: build/top_eco/12_patch.odb
top-eco-final: build/top_eco/final.odb

# RELEASE 1.3 METAL-ONLY ECO
# One stage on release 1.2's routed top joins spare cells into the changed cones, in a folder of
# its own. The hand-off stage reads its input as 11_eco, so that name points at it there.
METAL_PATCH := build/top_metal/patch.tcl

$(eval $(call stamped,build/top_metal/12_metal.odb,build/top/final.odb $(METAL_PATCH) flow/eco_metal.tcl flow/clocking.tcl \
	  flow/ports.tcl /opt/signoff/sdc.tcl $(PNR_COMMON) flow/top.tcl $(TECH_DIR)/layers_top.tcl $(LANE_VIEWS) $(TOP_SDC),\
	LEVEL=top BUILD_DIR=build/top_metal TECH_DIR=$(TECH_DIR) SDC=$(TOP_SDC) ECO_PATCH=$(METAL_PATCH) SIGNOFF_MODE=func \
	  $(PNR) -log build/top_metal/12_metal.log flow/eco_metal.tcl))

$(eval $(call stamped,build/top_metal/final.odb,build/top_metal/12_metal.odb $(ROUTE_COMMON) flow/final.tcl $(PNR_COMMON) \
	  flow/top.tcl $(TECH_DIR)/layers_top.tcl $(LANE_VIEWS) $(TOP_SDC),\
	ln -sf 12_metal.odb build/top_metal/11_eco.odb && \
	LEVEL=top BUILD_DIR=build/top_metal TECH_DIR=$(TECH_DIR) SDC=$(TOP_SDC) SIGNOFF_MODE=func \
	  $(PNR) -log build/top_metal/final.log flow/final.tcl))

$(eval $(call stamped,build/top_metal/sst_top.lef,build/top_metal/final.odb flow/abstract.tcl $(PNR_COMMON) flow/top.tcl,\
	LEVEL=top BUILD_DIR=build/top_metal TECH_DIR=$(TECH_DIR) SDC=$(TOP_SDC) \
	  $(PNR) -log build/top_metal/abstract.log flow/abstract.tcl))

.PHONY: top-metal-patch top-metal-final
top-metal-patch: build/top_metal/12_metal.odb
top-metal-final: build/top_metal/final.odb

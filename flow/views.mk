# VIEWS AND PICTURES
# The views are written from the final DEF in sessions of their own. A view with bit-blasted pins
# cannot take the top netlist's bus connections, and a session with one corner loaded keeps each
# corner's clock-to-output apart.
KLAYOUT ?= klayout
OPENROAD_RUN = openroad -no_splash -threads $(PNR_THREADS) -exit
KIT_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
KIT_LEFS = $(KIT_DIR)/lef/sg13g2_tech.lef $(KIT_DIR)/lef/sg13g2_stdcell.lef
LANE_LEFS = $(KIT_LEFS) $(SRAM_DIR)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef
LANE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	$(SRAM_DIR)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds

# $(1) the level, $(2) the LEF files, $(3) the cells' GDS files
define level_outputs
build/$(1)/final.def: build/$(1)/final.odb ;

$(call stamped,build/$(1)/final.spef,build/$(1)/final.def flow/extract.tcl flow/kit.tcl flow/$(1).tcl,\
	LEVEL=$(1) DEF=build/$(1)/final.def SPEF=$$@ $(OPENROAD_RUN) flow/extract.tcl >build/$(1)/extract.log 2>&1)

$(call stamped,build/$(1)/final.gds,build/$(1)/final.def flow/stream_gds.py $(3),\
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def=build/$(1)/final.def -rd out=$$@ \
	  -rd tech=$(KIT_DIR)/sg13g2.lyt -rd lefs="$(2)" -rd cells="$(3)" >build/$(1)/stream.log 2>&1)

$(call stamped,build/$(1)/sst_$(1).png,build/$(1)/final.def flow/route_picture.tcl,\
	LEVEL=$(1) DEF=build/$(1)/final.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) \
	  flow/route_picture.tcl >build/$(1)/route_picture.log 2>&1)
endef

$(eval $(call level_outputs,lane,$(LANE_LEFS),$(LANE_CELLS)))
$(eval $(call level_outputs,top,$(KIT_LEFS) build/lane/sst_lane.lef,$(LANE_CELLS) build/lane/final.gds))

define lane_model
$(call stamped,build/lane/sst_lane_$(1).lib,build/lane/final.def build/lane/final.spef flow/lane_model.tcl flow/kit.tcl flow/lane.tcl $(LANE_SDC),\
	CORNER=$(2) DEF=build/lane/final.def SPEF=build/lane/final.spef SDC=$(LANE_SDC) SDC_CLOCK_DRIVER=0 MODEL=$$@ \
	  $(OPENROAD_RUN) flow/lane_model.tcl >build/lane/model_$(1).log 2>&1)
endef

$(eval $(call lane_model,slow,slow_1p08V_125C))
$(eval $(call lane_model,typ,typ_1p20V_25C))
$(eval $(call lane_model,fast,fast_1p32V_m40C))

define top_model
$(call stamped,build/top/sst_top_$(1).lib,build/top/final.def build/top/final.spef build/lane/sst_lane_$(1).lib flow/top_model.tcl flow/kit.tcl flow/top.tcl $(TOP_SDC),\
	CORNER=$(2) DEF=build/top/final.def SPEF=build/top/final.spef SDC=$(TOP_SDC) SDC_CLOCK_DRIVER=0 MODEL=$$@ \
	  $(OPENROAD_RUN) flow/top_model.tcl >build/top/model_$(1).log 2>&1)
endef

$(eval $(call top_model,slow,slow_1p08V_125C))
$(eval $(call top_model,typ,typ_1p20V_25C))
$(eval $(call top_model,fast,fast_1p32V_m40C))

.PHONY: lane-views lane-outputs top-outputs
lane-views: build/lane/sst_lane.lef build/lane/final.gds $(foreach corner,slow typ fast,build/lane/sst_lane_$(corner).lib)
lane-outputs: lane-views build/lane/final.spef build/lane/sst_lane.png
top-outputs: build/top/final.gds build/top/final.spef build/top/sst_top.png build/top/sst_top.lef \
	$(foreach corner,slow typ fast,build/top/sst_top_$(corner).lib)

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

build/lane/sst_lane_placed.png: build/lane/7_detail.odb flow/picture.tcl
	LEVEL=lane DEF=build/lane/7_detail.def IMAGE=$@ $(PICTURE) >build/lane/picture.log 2>&1

build/top/sst_top_placed.png: build/top/7_detail.odb flow/picture.tcl
	LEVEL=top DEF=build/top/7_detail.def IMAGE=$@ $(PICTURE) >build/top/picture.log 2>&1

.PHONY: pictures
pictures: build/lane/sst_lane_placed.png build/top/sst_top_placed.png

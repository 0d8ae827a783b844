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

# Each build folder's level settings and design name. An ECO top is laid out from the base top
# in a folder of its own: build/top_eco for a functional ECO, build/top_metal for a metal-only one.
LEVEL_lane = lane
LEVEL_top = top
LEVEL_top_eco = top
LEVEL_top_metal = top
NAME_lane = sst_lane
NAME_top = sst_top
NAME_top_eco = sst_top
NAME_top_metal = sst_top

# $(1) the build folder, $(2) the LEF files, $(3) the cells' GDS files
define level_outputs
build/$(1)/final.def: build/$(1)/final.odb ;

$(call stamped,build/$(1)/final.spef,build/$(1)/final.def flow/extract.tcl flow/kit.tcl flow/$(LEVEL_$(1)).tcl,\
	LEVEL=$(LEVEL_$(1)) DEF=build/$(1)/final.def SPEF=$$@ $(OPENROAD_RUN) flow/extract.tcl >build/$(1)/extract.log 2>&1)

$(call stamped,build/$(1)/final.gds,build/$(1)/final.def flow/stream_gds.py $(3),\
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def=build/$(1)/final.def -rd out=$$@ \
	  -rd tech=$(KIT_DIR)/sg13g2.lyt -rd lefs="$(2)" -rd cells="$(3)" >build/$(1)/stream.log 2>&1)

$(call stamped,build/$(1)/$(NAME_$(1)).png,build/$(1)/final.def flow/route_picture.tcl,\
	LEVEL=$(LEVEL_$(1)) DEF=build/$(1)/final.def IMAGE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) \
	  flow/route_picture.tcl >build/$(1)/route_picture.log 2>&1)
endef

$(eval $(call level_outputs,lane,$(LANE_LEFS),$(LANE_CELLS)))
$(eval $(call level_outputs,top,$(KIT_LEFS) build/lane/sst_lane.lef,$(LANE_CELLS) build/lane/final.gds))
$(eval $(call level_outputs,top_eco,$(KIT_LEFS) build/lane/sst_lane.lef,$(LANE_CELLS) build/lane/final.gds))
$(eval $(call level_outputs,top_metal,$(KIT_LEFS) build/lane/sst_lane.lef,$(LANE_CELLS) build/lane/final.gds))

define lane_model
$(call stamped,build/lane/sst_lane_$(1).lib,build/lane/final.def build/lane/final.spef flow/lane_model.tcl flow/kit.tcl flow/lane.tcl $(LANE_SDC),\
	CORNER=$(2) DEF=build/lane/final.def SPEF=build/lane/final.spef SDC=$(LANE_SDC) SDC_CLOCK_DRIVER=0 MODEL=$$@ \
	  $(OPENROAD_RUN) flow/lane_model.tcl >build/lane/model_$(1).log 2>&1)
endef

$(eval $(call lane_model,slow,slow_1p08V_125C))
$(eval $(call lane_model,typ,typ_1p20V_25C))
$(eval $(call lane_model,fast,fast_1p32V_m40C))

# $(1) the corner, $(2) its Liberty name, $(3) the build folder
define top_model
$(call stamped,build/$(3)/sst_top_$(1).lib,build/$(3)/final.def build/$(3)/final.spef build/lane/sst_lane_$(1).lib flow/top_model.tcl flow/kit.tcl flow/top.tcl $(TOP_SDC),\
	CORNER=$(2) DEF=build/$(3)/final.def SPEF=build/$(3)/final.spef SDC=$(TOP_SDC) SDC_CLOCK_DRIVER=0 MODEL=$$@ \
	  $(OPENROAD_RUN) flow/top_model.tcl >build/$(3)/model_$(1).log 2>&1)
endef

$(foreach folder,top top_eco top_metal,$(eval $(call top_model,slow,slow_1p08V_125C,$(folder))))
$(foreach folder,top top_eco top_metal,$(eval $(call top_model,typ,typ_1p20V_25C,$(folder))))
$(foreach folder,top top_eco top_metal,$(eval $(call top_model,fast,fast_1p32V_m40C,$(folder))))

# RC CORNERS
# One SPEF for each extraction corner, beside final.spef, which the Liberty views and the own checks read.
RCX_SPREAD_RULES = $(addprefix $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.,nom.magic.rules min.magic.rules max.magic.rules)

# $(1) the build folder, $(2) the LEF files, $(3) the RC corner
define rc_corner
$(call stamped,build/$(1)/$(NAME_$(1))_rc_$(3).spef,build/$(1)/final.def $(2) flow/extract_corners.tcl flow/kit.tcl flow/$(LEVEL_$(1)).tcl \
	  $(KIT_DIR)/rcx_patterns.rules $(RCX_SPREAD_RULES),\
	LEVEL=$(LEVEL_$(1)) RC_CORNER=$(3) DEF=build/$(1)/final.def SPEF=$$@ $(OPENROAD_RUN) flow/extract_corners.tcl >build/$(1)/extract_$(3).log 2>&1)
endef

$(foreach rc,nom min max,$(eval $(call rc_corner,lane,$(LANE_LEFS),$(rc))))
$(foreach rc,nom min max,$(eval $(call rc_corner,top,$(KIT_LEFS) build/lane/sst_lane.lef,$(rc))))
$(foreach rc,nom min max,$(eval $(call rc_corner,top_eco,$(KIT_LEFS) build/lane/sst_lane.lef,$(rc))))
$(foreach rc,nom min max,$(eval $(call rc_corner,top_metal,$(KIT_LEFS) build/lane/sst_lane.lef,$(rc))))

# WRITTEN SDC
# One file for each mode and corner, because each port delay carries that corner's clock arrival. Each
# corner's numbers come from its Liberty and its RC corner.
LIB_CORNER_slow = slow_1p08V_125C
LIB_CORNER_typ = typ_1p20V_25C
LIB_CORNER_fast = fast_1p32V_m40C
RC_CORNER_slow = max
RC_CORNER_typ = nom
RC_CORNER_fast = min
SOURCE_SDC_lane = $(LANE_SDC)
SOURCE_SDC_top = $(TOP_SDC)
SOURCE_SDC_top_eco = $(TOP_SDC)
SOURCE_SDC_top_metal = $(TOP_SDC)
SDC_MODES = func shift
SDC_CORNERS = slow typ fast

# $(1) the build folder, $(2) the mode, $(3) the corner, $(4) the block's view at that corner
define written_sdc
$(call stamped,build/$(1)/$(NAME_$(1))_$(2)_$(3).sdc,build/$(1)/final.def build/$(1)/$(NAME_$(1))_rc_$(RC_CORNER_$(3)).spef $(4) \
	  flow/write_sdc.tcl flow/routed_corner.tcl flow/kit.tcl flow/$(LEVEL_$(1)).tcl $(SOURCE_SDC_$(1)) /opt/signoff/sdc.tcl,\
	LEVEL=$(LEVEL_$(1)) MODE=$(2) CORNER=$(LIB_CORNER_$(3)) DEF=build/$(1)/final.def SPEF=build/$(1)/$(NAME_$(1))_rc_$(RC_CORNER_$(3)).spef \
	  SDC=$(SOURCE_SDC_$(1)) OUT=$$@ $(OPENROAD_RUN) flow/write_sdc.tcl >build/$(1)/sdc_$(2)_$(3).log 2>&1)
endef

$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),$(eval $(call written_sdc,lane,$(mode),$(corner),))))
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
	$(eval $(call written_sdc,top,$(mode),$(corner),build/lane/sst_lane_$(corner).lib))))
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
	$(eval $(call written_sdc,top_eco,$(mode),$(corner),build/lane/sst_lane_$(corner).lib))))
$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
	$(eval $(call written_sdc,top_metal,$(mode),$(corner),build/lane/sst_lane_$(corner).lib))))

# NETLIST
build/lane/final.v build/top/final.v build/top_eco/final.v build/top_metal/final.v: build/%/final.v: build/%/final.odb ;

# HAND-OFF
handoff_views = build/$(1)/final.v $(foreach rc,nom min max,build/$(1)/$(NAME_$(1))_rc_$(rc).spef) \
	$(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),build/$(1)/$(NAME_$(1))_$(mode)_$(corner).sdc))

.PHONY: lane-views lane-outputs top-outputs top-eco-outputs top-metal-outputs views-lane views-top
lane-views: build/lane/sst_lane.lef build/lane/final.gds $(foreach corner,slow typ fast,build/lane/sst_lane_$(corner).lib)
lane-outputs: lane-views build/lane/final.spef build/lane/sst_lane.png $(call handoff_views,lane)
top-outputs: build/top/final.gds build/top/final.spef build/top/sst_top.png build/top/sst_top.lef \
	$(foreach corner,slow typ fast,build/top/sst_top_$(corner).lib) $(call handoff_views,top)
top-eco-outputs: build/top_eco/final.gds build/top_eco/final.spef build/top_eco/sst_top.png build/top_eco/sst_top.lef \
	$(foreach corner,slow typ fast,build/top_eco/sst_top_$(corner).lib) $(call handoff_views,top_eco)
top-metal-outputs: build/top_metal/final.gds build/top_metal/final.spef build/top_metal/sst_top.png build/top_metal/sst_top.lef \
	$(foreach corner,slow typ fast,build/top_metal/sst_top_$(corner).lib) $(call handoff_views,top_metal) \
	build/top_metal/abstract_changes.txt build/top_metal/layer_changes.rst build/top_metal/spares.rst \
	build/top_metal/route_changes.txt

# As in views, the top is made by a second make, so that on a fresh build its synthesis finds the lane's
# finished views.
views-lane: lane-outputs
views-top: views-lane
	$(MAKE) $(LANE_VIEWS_FOR_TOP) top-outputs

# WRITTEN SDC AGAINST ITS SOURCE
# Worst setup and hold slack of each written file against the constraints it came from, on the routed
# design with the same parasitics, after make views. More than 1 ps apart fails.
SDC_CHECK_DIR ?= build/checks/sdc
sdc_check = LEVEL=$(LEVEL_$(1)) MODE=$(2) CORNER=$(LIB_CORNER_$(3)) DEF=build/$(1)/final.def \
	SPEF=build/$(1)/$(NAME_$(1))_rc_$(RC_CORNER_$(3)).spef SDC=$(SOURCE_SDC_$(1)) WRITTEN_SDC=$(4) \
	$(OPENROAD_RUN) scripts/sdc_slack.tcl >$(SDC_CHECK_DIR)/$(5).log 2>&1

.PHONY: check-sdc check-sdc-lane check-sdc-top check-sdc-top_eco check-sdc-top_metal check-sdc-fault
check-sdc: check-sdc-lane check-sdc-top
check-sdc-lane check-sdc-top check-sdc-top_eco check-sdc-top_metal: check-sdc-%:
	@mkdir -p $(SDC_CHECK_DIR)
	@status=0; $(foreach mode,$(SDC_MODES),$(foreach corner,$(SDC_CORNERS),\
	  $(call sdc_check,$*,$(mode),$(corner),build/$*/$(NAME_$*)_$(mode)_$(corner).sdc,$*_$(mode)_$(corner)) || status=1; \
	  grep -E '^(pass|FAIL) ' $(SDC_CHECK_DIR)/$*_$(mode)_$(corner).log || { tail -n 5 $(SDC_CHECK_DIR)/$*_$(mode)_$(corner).log; status=1; };)) \
	exit $$status

# The same check on a written file with one port delay raised by 3 ns must fail.
check-sdc-fault:
	@mkdir -p $(SDC_CHECK_DIR)
	$(PYTHON) tests/cases/raise_port_delay.py build/lane/sst_lane_func_slow.sdc $(SDC_CHECK_DIR)/lane_raised.sdc \
		--port 'fe_win[0]' --by 3.0
	@echo "expecting a failure with 'FAIL .* setup'"
	@$(call sdc_check,lane,func,slow,$(SDC_CHECK_DIR)/lane_raised.sdc,lane_raised); status=$$?; \
	  grep -E '^(pass|FAIL) ' $(SDC_CHECK_DIR)/lane_raised.log; \
	  test $$status -ne 0 && grep -E -q '^FAIL .* setup' $(SDC_CHECK_DIR)/lane_raised.log

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

build/lane/sst_lane_placed.png: build/lane/7_detail.odb flow/picture.tcl
	LEVEL=lane DEF=build/lane/7_detail.def IMAGE=$@ $(PICTURE) >build/lane/picture.log 2>&1

build/top/sst_top_placed.png: build/top/7_detail.odb flow/picture.tcl
	LEVEL=top DEF=build/top/7_detail.def IMAGE=$@ $(PICTURE) >build/top/picture.log 2>&1

.PHONY: pictures
pictures: build/lane/sst_lane_placed.png build/top/sst_top_placed.png

# METAL-ONLY CHANGES
# The abstract of the ECO top against the base top's, and the shapes that differ on each layer of
# the two GDS files: the masks that the change reorders. A hand-off figure, not a check.
build/top_metal/abstract_changes.txt: build/top_metal/sst_top.lef build/top/sst_top.lef
	diff build/top/sst_top.lef build/top_metal/sst_top.lef >$@; test $$? -le 1

build/top_metal/layer_changes.rst: build/top_metal/final.gds build/top/final.gds scripts/gds_layer_changes.py
	$(PYTHON) scripts/gds_layer_changes.py build/top/final.gds build/top_metal/final.gds --top sst_top \
	  --labels 1.2 1.3 --changed --out $@

build/top_metal/spares.rst: build/top_metal/final.def build/top_metal/patch.tcl build/top/5_stitch.odb scripts/spare_report.py
	$(PYTHON) scripts/spare_report.py --summary build/top_metal/patch.json --def build/top_metal/final.def \
	  --stitch-log build/top/5_stitch.log >$@

build/top_metal/route_changes.txt: build/top_metal/final.def build/top/final.def scripts/route_changes.py
	$(PYTHON) scripts/route_changes.py build/top/final.def build/top_metal/final.def \
	  --nets build/top_metal/route_changes.nets >$@

# VIEWS AND PICTURES
# The lane's timing view is written from its placed DEF, because a view with bit-blasted pins
# cannot take the top netlist's bus connections.
build/lane/sst_lane_slow.lib: build/lane/8_abstract.odb flow/lane_model.tcl
	DEF=build/lane/7_detail.def SDC=$(LANE_SDC) SDC_CLOCK_DRIVER=0 TECH_DIR=$(TECH_DIR) MODEL=$@ \
	  openroad -no_splash -threads $(PNR_THREADS) -exit flow/lane_model.tcl >build/lane/model.log 2>&1

PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/picture.tcl

build/lane/sst_lane_placed.png: build/lane/7_detail.odb flow/picture.tcl
	LEVEL=lane DEF=build/lane/7_detail.def IMAGE=$@ $(PICTURE) >build/lane/picture.log 2>&1

build/top/sst_top_placed.png: build/top/7_detail.odb flow/picture.tcl
	LEVEL=top DEF=build/top/7_detail.def IMAGE=$@ $(PICTURE) >build/top/picture.log 2>&1

.PHONY: pictures
pictures: build/lane/sst_lane_placed.png build/top/sst_top_placed.png

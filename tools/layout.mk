# Layout stages: laypnr runs the Tcl stages, OpenROAD's Python places macros and pins on DEF

include flow/settings.mk

export SYNTH_NETLIST_FILES ?= build/synth/$(DESIGN_NAME).v
export SDC_FILE ?= constraints/$(DESIGN_NAME)_func.sdc
export RESULTS_DIR ?= build/layout
export LOG_DIR ?= $(RESULTS_DIR)/logs
export REPORTS_DIR ?= $(RESULTS_DIR)/reports
LAYOUT_THREADS ?= 8

# laypnr writes .odb files of its own schema, which OpenROAD can't read, so the
# Python steps take and give DEF.
PNR = laypnr -threads $(LAYOUT_THREADS) -no_splash -exit
DB_PYTHON = openroad -threads $(LAYOUT_THREADS) -no_splash -exit -python
TIMED = /usr/bin/time -f '%e s, %M kB' -o

LAYOUT_INPUTS = flow/settings.mk flow/read_lefs.tcl flow/read_libraries.tcl $(wildcard constraints/*.sdc)

.PHONY: floorplan pdn scan place cts grt route gds layout_report layout_image layout_check

# Floorplan: outline and keep-out, then macros and pins
$(RESULTS_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST_FILES) flow/floorplan.tcl $(LAYOUT_INPUTS)
	mkdir -p $(RESULTS_DIR) $(LOG_DIR) $(REPORTS_DIR)
	$(TIMED) $(LOG_DIR)/2_1_floorplan.time $(PNR) -log $(LOG_DIR)/2_1_floorplan.log flow/floorplan.tcl

$(RESULTS_DIR)/2_2_macros.def: $(RESULTS_DIR)/2_1_floorplan.odb flow/place_macros.py flow/layout_db.py
	$(TIMED) $(LOG_DIR)/2_2_macros.time $(DB_PYTHON) \
	  flow/place_macros.py $(RESULTS_DIR)/2_1_floorplan.def $@ > $(LOG_DIR)/2_2_macros.log 2>&1

$(RESULTS_DIR)/2_3_pins.def: $(RESULTS_DIR)/2_2_macros.def flow/place_pins.py flow/layout_db.py
	$(TIMED) $(LOG_DIR)/2_3_pins.time $(DB_PYTHON) \
	  flow/place_pins.py $(RESULTS_DIR)/2_2_macros.def $@ > $(LOG_DIR)/2_3_pins.log 2>&1

floorplan: $(RESULTS_DIR)/2_3_pins.def

# Taps and power grid
$(RESULTS_DIR)/3_pdn.odb: $(RESULTS_DIR)/2_3_pins.def flow/pdn.tcl $(LAYOUT_INPUTS)
	rm -f $(REPORTS_DIR)/3_pdn_*
	$(TIMED) $(LOG_DIR)/3_pdn.time $(PNR) -log $(LOG_DIR)/3_pdn.log flow/pdn.tcl

pdn: $(RESULTS_DIR)/3_pdn.odb

# Scan flops
$(RESULTS_DIR)/4_scan.odb: $(RESULTS_DIR)/3_pdn.odb flow/scan_swap.tcl $(LAYOUT_INPUTS)
	$(TIMED) $(LOG_DIR)/4_scan.time $(PNR) -log $(LOG_DIR)/4_scan.log flow/scan_swap.tcl

scan: $(RESULTS_DIR)/4_scan.odb

# Placement with the scan chains stitched
$(RESULTS_DIR)/5_place.odb: $(RESULTS_DIR)/4_scan.odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_INPUTS)
	$(TIMED) $(LOG_DIR)/5_place.time $(PNR) -log $(LOG_DIR)/5_place.log flow/place.tcl

$(LOG_DIR)/5_place_report.log: $(RESULTS_DIR)/5_place.odb flow/place_report.tcl
	$(PNR) -log $@ flow/place_report.tcl > /dev/null

$(RESULTS_DIR)/$(DESIGN_NAME)_placed.png: $(RESULTS_DIR)/5_place.odb flow/layout_image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/5_place.def IMAGE_PNG=$@ IMAGE_WIDTH=400 IMAGE_ROUTING=0 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(LOG_DIR)/5_place_image.log 2>&1

place: $(RESULTS_DIR)/5_place.odb $(LOG_DIR)/5_place_report.log $(RESULTS_DIR)/$(DESIGN_NAME)_placed.png

# Clock trees and repair at both corners. laypnr's tree builder spends skew on setup
# unless -max_skew bounds it: unbounded, the routed skew was 47 ps, and 32 ps with the bound.
export CTS_ARGS ?= -max_skew 20
CORNER_INPUTS = flow/read_corners.tcl flow/clock_latency.tcl flow/stage_report.tcl

$(RESULTS_DIR)/6_cts.odb: $(RESULTS_DIR)/5_place.odb flow/cts.tcl $(CORNER_INPUTS) $(LAYOUT_INPUTS)
	$(TIMED) $(LOG_DIR)/6_cts.time $(PNR) -log $(LOG_DIR)/6_cts.log flow/cts.tcl > /dev/null

cts: $(RESULTS_DIR)/6_cts.odb

# Global route, antennas and repair on the routes
$(RESULTS_DIR)/7_grt.odb: $(RESULTS_DIR)/6_cts.odb flow/global_route.tcl $(CORNER_INPUTS) $(LAYOUT_INPUTS)
	$(TIMED) $(LOG_DIR)/7_grt.time $(PNR) -log $(LOG_DIR)/7_grt.log flow/global_route.tcl > /dev/null

grt: $(RESULTS_DIR)/7_grt.odb

# Detailed route and fill
$(RESULTS_DIR)/8_route.odb: $(RESULTS_DIR)/7_grt.odb flow/detail_route.tcl $(CORNER_INPUTS) $(LAYOUT_INPUTS)
	$(TIMED) $(LOG_DIR)/8_route.time $(PNR) -log $(LOG_DIR)/8_route.log flow/detail_route.tcl > /dev/null

$(RESULTS_DIR)/$(DESIGN_NAME)_routed.png: $(RESULTS_DIR)/8_route.odb flow/layout_image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/8_route.def IMAGE_PNG=$@ IMAGE_WIDTH=400 IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(LOG_DIR)/8_route_image.log 2>&1

route: $(RESULTS_DIR)/8_route.odb $(RESULTS_DIR)/$(DESIGN_NAME)_routed.png

# GDS merge by KLayout
PYTHON_EXE ?= python3

$(RESULTS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/8_route.odb flow/gds_merge.py flow/settings.mk
	$(TIMED) $(LOG_DIR)/9_gds.time $(PYTHON_EXE) flow/gds_merge.py --def $(RESULTS_DIR)/8_route.def \
	  --top $(DESIGN_NAME) --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LOG_DIR)/9_gds.log 2>&1

gds: $(RESULTS_DIR)/$(DESIGN_NAME).gds

layout_report: $(LOG_DIR)/5_place_report.log

layout_image: $(RESULTS_DIR)/$(DESIGN_NAME)_placed.png

# Floorplan and scan targets on the placed design
layout_check: $(RESULTS_DIR)/5_place.odb
	$(DB_PYTHON) scripts/check_floorplan.py --def $(RESULTS_DIR)/5_place.def --settings flow/settings.mk

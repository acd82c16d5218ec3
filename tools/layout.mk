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

# A stage that fails a check leaves no output behind, so that the next call runs it again.
.DELETE_ON_ERROR:

.PHONY: floorplan pdn scan spares place cts grt route gds handoff layout_report layout_image layout_check

# Floorplan: outline and keep-out, then macros and pins
$(RESULTS_DIR)/2_1_floorplan.odb: $(SYNTH_NETLIST_FILES) flow/floorplan.tcl flow/gates.tcl $(LAYOUT_INPUTS)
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

# Spare cells on their grid, fixed before placement
$(RESULTS_DIR)/4_spares.odb: $(RESULTS_DIR)/4_scan.odb flow/spares.tcl $(LAYOUT_INPUTS)
	$(TIMED) $(LOG_DIR)/4_spares.time $(PNR) -log $(LOG_DIR)/4_spares.log flow/spares.tcl

spares: $(RESULTS_DIR)/4_spares.odb

# Placement with the scan chains stitched
$(RESULTS_DIR)/5_place.odb: $(RESULTS_DIR)/4_spares.odb flow/place.tcl flow/scan_stitch.tcl $(LAYOUT_INPUTS)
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

$(RESULTS_DIR)/6_cts.odb: $(RESULTS_DIR)/5_place.odb flow/cts.tcl flow/scan_reorder.tcl $(CORNER_INPUTS) $(LAYOUT_INPUTS)
	$(TIMED) $(LOG_DIR)/6_cts.time $(PNR) -log $(LOG_DIR)/6_cts.log flow/cts.tcl > /dev/null

cts: $(RESULTS_DIR)/6_cts.odb

# Global route, antennas and repair on the routes
$(RESULTS_DIR)/7_grt.odb: $(RESULTS_DIR)/6_cts.odb flow/global_route.tcl $(CORNER_INPUTS) $(LAYOUT_INPUTS)
	$(TIMED) $(LOG_DIR)/7_grt.time $(PNR) -log $(LOG_DIR)/7_grt.log flow/global_route.tcl > /dev/null

grt: $(RESULTS_DIR)/7_grt.odb

# Detailed route, fill and the final netlist. The stage stops on an unconnected supply, an unrouted
# net or an unconstrained endpoint, and on router violations or negative slack that the pending
# list (tb/pending unless PENDING_FILE names another) leaves out.
# laypnr's own wiring check also finds opens in nets that have some wire. The route stage sources
# it as a hook after the router, and make writes the hook from here.
define ROUTE_HOOK
set wiring_faults [check_wiring]
if {$$wiring_faults} {
  error "check_wiring: $$wiring_faults faults in the routed metal"
}
endef
export ROUTE_HOOK
export POST_DETAIL_ROUTE_TCL ?= $(RESULTS_DIR)/route_hook.tcl
export PENDING_FILE ?= tb/pending

$(RESULTS_DIR)/route_hook.tcl: tools/layout.mk
	mkdir -p $(@D)
	printenv ROUTE_HOOK > $@

$(RESULTS_DIR)/8_route.odb $(RESULTS_DIR)/$(DESIGN_NAME)_final.v &: $(RESULTS_DIR)/7_grt.odb flow/detail_route.tcl \
    flow/gates.tcl $(POST_DETAIL_ROUTE_TCL) $(PENDING_FILE) $(CORNER_INPUTS) $(LAYOUT_INPUTS)
	$(TIMED) $(LOG_DIR)/8_route.time $(PNR) -log $(LOG_DIR)/8_route.log flow/detail_route.tcl > /dev/null

$(RESULTS_DIR)/$(DESIGN_NAME)_routed.png: $(RESULTS_DIR)/8_route.odb flow/layout_image.tcl
	IMAGE_DEF=$(RESULTS_DIR)/8_route.def IMAGE_PNG=$@ IMAGE_WIDTH=400 IMAGE_ROUTING=1 QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/layout_image.tcl > $(LOG_DIR)/8_route_image.log 2>&1

# Units by colour, SRAMs and the keep-out, with the signal routing left out
$(RESULTS_DIR)/$(DESIGN_NAME)_units.png: $(RESULTS_DIR)/8_route.odb flow/unit_boxes.tcl scripts/unit_picture.py
	IMAGE_DEF=$(RESULTS_DIR)/8_route.def IMAGE_BOXES=$(RESULTS_DIR)/unit_boxes.tsv \
	  openroad -no_splash -exit flow/unit_boxes.tcl > $(LOG_DIR)/8_route_units.log 2>&1
	$(PYTHON_EXE) scripts/unit_picture.py $(RESULTS_DIR)/unit_boxes.tsv $@ --width 900

route: $(RESULTS_DIR)/8_route.odb $(RESULTS_DIR)/$(DESIGN_NAME)_final.v $(RESULTS_DIR)/$(DESIGN_NAME)_routed.png \
    $(RESULTS_DIR)/$(DESIGN_NAME)_units.png

# GDS merge by KLayout
PYTHON_EXE ?= python3

$(RESULTS_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/8_route.odb flow/gds_merge.py flow/settings.mk
	$(TIMED) $(LOG_DIR)/9_gds.time $(PYTHON_EXE) flow/gds_merge.py --def $(RESULTS_DIR)/8_route.def \
	  --top $(DESIGN_NAME) --tech $(KLAYOUT_TECH_FILE) --lef $(TECH_LEF) $(SC_LEF) $(ADDITIONAL_LEFS) \
	  --gds $(GDS_FILES) --allow-empty '$(GDS_ALLOW_EMPTY)' --out $@ > $(LOG_DIR)/9_gds.log 2>&1

gds: $(RESULTS_DIR)/$(DESIGN_NAME).gds

# Hand-off views: GDS, LEF abstract, final netlist, and at SS and FF the Liberty timing view and
# the SPEF, each corner in a session of its own, and the constraints of each mode as the timer
# writes them for the routed block
HANDOFF_DIR ?= build/handoff
HANDOFF_VIEWS = $(addprefix $(HANDOFF_DIR)/$(DESIGN_NAME), .gds .lef .v _ss.lib _ff.lib _ss.spef _ff.spef _func.sdc _shift.sdc \
  _spares.tsv)
VIEW_INPUTS = $(RESULTS_DIR)/8_route.odb flow/gates.tcl flow/settings.mk

$(HANDOFF_DIR)/$(DESIGN_NAME).gds: $(RESULTS_DIR)/$(DESIGN_NAME).gds
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN_NAME).v: $(RESULTS_DIR)/$(DESIGN_NAME)_final.v
	mkdir -p $(@D)
	cp $< $@

# Spare cells as inserted, which the spare check holds the routed layout to
$(HANDOFF_DIR)/$(DESIGN_NAME)_spares.tsv: $(RESULTS_DIR)/4_spares.tsv $(RESULTS_DIR)/8_route.odb
	mkdir -p $(@D)
	cp $< $@

# laypnr's bloated abstract blocks every layer over the whole block, so the keep-out is cut
# out of its obstructions below M5 afterwards, where the parent reaches the monitor.
$(HANDOFF_DIR)/$(DESIGN_NAME).lef: $(VIEW_INPUTS) flow/abstract.tcl scripts/abstract_keep_out.py
	mkdir -p $(@D)
	VIEW_LEF=$(RESULTS_DIR)/10_abstract.lef $(TIMED) $(LOG_DIR)/10_abstract.time \
	  $(PNR) -log $(LOG_DIR)/10_abstract.log flow/abstract.tcl > /dev/null
	$(PYTHON_EXE) scripts/abstract_keep_out.py $(RESULTS_DIR)/10_abstract.lef $@ \
	  --keep-out $(KEEP_OUT_AREA) --layers $(KEEP_OUT_LAYERS) > $(LOG_DIR)/10_abstract_keep_out.log

# The timing views come from a copy of the constraints without set_driving_cell, because the
# view would count the driving cell into every arc and the parent adds its own.
VIEW_SDC_DIR = $(RESULTS_DIR)/view_constraints

$(VIEW_SDC_DIR)/$(DESIGN_NAME)_func.sdc: $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	for file in constraints/*.sdc; do sed '/^ *set_driving_cell/d' $$file > $(@D)/$$(basename $$file); done

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.lib $(HANDOFF_DIR)/$(DESIGN_NAME)_%.spef: $(VIEW_INPUTS) flow/timing_view.tcl \
    $(VIEW_SDC_DIR)/$(DESIGN_NAME)_func.sdc
	mkdir -p $(@D)
	VIEW_CORNER=$(if $(filter ss,$*),slow,fast) VIEW_SDC=$(VIEW_SDC_DIR)/$(DESIGN_NAME)_func.sdc \
	VIEW_LIB=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.lib VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_$*.spef \
	  $(TIMED) $(LOG_DIR)/10_view_$*.time $(PNR) -log $(LOG_DIR)/10_view_$*.log flow/timing_view.tcl > /dev/null

$(HANDOFF_DIR)/$(DESIGN_NAME)_%.sdc: $(VIEW_INPUTS) flow/mode_constraints.tcl $(wildcard constraints/*.sdc)
	mkdir -p $(@D)
	VIEW_SDC=constraints/$(DESIGN_NAME)_$*.sdc VIEW_OUT=$@ \
	  $(PNR) -log $(LOG_DIR)/10_sdc_$*.log flow/mode_constraints.tcl > /dev/null

handoff: $(HANDOFF_VIEWS)

# Read-back of the hand-off views, each view and corner in a fresh session. Every part runs
# even when an earlier one fails, and the target fails if any did. The timing views are held
# to the block's own timing on the routed database (laypnr) at the same corner, within
# VIEW_TOLERANCE ps; the views themselves are read in OpenSTA.
VIEW_CHECK_DIR ?= $(RESULTS_DIR)/view_check
VIEW_TOLERANCE ?= 2
CHECK_LEF ?= $(HANDOFF_DIR)/$(DESIGN_NAME).lef
CHECK_DEF ?= $(RESULTS_DIR)/8_route.def
STA = sta -no_splash -exit
VIEW_CHECK_ENV = HANDOFF_DIR=$(HANDOFF_DIR) VIEW_WORK=$(VIEW_CHECK_DIR) VIEW_TOLERANCE=$(VIEW_TOLERANCE) \
  VIEW_SDC=$(VIEW_SDC_DIR)/$(DESIGN_NAME)_func.sdc

.PHONY: handoff-check handoff-check-abstract handoff-check-netlist handoff-check-timing handoff-check-spef handoff-check-sdc

handoff-check: SHELL := bash
handoff-check: $(HANDOFF_VIEWS) $(VIEW_SDC_DIR)/$(DESIGN_NAME)_func.sdc
	status=0; \
	for part in abstract netlist timing spef sdc; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-$$part || status=1; \
	done; \
	echo "hand-off views $$([ $$status = 0 ] && echo passed || echo failed) the read-back"; exit $$status

handoff-check-abstract: SHELL := bash
handoff-check-abstract:
	mkdir -p $(VIEW_CHECK_DIR)
	set -o pipefail; $(DB_PYTHON) scripts/check_abstract.py --lef $(CHECK_LEF) --def $(CHECK_DEF) 2>&1 \
	  | grep -v '^\[INFO' | tee $(VIEW_CHECK_DIR)/abstract.log

handoff-check-netlist: SHELL := bash
handoff-check-netlist:
	mkdir -p $(VIEW_CHECK_DIR)
	set -o pipefail; $(PYTHON_EXE) scripts/check_netlist.py --netlist $(HANDOFF_DIR)/$(DESIGN_NAME).v \
	  --final $(RESULTS_DIR)/$(DESIGN_NAME)_final.v --def $(RESULTS_DIR)/8_route.def 2>&1 | tee $(VIEW_CHECK_DIR)/netlist.log

handoff-check-timing: SHELL := bash
handoff-check-timing:
	mkdir -p $(VIEW_CHECK_DIR)
	set -o pipefail; status=0; \
	for corner in slow fast; do \
	  figures=$(VIEW_CHECK_DIR)/figures_$$corner.tsv; rm -f $$figures; \
	  $(VIEW_CHECK_ENV) VIEW_CHECK=block VIEW_CORNER=$$corner VIEW_FIGURES=$$figures \
	    $(PNR) -log $(VIEW_CHECK_DIR)/block_$$corner.log scripts/check_views.tcl > /dev/null || status=1; \
	  $(VIEW_CHECK_ENV) VIEW_CHECK=model VIEW_CORNER=$$corner VIEW_FIGURES=$$figures \
	    $(STA) scripts/check_views.tcl 2>&1 | grep -v '^Warning 1212' | tee $(VIEW_CHECK_DIR)/timing_$$corner.log || status=1; \
	done; exit $$status

handoff-check-spef: SHELL := bash
handoff-check-spef:
	mkdir -p $(VIEW_CHECK_DIR)
	set -o pipefail; status=0; \
	for corner in slow fast; do \
	  $(VIEW_CHECK_ENV) VIEW_CHECK=spef VIEW_CORNER=$$corner $(STA) scripts/check_views.tcl 2>&1 \
	    | grep -v '^Warning 1212' | tee $(VIEW_CHECK_DIR)/spef_$$corner.log || status=1; \
	done; exit $$status

# The functional constraints are also timed with the SS parasitics, for the worst slack.
handoff-check-sdc: SHELL := bash
handoff-check-sdc:
	mkdir -p $(VIEW_CHECK_DIR)
	set -o pipefail; status=0; \
	for mode in func shift; do \
	  spef=; if [ $$mode = func ]; then spef=VIEW_SPEF=$(HANDOFF_DIR)/$(DESIGN_NAME)_ss.spef; fi; \
	  env $(VIEW_CHECK_ENV) VIEW_CHECK=sdc VIEW_MODE=$$mode VIEW_CORNER=slow $$spef $(STA) scripts/check_views.tcl 2>&1 \
	    | grep -v '^Warning 1212' | tee $(VIEW_CHECK_DIR)/sdc_$$mode.log || status=1; \
	done; exit $$status

layout_report: $(LOG_DIR)/5_place_report.log

layout_image: $(RESULTS_DIR)/$(DESIGN_NAME)_placed.png

# Floorplan and scan targets on the placed design
layout_check: $(RESULTS_DIR)/5_place.odb
	$(DB_PYTHON) scripts/check_floorplan.py --def $(RESULTS_DIR)/5_place.def --settings flow/settings.mk

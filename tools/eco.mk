# Functional ECO of release 1.2 (table read-back) on the routed database of release 1.1.
# The RTL and bench changes are patches in eco/, applied to a copy; rtl/ and tb/ stay as 1.1.

ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCHES := eco/rtl.patch eco/tb.patch

.PHONY: eco-src eco-synth eco-synth-equiv

# Patched copy of the RTL, the bench and the constraints (synthesis reads the constraints
# relative to its working folder)
$(ECO_SRC)/patched: $(ECO_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/models/*.sv constraints/*.sdc)
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb constraints $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch; done
	touch $@

eco-src: $(ECO_SRC)/patched

# The project's synthesis script on the patched RTL, then the same repeated-pin merge
$(ECO_SYNTH_DIR)/aquifer_dgr.v: $(ECO_SRC)/patched tools/synth.tcl scripts/merge_repeated_pins.py
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	cd $(ECO_SRC) && gatesyn $(CURDIR)/tools/synth.tcl $(CURDIR)/$(ECO_SYNTH_DIR) $(THREADS) 2>&1 \
	  | tee $(CURDIR)/$(ECO_SYNTH_DIR)/synth.log
	cd scripts && python3 merge_repeated_pins.py $(CURDIR)/$(ECO_SYNTH_DIR)/aquifer_dgr.v \
	  --copy $(CURDIR)/$(ECO_SYNTH_DIR)/equiv/in/aquifer_dgr.v | tee $(CURDIR)/$(ECO_SYNTH_DIR)/merge_repeated_pins.log

$(ECO_SYNTH_DIR)/cell_count.txt: $(ECO_SYNTH_DIR)/aquifer_dgr.v scripts/cell_count.py
	python3 scripts/cell_count.py $< | tee $@

eco-synth: $(ECO_SYNTH_DIR)/aquifer_dgr.v $(ECO_SYNTH_DIR)/cell_count.txt

eco-synth-equiv: $(ECO_SYNTH_DIR)/aquifer_dgr.v
	cd $$(realpath $(ECO_SYNTH_DIR)/equiv) && eqcheck --config job.yaml 2>&1 | tee equiv.log

# Design description of the patched RTL and bench, for the ECO's sign-off configuration
$(ECO_DIR)/design.json: design.json $(ECO_SRC)/patched
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = ["$(ECO_SRC)/" + f for f in d["files"]]; \
	  d["bench"]["files"] = ["$(ECO_SRC)/" + f for f in d["bench"]["files"]]; \
	  json.dump(d, open(sys.argv[1], "w"), indent=2)' $@

# Changed cones: the 1.1 and patched netlists compared endpoint by endpoint
ECO_RESULTS := $(ECO_DIR)/layout
ECO_SCAN_ANCHOR := u_regs.ack_level$$_DFF_P_

$(ECO_RESULTS)/eco_plan.tcl: $(SYNTH_DIR)/aquifer_dgr.v $(ECO_SYNTH_DIR)/aquifer_dgr.v scripts/eco_cones.py scripts/netlist.py
	mkdir -p $(@D)
	cd scripts && python3 eco_cones.py $(CURDIR)/$(SYNTH_DIR)/aquifer_dgr.v $(CURDIR)/$(ECO_SYNTH_DIR)/aquifer_dgr.v \
	  --json $(CURDIR)/$(ECO_RESULTS)/eco_plan.json | tee $(CURDIR)/$(ECO_RESULTS)/eco_plan.log

eco-plan: $(ECO_RESULTS)/eco_plan.tcl

# The ECO stage on the routed database of release 1.1 (laypnr)
ECO_STAGE_ENV = RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_RESULTS)/logs REPORTS_DIR=$(ECO_RESULTS)/reports \
  ECO_START_ODB=$(RESULTS_DIR)/8_route.odb ECO_PLAN=$(ECO_RESULTS)/eco_plan.tcl ECO_SCAN_ANCHOR='$(ECO_SCAN_ANCHOR)'

# The layout rules, called again with the ECO's folders, have their own rule for these files.
ifneq ($(RESULTS_DIR),$(ECO_RESULTS))
$(ECO_RESULTS)/8_route.odb $(ECO_RESULTS)/$(DESIGN_NAME)_final.v &: $(RESULTS_DIR)/8_route.odb $(ECO_RESULTS)/eco_plan.tcl \
    flow/eco_route.tcl flow/eco_edit.tcl flow/gates.tcl $(POST_DETAIL_ROUTE_TCL) $(CORNER_INPUTS) $(LAYOUT_INPUTS)
	mkdir -p $(ECO_RESULTS)/logs $(ECO_RESULTS)/reports
	$(ECO_STAGE_ENV) $(TIMED) $(ECO_RESULTS)/logs/8_route.time $(PNR) -log $(ECO_RESULTS)/logs/8_route.log \
	  flow/eco_route.tcl > /dev/null
endif

# GDS, pictures and hand-off views of the ECO database, by the layout rules with the ECO's folders.
# The routed database is never remade there (-o): only the ECO stage writes it.
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_RESULTS)/8_route.odb -o $(ECO_RESULTS)/$(DESIGN_NAME)_final.v \
  RESULTS_DIR=$(ECO_RESULTS) LOG_DIR=$(ECO_RESULTS)/logs REPORTS_DIR=$(ECO_RESULTS)/reports HANDOFF_DIR=$(ECO_DIR)/handoff

.PHONY: eco-plan eco eco-handoff eco-handoff-check eco-own-checks

eco: $(ECO_RESULTS)/8_route.odb $(ECO_DIR)/design.json
	$(ECO_MAKE) $(ECO_RESULTS)/$(DESIGN_NAME).gds $(ECO_RESULTS)/$(DESIGN_NAME)_routed.png \
	  $(ECO_RESULTS)/$(DESIGN_NAME)_eco_cells.png

eco-handoff: eco
	$(ECO_MAKE) handoff

eco-handoff-check: eco-handoff
	$(ECO_MAKE) handoff-check

# Own checks on the ECO: the synthesized netlist of the patched RTL and the ECO layout (the placed
# stage is that of release 1.1, whose checks run there)
eco-own-checks: eco
	$(MAKE) --no-print-directory own-checks RESULTS_DIR=$(ECO_RESULTS) CHECKS_DIR=$(ECO_DIR)/checks \
	  SYNTH_NETLIST=$(ECO_SYNTH_DIR)/aquifer_dgr.v PLACED_DEF=$(RESULTS_DIR)/5_place.def FINAL_DEF=$(ECO_RESULTS)/8_route.def \
	  SCAN_NETLISTS=$(ECO_DIR)/checks/final.v FANOUT_NETLISTS='$(ECO_SYNTH_DIR)/aquifer_dgr.v $(ECO_DIR)/checks/final.v' \
	  METRICS_INPUTS=--def=$(ECO_RESULTS)/8_route.def

# The ECO's final netlist against the patched RTL, by the same rules with the ECO's folders
eco-final-equiv: eco
	$(ECO_MAKE) final-equiv EQUIV_RTL_DIR=$(ECO_SRC)/rtl SYNTH_NETLIST_FILES=$(ECO_SYNTH_DIR)/aquifer_dgr.v \
	  SYNTH_EQUIV_DIR=$(ECO_SYNTH_DIR)/equiv

.PHONY: eco-final-equiv

# Units of the ECO layout, with the cells that the ECO added marked
$(ECO_RESULTS)/$(DESIGN_NAME)_eco_cells.png: $(ECO_RESULTS)/8_route.odb flow/unit_boxes.tcl scripts/unit_picture.py
	IMAGE_DEF=$(ECO_RESULTS)/8_route.def IMAGE_BOXES=$(ECO_RESULTS)/unit_boxes.tsv \
	  IMAGE_MARKED=$(ECO_RESULTS)/reports/8_route_added.txt \
	  openroad -no_splash -exit flow/unit_boxes.tcl > $(ECO_RESULTS)/logs/8_route_units.log 2>&1
	$(PYTHON_EXE) scripts/unit_picture.py $(ECO_RESULTS)/unit_boxes.tsv $@ --width 900 \
	  --marked-label "added by the ECO"

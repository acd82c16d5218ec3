# Metal-only changes on the routed database: the trial, and release 1.5 (accumulator saturation)

ECO_DIR ?= $(BUILD)/eco_trial
ECO_STAGE_ENV = RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_DIR)/logs REPORTS_DIR=$(ECO_DIR)/reports \
  ECO_START_ODB=$(RESULTS_DIR)/8_route.odb ECO_START_SPEF=$(RESULTS_DIR)/8_route.spef ECO_START_SPARES=$(RESULTS_DIR)/4_spares.tsv ECO_CHANGE=$(ECO_DIR)/change.tsv

.PHONY: eco-trial eco-trial-check

$(ECO_DIR)/change.tsv: $(RESULTS_DIR)/8_route.odb flow/eco_trial_change.tcl flow/settings.mk
	mkdir -p $(ECO_DIR)/logs $(ECO_DIR)/reports
	$(ECO_STAGE_ENV) $(PNR) -log $(ECO_DIR)/logs/change.log flow/eco_trial_change.tcl > /dev/null

# The layout rules, called again with the change's folders, have their own rule for these files.
ifneq ($(RESULTS_DIR),$(ECO_DIR))
$(ECO_DIR)/8_route.odb $(ECO_DIR)/$(DESIGN_NAME)_final.v &: $(RESULTS_DIR)/8_route.odb $(ECO_DIR)/change.tsv \
    flow/eco_metal.tcl flow/gates.tcl $(POST_DETAIL_ROUTE_TCL) $(PENDING_FILE) $(CORNER_INPUTS) $(LAYOUT_INPUTS)
	$(ECO_STAGE_ENV) $(TIMED) $(ECO_DIR)/logs/8_route.time $(PNR) -log $(ECO_DIR)/logs/8_route.log \
	  flow/eco_metal.tcl > /dev/null
endif

# GDS of the changed database by the layout rules with the change's folders; only the stage
# writes the database (-o).
ECO_MAKE = $(MAKE) --no-print-directory -o $(ECO_DIR)/8_route.odb -o $(ECO_DIR)/$(DESIGN_NAME)_final.v \
  RESULTS_DIR=$(ECO_DIR) LOG_DIR=$(ECO_DIR)/logs REPORTS_DIR=$(ECO_DIR)/reports

eco-trial: $(ECO_DIR)/8_route.odb
	$(ECO_MAKE) $(ECO_DIR)/$(DESIGN_NAME).gds

# Spares on the changed layout: those used as the change says, the rest on their ties
eco-trial-check: $(ECO_DIR)/8_route.odb
	python3 scripts/check_spares.py --netlist $(ECO_DIR)/$(DESIGN_NAME)_final.v --def $(ECO_DIR)/8_route.def \
	  --list $(RESULTS_DIR)/4_spares.tsv --settings flow/settings.mk \
	  --used $(ECO_DIR)/spares_used.tsv --free $(ECO_DIR)/$(DESIGN_NAME)_spares.tsv

# Release 1.5: sticky STATUS[10] and ID revision 3 on the base layers of release 1.4. The RTL and
# bench changes are patches in eco/, applied to a copy; rtl/ and tb/ stay as release 1.4.
SAT_DIR := $(BUILD)/saturation
SAT_SRC := $(SAT_DIR)/src
SAT_SYNTH_DIR := $(SAT_DIR)/synth
SAT_LAYOUT := $(SAT_DIR)/layout
SAT_CHECKS := $(SAT_DIR)/checks
SAT_HANDOFF := $(SAT_DIR)/handoff
SAT_PATCHES ?= eco/rtl.patch eco/tb.patch
SAT_CHANGE ?= eco/saturation.tsv

.PHONY: saturation-src saturation-synth saturation-synth-equiv saturation-route saturation saturation-handoff \
  saturation-handoff-check saturation-check saturation-check-unlisted saturation-own-checks

# Patched copy of the RTL, the bench and the constraints (synthesis reads the constraints
# relative to its working folder)
$(SAT_SRC)/patched: $(SAT_PATCHES) $(wildcard rtl/*.sv rtl/models/*.sv tb/*.sv tb/models/*.sv constraints/*.sdc)
	rm -rf $(SAT_SRC)
	mkdir -p $(SAT_SRC)
	cp -r rtl tb constraints $(SAT_SRC)/
	for patch in $(SAT_PATCHES); do patch -d $(SAT_SRC) -p1 --forward --no-backup-if-mismatch < $$patch; done
	touch $@

saturation-src: $(SAT_SRC)/patched

# Design description of the patched RTL and bench, with the saturation cases beside the model's
$(SAT_DIR)/design.json: design.json $(SAT_SRC)/patched
	python3 -c 'import json, sys; design = json.load(open("design.json")); \
	  design["files"] = ["$(SAT_SRC)/" + name for name in design["files"]]; \
	  design["bench"]["files"] = ["$(SAT_SRC)/" + name for name in design["bench"]["files"]]; \
	  design["bench"]["data"] = ["tests/cases/model", "tests/cases/saturation"]; \
	  json.dump(design, open(sys.argv[1], "w"), indent=2)' $@

# The project's synthesis script on the patched copy, then the same repeated-pin merge
$(SAT_SYNTH_DIR)/aquifer_dgr.v: $(SAT_SRC)/patched tools/synth.tcl scripts/merge_repeated_pins.py
	rm -rf $(SAT_SYNTH_DIR)
	mkdir -p $(SAT_SYNTH_DIR)
	cd $(SAT_SRC) && $(TIMED) $(CURDIR)/$(SAT_SYNTH_DIR)/synth.time gatesyn $(CURDIR)/tools/synth.tcl \
	  $(CURDIR)/$(SAT_SYNTH_DIR) $(THREADS) 2>&1 | tee $(CURDIR)/$(SAT_SYNTH_DIR)/synth.log
	cd scripts && python3 merge_repeated_pins.py $(CURDIR)/$(SAT_SYNTH_DIR)/aquifer_dgr.v \
	  --copy $(CURDIR)/$(SAT_SYNTH_DIR)/equiv/in/aquifer_dgr.v | tee $(CURDIR)/$(SAT_SYNTH_DIR)/merge_repeated_pins.log
	cp $(SAT_SRC)/constraints/*.sdc $(SAT_SYNTH_DIR)/

$(SAT_SYNTH_DIR)/cell_count.txt: $(SAT_SYNTH_DIR)/aquifer_dgr.v scripts/cell_count.py
	python3 scripts/cell_count.py $< | tee $@

saturation-synth: $(SAT_SYNTH_DIR)/aquifer_dgr.v $(SAT_SYNTH_DIR)/cell_count.txt

saturation-synth-equiv: $(SAT_SYNTH_DIR)/aquifer_dgr.v
	cd $$(realpath $(SAT_SYNTH_DIR)/equiv) && eqcheck --config job.yaml 2>&1 | tee equiv.log

SAT_STAGE_ENV = RESULTS_DIR=$(SAT_LAYOUT) LOG_DIR=$(SAT_LAYOUT)/logs REPORTS_DIR=$(SAT_LAYOUT)/reports \
  ECO_START_ODB=$(RESULTS_DIR)/8_route.odb ECO_START_SPEF=$(RESULTS_DIR)/8_route.spef \
  ECO_START_SPARES=$(RESULTS_DIR)/4_spares.tsv ECO_CHANGE=$(SAT_LAYOUT)/change.tsv

# The layout rules, called again with the change's folders, have their own rule for these files.
ifneq ($(RESULTS_DIR),$(SAT_LAYOUT))

# The change: each gate of the list bound to a free spare of its kind, with relays where a net is
# longer than the stage's reach
$(SAT_LAYOUT)/change.tsv: $(SAT_CHANGE) scripts/eco_bind.py $(RESULTS_DIR)/8_route.odb $(RESULTS_DIR)/4_spares.tsv \
    $(RESULTS_DIR)/$(DESIGN_NAME)_final.v flow/settings.mk
	mkdir -p $(SAT_LAYOUT)/logs $(SAT_LAYOUT)/reports
	python3 scripts/eco_bind.py --change $(SAT_CHANGE) --spares $(RESULTS_DIR)/4_spares.tsv \
	  --def $(RESULTS_DIR)/8_route.def --netlist $(RESULTS_DIR)/$(DESIGN_NAME)_final.v --reach $(ECO_SPARE_REACH) \
	  --out $@ --report $(SAT_LAYOUT)/reports/8_route_binding.txt

# The stage on the routed database of release 1.4, with the route stage's gates
$(SAT_LAYOUT)/8_route.odb $(SAT_LAYOUT)/$(DESIGN_NAME)_final.v &: $(RESULTS_DIR)/8_route.odb $(SAT_LAYOUT)/change.tsv \
    flow/eco_metal.tcl flow/gates.tcl $(POST_DETAIL_ROUTE_TCL) $(PENDING_FILE) $(CORNER_INPUTS) $(LAYOUT_INPUTS)
	mkdir -p $(SAT_LAYOUT)/logs $(SAT_LAYOUT)/reports
	$(SAT_STAGE_ENV) $(TIMED) $(SAT_LAYOUT)/logs/8_route.time $(PNR) -log $(SAT_LAYOUT)/logs/8_route.log \
	  flow/eco_metal.tcl > /dev/null

# Units of the changed layout, with the spare clusters outlined and the spares that the change
# took filled. The box script marks one list a run, so it runs once for each. It draws no tie
# cells, so they are left out of both lists.
$(SAT_LAYOUT)/$(DESIGN_NAME)_spares.png: $(SAT_LAYOUT)/8_route.odb $(RESULTS_DIR)/4_spares.tsv flow/unit_boxes.tcl \
    scripts/unit_picture.py
	awk -F '\t' 'NR > 1 && $$2 !~ /^TIE/ {print $$1}' $(RESULTS_DIR)/4_spares.tsv > $(SAT_LAYOUT)/spares_listed.txt
	awk -F '\t' 'NR > 1 && $$2 !~ /^TIE/ {print $$1}' $(SAT_LAYOUT)/spares_used.tsv | sort -u > $(SAT_LAYOUT)/spares_taken.txt
	for group in listed taken; do \
	  IMAGE_DEF=$(SAT_LAYOUT)/8_route.def IMAGE_BOXES=$(SAT_LAYOUT)/spare_boxes_$$group.tsv \
	    IMAGE_MARKED=$(SAT_LAYOUT)/spares_$$group.txt \
	    openroad -no_splash -exit flow/unit_boxes.tcl > $(SAT_LAYOUT)/logs/8_route_spares_$$group.log 2>&1; \
	done
	$(PYTHON_EXE) scripts/unit_picture.py $(SAT_LAYOUT)/spare_boxes_taken.tsv $@ --width 900 \
	  --marked-label "spares taken by the change" --marked-size 3.6 --outlined $(SAT_LAYOUT)/spare_boxes_listed.tsv \
	  --outlined-label "spare clusters"

# Spares of the hand-off: those left free by the change
$(SAT_HANDOFF)/$(DESIGN_NAME)_spares.tsv: $(SAT_LAYOUT)/8_route.odb
	mkdir -p $(@D)
	cp $(SAT_LAYOUT)/$(DESIGN_NAME)_spares.tsv $@

endif

# GDS, pictures and hand-off views of the changed database by the layout rules with the change's
# folders, and the patched synthesis, which sign-off compares the final netlist with. Only the
# stage writes the database, and the hand-off list of spares is the stage's free list (-o).
SAT_MAKE = $(MAKE) --no-print-directory -o $(SAT_LAYOUT)/8_route.odb -o $(SAT_LAYOUT)/$(DESIGN_NAME)_final.v \
  -o $(SAT_HANDOFF)/$(DESIGN_NAME)_spares.tsv \
  RESULTS_DIR=$(SAT_LAYOUT) LOG_DIR=$(SAT_LAYOUT)/logs REPORTS_DIR=$(SAT_LAYOUT)/reports HANDOFF_DIR=$(SAT_HANDOFF)

saturation-route: $(SAT_LAYOUT)/8_route.odb

saturation: $(SAT_LAYOUT)/8_route.odb $(SAT_DIR)/design.json $(SAT_SYNTH_DIR)/aquifer_dgr.v \
    $(SAT_LAYOUT)/$(DESIGN_NAME)_spares.png
	$(SAT_MAKE) $(SAT_LAYOUT)/$(DESIGN_NAME).gds $(SAT_LAYOUT)/$(DESIGN_NAME)_routed.png

saturation-handoff: saturation $(SAT_HANDOFF)/$(DESIGN_NAME)_spares.tsv
	$(SAT_MAKE) handoff

saturation-handoff-check: saturation-handoff
	$(SAT_MAKE) handoff-check

# Spares on the changed layout: those used as the change says, the rest on their ties
SAT_SPARE_CHECK = python3 scripts/check_spares.py --netlist $(SAT_LAYOUT)/$(DESIGN_NAME)_final.v \
  --def $(SAT_LAYOUT)/8_route.def --list $(RESULTS_DIR)/4_spares.tsv --settings flow/settings.mk

saturation-check: $(SAT_LAYOUT)/8_route.odb
	$(SAT_SPARE_CHECK) --used $(SAT_LAYOUT)/spares_used.tsv --free $(SAT_LAYOUT)/$(DESIGN_NAME)_spares.tsv

# Without the used list the same check must fail, on the spares that the change took off their ties
saturation-check-unlisted: $(SAT_LAYOUT)/8_route.odb
	status=0; $(SAT_SPARE_CHECK) > $(SAT_LAYOUT)/check_unlisted.log 2>&1 || status=$$?; \
	grep -E '^spare check failed' $(SAT_LAYOUT)/check_unlisted.log || true; \
	if [ $$status != 1 ] || ! grep -qE '^FAIL spare_[0-9]+_[0-9]+_[a-z_]+[0-9]* [A-Z0-9]+ is on eco_sat_.*, not spare_[0-9]+_[0-9]+_lo$$' \
	    $(SAT_LAYOUT)/check_unlisted.log; then \
	  echo "spare check without the used list: exit $$status, not the expected failure"; exit 1; \
	fi; \
	echo "spare check without the used list failed as expected"

# Own checks on the changed layout, and the four-state reset also on the synthesized netlist of the
# patched RTL. The placed stage is that of release 1.4, whose checks run there. Register fanout is
# counted on the final netlist alone, because the patched synthesis is never laid out (its
# req_addr[2] drives 36 loads there, over the limit of 32).
saturation-own-checks: $(SAT_LAYOUT)/8_route.odb $(SAT_SYNTH_DIR)/aquifer_dgr.v
	$(MAKE) --no-print-directory own-checks RESULTS_DIR=$(SAT_LAYOUT) CHECKS_DIR=$(SAT_CHECKS) \
	  SYNTH_NETLIST=$(SAT_SYNTH_DIR)/aquifer_dgr.v PLACED_DEF=$(RESULTS_DIR)/5_place.def FINAL_DEF=$(SAT_LAYOUT)/8_route.def \
	  SCAN_NETLISTS=$(SAT_CHECKS)/final.v FANOUT_NETLISTS=$(SAT_CHECKS)/final.v METRICS_INPUTS=--def=$(SAT_LAYOUT)/8_route.def

# Metal-only change on the routed database: the trial's change, the stage, and its GDS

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

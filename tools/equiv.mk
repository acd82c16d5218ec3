# Final netlist of the layout against the RTL with eqcheck

include flow/settings.mk

RESULTS_DIR ?= build/layout
SYNTH_NETLIST_FILES ?= build/synth/$(DESIGN_NAME).v
SYNTH_EQUIV_DIR ?= build/synth/equiv
FINAL_EQUIV_DIR = $(RESULTS_DIR)/equiv
EQUIV_THREADS ?= 4
EQUIV_RTL_DIR ?= rtl
EQUIV_RTL = $(EQUIV_RTL_DIR)/aq_pkg.sv $(sort $(filter-out $(EQUIV_RTL_DIR)/aq_pkg.sv,$(wildcard $(EQUIV_RTL_DIR)/*.sv)))
EQUIV_LIBS = $(LIB_FILES) $(ADDITIONAL_LIBS)
comma := ,
space := $() $()
EQUIV_LIB_LIST = $(subst $(space),$(comma)$(space),$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))

.PHONY: final-equiv

# Reference without scan_out, which the RTL ties low and the layout drives from the chains
$(FINAL_EQUIV_DIR)/in/reference.v: $(EQUIV_RTL) tools/equiv.mk
	mkdir -p $(@D)
	gatesyn ref --top $(DESIGN_NAME) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --threads $(EQUIV_THREADS) --findings $(@D)/reference.found -o $@ $(EQUIV_RTL) > $(@D)/reference.log 2>&1

$(FINAL_EQUIV_DIR)/in/$(DESIGN_NAME)_final.v: $(RESULTS_DIR)/$(DESIGN_NAME)_final.v flow/remove_ports.py
	mkdir -p $(@D)
	python3 flow/remove_ports.py --top $(DESIGN_NAME) --port scan_out $< $@

# The synthesis stages guide the search. The checker takes no link and no input in its own
# folder, so they are copied one level down.
$(FINAL_EQUIV_DIR)/in/stages: $(SYNTH_NETLIST_FILES)
	rm -rf $@
	mkdir -p $(@D)
	cp -r $(SYNTH_EQUIV_DIR)/in/stages $@

# Functional mode: scan_en held low, both clocks listed, and no glitch rule across two clocks
$(FINAL_EQUIV_DIR)/job.yaml: tools/equiv.mk
	mkdir -p $(@D)
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/reference.v', 'in/reference.v.boxes']" \
	  "  - ['in/$(DESIGN_NAME)_final.v', 'in/reference.v.boxes']" \
	  "verilog_design1_top: '$(DESIGN_NAME)'" \
	  "verilog_design2_top: '$(DESIGN_NAME)'" \
	  "liberty_files: [$(EQUIV_LIB_LIST)]" \
	  "mode: replace" \
	  "golden_x: free" \
	  "coarse_cells: true" \
	  "clock: ['core_clk', 'cfg_clk']" \
	  "control_rule: off" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(EQUIV_THREADS)" \
	  "budget_wall_s: 1800" > $@

final-equiv: $(FINAL_EQUIV_DIR)/job.yaml $(FINAL_EQUIV_DIR)/in/reference.v $(FINAL_EQUIV_DIR)/in/$(DESIGN_NAME)_final.v \
    $(FINAL_EQUIV_DIR)/in/stages
	cd $$(realpath $(FINAL_EQUIV_DIR)) && eqcheck --config job.yaml > equiv.log 2>&1; \
	  status=$$?; tail -n 4 equiv.log; exit $$status

# Synthesis with gatesyn

SYNTH_DIR := $(BUILD)/synth
SYNTH_RTL := $(wildcard rtl/*.sv)
SYNTH_SDC := $(wildcard constraints/*.sdc)

synth: $(SYNTH_DIR)/aquifer_dgr.v $(SYNTH_DIR)/cell_count.txt

$(SYNTH_DIR)/aquifer_dgr.v: tools/synth.tcl scripts/merge_repeated_pins.py $(SYNTH_RTL) $(SYNTH_SDC)
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	gatesyn tools/synth.tcl $(SYNTH_DIR) $(THREADS) 2>&1 | tee $(SYNTH_DIR)/synth.log
	cd scripts && python3 merge_repeated_pins.py ../$(SYNTH_DIR)/aquifer_dgr.v \
	  --copy ../$(SYNTH_DIR)/equiv/in/aquifer_dgr.v | tee ../$(SYNTH_DIR)/merge_repeated_pins.log
	cp $(SYNTH_SDC) $(SYNTH_DIR)/

$(SYNTH_DIR)/cell_count.txt: $(SYNTH_DIR)/aquifer_dgr.v scripts/cell_count.py
	python3 scripts/cell_count.py $< | tee $@

# Synthesized netlist against the RTL
# The checker refuses paths through links, so it runs in the real folder.
synth-equiv: $(SYNTH_DIR)/aquifer_dgr.v
	cd $$(realpath $(SYNTH_DIR)/equiv) && eqcheck --config job.yaml 2>&1 | tee equiv.log

# aquifer_dgr

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4
SIGNOFF_CONFIG := signoff/aquifer_dgr.toml
SIGNOFF_CORES ?= 4

.PHONY: all spare-check base-check leakage bench saturation-bench saturation-equiv mutants mutant-proof mutant-proof-markers batch-window early \
  model-test layout equiv ci signoff signoff-record clean

all: route gds

# Synthesis
include tools/synth.mk

# Layout stages, hand-off views, the final netlist against the RTL
include tools/layout.mk
include tools/equiv.mk

# Metal-only changes on the routed database: the trial on a change that keeps the function, and
# release 1.5
include tools/eco.mk

# Own design checks on the synthesized netlist and the routed layout
FINAL_DEF = $(BUILD)/layout/8_route.def
include tools/own_checks.mk

layout: route gds

equiv: synth-equiv final-equiv

# Testbench on the RTL, then mutants and coverage
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out $(BUILD)/signoff-bench

# Testbench on the patched RTL of release 1.5
SATURATION_CONFIG := signoff/aquifer_dgr_saturation.toml

saturation-bench: $(SAT_DIR)/design.json
	signoff run $(SATURATION_CONFIG) --only lock,design,bench -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-saturation-bench

# Final netlist of the changed layout against the patched synthesis
saturation-equiv: $(SAT_DIR)/design.json $(SAT_SYNTH_DIR)/aquifer_dgr.v $(SAT_LAYOUT)/8_route.odb
	signoff run $(SATURATION_CONFIG) --only equiv -j $(SIGNOFF_CORES) --out $(BUILD)/signoff-saturation-equiv

mutants:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only mutants,coverage --out $(BUILD)/signoff-mutants

# A control mutant of the register port (aq_regs.sv) survives by loading the table addresses
# outside table accesses. Proof by induction that no handshake of the register port tells it apart where the
# tables take the address; the same proof with the port's hold rule broken must fail.
MUTANT_PROOF_DIR = $(BUILD)/mutant_proof
MUTANT_PROOF_FILES = $(addprefix rtl/,aq_pkg.sv aq_sync2.sv aq_clock_gate.sv aq_regs.sv) \
  tb/models/ICGx1_ASAP7_75t_R.sv tests/own/regs_address_shadow.sv tests/own/regs_address_shadow.sby

mutant-proof: mutant-proof-markers tests/own/regs_address_shadow.sv tests/own/regs_address_shadow.sby
	rm -rf $(MUTANT_PROOF_DIR)
	mkdir -p $(MUTANT_PROOF_DIR)
	cp $(MUTANT_PROOF_FILES) $(MUTANT_PROOF_DIR)/
	cd $(MUTANT_PROOF_DIR) && { sby -f regs_address_shadow.sby proof > proof.log 2>&1 || true; } && tail -n 2 proof.log \
	  && grep -q 'DONE (PASS, rc=0)' proof.log
	cd $(MUTANT_PROOF_DIR) && { sby -f regs_address_shadow.sby loose > loose.log 2>&1 || true; } && tail -n 3 loose.log \
	  && grep -q 'DONE (FAIL, rc=0)' loose.log

# A control mutant of the marker delay line (aq_delay_line.sv:22) drops the reset of stage 22,
# which then loads stage 21 in reset. Proof by induction that after a pin reset of legal length
# (and of 2 edges, as margin for the synchronizer) neither the line's outputs nor the index data
# on the gates that its taps open tell it apart, with a cover that a visibility gets through. The
# same checks must fail after a reset of one edge and with one gate held shut. The mutant is made
# from the RTL here, and exactly the module name and the reset line may change.
MARKER_PROOF_DIR = $(BUILD)/mutant_proof_markers
MARKER_PROOF_FILES = $(addprefix rtl/,aq_sync2.sv aq_reset_sync.sv aq_delay_line.sv aq_clock_gate.sv aq_gated_delay_line.sv) \
  tb/models/ICGx1_ASAP7_75t_R.sv tests/own/marker_delay_reset.sv tests/own/marker_delay_reset.sby
MARKER_PROOF_RUN = cd $(MARKER_PROOF_DIR) && { sby -f marker_delay_reset.sby $(1) > $(1).log 2>&1 || true; } \
  && tail -n 2 $(1).log && grep -q 'DONE ($(2), rc=0)' $(1).log

mutant-proof-markers: $(MARKER_PROOF_FILES)
	rm -rf $(MARKER_PROOF_DIR)
	mkdir -p $(MARKER_PROOF_DIR)
	cp $(MARKER_PROOF_FILES) $(MARKER_PROOF_DIR)/
	sed -e 's/^module aq_delay_line #/module aq_delay_line_mutant #/' \
	  -e "s/^\( *\)stage\[index\] <= '0;/\1if (index != 22) stage[index] <= '0;/" \
	  rtl/aq_delay_line.sv > $(MARKER_PROOF_DIR)/aq_delay_line_mutant.sv
	test "$$(diff rtl/aq_delay_line.sv $(MARKER_PROOF_DIR)/aq_delay_line_mutant.sv | grep -c '^>')" = 2
	grep -q "^ *if (index != 22) stage\[index\] <= '0;$$" $(MARKER_PROOF_DIR)/aq_delay_line_mutant.sv
	$(call MARKER_PROOF_RUN,proof,PASS)
	$(call MARKER_PROOF_RUN,margin,PASS)
	$(call MARKER_PROOF_RUN,reach,PASS)
	$(call MARKER_PROOF_RUN,short,FAIL) && grep -q 'failed assertion .*outputs_equal' short.log
	$(call MARKER_PROOF_RUN,shut,FAIL) && grep -q 'failed assertion .*held_equal' shut.log

# Window of the workload's two batches for the power check. The bench is built as sign-off builds
# it, with a monitor bound to its top, and runs from the project root like the power check's run.
# The run's window must equal [power] from_ns and to_ns of the batches configuration.
BATCH_WINDOW_ROOT ?= .
BATCH_WINDOW_DIR ?= $(BUILD)/batch_window
BATCH_WINDOW_CONFIG ?= signoff/aquifer_dgr_batches.toml
BATCH_WINDOW_SOURCES := $(shell python3 -c 'import json, sys; root = sys.argv[1]; design = json.load(open(root + "/design.json")); \
  print(" ".join(root + "/" + name for name in design["files"] + design["bench"]["files"]))' $(BATCH_WINDOW_ROOT))
BATCH_WINDOW_MODELS = $(wildcard $(BATCH_WINDOW_ROOT)/rtl/models/*.sv) $(BATCH_WINDOW_ROOT)/tb/models/ICGx1_ASAP7_75t_R.sv

$(BATCH_WINDOW_DIR)/obj/bench: $(BATCH_WINDOW_MODELS) $(BATCH_WINDOW_SOURCES) tests/own/batch_window.sv
	rm -rf $(BATCH_WINDOW_DIR)
	mkdir -p $(BATCH_WINDOW_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
	  --top-module aquifer_dgr_tb --Mdir $(BATCH_WINDOW_DIR)/obj -o bench --build-jobs $(THREADS) \
	  -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" -I$(BATCH_WINDOW_ROOT)/rtl -I$(BATCH_WINDOW_ROOT)/tb \
	  $(BATCH_WINDOW_MODELS) $(BATCH_WINDOW_SOURCES) tests/own/batch_window.sv > $(BATCH_WINDOW_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(BATCH_WINDOW_DIR)/build.log; exit 1; }

batch-window: $(BATCH_WINDOW_DIR)/obj/bench
	$(BATCH_WINDOW_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=0.709 > $(BATCH_WINDOW_DIR)/run.log 2>&1 || true
	grep '^BATCH' $(BATCH_WINDOW_DIR)/run.log || true
	python3 scripts/batch_window.py $(BATCH_WINDOW_DIR)/run.log $(BATCH_WINDOW_CONFIG) --same-as $(SIGNOFF_CONFIG)

# Spare cells on the routed layout: counts by kind, places, ties, chains and reach
spare-check: $(RESULTS_DIR)/$(DESIGN_NAME)_final.v
	python3 scripts/check_spares.py --netlist $(RESULTS_DIR)/$(DESIGN_NAME)_final.v --def $(FINAL_DEF) \
	  --list $(RESULTS_DIR)/4_spares.tsv --settings flow/settings.mk

# Routed DEF and GDS against those of release 1.4, whose base layers the chip has frozen. The GDS
# is compared with its write dates set to zero.
base-check: $(BUILD)/layout/8_route.odb $(BUILD)/layout/$(DESIGN_NAME).gds scripts/check_base.py eco/base_1_4.sha256
	python3 scripts/check_base.py --reference eco/base_1_4.sha256 --layout $(BUILD)/layout

# Leakage of the routed netlist at SS, which the power check (at TT) does not give
leakage: $(RESULTS_DIR)/$(DESIGN_NAME)_final.v flow/leakage.tcl
	LEAKAGE_NETLIST=$< openroad -no_splash -exit flow/leakage.tcl > $(RESULTS_DIR)/leakage.log 2>&1 \
	  || { tail -n 20 $(RESULTS_DIR)/leakage.log; exit 1; }
	grep '^leakage at SS' $(RESULTS_DIR)/leakage.log

# Constraints and taps on the placed design
early: $(BUILD)/layout/5_place.odb
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(BUILD)/layout/5_place.def --out $(BUILD)/signoff-early

# Reference model, fill-rate sweep, floorplan check and own checks, each against good and bad inputs
model-test:
	python3 -m pytest -q -p no:cacheprovider tests

# Continuous integration: unit tests, bench, mutants and coverage, the flow through detailed
# route and GDS with its gates, the early run on the placed design, the floorplan and scan
# check, the spare cells, the final netlist against the RTL, the proofs for the surviving mutants
# of the register port and the marker delay line, the batches' window of the power configuration,
# the base layers against release 1.4, and release 1.5: its stage with the route gates, the spare
# check on its layout and that check's failure without the used list, the patched bench, and the
# final netlist against the patched synthesis
ci: model-test bench mutants mutant-proof batch-window route gds early layout_check spare-check final-equiv \
  base-check saturation-route saturation-check saturation-check-unlisted saturation-bench saturation-equiv

# The whole level and the whole sign-off run of the base layout, then release 1.5 on it: the base
# check, the stage with its GDS and hand-off views, its own checks, spare checks and read-back, and
# its own configuration. Each check's result is kept, so that the sign-off runs go ahead and make
# still fails on a miss of any of them. Without the stage's layout release 1.5 is not checked further.
# SIGNOFF_FLAGS=--record writes their figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=

signoff: route gds handoff
	status=0; $(MAKE) own-checks || status=1; \
	$(MAKE) spare-check || status=1; \
	$(MAKE) handoff-check || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff || status=1; \
	$(MAKE) base-check || status=1; \
	if $(MAKE) saturation-handoff; then \
	  $(MAKE) saturation-check saturation-check-unlisted || status=1; \
	  $(MAKE) saturation-own-checks || status=1; \
	  $(MAKE) saturation-handoff-check || status=1; \
	  signoff run $(SATURATION_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff-saturation || status=1; \
	else status=1; fi; \
	exit $$status

signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/checks $(BUILD)/handoff \
	  $(BUILD)/signoff-bench $(BUILD)/signoff-mutants $(BUILD)/signoff-early $(BUILD)/signoff \
	  $(BUILD)/mutant_proof $(BUILD)/mutant_proof_markers $(BUILD)/batch_window $(BUILD)/eco_trial \
	  $(BUILD)/signoff-eco-trial $(BUILD)/saturation $(BUILD)/signoff-saturation $(BUILD)/signoff-saturation-bench \
	  $(BUILD)/signoff-saturation-equiv

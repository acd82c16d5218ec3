# aquifer_dgr

SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:

BUILD := build
THREADS ?= 4

.PHONY: all synth synth-equiv floorplan place bench early model-test ci clean

all: synth

# Synthesis
include tools/synth.mk

# Layout
ifneq ($(wildcard tools/layout.mk),)
include tools/layout.mk
else
floorplan place:
	@echo "the layout stages are not in this checkout (tools/layout.mk)" >&2
	@exit 1
endif

# Testbench on the RTL
bench:
	signoff run signoff/aquifer_dgr.toml --only design,bench --out $(BUILD)/signoff-bench

# Constraints on the synthesized netlist
early: synth
	signoff run signoff/aquifer_dgr.toml --early $(BUILD)/synth/aquifer_dgr.v --out $(BUILD)/signoff-early

# Reference model
model-test:
	python3 -m pytest -q tests

# Continuous integration
ci: model-test early
	signoff run signoff/aquifer_dgr.toml --only lock,design,bench --out $(BUILD)/signoff-ci

clean:
	rm -rf $(BUILD)/synth $(BUILD)/layout $(BUILD)/signoff-bench $(BUILD)/signoff-early $(BUILD)/signoff-ci

# Deveron-TDI build

SIGNOFF_CONFIG := signoff/tdi.toml

.PHONY: all ci ci-function ci-checks model-test bench
all: place

# Everything that CI runs on a landing
ci: ci-function ci-checks flow-ci

# lock, design, bench and mutants on the RTL
ci-function: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out build/signoff-ci

# reference model self-test
model-test:
	python3 model/test_model.py

# the project's own checks on the synthesized netlist
ci-checks: synth
	scripts/four_state_sim build/flow/synth/tdi.v
	NETLIST=build/flow/synth/tdi.v sta -no_splash -exit scripts/gate_coverage.tcl

# the testbench alone, while working
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff-bench

include flow/flow.mk

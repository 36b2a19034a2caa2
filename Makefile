# Deveron-TDI build

SIGNOFF_CONFIG := signoff/tdi.toml

.PHONY: all ci ci-function ci-checks model-test bench signoff own-checks spare-coverage-case
all: place

# Everything that CI runs on a landing
ci: ci-function ci-checks flow-ci

# lock, design, bench, coverage and mutants on the RTL
ci-function: model-test
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff-ci

# reference model self-test
model-test:
	python3 model/test_model.py

# the project's own checks on the RTL and the synthesized netlist, and their cases
ci-checks: synth
	scripts/four_state_replay rtl
	scripts/four_state_replay build/flow/synth/tdi.v tests/cases/mixed build/checks/four_state_replay_synth
	tests/cases/four_state_replay/run
	scripts/four_state_sim build/flow/synth/tdi.v
	NETLIST=build/flow/synth/tdi.v sta -no_splash -exit scripts/gate_coverage.tcl
	tests/cases/antenna_gds/run

# The whole sign-off: rebuild to GDS and views, run signoff on every check, then the project's own
# checks on the routed design. Every step runs, and the target fails if any of them failed.
FINAL_DB := build/flow/eco/tdi.odb
FINAL_NETLIST := build/flow/views/tdi.v
FINAL_SPEF := build/flow/views/tdi_typical.spef
FINAL_GDS := build/flow/eco/tdi.gds
signoff: eco gds views
	@failed=""; \
	signoff run $(SIGNOFF_CONFIG) --record --out build/signoff/tdi || failed="$$failed signoff"; \
	$(MAKE) --no-print-directory own-checks || failed="$$failed own-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: passed"

own-checks:
	@failed=""; \
	scripts/four_state_sim $(FINAL_NETLIST) || failed="$$failed four_state_sim"; \
	scripts/four_state_replay $(FINAL_NETLIST) tests/cases/mixed build/checks/four_state_replay_final || failed="$$failed four_state_replay"; \
	scripts/scan_shift $(FINAL_NETLIST) 6 || failed="$$failed scan_shift"; \
	NETLIST=$(FINAL_NETLIST) sta -no_splash -exit scripts/gate_coverage.tcl || failed="$$failed gate_coverage"; \
	NETLIST=$(FINAL_NETLIST) sta -no_splash -exit scripts/clock_review.tcl || failed="$$failed clock_review"; \
	scripts/view_check $(dir $(FINAL_NETLIST)) || failed="$$failed view_check"; \
	mkdir -p build/checks; \
	set -o pipefail; LIMIT_NS=2.7 SPEF_DIR=$(dir $(FINAL_SPEF)) openroad -no_init -threads 2 -db $(FINAL_DB) -exit scripts/clock_latency.tcl \
	    | tee build/checks/clock_latency.log || failed="$$failed clock_latency"; \
	scripts/power_ratio $(FINAL_DB) $(FINAL_SPEF) || failed="$$failed power_ratio"; \
	scripts/ir_straps $(FINAL_DB) build/signoff/tdi/power/instances.tsv || failed="$$failed ir_straps"; \
	PENDING_LIST=signoff/pending TYPICAL_LIB=$(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib LATENCY_LOG=build/checks/clock_latency.log POWER_LOG=build/checks/power_ratio/power.log FINAL_REPORT=build/flow/final/report.txt \
	    openroad -no_init -threads 2 -db $(FINAL_DB) -exit scripts/release_targets.tcl || failed="$$failed release_targets"; \
	CHECK_DB=$(FINAL_DB) $(MAKE) --no-print-directory check-floorplan || failed="$$failed check_floorplan"; \
	SPARE_DB=$(FINAL_DB) openroad -no_init -exit scripts/spare_coverage.tcl | grep "^spare_coverage:" \
	    | tee build/checks/spare_coverage.log || failed="$$failed spare_coverage"; \
	scripts/antenna_gds $(FINAL_GDS) tdi || failed="$$failed antenna_gds"; \
	if [ -n "$$failed" ]; then echo "own-checks: failed:$$failed"; exit 1; fi; \
	echo "own-checks: passed"

# The coverage check must fail on the final database with one spare group removed.
spare-coverage-case:
	@mkdir -p build/checks
	@set -o pipefail; SPARE_DB=$(FINAL_DB) SPARE_GROUP=c1_r1 SPARE_BAD_DB=build/checks/spare_removed.odb \
	    openroad -no_init -exit tests/cases/spare_coverage/remove_group.tcl | grep "^remove_group:"
	@set -o pipefail; if SPARE_DB=build/checks/spare_removed.odb openroad -no_init -exit scripts/spare_coverage.tcl \
	    | grep "^spare_coverage:"; then echo "spare-coverage-case: the check passed a layout without group c1_r1"; exit 1; \
	    else echo "spare-coverage-case: the check failed, as it must"; fi

# the testbench alone, while working
bench:
	signoff run $(SIGNOFF_CONFIG) --only design,bench --out build/signoff-bench

include flow/flow.mk
-include flow/route.mk

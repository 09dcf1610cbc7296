SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

BUILD := build
SIGNOFF_CONFIG := signoff/mie.toml
SIGNOFF_THREADS := 8

include flow/flow.mk
include flow/check_layout.mk
include flow/reset_sim.mk
include flow/eco_revision.mk
include flow/handoff.mk
include model/model.mk

# RTL

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module mie -f rtl/files.f

# FUNCTION

.PHONY: bench function reference unit powerup rates rates-reads
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function

reference:
	python3 model/test_ref.py

rates:
	scripts/rates.sh $(RATES_SEEDS)

# Reads on 8 IDs with a controller that interleaves R beats (not in make ci: a listed miss).
rates-reads:
	RATES_SET=reads scripts/rates.sh $(RATES_SEEDS)

unit:
	for unit in wrappers pad_gen clmul64 mac_pipe tensor_table csr csr_powerup; do tests/unit/run.sh $$unit verilator; done

# The csr from 1000 random power-up states and five reset orders (tests/unit/mie_csr_powerup_tb.sv).
powerup:
	tests/unit/run.sh csr_powerup verilator

# CI

.PHONY: ci
ci: function powerup rates reference flow-ci early

# SIGN-OFF
# Both revisions are rebuilt from the checkout: mie to its GDS, then the floorplan revision mie_eco from
# mie's routed database. The project's own checks and the command run on mie's routed database and GDS
# before the revision is built, so that the base's verdict stands even when the revision's build fails,
# and then on the revision's. Each runs even when one before it failed, and the target fails at the end
# unless both pass. The floorplan check holds mie's pin sides, so it does not apply to mie_eco. Every
# stage is skipped when the hash of its inputs is unchanged, so a run that is stopped goes on from the
# last stage that it finished.
.PHONY: signoff
signoff:
	$(MAKE) gds
	failed=""; \
	$(MAKE) check-floorplan FLOORPLAN_DB=$(FLOW_DIR)/final.odb || failed="$$failed check-floorplan"; \
	$(MAKE) scan-sim SCAN_DB=$(FLOW_DIR)/final.odb || failed="$$failed scan-sim"; \
	$(MAKE) reset-sim RESET_DB=$(FLOW_DIR)/final.odb || failed="$$failed reset-sim"; \
	$(MAKE) check-layout LAYOUT_DB=$(FLOW_DIR)/final.odb || failed="$$failed check-layout"; \
	$(MAKE) check-layout-selftest LAYOUT_DB=$(FLOW_DIR)/final.odb || failed="$$failed check-layout-selftest"; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/full \
	  | tee $(BUILD)/signoff_full.log || failed="$$failed signoff"; \
	tail -1 $(BUILD)/signoff_full.log | grep -q "SIGNOFF PASS" || failed="$$failed signoff-verdict"; \
	if $(MAKE) mie-eco; then \
	  $(MAKE) scan-sim SCAN_DB=$(ECO_DIR)/mie_eco.odb SCAN_DIR=$(ECO_DIR)/scan || failed="$$failed mie_eco:scan-sim"; \
	  $(MAKE) reset-sim RESET_DB=$(ECO_DIR)/mie_eco.odb RESET_DIR=$(ECO_DIR)/reset_sim || failed="$$failed mie_eco:reset-sim"; \
	  $(MAKE) check-layout LAYOUT_DB=$(ECO_DIR)/mie_eco.odb LAYOUT_CHECK_DIR=$(ECO_DIR)/layout_checks \
	    || failed="$$failed mie_eco:check-layout"; \
	  signoff run signoff/mie_eco.toml -j $(SIGNOFF_THREADS) --record --out $(BUILD)/signoff/full_eco \
	    | tee $(BUILD)/signoff_full_eco.log || failed="$$failed mie_eco:signoff"; \
	  tail -1 $(BUILD)/signoff_full_eco.log | grep -q "SIGNOFF PASS" || failed="$$failed mie_eco:signoff-verdict"; \
	else failed="$$failed mie-eco"; fi; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

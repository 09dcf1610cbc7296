SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

BUILD := build
SIGNOFF_CONFIG := signoff/mie.toml
SIGNOFF_THREADS := 8

include flow/flow.mk
include model/model.mk

# RTL

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-fatal --top-module mie -f rtl/files.f

# FUNCTION

.PHONY: bench function reference unit
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/bench

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/function

reference:
	python3 model/test_ref.py

unit:
	for unit in wrappers pad_gen clmul64 mac_pipe tensor_table csr; do tests/unit/run.sh $$unit verilator; done

# CI

.PHONY: ci
ci: function reference flow-ci early

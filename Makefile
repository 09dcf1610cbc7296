SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := ci

BUILD := build
SIGNOFF_CONFIG := signoff/mie.toml

include flow/flow.mk
include model/model.mk

# RTL

.PHONY: lint
lint:
	verilator --lint-only -Wall -Wno-fatal -Irtl --top-module mie -f rtl/files.f

# FUNCTION

.PHONY: bench
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD)/signoff/bench

.PHONY: function
function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(BUILD)/signoff/function

.PHONY: reference
reference:
	python3 model/test_ref.py

# CI

.PHONY: ci
ci: function reference check-floorplan-selftest flow-ci early check-floorplan

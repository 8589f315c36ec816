# Brookite-IC instruction cache: build, checks and hand-off views
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DEFAULT_GOAL := help

BUILD := build
THREADS ?= 4

include tools/tools.mk
include tools/pnr.mk
include flow/flow.mk
include model/model.mk
include tools/checks.mk
include scripts/checks.mk
include scripts/figures.mk
include flow/handoff.mk
include scripts/survivors.mk

.PHONY: help ci lock design-check bench early floorplan-check signoff clean

help:
	@echo "make ci          checks run on every landing (README)"
	@echo "make bench       the testbench on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make own-checks  scan shift, outputs known after reset, Vt mix and excluded cells"
	@echo "make signoff     every level from a clean checkout to GDS and sign-off"
	@echo "make handoff     the hand-off views of both levels into build/handoff"
	@echo "make model-accuracy  the views' timing against flat and the routed top's"

# SIGN-OFF GROUPS RUN IN CI
lock:
	signoff lock

design-check:
	signoff run signoff/icache.toml --only lock,design,bench,mutants,coverage
	signoff run signoff/icache_bank.toml --only lock,design,bench,mutants,coverage

bench:
	signoff run signoff/icache.toml --only design,bench

early: place-bank place-top bank-views
	signoff run signoff/icache_bank.toml --early $(BUILD)/flow/icache_bank/3_place.def
	signoff run signoff/icache.toml --early $(BUILD)/flow/icache/3_place.def

floorplan-check: place-bank place-top
	scripts/check_floorplan.py --level icache_bank $(BUILD)/flow/icache_bank
	scripts/check_floorplan.py --level icache $(BUILD)/flow/icache

ci: check-cell-list design-check place-bank equiv-place-bank place-top early floorplan-check

clean:
	rm -rf $(BUILD)/*

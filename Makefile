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

.PHONY: help ci lock design-check design-check-top design-check-bank bench early early-bank early-top
.PHONY: floorplan-check floorplan-check-bank floorplan-check-top signoff clean

help:
	@echo "make ci          checks run on every landing (README)"
	@echo "make bench       the testbench on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make own-checks  scan shift, outputs known after reset, Vt mix and excluded cells"
	@echo "make signoff     every level from a clean checkout to GDS and sign-off"

# SIGN-OFF GROUPS RUN IN CI
# Every run keeps to its own folder under build/signoff (NAME, or NAME.early for the early
# check), so the runs of both levels can go side by side under make -j.
SIGNOFF_JOBS ?= $(THREADS)
DESIGN_CHECKS := lock,design,bench,mutants,coverage

lock:
	signoff lock

design-check: design-check-top design-check-bank

design-check-top:
	signoff run signoff/icache.toml -j $(SIGNOFF_JOBS) --only $(DESIGN_CHECKS)

design-check-bank:
	signoff run signoff/icache_bank.toml -j $(SIGNOFF_JOBS) --only $(DESIGN_CHECKS)

bench:
	signoff run signoff/icache.toml --only design,bench

early: early-bank early-top

early-bank: $(BANK_DIR)/3_place.odb
	signoff run signoff/icache_bank.toml -j $(SIGNOFF_JOBS) --early $(BANK_DIR)/3_place.def

early-top: $(TOP_DIR)/3_place.odb bank-views
	signoff run signoff/icache.toml -j $(SIGNOFF_JOBS) --early $(TOP_DIR)/3_place.def

floorplan-check: floorplan-check-bank floorplan-check-top

floorplan-check-bank: $(BANK_DIR)/3_place.odb
	scripts/check_floorplan.py --level icache_bank $(BANK_DIR)

floorplan-check-top: $(TOP_DIR)/3_place.odb $(BANK_LEF)
	scripts/check_floorplan.py --level icache $(TOP_DIR)

# CI runs these with make -j 3 -O, so each target must name all that it reads
ci: check-cell-list design-check place-bank equiv-place-bank place-top early floorplan-check

clean:
	rm -rf $(BUILD)/*

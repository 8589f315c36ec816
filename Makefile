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

.PHONY: help ci lock design-check design-check-top design-check-bank bench early early-bank early-top
.PHONY: design-check-top-bench design-check-bank-bench design-check-top-mutants design-check-bank-mutants
.PHONY: floorplan-check floorplan-check-bank floorplan-check-top signoff clean

help:
	@echo "make ci          checks run on every landing (README)"
	@echo "make bench       the testbench on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make own-checks  scan shift, outputs known after reset, Vt mix and excluded cells"
	@echo "make signoff     every level from a clean checkout to GDS and sign-off"
	@echo "make handoff     the hand-off views of both levels into build/handoff"
	@echo "make model-accuracy  the views' timing against flat and the routed top's"

# SIGN-OFF GROUPS RUN IN CI
# The mutant check of each level runs apart from its other groups, into NAME.mutants, because
# its proofs and its own build of the bench are the longest chain of CI. Every run keeps to its
# own folder under build/signoff, so that all of them can go side by side under make -j.
SIGNOFF_JOBS ?= $(THREADS)
DESIGN_CHECKS := lock,design,bench,coverage

lock:
	signoff lock

design-check: design-check-top design-check-bank

design-check-top: design-check-top-mutants design-check-top-bench
design-check-bank: design-check-bank-mutants design-check-bank-bench

design-check-top-bench:
	signoff run signoff/icache.toml -j $(SIGNOFF_JOBS) --only $(DESIGN_CHECKS)

design-check-bank-bench:
	signoff run signoff/icache_bank.toml -j $(SIGNOFF_JOBS) --only $(DESIGN_CHECKS)

design-check-top-mutants:
	signoff run signoff/icache.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/icache.mutants

design-check-bank-mutants:
	signoff run signoff/icache_bank.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/icache_bank.mutants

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

# CI runs these with make -j 4 -O, so each target must name all that it reads. The layout and
# the bank's mutant check share the fourth job, in whichever order make starts them.
ci: check-cell-list design-check-top-mutants design-check-top-bench design-check-bank-bench \
  place-bank equiv-place-bank place-top early floorplan-check design-check-bank-mutants survivors

clean:
	rm -rf $(BUILD)/*

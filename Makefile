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
.PHONY: design-check-top-bench design-check-bank-bench design-check-top-coverage design-check-bank-coverage
.PHONY: design-check-top-mutants design-check-bank-mutants
.PHONY: floorplan-check floorplan-check-bank floorplan-check-top floorplan-check-bad-inputs signoff clean

help:
	@echo "make ci          checks run on every landing (README)"
	@echo "make bench       the testbench on the RTL"
	@echo "make model       protocol models (outside CI)"
	@echo "make own-checks  scan shift, outputs known after reset, Vt mix and excluded cells"
	@echo "make signoff     every level from a clean checkout to GDS and sign-off"
	@echo "make handoff     the hand-off views of both levels into build/handoff"
	@echo "make model-accuracy  the views' timing against flat and the routed top's"

# SIGN-OFF GROUPS RUN IN CI
# Each level's design checks are three sign-off runs, each into its own folder under
# build/signoff, so that all six can go side by side under make -j. Every run builds the bench
# in Verilator, where one generated C++ file takes about nine minutes on one core. Within a
# single run the coverage build waits for the bench build, so coverage runs apart, into
# NAME.coverage, as the mutants do into NAME.mutants.
SIGNOFF_JOBS ?= $(THREADS)
DESIGN_CHECKS := lock,design,bench

# Two cores are all that a bench or coverage build uses beside that one file. With four each,
# the builds that start together held the top's mutant build back by over two minutes.
DESIGN_CHECK_JOBS ?= 2

# The top's mutant runs and proofs come last in its run, after the other runs have ended, and
# keep busy every core they are given.
TOP_MUTANT_JOBS ?= 12

lock:
	signoff lock

design-check: design-check-top design-check-bank

design-check-top: design-check-top-mutants design-check-top-bench design-check-top-coverage
design-check-bank: design-check-bank-mutants design-check-bank-bench design-check-bank-coverage

design-check-top-bench:
	signoff run signoff/icache.toml -j $(DESIGN_CHECK_JOBS) --only $(DESIGN_CHECKS)

design-check-bank-bench:
	signoff run signoff/icache_bank.toml -j $(DESIGN_CHECK_JOBS) --only $(DESIGN_CHECKS)

design-check-top-coverage:
	signoff run signoff/icache.toml -j $(DESIGN_CHECK_JOBS) --only coverage --out build/signoff/icache.coverage

design-check-bank-coverage:
	signoff run signoff/icache_bank.toml -j $(DESIGN_CHECK_JOBS) --only coverage --out build/signoff/icache_bank.coverage

design-check-top-mutants:
	signoff run signoff/icache.toml -j $(TOP_MUTANT_JOBS) --only mutants --out build/signoff/icache.mutants

design-check-bank-mutants:
	signoff run signoff/icache_bank.toml -j $(SIGNOFF_JOBS) --only mutants --out build/signoff/icache_bank.mutants

bench:
	signoff run signoff/icache.toml --only design,bench

early: early-bank early-top

early-bank: $(BANK_DIR)/3_place.odb
	signoff run signoff/icache_bank.toml -j $(SIGNOFF_JOBS) --early $(BANK_DIR)/3_place.def

early-top: $(TOP_DIR)/3_place.odb bank-views
	signoff run signoff/icache.toml -j $(SIGNOFF_JOBS) --early $(TOP_DIR)/3_place.def

floorplan-check: floorplan-check-bank floorplan-check-top floorplan-check-bad-inputs

floorplan-check-bank: $(BANK_DIR)/3_place.odb
	scripts/check_floorplan.py --level icache_bank $(BANK_DIR)

floorplan-check-top: $(TOP_DIR)/3_place.odb $(BANK_LEF)
	scripts/check_floorplan.py --level icache $(TOP_DIR)

# BAD INPUTS OF THE FLOORPLAN CHECK
# Each level's check is run on a copy of its placed DEF that breaks one target, and must fail
# there on that target alone: the bank's die 4.32 um taller, under the utilization band, and
# the top with the channel between bank columns 1 and 2 widened to 30 um. The copies are
# written by tests/cases/floorplan/bad_def.py.
FLOORPLAN_BAD_DIR := $(CHECKS_DIR)/floorplan/bad

# Arguments: level, what the copy breaks, the failing check expected
define expect_floorplan_failure
	@if scripts/check_floorplan.py --level $(1) --def $(FLOORPLAN_BAD_DIR)/$(1).def $(FLOW_DIR)/$(1) \
	  > $(FLOORPLAN_BAD_DIR)/$(1).log 2>&1; then \
	  cat $(FLOORPLAN_BAD_DIR)/$(1).log; echo "floorplan-check: FAIL, $(2) was not caught"; exit 1; \
	fi
	@grep '^FAIL' $(FLOORPLAN_BAD_DIR)/$(1).log | sed -n 1,2p
	@test "$$(grep -c '^FAIL' $(FLOORPLAN_BAD_DIR)/$(1).log)" = 1 \
	  && grep -q '^FAIL $(3):' $(FLOORPLAN_BAD_DIR)/$(1).log \
	  || { cat $(FLOORPLAN_BAD_DIR)/$(1).log; echo "floorplan-check: FAIL, $(2) failed for another reason"; exit 1; }
	@echo "floorplan-check: $(2) caught"
endef

floorplan-check-bad-inputs: $(BANK_DIR)/3_place.odb $(TOP_DIR)/3_place.odb $(BANK_LEF)
	@rm -rf $(FLOORPLAN_BAD_DIR) && mkdir -p $(FLOORPLAN_BAD_DIR)
	tests/cases/floorplan/bad_def.py taller --by 4.32 $(BANK_DIR)/3_place.def $(FLOORPLAN_BAD_DIR)/icache_bank.def
	tests/cases/floorplan/bad_def.py channel --column 1 --width 30 --bank-lef $(BANK_LEF) \
	  $(TOP_DIR)/3_place.def $(FLOORPLAN_BAD_DIR)/icache.def
	$(call expect_floorplan_failure,icache_bank,the bank's die 4.32 um taller,utilization)
	$(call expect_floorplan_failure,icache,the 30 um channel between bank columns 1 and 2,bank channels at most 12 um)

# CI runs these with make -j 7 -O, so each target must name all that it reads. The six
# sign-off runs take six jobs from the start, and the layout with its checks and the
# survivors' checks follow one another in the seventh. The top's mutant check is the
# longest, so it is named first.
ci: check-cell-list design-check-top-mutants design-check-bank-mutants \
  design-check-top-bench design-check-top-coverage design-check-bank-bench design-check-bank-coverage \
  place-bank equiv-place-bank place-top early floorplan-check survivors

clean:
	rm -rf $(BUILD)/*

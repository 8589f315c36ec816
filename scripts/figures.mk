# LAYOUT FIGURES
# Clock trees, static IR per rail, hold buffers, Vt mix and floorplan figures of the routed
# levels, each as a small CSV under build/checks/figures with a printed summary. They read the
# sign-off runs' exported netlists, parasitics and reports and the flow's databases, and build
# none of them, so a missing file fails them. Another run can be named on the command line:
#   make layout-figures BANK_SIGNOFF=/path/to/signoff/icache_bank TOP_SIGNOFF=...
FIGURES_DIR ?= build/checks/figures
FIGURES_SIGNOFF ?= build/signoff
FIGURES_FLOW ?= build/flow
BANK_SIGNOFF ?= $(FIGURES_SIGNOFF)/icache_bank
TOP_SIGNOFF ?= $(FIGURES_SIGNOFF)/icache
BANK_FLOW ?= $(FIGURES_FLOW)/icache_bank
TOP_FLOW ?= $(FIGURES_FLOW)/icache

.PHONY: layout-figures clock-figures ir-figures hold-figures vt-mix-figures floorplan-figures

layout-figures: clock-figures ir-figures hold-figures vt-mix-figures floorplan-figures

# CLOCK TREES
# One OpenSTA session for each view, mode and corner: the bank alone, the top with the bank's
# Liberty view, and the two linked flat. They run side by side under make -j. A session that
# wrote its CSV lets the summary run, which fails on any unclocked sink it finds there; one
# that stopped before that fails at once.
CLOCK_DIR := $(FIGURES_DIR)/clock
CLOCK_STA ?= sta -no_init -exit
CLOCK_BANKS := $(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank))
CLOCK_RUNS := $(foreach view,bank top flat,$(foreach mode,func shift,\
  $(foreach corner,SS TT FF,$(view)_$(mode)_$(corner))))
clock_bank_lib = $(BANK_FLOW)/icache_bank_$(call lowercase_corner,$(1)).lib
lowercase_corner = $(if $(filter SS,$(1)),ss,$(if $(filter TT,$(1)),tt,ff))
clock_sdc = $(if $(filter bank,$(1)),constraints/icache_bank.sdc,constraints/icache.sdc)

.PHONY: $(addprefix clock-figures-,$(CLOCK_RUNS))

clock-figures: $(addprefix clock-figures-,$(CLOCK_RUNS))
	python3 scripts/clock_summary.py --out $(FIGURES_DIR)/clock.csv \
	  $(foreach run,$(CLOCK_RUNS),$(CLOCK_DIR)/$(run).csv)

$(addprefix clock-figures-,$(CLOCK_RUNS)): clock-figures-%:
	@mkdir -p $(CLOCK_DIR)
	@rm -f $(CLOCK_DIR)/$*.csv
	@run=($(subst _, ,$*)); \
	  CLOCK_VIEW=$${run[0]} CLOCK_MODE=$${run[1]} CLOCK_CORNER=$${run[2]} \
	  CLOCK_LIBS="$(call asap7_libs,LVT RVT SLVT,$(word 3,$(subst _, ,$*)))" \
	  CLOCK_MACRO_LIBS="$(MACRO_LIBS)" CLOCK_BANKS="$(CLOCK_BANKS)" \
	  CLOCK_BANK_LIB=$(call clock_bank_lib,$(word 3,$(subst _, ,$*))) \
	  CLOCK_SDC=$(call clock_sdc,$(word 1,$(subst _, ,$*))) \
	  CLOCK_BANK_NETLIST=$(BANK_SIGNOFF)/layout/final.v \
	  CLOCK_BANK_SPEF=$(BANK_SIGNOFF)/parasitics/$(word 3,$(subst _, ,$*)).spef \
	  CLOCK_TOP_NETLIST=$(TOP_SIGNOFF)/layout/final.v \
	  CLOCK_TOP_SPEF=$(TOP_SIGNOFF)/parasitics/$(word 3,$(subst _, ,$*)).spef \
	  CLOCK_OUT=$(CLOCK_DIR) $(CLOCK_STA) scripts/clock_figures.tcl > $(CLOCK_DIR)/$*.log 2>&1 \
	  && status=0 || status=$$?; grep '^clock_figures:' $(CLOCK_DIR)/$*.log || tail -n 3 $(CLOCK_DIR)/$*.log; \
	  test -f $(CLOCK_DIR)/$*.csv || exit $$status

# STATIC IR PER RAIL
# The drops of the two levels add, so their sum per rail is held to the specification's bar
IR_LIMIT_PERCENT := 3.0
IR_RAILS := VDD VSS

ir-figures:
	@mkdir -p $(FIGURES_DIR)
	python3 scripts/ir_figures.py --limit $(IR_LIMIT_PERCENT) --rails "$(IR_RAILS)" \
	  --out $(FIGURES_DIR)/ir.csv icache_bank=$(BANK_SIGNOFF) icache=$(TOP_SIGNOFF)

# ROUTED DATABASES
# As routed, before fill: the bank's detailed route and the top's timing ECO
BANK_ROUTED_DEF ?= $(BANK_FLOW)/$(icache_bank_ROUTED).def
TOP_ROUTED_DEF ?= $(TOP_FLOW)/$(icache_ROUTED).def

# HOLD BUFFERS
# Hold repair names its buffers hold<N>; each stage's log gives how many it inserted, and how
# many buffers the other repairs inserted and removed, in the router's words (the *_LOG_PATTERN
# variables, tools/pnr.mk)
HOLD_LEFS ?= $(PNR_SC_LEFS)

hold-figures:
	@mkdir -p $(FIGURES_DIR)
	python3 scripts/hold_figures.py --lef "$(HOLD_LEFS)" --out $(FIGURES_DIR)/hold.csv \
	  --log-pattern '$(HOLD_LOG_PATTERN)' \
	  --inserted-pattern '$(REPAIR_INSERTED_LOG_PATTERN)' \
	  --removed-pattern '$(REPAIR_REMOVED_LOG_PATTERN)' \
	  $(BANK_ROUTED_DEF) $(TOP_ROUTED_DEF)

# VT MIX
# The own check's Vt count also writes one CSV for each database it reads
vt-mix: export VT_MIX_CSV_DIR := $(FIGURES_DIR)/vt_mix

vt-mix-figures: vt-mix

# FLOORPLAN
# The floorplan check on the routed databases, with utilization and channel widths as CSV
floorplan-figures:
	@mkdir -p $(FIGURES_DIR)
	scripts/check_floorplan.py --level icache_bank --def $(BANK_ROUTED_DEF) \
	  --csv $(FIGURES_DIR)/floorplan_icache_bank.csv $(BANK_FLOW)
	scripts/check_floorplan.py --level icache --def $(TOP_ROUTED_DEF) \
	  --csv $(FIGURES_DIR)/floorplan_icache.csv $(TOP_FLOW)

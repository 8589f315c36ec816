# OWN CHECKS
# Scan shift through every chain, outputs known after reset, the Vt mix and excluded
# cells of each layout, and the checks behind the surviving mutants (scripts/survivors.mk).
# The simulator commands come from tools/checks.mk. The checks read
# what the flow has written and build nothing of it, so a missing file fails them.
CHECKS_DIR := build/checks
CELL_MODEL_DIR ?= $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CHECK_MACRO_MODELS := tb/models/fakeram7_64x256.sv tb/models/fakeram7_64x28.sv

.PHONY: own-checks scan-shift scan-shift-bank scan-shift-top reset-x reset-x-rtl reset-x-netlist vt-mix

own-checks: scan-shift reset-x vt-mix survivors

# NETLISTS
# The final netlist of a level where the flow has written one, else the placed one
level_netlist = $(firstword $(wildcard $(FLOW_DIR)/$(1)/6_final.v) $(FLOW_DIR)/$(1)/3_place.v)
SCAN_BANK_NETLIST ?= $(call level_netlist,icache_bank)
SCAN_TOP_NETLIST ?= $(call level_netlist,icache)

# SCAN SHIFT
# Both clocks run at the tester's clock with scan_en high. The top's bits 0 to 31 pass
# through the banks' chains, so the top is simulated with the bank's netlist inside.
SCAN_TESTBENCH := tests/cases/scan_shift/scan_shift_tb.sv
SCAN_SHIFT_DIR := $(CHECKS_DIR)/scan_shift

scan-shift: scan-shift-bank scan-shift-top

scan-shift-bank:
	SIMULATE_GATES='$(SIMULATE_GATES)' tclsh scripts/scan_shift.tcl --level icache_bank \
	  --netlist $(SCAN_BANK_NETLIST) --chains $(BANK_DIR)/reports/scan_chains.rpt \
	  --cells $(CELL_MODEL_DIR) --macros "$(CHECK_MACRO_MODELS)" \
	  --testbench $(SCAN_TESTBENCH) --out $(SCAN_SHIFT_DIR)/icache_bank

scan-shift-top:
	SIMULATE_GATES='$(SIMULATE_GATES)' tclsh scripts/scan_shift.tcl --level icache \
	  --netlist $(SCAN_TOP_NETLIST) --chains $(TOP_DIR)/reports/scan_chains.rpt \
	  --bank-netlist $(SCAN_BANK_NETLIST) --bank-chains $(BANK_DIR)/reports/scan_chains.rpt \
	  --cells $(CELL_MODEL_DIR) --macros "$(CHECK_MACRO_MODELS)" \
	  --testbench $(SCAN_TESTBENCH) --out $(SCAN_SHIFT_DIR)/icache

# RESET FROM X
# The RTL's clock gate instantiates the kit's ICG, whose model is read with it. The
# netlist run reuses the cell models and netlist copies of the top's scan shift run.
RESET_TESTBENCH := tests/cases/reset_x/reset_x_tb.sv
RESET_DIR := $(CHECKS_DIR)/reset_x
RESET_RTL ?= $(TOP_RTL)
ICG_MODEL := $(CELL_MODEL_DIR)/asap7sc7p5t_SEQ_RVT_TT_220101.v
SCAN_TOP_COPIES := $(addprefix $(SCAN_SHIFT_DIR)/icache/,\
  cells_primitives.v cells_R.v cells_L.v cells_SL.v) $(CHECK_MACRO_MODELS) \
  $(addprefix $(SCAN_SHIFT_DIR)/icache/,bank.v netlist.v)

reset-x: reset-x-rtl reset-x-netlist

reset-x-rtl:
	SIMULATE_RTL='$(SIMULATE_RTL)' tclsh scripts/reset_x.tcl --view rtl \
	  --sources "$(ICG_MODEL) $(RESET_RTL) $(CHECK_MACRO_MODELS)" \
	  --testbench $(RESET_TESTBENCH) --out $(RESET_DIR)/rtl

reset-x-netlist: scan-shift-top
	SIMULATE_GATES='$(SIMULATE_GATES)' tclsh scripts/reset_x.tcl --view netlist \
	  --sources "$(SCAN_TOP_COPIES)" --testbench $(RESET_TESTBENCH) --out $(RESET_DIR)/netlist

# VT MIX AND EXCLUDED CELLS
# Every placed DEF must be there, and the final ones are read once the flow has written them
SLVT_LIMIT_PERCENT := 35
VT_MIX_DEFS ?= $(BANK_DIR)/3_place.def $(wildcard $(BANK_DIR)/6_final.def) \
  $(TOP_DIR)/3_place.def $(wildcard $(TOP_DIR)/6_final.def)

vt-mix: $(CELL_LIST)
	tclsh scripts/vt_mix.tcl $(SLVT_LIMIT_PERCENT) $(CELL_LIST) $(VT_MIX_DEFS)

# FLAT TIMING
# The routed top with its eight routed banks, both netlists and each bank's SPEF by -path,
# one session for each mode and corner (OpenSTA). The netlists and SPEF files are the ones
# that the last sign-off run of each level exported and extracted, so a level must have had a
# run with its layout and parasitics checks first. A miss, a slew or load over its limit, a net
# without parasitics, an endpoint without a timing check or a missing file fails it. The
# sessions run side by side under make -j.
FLAT_DIR := $(CHECKS_DIR)/flat_timing
FLAT_STA ?= sta -no_init -exit
FLAT_BANKS := $(foreach bank,0 1 2 3 4 5 6 7,u_bank$(bank))
FLAT_FROM ?= build/signoff
FLAT_TOP_NETLIST ?= $(FLAT_FROM)/icache/layout/final.v
FLAT_BANK_NETLIST ?= $(FLAT_FROM)/icache_bank/layout/final.v
FLAT_TOP_SPEF ?= $(FLAT_FROM)/icache/parasitics/{corner}.spef
FLAT_BANK_SPEF ?= $(FLAT_FROM)/icache_bank/parasitics/{corner}.spef
FLAT_SDC ?= constraints/icache.sdc
FLAT_RUNS := func_SS func_FF shift_SS shift_FF

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))

flat-timing: $(addprefix flat-timing-,$(FLAT_RUNS))

$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	@mkdir -p $(FLAT_DIR)
	@FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) \
	  FLAT_LIBS="$(call asap7_libs,LVT RVT SLVT,$(word 2,$(subst _, ,$*)))" \
	  FLAT_MACRO_LIBS="$(MACRO_LIBS)" FLAT_BANKS="$(FLAT_BANKS)" FLAT_SDC=$(FLAT_SDC) \
	  FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  FLAT_TOP_SPEF=$(subst {corner},$(word 2,$(subst _, ,$*)),$(FLAT_TOP_SPEF)) \
	  FLAT_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  FLAT_BANK_SPEF=$(subst {corner},$(word 2,$(subst _, ,$*)),$(FLAT_BANK_SPEF)) \
	  FLAT_OUT=$(FLAT_DIR) $(FLAT_STA) scripts/flat_timing.tcl > $(FLAT_DIR)/$*.log 2>&1 \
	  && status=0 || status=$$?; grep '^flat_timing:' $(FLAT_DIR)/$*.log || tail -n 3 $(FLAT_DIR)/$*.log; \
	  exit $$status

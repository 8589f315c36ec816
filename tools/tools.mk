include flow/synth.mk

GATESYN ?= gatesyn
EQCHECK ?= eqcheck

.PHONY: synth-bank synth-top equiv-bank equiv-top

# SYNTHESIS
# Arguments: top, folder, RTL, SDC, macro Liberty, macro LEF, black boxes
define synthesize
	rm -rf $(2) && mkdir -p $(2)
	@echo "synthesis of $(1) into $(2)/synth.v, log in $(2)/synth.log"
	@SYNTH_TOP=$(1) SYNTH_OUTPUT=$(2) SYNTH_RTL="$(3)" SYNTH_SDC=$(4) \
	  SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_MACRO_LIBS="$(5)" SYNTH_LEFS="$(SYNTH_LEFS) $(6)" \
	  SYNTH_BLACKBOXES="$(7)" SYNTH_DONT_USE=$(CELL_LIST) SYNTH_THREADS=$(SYNTH_THREADS) \
	  $(GATESYN) --run-record $(2)/run.json tools/synth.tcl > $(2)/synth.log 2>&1 \
	  || { tail -n 40 $(2)/synth.log; rm -f $(2)/synth.v; exit 1; }
	@grep -h -E '^(Note|Warning).*(FLOW-04[0-2]|PROOF-001)' $(2)/synth.log || true
	@cat $(2)/cell_count.rpt $(2)/vt_mix.rpt
endef

synth-bank: $(BANK_SYNTH_DIR)/synth.v

$(BANK_SYNTH_DIR)/synth.v: tools/synth.tcl constraints/icache_bank.sdc $(CELL_LIST) $(BANK_RTL)
	$(call synthesize,icache_bank,$(BANK_SYNTH_DIR),$(BANK_RTL),constraints/icache_bank.sdc,$(MACRO_LIBS),$(MACRO_LEFS),)

synth-top: $(TOP_SYNTH_DIR)/synth.v

$(TOP_SYNTH_DIR)/synth.v: tools/synth.tcl constraints/icache.sdc $(CELL_LIST) $(TOP_RTL)
	$(call synthesize,icache,$(TOP_SYNTH_DIR),$(TOP_RTL),constraints/icache.sdc,,,icache_bank)

# EQUIVALENCE
# Arguments: top, netlist, stages (may be empty), RTL, clocks, macro Liberty, black boxes, folder.
# The layout flow proves its placed netlist with the same macro.
EQUIV_BUDGET_S ?= 3600

define prove
	@echo "equivalence of $(2) with the RTL of $(1), in $(8)"
	@EQUIV_TOP=$(1) EQUIV_NETLIST=$(2) EQUIV_STAGES="$(3)" EQUIV_RTL="$(4)" EQUIV_CLOCKS="$(5)" \
	  EQUIV_LIBS="$(SYNTH_LIBS)" EQUIV_MACRO_LIBS="$(6)" EQUIV_BLACKBOXES="$(7)" \
	  EQUIV_SCAN_OUTPUTS=scan_out EQUIV_DIR=$(8) EQUIV_THREADS=$(SYNTH_THREADS) \
	  EQUIV_BUDGET_S=$(EQUIV_BUDGET_S) EQCHECK=$(EQCHECK) GATESYN=$(GATESYN) tclsh tools/equiv.tcl
endef

equiv-bank: $(BANK_SYNTH_DIR)/synth.v
	$(call prove,icache_bank,$<,$(BANK_SYNTH_DIR)/stages,$(BANK_RTL),clk,$(MACRO_LIBS),,$(BANK_SYNTH_DIR)/equiv)

equiv-top: $(TOP_SYNTH_DIR)/synth.v
	$(call prove,icache,$<,$(TOP_SYNTH_DIR)/stages,$(TOP_RTL),clk ctrl_clk,,icache_bank,$(TOP_SYNTH_DIR)/equiv)

# SURVIVING MUTANTS
# The rotate's mask is proved in Yosys. The assertions are bound into every bank and run
# with each of the testbench's runs in the four-state simulator of tools/checks.mk, with the
# ICG and SRAM models of scripts/checks.mk.
SURVIVORS_DIR := build/checks/survivors
SURVIVOR_CHECKS := tests/cases/survivors/lru_written_check.sv tests/cases/survivors/array_read_check.sv
SURVIVOR_MODELS = $(ICG_MODEL) $(CHECK_MACRO_MODELS)

.PHONY: survivors survivors-rotate survivors-bench survivors-bad-inputs

survivors: survivors-rotate survivors-bench survivors-bad-inputs

survivors-rotate:
	scripts/rotate_mask_proof.sh --rtl rtl/icache_bank_rotate.sv --stuck-bit 0 \
	  --out $(SURVIVORS_DIR)/rotate

SURVIVOR_SIMULATION = SIMULATE_RTL='$(SIMULATE_RTL)' tclsh scripts/survivors_sim.tcl \
  --design design.json --models "$(SURVIVOR_MODELS)" --checks "$(SURVIVOR_CHECKS)"

survivors-bench:
	$(SURVIVOR_SIMULATION) --out $(SURVIVORS_DIR)/bench

# BAD INPUTS
# Each check is run on a copy that breaks what it stands for, and must fail there. Bit 4 of
# the sum stuck at 1 changes the mask. A victim choice that looks at ways 0 and 1 only reads
# bit 3 of the tree before any allocation into ways 2 or 3 wrote it. A line register that also
# loads on a reuse takes macro outputs that were not read for it. A fetch tag macro that is
# lent at the fetch's set instead of the snoop's answers the snoop with another set's tag,
# which the testbench's victims run does not see.
BAD_DIR := $(SURVIVORS_DIR)/bad
BAD_ROTATE = scripts/rotate_mask_proof.sh --rtl rtl/icache_bank_rotate.sv --stuck-bit 4 \
  --out $(BAD_DIR)/rotate
BAD_LRU = $(SURVIVOR_SIMULATION) --only test=victims --out $(BAD_DIR)/lru \
  --replace rtl/icache_bank_lru.sv=$(BAD_DIR)/rtl/icache_bank_lru.sv
BAD_ARRAYS = $(SURVIVOR_SIMULATION) --only test=workload --out $(BAD_DIR)/arrays \
  --replace rtl/icache_bank.sv=$(BAD_DIR)/rtl/icache_bank.sv
BAD_LEND = $(SURVIVOR_SIMULATION) --only test=victims --out $(BAD_DIR)/lend \
  --replace rtl/icache_bank.sv=$(BAD_DIR)/rtl/lend/icache_bank.sv

# Arguments: command, output name, what the input breaks, the failure expected
define expect_failure
	@if $(1) > $(BAD_DIR)/$(2).log 2>&1; then \
	  cat $(BAD_DIR)/$(2).log; echo "survivors: FAIL, $(3) was not caught"; exit 1; \
	fi
	@grep -rhE '$(4)' $(BAD_DIR)/$(2).log $(BAD_DIR)/$(2) | sed -n 1,2p
	@grep -rqE '$(4)' $(BAD_DIR)/$(2).log $(BAD_DIR)/$(2) \
	  || { cat $(BAD_DIR)/$(2).log; echo "survivors: FAIL, $(3) failed for another reason"; exit 1; }
	@echo "survivors: $(3) caught"
endef

survivors-bad-inputs:
	@rm -rf $(BAD_DIR) && mkdir -p $(BAD_DIR)/rtl/lend
	sed 's/for (int way = WAYS - 1; way >= 0; way--)/for (int way = 1; way >= 0; way--)/' \
	  rtl/icache_bank_lru.sv > $(BAD_DIR)/rtl/icache_bank_lru.sv
	sed 's/\.enable      ((f3_valid && !f3_reuse) || reset_q),/.enable      (f3_valid || reset_q),/' \
	  rtl/icache_bank.sv > $(BAD_DIR)/rtl/icache_bank.sv
	! cmp -s rtl/icache_bank_lru.sv $(BAD_DIR)/rtl/icache_bank_lru.sv
	sed 's/(fetch_tag_write ? commit_set_q : (lend\[way\] ? snp_set_q : req_set_q))/(fetch_tag_write ? commit_set_q : req_set_q)/' \
	  rtl/icache_bank.sv > $(BAD_DIR)/rtl/lend/icache_bank.sv
	! cmp -s rtl/icache_bank.sv $(BAD_DIR)/rtl/icache_bank.sv
	! cmp -s rtl/icache_bank.sv $(BAD_DIR)/rtl/lend/icache_bank.sv
	$(call expect_failure,$(BAD_ROTATE),rotate,bit 4 of the mask sum stuck at 1,not equal)
	$(call expect_failure,$(BAD_LRU),lru,the tree read before it was written,survivors: .*reads set)
	$(call expect_failure,$(BAD_ARRAYS),arrays,the line loaded on a reuse,survivors: .*returns or holds)
	$(call expect_failure,$(BAD_LEND),lend,the tag lent at the fetch's set,survivors: .*lent tag not read)

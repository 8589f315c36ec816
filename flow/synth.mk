include flow/cells.mk

# SYNTHESIS INPUTS
# Synthesis times the slow corner only. The SRAM macros' Liberty files come last.
SYNTH_THREADS ?= $(or $(THREADS),4)
SYNTH_LIBS := $(call asap7_libs,LVT RVT SLVT,SS)
ASAP7_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
SYNTH_LEFS := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

MACROS := fakeram7_64x256 fakeram7_64x28
MACRO_LIBS := $(foreach macro,$(MACROS),$(ASAP7_LIB_DIR)/$(macro).lib)
MACRO_LEFS := $(foreach macro,$(MACROS),$(ASAP7_LEF_DIR)/$(macro).lef)

BANK_RTL ?= $(sort $(wildcard rtl/icache_bank*.sv rtl/sram_*.sv rtl/clock_gate.sv))
TOP_RTL ?= $(sort $(wildcard rtl/*.sv))

# LEVELS
# The bank is synthesized alone. The top keeps the eight banks as hardened blocks.
BANK_SYNTH_DIR := build/synth/icache_bank
TOP_SYNTH_DIR := build/synth/icache

# RESTRICTED CELL LIST
# Every corner of the LVT, RVT and SLVT flavours is read. The SRAM flavour and the platform's
# multi-bit flops are not used by this design, so they are not read.
FLOW_HOME ?= /opt/orfs/flow
ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM
CELL_LIST_DIR ?= build/synth/cells
CELL_LIST := $(CELL_LIST_DIR)/dont_use.txt

asap7_libs = $(foreach vt,$(1),$(foreach corner,$(2),\
  $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
  $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(corner)_nldm_220123.lib))

CELL_LIBS := $(call asap7_libs,LVT RVT SLVT,SS TT FF)

.PHONY: cell-list check-cell-list

cell-list: $(CELL_LIST)

$(CELL_LIST): scripts/cell_list.tcl $(CELL_LIBS)
	@echo "restricted cell list from $(words $(CELL_LIBS)) Liberty files into $(CELL_LIST)"
	@tclsh scripts/cell_list.tcl $(CELL_LIST_DIR) $(CELL_LIBS)
	@cat $(CELL_LIST_DIR)/dont_use_counts.txt

# The hand-written case holds a legal and an illegal cell of each kind
CELL_LIST_CASE ?= tests/cases/cell_list
CELL_LIST_EXPECTED ?= $(CELL_LIST_CASE)/removed.txt
CELL_LIST_CHECK_DIR := build/synth/cells-check

check-cell-list:
	rm -rf $(CELL_LIST_CHECK_DIR)
	tclsh scripts/cell_list.tcl $(CELL_LIST_CHECK_DIR) $(CELL_LIST_CASE)/cells.lib
	diff -u $(CELL_LIST_EXPECTED) $(CELL_LIST_CHECK_DIR)/dont_use.txt
	@echo "check-cell-list: exactly the illegal cells of $(CELL_LIST_CASE)/cells.lib are removed"

# LAYOUT INPUTS
FLOW_DIR := build/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PNR_LIBS := $(call asap7_libs,LVT RVT SLVT,SS)
PNR_FAST_LIBS := $(call asap7_libs,LVT RVT SLVT,FF)
PNR_TECH_LEF := $(ASAP7_LEF_DIR)/asap7_tech_1x_201209.lef
PNR_SC_LEFS := $(foreach vt,L R SL,$(ASAP7_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

BANK_DIR := $(FLOW_DIR)/icache_bank
TOP_DIR := $(FLOW_DIR)/icache
BANK_LEF := $(BANK_DIR)/icache_bank.lef
BANK_LIB := $(BANK_DIR)/icache_bank_ss.lib
BANK_FAST_LIB := $(BANK_DIR)/icache_bank_ff.lib
BANK_EARLY_LIB := $(BANK_DIR)/icache_bank_ff_early.lib
BANK_GDS := $(BANK_DIR)/6_final.gds

# CONTENT STAMPS
# A stamp is rewritten only when the content of its file changes, so a stage runs again
# only when one of its inputs really differs, whatever the file dates say.
STAMP_DIR := $(FLOW_DIR)/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.md5,$(1))

$(STAMP_DIR)/%.md5: % FORCE
	@mkdir -p $(@D)
	@md5sum $< > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# STAGES
# Arguments: level, stage script, checkpoint written, the tool if not the router, and the
# checkpoint that an extraction reads. From the
# clock tree on, stages also read the fast corner's libraries. The top's routed database goes
# through a timing ECO (5_3_eco) on parasitics extracted by OpenROAD before fill; the bank's,
# which met timing at sign-off without one, goes to fill as routed.
clocked_stage = $(filter 4_% 5_% 6_%,$(1))

define pnr_stage
	@mkdir -p $(FLOW_DIR)/$(1)/logs
	@echo "$(1): $(3)"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=$(1) RESULTS_DIR=$(FLOW_DIR)/$(1) \
	  TECH_LEF=$(PNR_TECH_LEF) SC_LEF_FILES="$(PNR_SC_LEFS)" \
	  MACRO_LEF_FILES="$($(1)_MACRO_LEFS)" LIB_FILES="$(PNR_LIBS)" \
	  MACRO_LIB_FILES="$($(1)_MACRO_LIBS)" DONT_USE_FILE=$(CELL_LIST) \
	  FAST_LIB_FILES="$(if $(call clocked_stage,$(3)),$(PNR_FAST_LIBS))" \
	  FAST_MACRO_LIB_FILES="$(if $(call clocked_stage,$(3)),$($(1)_FAST_MACRO_LIBS))" \
	  CTS_ARGS="$(CTS_ARGS)" CLOCK_TRUNK_HOOK=$(CLOCK_TRUNK_HOOK) ROUTED_CHECKPOINT=$($(1)_ROUTED) CHECKPOINT=$(5) \
	  SDC_FILE=$($(1)_SDC) NETLIST=$($(1)_NETLIST) \
	  $(if $(4),$(4),$(PNR)) $(2) > $(FLOW_DIR)/$(1)/logs/$(3).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/$(1)/logs/$(3).log; exit 1; }
endef

icache_bank_NETLIST := $(BANK_SYNTH_DIR)/synth.v
icache_bank_SDC := constraints/icache_bank.sdc
icache_bank_MACRO_LEFS := $(MACRO_LEFS)
icache_bank_MACRO_LIBS := $(MACRO_LIBS)
icache_bank_FAST_MACRO_LIBS := $(MACRO_LIBS)
icache_bank_MACRO_GDS :=
icache_bank_ROUTED := 5_2_route

icache_NETLIST := $(TOP_SYNTH_DIR)/synth.v
icache_SDC := constraints/icache.sdc
icache_MACRO_LEFS := $(BANK_LEF)
icache_MACRO_LIBS := $(BANK_LIB)
icache_FAST_MACRO_LIBS := $(BANK_EARLY_LIB)
icache_MACRO_GDS := $(BANK_GDS)
icache_ROUTED := 5_3_eco
icache_CLOCK_INPUTS := $(BANK_DIR)/icache_bank_ss.latency $(BANK_DIR)/icache_bank_ff.latency $(CLOCK_TRUNK_HOOK)

# Every stage reads the libraries and constraints again besides its checkpoint, and from the
# clock tree on the fast corner's too
FLOW_COMMON := flow/common.tcl
stage_inputs = $(FLOW_COMMON) $($(1)_SDC) $(CELL_LIST) $($(1)_MACRO_LIBS)
clocked_inputs = $(call stage_inputs,$(1)) $($(1)_FAST_MACRO_LIBS)

# Stages of one level. Arguments: level, folder
define level_stages
$(2)/2_1_floorplan.odb: $(call stamp,$(call stage_inputs,$(1)) flow/$(1)/floorplan.tcl $($(1)_NETLIST) $($(1)_MACRO_LEFS))
	$$(call pnr_stage,$(1),flow/$(1)/floorplan.tcl,2_1_floorplan)

$(2)/2_2_scan_swap.odb: $(call stamp,$(call stage_inputs,$(1)) flow/scan_swap.tcl $(2)/2_1_floorplan.odb)
	$$(call pnr_stage,$(1),flow/scan_swap.tcl,2_2_scan_swap)

$(2)/2_3_tapcell.odb: $(call stamp,$(call stage_inputs,$(1)) flow/tapcell.tcl $(2)/2_2_scan_swap.odb)
	$$(call pnr_stage,$(1),flow/tapcell.tcl,2_3_tapcell)

$(2)/2_4_pdn.odb: $(call stamp,$(call stage_inputs,$(1)) flow/$(1)/pdn.tcl $(2)/2_3_tapcell.odb)
	$$(call pnr_stage,$(1),flow/$(1)/pdn.tcl,2_4_pdn)

$(2)/3_1_global_place.odb: $(call stamp,$(call stage_inputs,$(1)) flow/global_place.tcl $(2)/2_4_pdn.odb)
	$$(call pnr_stage,$(1),flow/global_place.tcl,3_1_global_place)

$(2)/3_2_scan_stitch.odb: $(call stamp,$(call stage_inputs,$(1)) flow/scan_stitch.tcl $(2)/3_1_global_place.odb)
	$$(call pnr_stage,$(1),flow/scan_stitch.tcl,3_2_scan_stitch)

$(2)/3_place.odb: $(call stamp,$(call stage_inputs,$(1)) flow/place.tcl $(2)/3_2_scan_stitch.odb)
	$$(call pnr_stage,$(1),flow/place.tcl,3_place)

$(2)/reports/3_place_timing.rpt: $(call stamp,$(call stage_inputs,$(1)) flow/report.tcl $(2)/3_place.odb)
	$$(call pnr_stage,$(1),flow/report.tcl,3_place_report)

$(2)/reports/3_place.png: $(call stamp,flow/picture.tcl $(2)/3_place.odb)
	$$(call picture,$(1),3_place)

$(2)/4_cts.odb: $(call stamp,$(call clocked_inputs,$(1)) flow/cts.tcl flow/$(1)/clock_tree.tcl $($(1)_CLOCK_INPUTS) $(2)/3_place.odb)
	$$(call pnr_stage,$(1),flow/cts.tcl,4_cts)

$(2)/5_1_grt.odb: $(call stamp,$(call clocked_inputs,$(1)) flow/global_route.tcl $(2)/4_cts.odb)
	$$(call pnr_stage,$(1),flow/global_route.tcl,5_1_grt)

$(2)/5_2_route.odb: $(call stamp,$(call clocked_inputs,$(1)) flow/detail_route.tcl $(2)/5_1_grt.odb)
	$$(call pnr_stage,$(1),flow/detail_route.tcl,5_2_route)

$(2)/5_2_route.spef: $(call stamp,$(FLOW_COMMON) flow/extract.tcl $(2)/5_2_route.odb $($(1)_MACRO_LEFS))
	$$(call pnr_stage,$(1),flow/extract.tcl,5_2_route_extract,$(EXTRACT),5_2_route)

$(2)/5_3_eco.odb: $(call stamp,$(call clocked_inputs,$(1)) flow/eco.tcl $(2)/5_2_route.odb $(2)/5_2_route.spef)
	$$(call pnr_stage,$(1),flow/eco.tcl,5_3_eco)

$(2)/6_1_fill.odb: $(call stamp,$(call clocked_inputs,$(1)) flow/fill.tcl $(2)/$($(1)_ROUTED).odb)
	$$(call pnr_stage,$(1),flow/fill.tcl,6_1_fill)

$(2)/6_final.odb: $(call stamp,$(call clocked_inputs,$(1)) flow/final.tcl $(2)/6_1_fill.odb)
	$$(call pnr_stage,$(1),flow/final.tcl,6_final)

$(2)/6_final.def $(2)/6_final.v: $(2)/6_final.odb ;

$(2)/6_final.spef: $(call stamp,$(FLOW_COMMON) flow/extract.tcl $(2)/6_final.odb $($(1)_MACRO_LEFS))
	$$(call pnr_stage,$(1),flow/extract.tcl,6_final_extract,$(EXTRACT),6_final)

$(2)/reports/6_final_timing_ss.rpt: $(call stamp,$(call clocked_inputs,$(1)) flow/final_report.tcl $(2)/6_final.odb $(2)/6_final.spef)
	$$(call pnr_stage,$(1),flow/final_report.tcl,6_final_report)

$(2)/6_final.gds: $(call stamp,flow/gds.py $(2)/6_final.odb $($(1)_MACRO_LEFS) $($(1)_MACRO_GDS))
	@echo "$(1): GDS"
	@$(KLAYOUT) -zz -r flow/gds.py -rd def_file=$(2)/6_final.def -rd gds_file=$$@ \
	  -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
	  -rd lef_files="$(PNR_TECH_LEF) $(PNR_SC_LEFS) $($(1)_MACRO_LEFS)" \
	  -rd layout_files="$(CELL_GDS) $($(1)_MACRO_GDS)" > $(2)/logs/gds.log 2>&1 \
	  || { tail -n 30 $(2)/logs/gds.log; rm -f $$@; exit 1; }

$(2)/reports/6_final.png: $(call stamp,flow/picture.tcl $(2)/6_final.odb)
	$$(call picture,$(1),6_final)
endef

# PICTURES
# Arguments: level, stage
define picture
	@echo "$(1): picture of $(2)"
	@LEVEL=$(1) RESULTS_DIR=$(FLOW_DIR)/$(1) STAGE=$(2) TECH_LEF=$(PNR_TECH_LEF) \
	  LEF_FILES="$(PNR_SC_LEFS) $($(1)_MACRO_LEFS)" \
	  $(PICTURE) flow/picture.tcl > $(FLOW_DIR)/$(1)/logs/picture_$(2).log 2>&1 \
	  || { tail -n 30 $(FLOW_DIR)/$(1)/logs/picture_$(2).log; exit 1; }
endef

# The GDS merge is KLayout's, with the platform's layer map and the cells' own layouts
KLAYOUT ?= klayout
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(eval $(call level_stages,icache_bank,$(BANK_DIR)))
$(eval $(call level_stages,icache,$(TOP_DIR)))

# BANK VIEWS FOR THE TOP
# Abstract, Liberty, netlist and SPEF of the routed bank. The Liberty comes from OpenROAD, which
# reads the routed DEF and its own extraction (see tools/README.rst), one corner a session: with
# several corners loaded, every view would take the slow corner's clock-to-output.
MODEL_CORNERS := ss tt ff
BANK_MODELS := $(foreach corner,$(MODEL_CORNERS),$(BANK_DIR)/icache_bank_$(corner).lib)
model_libs = $(call asap7_libs,LVT RVT SLVT,$(if $(filter ss,$(1)),SS,$(if $(filter tt,$(1)),TT,FF)))

# Every view reads OpenROAD's extraction of the final DEF, made as sign-off extracts (see
# tools/README.rst). ASAP7 has a single set of extraction rules, so the three corners' files
# are copies of one extraction under the corner names that the views use.
level_spefs = $(foreach corner,$(MODEL_CORNERS),$(FLOW_DIR)/$(1)/$(1)_$(corner).spef)
$(call level_spefs,icache_bank): $(BANK_DIR)/icache_bank_%.spef: $(BANK_DIR)/6_final.spef
	cp $< $@
$(call level_spefs,icache): $(TOP_DIR)/icache_%.spef: $(TOP_DIR)/6_final.spef
	cp $< $@

$(BANK_LEF): $(call stamp,$(call stage_inputs,icache_bank) flow/icache_bank/abstract.tcl $(BANK_DIR)/6_final.odb)
	$(call pnr_stage,icache_bank,flow/icache_bank/abstract.tcl,abstract)

$(BANK_MODELS): $(BANK_DIR)/icache_bank_%.lib: $(call stamp,$(call stage_inputs,icache_bank) flow/icache_bank/timing_model.tcl $(BANK_DIR)/6_final.odb $(BANK_DIR)/6_final.spef) $(BANK_DIR)/icache_bank_%.spef
	@echo "icache_bank: timing model $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=icache_bank RESULTS_DIR=$(BANK_DIR) \
	  TECH_LEF=$(PNR_TECH_LEF) SC_LEF_FILES="$(PNR_SC_LEFS)" MACRO_LEF_FILES="$(MACRO_LEFS)" \
	  LIB_FILES="$(call model_libs,$*)" MACRO_LIB_FILES="$(MACRO_LIBS)" \
	  DONT_USE_FILE=$(CELL_LIST) SDC_FILE=$(icache_bank_SDC) MODEL_CORNER=$* \
	  $(TIMING_MODEL) flow/icache_bank/timing_model.tcl > $(BANK_DIR)/logs/timing_model_$*.log 2>&1 \
	  || { tail -n 30 $(BANK_DIR)/logs/timing_model_$*.log; exit 1; }

# The same session writes the registers' mean clock latency beside each view
BANK_LATENCIES := $(foreach corner,$(MODEL_CORNERS),$(BANK_DIR)/icache_bank_$(corner).latency)
$(BANK_LATENCIES): $(BANK_DIR)/icache_bank_%.latency: $(BANK_DIR)/icache_bank_%.lib
	@test -s $@ || { echo "icache_bank: no clock latency beside its $* view"; exit 1; }

# EARLY VIEW AT FF
# OpenROAD's view gives each output one clock-to-output arc, the latest, and the top's hold
# repair and sign-off would take it for hold at FF. scripts/view_timing.tcl times every arc of
# the FF view again in OpenSTA with the derates taken off (VIEW_NOMINAL), because the top's timer
# derates the bank itself, and scripts/view_derate.py writes the early view from those figures:
# the earliest clock-to-output, and nominal setup and hold tables. The hand-off views use the
# same tables' points (ps).
VIEW_CLOCK_SLEWS := 5 20 40 80
VIEW_DATA_SLEWS := 5 20 50 100 200
VIEW_CLOCK_REFERENCE := 20
VIEW_DATA_REFERENCE := 50
view_tables = VIEW_CLOCK_SLEWS="$(VIEW_CLOCK_SLEWS)" VIEW_DATA_SLEWS="$(VIEW_DATA_SLEWS)" \
  VIEW_CLOCK_REFERENCE=$(VIEW_CLOCK_REFERENCE) VIEW_DATA_REFERENCE=$(VIEW_DATA_REFERENCE)

VIEW_STA ?= sta -no_init -exit
BANK_EARLY_ROWS := $(BANK_DIR)/icache_bank_ff_nominal.rows

$(BANK_EARLY_ROWS): $(call stamp,$(icache_bank_SDC) scripts/view_timing.tcl $(BANK_FAST_LIB) $(BANK_DIR)/6_final.v $(BANK_DIR)/icache_bank_ff.spef)
	@echo "icache_bank: nominal view timing ff"
	@VIEW_LIBS="$(call model_libs,ff) $(MACRO_LIBS)" VIEW_NETLIST=$(BANK_DIR)/6_final.v VIEW_MODULE=icache_bank \
	  VIEW_SPEF=$(BANK_DIR)/icache_bank_ff.spef VIEW_SDC=$(BANK_DIR)/icache_bank_model_ff.sdc \
	  VIEW_OUTPUT=$@.part VIEW_NOMINAL=1 $(view_tables) \
	  $(VIEW_STA) scripts/view_timing.tcl > $(BANK_DIR)/logs/view_timing_ff.log 2>&1 \
	  || { tail -n 5 $(BANK_DIR)/logs/view_timing_ff.log; exit 1; }
	@grep '^view_timing:' $(BANK_DIR)/logs/view_timing_ff.log
	@mv $@.part $@

# The view is checked against the late one as it is written, and removed if the check fails
$(BANK_EARLY_LIB): $(call stamp,$(BANK_EARLY_ROWS) $(BANK_FAST_LIB) scripts/view_derate.py scripts/check_early_view.py)
	@python3 scripts/view_derate.py --nominal --view $(BANK_FAST_LIB) --rows $(BANK_EARLY_ROWS) \
	  --sdc $(BANK_DIR)/icache_bank_model_ff.sdc --clock-slews "$(VIEW_CLOCK_SLEWS)" \
	  --data-slews "$(VIEW_DATA_SLEWS)" --clock-reference $(VIEW_CLOCK_REFERENCE) \
	  --data-reference $(VIEW_DATA_REFERENCE) --early $@
	@python3 scripts/check_early_view.py --late $(BANK_FAST_LIB) --early $@ --rows $(BANK_EARLY_ROWS) \
	  --sdc $(BANK_DIR)/icache_bank_model_ff.sdc --clock-reference $(VIEW_CLOCK_REFERENCE) \
	  || { rm -f $@; exit 1; }

# TARGETS
.PHONY: floorplan-bank place-bank cts-bank route-bank gds-bank views-bank bank-views signoff-bank
.PHONY: floorplan-top place-top cts-top route-top gds-top views-top signoff-top

floorplan-bank: $(BANK_DIR)/2_4_pdn.odb
place-bank: $(BANK_DIR)/3_place.odb $(BANK_DIR)/reports/3_place_timing.rpt $(BANK_DIR)/reports/3_place.png
cts-bank: $(BANK_DIR)/4_cts.odb
route-bank: $(BANK_DIR)/6_final.odb $(BANK_DIR)/reports/6_final_timing_ss.rpt $(BANK_DIR)/reports/6_final.png
gds-bank: $(BANK_GDS)
views-bank bank-views: $(BANK_LEF) $(BANK_MODELS) $(BANK_LATENCIES) $(BANK_EARLY_LIB) $(BANK_DIR)/6_final.v \
  $(call level_spefs,icache_bank)

floorplan-top: $(TOP_DIR)/2_4_pdn.odb
place-top: $(TOP_DIR)/3_place.odb $(TOP_DIR)/reports/3_place_timing.rpt $(TOP_DIR)/reports/3_place.png
cts-top: $(TOP_DIR)/4_cts.odb
route-top: $(TOP_DIR)/6_final.odb $(TOP_DIR)/reports/6_final_timing_ss.rpt $(TOP_DIR)/reports/6_final.png
gds-top: $(TOP_DIR)/6_final.gds
views-top: $(TOP_DIR)/6_final.v $(call level_spefs,icache)

# SIGN-OFF
# One whole run at a time, each level into its own folder under build/signoff
# SIGNOFF_ARGS=--record writes a run's figures into runs/signoff.csv
SIGNOFF_ARGS ?=
WHOLE_RUN_JOBS ?= 8

signoff-bank: route-bank gds-bank views-bank
	signoff run signoff/icache_bank.toml -j $(WHOLE_RUN_JOBS) $(SIGNOFF_ARGS)

signoff-top: route-top gds-top views-top
	signoff run signoff/icache.toml -j $(WHOLE_RUN_JOBS) $(SIGNOFF_ARGS)

# The whole hand-off: both levels to GDS and views, both sign-off runs, then the own checks
# (scan shift, reset from X, Vt mix, floorplan and scan chains, flat timing of the top with its
# banks, and the layout figures). Each part runs even if an earlier one failed, and the target
# fails if any did. A part's independent targets run side by side, up to CHECK_JOBS at once.
SIGNOFF_PARTS := signoff-bank signoff-top own-checks floorplan-check flat-timing layout-figures

CHECK_JOBS ?= 4

signoff:
	@failed=""; for part in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory -j $(CHECK_JOBS) $$part || failed="$$failed $$part"; done; \
	  if [ -n "$$failed" ]; then echo "signoff: failed:$$failed"; exit 1; fi; \
	  echo "signoff: every part passed"

# PLACED NETLISTS AGAINST THE RTL
# After scan, repair and legalization, with scan_en held at 0 and the chain outputs left out
.PHONY: equiv-place-bank equiv-place-top

equiv-place-bank: $(BANK_DIR)/3_place.odb
	$(call prove,icache_bank,$(BANK_DIR)/3_place.v,,$(BANK_RTL),clk,$(MACRO_LIBS),,$(BANK_DIR)/equiv)

equiv-place-top: $(TOP_DIR)/3_place.odb
	$(call prove,icache,$(TOP_DIR)/3_place.v,,$(TOP_RTL),clk ctrl_clk,,icache_bank,$(TOP_DIR)/equiv)

# HAND-OFF VIEWS
# GDS, routed databases, abstracts, timing models, netlists, parasitics, constraints, the cell
# list and the Vt mix of both levels, copied or written from the flow's final databases into
# build/handoff. Checks of the views keep their logs in build/checks/handoff. The file is read
# after flow/flow.mk and scripts/checks.mk, whose names it uses.
HANDOFF_DIR := build/handoff
HANDOFF_CHECK_DIR := build/checks/handoff
HANDOFF_LEVELS := icache_bank icache
HANDOFF_MODES := func shift
HANDOFF_FLOW := route-bank gds-bank views-bank route-top gds-top views-top
HANDOFF_STA ?= sta -no_init -exit

# TOP VIEWS
TOP_LEF := $(TOP_DIR)/icache.lef
TOP_MODELS := $(foreach corner,$(MODEL_CORNERS),$(TOP_DIR)/icache_$(corner).lib)

$(TOP_LEF): $(call stamp,$(call stage_inputs,icache) flow/icache/abstract.tcl $(TOP_DIR)/6_final.odb)
	$(call pnr_stage,icache,flow/icache/abstract.tcl,abstract)

$(TOP_MODELS): $(TOP_DIR)/icache_%.lib: $(call stamp,$(call stage_inputs,icache) flow/icache/timing_model.tcl $(TOP_DIR)/6_final.odb $(BANK_DIR)/icache_bank_%.lib)
	@echo "icache: timing model $*"
	@PLATFORM_DIR=$(PLATFORM_DIR) LEVEL=icache RESULTS_DIR=$(TOP_DIR) \
	  TECH_LEF=$(PNR_TECH_LEF) SC_LEF_FILES="$(PNR_SC_LEFS)" MACRO_LEF_FILES="$(BANK_LEF)" \
	  LIB_FILES="$(call model_libs,$*)" MACRO_LIB_FILES="$(BANK_DIR)/icache_bank_$*.lib" \
	  DONT_USE_FILE=$(CELL_LIST) SDC_FILE=$(icache_SDC) MODEL_CORNER=$* \
	  $(TIMING_MODEL) flow/icache/timing_model.tcl > $(TOP_DIR)/logs/timing_model_$*.log 2>&1 \
	  || { tail -n 30 $(TOP_DIR)/logs/timing_model_$*.log; exit 1; }

# DERATED VIEWS
# write_timing_model sets the SDC's derates aside and gives each output one clock-to-output arc,
# the latest. scripts/view_timing.tcl times every arc of a level's view again with the derates,
# one corner a session, at each clock and data transition of the tables, and
# scripts/view_derate.py writes from it the hand-off views: NAME_CORNER.lib, the late view
# (latest clock-to-output), and NAME_CORNER_early.lib, the early view (earliest); both carry
# the derated setup and hold margins. The top is timed with the bank's hand-off views. The
# top's closure and sign-off read the flow's nominal views instead (late at SS and TT, early at
# FF), because the sign-off command derates the bank itself. The tables' points are set in
# flow/flow.mk.

# Arguments: level, flow folder, corner, libraries, further settings, further prerequisites
define derated_view
$(HANDOFF_CHECK_DIR)/$(1)_$(3).rows: $(2)/$(1)_$(3).lib $(2)/6_final.v $(2)/$(1)_$(3).spef \
  scripts/view_timing.tcl $(6)
	@mkdir -p $$(@D)
	@echo "$(1): derated view timing $(3)"
	@VIEW_LIBS="$(4)" VIEW_NETLIST=$(2)/6_final.v VIEW_MODULE=$(1) VIEW_SPEF=$(2)/$(1)_$(3).spef \
	  VIEW_SDC=$(2)/$(1)_model_$(3).sdc VIEW_OUTPUT=$$@.part $(view_tables) $(5) \
	  $(HANDOFF_STA) scripts/view_timing.tcl > $(HANDOFF_CHECK_DIR)/$(1)_$(3).rows.log 2>&1 \
	  || { tail -n 5 $(HANDOFF_CHECK_DIR)/$(1)_$(3).rows.log; exit 1; }
	@grep '^view_timing:' $(HANDOFF_CHECK_DIR)/$(1)_$(3).rows.log
	@mv $$@.part $$@

$(HANDOFF_DIR)/$(1)/$(1)_$(3).lib $(HANDOFF_DIR)/$(1)/$(1)_$(3)_early.lib &: $(HANDOFF_CHECK_DIR)/$(1)_$(3).rows \
  $(2)/$(1)_$(3).lib scripts/view_derate.py
	@mkdir -p $(HANDOFF_DIR)/$(1)
	python3 scripts/view_derate.py --view $(2)/$(1)_$(3).lib --rows $(HANDOFF_CHECK_DIR)/$(1)_$(3).rows \
	  --sdc $(2)/$(1)_model_$(3).sdc --clock-slews "$(VIEW_CLOCK_SLEWS)" --data-slews "$(VIEW_DATA_SLEWS)" \
	  --clock-reference $(VIEW_CLOCK_REFERENCE) --data-reference $(VIEW_DATA_REFERENCE) \
	  --late $(HANDOFF_DIR)/$(1)/$(1)_$(3).lib --early $(HANDOFF_DIR)/$(1)/$(1)_$(3)_early.lib
endef

bank_view = $(HANDOFF_DIR)/icache_bank/icache_bank_$(1).lib
bank_early_view = $(HANDOFF_DIR)/icache_bank/icache_bank_$(1)_early.lib
$(foreach corner,$(MODEL_CORNERS),$(eval $(call derated_view,icache_bank,$(BANK_DIR),$(corner),\
  $(call model_libs,$(corner)) $(MACRO_LIBS))))
$(foreach corner,$(MODEL_CORNERS),$(eval $(call derated_view,icache,$(TOP_DIR),$(corner),\
  $(call model_libs,$(corner)),\
  VIEW_MAX_LIBS=$(call bank_view,$(corner)) VIEW_MIN_LIBS=$(call bank_early_view,$(corner)) VIEW_DERATED=icache_bank,\
  $(call bank_view,$(corner)) $(call bank_early_view,$(corner)))))

# LIBRARIES OF A LEVEL
# Arguments: level, corner. The top reads the bank by its own Liberty view.
level_libs = $(call model_libs,$(2)) $(if $(filter icache,$(1)),$(BANK_DIR)/icache_bank_$(2).lib,$(MACRO_LIBS))
level_lef = $(if $(filter icache,$(1)),$(TOP_LEF),$(BANK_LEF))

# FILES OF ONE LEVEL
# Arguments: level, flow folder, hand-off folder
define handoff_level
$(3)/$(1).gds: $(2)/6_final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(1).odb: $(2)/6_final.odb
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(1).def: $(2)/6_final.def
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(1).v: $(2)/6_final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(1).lef: $(call level_lef,$(1))
	@mkdir -p $$(@D)
	cp $$< $$@

$(3)/$(1)_%.spef: $(2)/$(1)_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

# Netlist for simulation, without fill, taps and decaps
$(3)/$(1)_sim.v: $(2)/6_final.v scripts/sim_netlist.py
	@mkdir -p $$(@D) $(HANDOFF_CHECK_DIR)
	python3 scripts/sim_netlist.py --lef $(PNR_SC_LEFS) -- $$< $$@ > $(HANDOFF_CHECK_DIR)/$(1)_sim.log
	@tail -n 1 $(HANDOFF_CHECK_DIR)/$(1)_sim.log

# Abstract read back against the routed DEF and netlist
$(HANDOFF_CHECK_DIR)/$(1)_lef.ok: $(3)/$(1).lef $(2)/6_final.def $(2)/6_final.v scripts/check_lef.py
	@mkdir -p $$(@D)
	python3 scripts/check_lef.py --lef $(3)/$(1).lef --def $(2)/6_final.def --netlist $(2)/6_final.v \
	  $(LEF_CHECK_$(1)) > $(HANDOFF_CHECK_DIR)/$(1)_lef.log || { cat $(HANDOFF_CHECK_DIR)/$(1)_lef.log; exit 1; }
	@tail -n 1 $(HANDOFF_CHECK_DIR)/$(1)_lef.log
	@touch $$@

# Vt mix and excluded cells of the routed database
$(3)/$(1)_vt_mix.csv: $(2)/6_final.def $(CELL_LIST) scripts/vt_mix.tcl scripts/vt_mix_csv.py
	@mkdir -p $$(@D) $(HANDOFF_CHECK_DIR)
	tclsh scripts/vt_mix.tcl $$(SLVT_LIMIT_PERCENT) $(CELL_LIST) $(2)/6_final.def > $(HANDOFF_CHECK_DIR)/$(1)_vt_mix.log \
	  && status=0 || status=$$$$?; cat $(HANDOFF_CHECK_DIR)/$(1)_vt_mix.log; \
	  python3 scripts/vt_mix_csv.py $(HANDOFF_CHECK_DIR)/$(1)_vt_mix.log $$@ && exit $$$$status
endef

LEF_CHECK_icache_bank := --signal-layers M5 --edges S --supply-layers M5 --obstructions M1 M2 M3 M4 M5
LEF_CHECK_icache := --signal-layers M4 M5 --edges S E W --supply-layers M8 M9 \
  --obstructions M1 M2 M3 M4 M5 M6 M7

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_level,$(level),$(FLOW_DIR)/$(level),$(HANDOFF_DIR)/$(level))))

# CONSTRAINTS WITH PLAIN BUDGETS
# One SDC a level, mode and corner, written in OpenSTA on the routed netlist and its SPEF, then
# read back alone; the check fails unless every port's slack is within 1 ps of the original's.
# Arguments: level, mode, corner
PLAIN_TOLERANCE_PS := 1

define plain_sdc
$(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc: $($(1)_SDC) $(HANDOFF_DIR)/$(1)/$(1)_sim.v $(FLOW_DIR)/$(1)/$(1)_$(3).spef $(call level_libs,$(1),$(3)) scripts/plain_sdc.tcl
	@mkdir -p $(HANDOFF_CHECK_DIR)
	@PLAIN_ROLE=write PLAIN_LEVEL=$(1) PLAIN_MODE=$(2) PLAIN_CORNER=$(3) \
	  PLAIN_LIBS="$(call level_libs,$(1),$(3))" PLAIN_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_sim.v \
	  PLAIN_SPEF=$(FLOW_DIR)/$(1)/$(1)_$(3).spef PLAIN_SDC=$($(1)_SDC) \
	  PLAIN_SLACKS=$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).slacks PLAIN_OUTPUT=$$@ \
	  $(HANDOFF_STA) scripts/plain_sdc.tcl > $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).write.log 2>&1 \
	  || { rm -f $$@; tail -n 5 $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).write.log; exit 1; }
	@grep '^plain_sdc:' $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).write.log

$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).sdc.ok: $(HANDOFF_DIR)/$(1)/$(1)_$(2)_$(3).sdc
	@PLAIN_ROLE=check PLAIN_LEVEL=$(1) PLAIN_MODE=$(2) PLAIN_CORNER=$(3) \
	  PLAIN_LIBS="$(call level_libs,$(1),$(3))" PLAIN_NETLIST=$(HANDOFF_DIR)/$(1)/$(1)_sim.v \
	  PLAIN_SPEF=$(FLOW_DIR)/$(1)/$(1)_$(3).spef PLAIN_TOLERANCE_PS=$(PLAIN_TOLERANCE_PS) \
	  PLAIN_SLACKS=$(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).slacks PLAIN_OUTPUT=$$< \
	  $(HANDOFF_STA) scripts/plain_sdc.tcl > $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).check.log 2>&1 \
	  && status=0 || status=$$$$?; grep '^plain_sdc:' $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).check.log \
	  || tail -n 5 $(HANDOFF_CHECK_DIR)/$(1)_$(2)_$(3).check.log; \
	  if [ $$$$status -ne 0 ]; then exit $$$$status; fi; touch $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),\
  $(eval $(call plain_sdc,$(level),$(mode),$(corner))))))

# RESTRICTED CELL LIST
# The list as built for the installed library, with the script that builds it
HANDOFF_CELLS := $(addprefix $(HANDOFF_DIR)/cells/,dont_use.txt dont_use_counts.txt libraries.txt cell_list.tcl)

$(HANDOFF_DIR)/cells/cell_list.tcl: scripts/cell_list.tcl
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/cells/%.txt: $(CELL_LIST_DIR)/%.txt
	@mkdir -p $(@D)
	cp $< $@

$(CELL_LIST_DIR)/dont_use_counts.txt $(CELL_LIST_DIR)/libraries.txt: $(CELL_LIST) ;

# VIEWS OF BOTH LEVELS
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/$(1),.gds .odb .def .v _sim.v .lef _vt_mix.csv \
  $(foreach corner,$(MODEL_CORNERS),_$(corner).lib _$(corner)_early.lib _$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),_$(mode)_$(corner).sdc)))
handoff_checks = $(HANDOFF_CHECK_DIR)/$(1)_lef.ok \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(MODEL_CORNERS),$(HANDOFF_CHECK_DIR)/$(1)_$(mode)_$(corner).sdc.ok))

HANDOFF_FILES := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_views,$(level))) $(HANDOFF_CELLS)
HANDOFF_CHECKS := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_checks,$(level)))

.PHONY: handoff handoff-views handoff-checks

handoff-views: $(HANDOFF_FLOW) $(HANDOFF_FILES)

handoff-checks: $(HANDOFF_CHECKS)

# The manifest lists every file under build/handoff with its md5, once all checks have passed
handoff: handoff-views handoff-checks
	@cd $(HANDOFF_DIR) && find . -type f ! -name MANIFEST | sed 's|^\./||' | LC_ALL=C sort \
	  | xargs md5sum > MANIFEST
	@echo "handoff: $$(wc -l < $(HANDOFF_DIR)/MANIFEST) files listed in $(HANDOFF_DIR)/MANIFEST"

# MODEL ACCURACY
# The bank's hand-off views against flat timing on the worst paths across the bank boundary, and
# the top's hand-off views against the routed top's own timing at its ports (with the banks by
# their hand-off views), at SS and FF (OpenSTA). Flat timing reads the netlists and SPEF of the
# flat-timing check, by default those that sign-off exported. Each corner runs its four sessions
# in turn, the corners side by side under make -j.
# The rows go into runs/model_accuracy.csv, and the target fails if a session failed or a slack
# differs by more than ACCURACY_TOLERANCE_PS.
ACCURACY_DIR := $(CHECKS_DIR)/model_accuracy
ACCURACY_CSV ?= runs/model_accuracy.csv
ACCURACY_CORNERS := ss ff
ACCURACY_PATHS := 5
ACCURACY_TOLERANCE_PS ?= 10
upper = $(subst s,S,$(subst f,F,$(subst t,T,$(1))))

# Arguments: role, corner, output, further settings
define accuracy_session
	ACCURACY_ROLE=$(1) ACCURACY_CORNER=$(2) ACCURACY_OUTPUT=$(3) ACCURACY_PATHS=$(ACCURACY_PATHS) \
	  ACCURACY_TOLERANCE_PS=$(ACCURACY_TOLERANCE_PS) ACCURACY_BANKS="$(FLAT_BANKS)" $(4) \
	  $(HANDOFF_STA) scripts/model_accuracy.tcl > $(3).log 2>&1 || status=1; \
	  grep '^model_accuracy:' $(3).log || tail -n 3 $(3).log
endef

.PHONY: model-accuracy $(addprefix model-accuracy-,$(ACCURACY_CORNERS))

# A corner's target records its sessions' status and always ends well, so that the table is
# written whatever failed. The flat session's list is removed first, so that a failed one
# leaves none for the next.
$(addprefix model-accuracy-,$(ACCURACY_CORNERS)): model-accuracy-%: \
  $(HANDOFF_DIR)/icache_bank/icache_bank_%.lib $(HANDOFF_DIR)/icache_bank/icache_bank_%_early.lib \
  $(HANDOFF_DIR)/icache/icache_%.lib $(HANDOFF_DIR)/icache/icache_%_early.lib \
  $(HANDOFF_CHECK_DIR)/icache_func_%.sdc.ok
	@mkdir -p $(ACCURACY_DIR)
	@rm -f $(ACCURACY_DIR)/flat_$*.txt $(ACCURACY_DIR)/bank_$*.csv $(ACCURACY_DIR)/routed_$*.txt \
	  $(ACCURACY_DIR)/top_$*.csv $(ACCURACY_DIR)/status_$*
	@status=0; \
	$(call accuracy_session,flat,$(call upper,$*),$(ACCURACY_DIR)/flat_$*.txt,\
	  ACCURACY_LIBS="$(call asap7_libs,LVT RVT SLVT,$(call upper,$*)) $(MACRO_LIBS)" ACCURACY_SDC=$(FLAT_SDC) \
	  ACCURACY_TOP_NETLIST=$(FLAT_TOP_NETLIST) ACCURACY_BANK_NETLIST=$(FLAT_BANK_NETLIST) \
	  ACCURACY_TOP_SPEF=$(subst {corner},$(call upper,$*),$(FLAT_TOP_SPEF)) \
	  ACCURACY_BANK_SPEF=$(subst {corner},$(call upper,$*),$(FLAT_BANK_SPEF))); \
	$(call accuracy_session,bank,$(call upper,$*),$(ACCURACY_DIR)/bank_$*.csv,\
	  ACCURACY_LIBS="$(call asap7_libs,LVT RVT SLVT,$(call upper,$*))" \
	  ACCURACY_MAX_LIBS=$(HANDOFF_DIR)/icache_bank/icache_bank_$*.lib \
	  ACCURACY_MIN_LIBS=$(HANDOFF_DIR)/icache_bank/icache_bank_$*_early.lib ACCURACY_DERATED=icache_bank \
	  ACCURACY_SDC=$(FLAT_SDC) ACCURACY_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	  ACCURACY_TOP_SPEF=$(subst {corner},$(call upper,$*),$(FLAT_TOP_SPEF)) ACCURACY_FLAT=$(ACCURACY_DIR)/flat_$*.txt); \
	$(call accuracy_session,routed,$(call upper,$*),$(ACCURACY_DIR)/routed_$*.txt,\
	  ACCURACY_LIBS="$(call asap7_libs,LVT RVT SLVT,$(call upper,$*))" \
	  ACCURACY_MAX_LIBS=$(HANDOFF_DIR)/icache_bank/icache_bank_$*.lib \
	  ACCURACY_MIN_LIBS=$(HANDOFF_DIR)/icache_bank/icache_bank_$*_early.lib ACCURACY_DERATED=icache_bank \
	  ACCURACY_SDC=$(HANDOFF_DIR)/icache/icache_func_$*.sdc \
	  ACCURACY_TOP_NETLIST=$(HANDOFF_DIR)/icache/icache_sim.v \
	  ACCURACY_TOP_SPEF=$(TOP_DIR)/icache_$*.spef); \
	$(call accuracy_session,top,$(call upper,$*),$(ACCURACY_DIR)/top_$*.csv,\
	  ACCURACY_LIBS="$(call asap7_libs,LVT RVT SLVT,$(call upper,$*))" \
	  ACCURACY_MAX_LIBS=$(HANDOFF_DIR)/icache/icache_$*.lib \
	  ACCURACY_MIN_LIBS=$(HANDOFF_DIR)/icache/icache_$*_early.lib ACCURACY_DERATED=icache \
	  ACCURACY_SDC=$(HANDOFF_DIR)/icache/icache_func_$*.sdc \
	  ACCURACY_TOP_NETLIST=$(HANDOFF_DIR)/icache/icache_sim.v \
	  ACCURACY_ROUTED_SLACKS=$(ACCURACY_DIR)/routed_$*.txt); \
	echo $$status > $(ACCURACY_DIR)/status_$*

model-accuracy: $(addprefix model-accuracy-,$(ACCURACY_CORNERS))
	@status=0; \
	for corner in $(ACCURACY_CORNERS); do \
	  [ "$$(cat $(ACCURACY_DIR)/status_$$corner 2>/dev/null)" = 0 ] || { echo "model-accuracy: $$corner failed"; status=1; }; \
	done; \
	{ echo "view,corner,group,check,point,reference,reference_slack_ps,model_slack_ps,difference_ps,estimate"; \
	  for corner in $(ACCURACY_CORNERS); do cat $(ACCURACY_DIR)/bank_$$corner.csv; done; \
	  for corner in $(ACCURACY_CORNERS); do cat $(ACCURACY_DIR)/top_$$corner.csv; done; \
	} > $(ACCURACY_CSV) || status=1; \
	echo "model-accuracy: $$(( $$(wc -l < $(ACCURACY_CSV)) - 1 )) rows in $(ACCURACY_CSV)"; \
	exit $$status

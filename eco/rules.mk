# ECO ROUNDS
# Each round is a script on the routed database of the round before it, the first on the base
# revision's final database. It times on extracted parasitics: the first round on sign-off's
# extraction of the base database, which the base sign-off run writes, the others on the
# previous round's own. The make of the base database itself is in the Makefile.
ECO := build/drr_eco
ECO_PERIOD := 12.0
ECO_ROUNDS := 1 2
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_BASE_DB := $(BUILD)/final.odb
ECO_BASE_DEF := $(BUILD)/final.def
ECO_BASE_PARASITICS := build/signoff/drr/parasitics
ECO_CORNERS := ss_100C_1v60 ff_n40C_1v95
ECO_ROUTE_CORNER := ss_100C_1v60
ECO_STAMPS := $(ECO)/stamps
ECO_LOGS := $(ECO)/logs
ECO_INPUTS = eco/lib.tcl eco/antennas.tcl eco/finish.tcl flow/local_edits.tcl flow/fix_route.tcl flow/route_local.sh \
  flow/route_changes.tcl flow/reroute.tcl flow/antenna_buffers.tcl $(FLOW_LIB) $(SDC_FILES) $(SRAM_LIBS) $(FAST_LIB) $(SLOW_LIB)
ECO_SETTINGS = NUM_THREADS=$(NUM_THREADS) PERIOD=$(ECO_PERIOD)

.PHONY: eco eco-views signoff-eco

$(ECO_BASE_PARASITICS)/%.spef: $(ECO_BASE_DB)
	@echo "$@ is missing or older than $(ECO_BASE_DB): the first ECO round reads sign-off's extraction of the base database, so run sign-off on it first (make signoff)" >&2
	@exit 1

# $(1) round, $(2) the round before it (empty for the first)
define eco_round
ECO_DB_$(1) := $(if $(2),$(ECO)/round_$(2)/routed.odb,$(ECO_BASE_DB))
ECO_PARASITICS_$(1) := $(if $(2),$(ECO)/round_$(2)/parasitics,$(ECO_BASE_PARASITICS))
ECO_SPEFS_$(1) := $(ECO_CORNERS:%=$(if $(2),$(ECO)/round_$(2)/parasitics,$(ECO_BASE_PARASITICS))/%.spef)

$(ECO_STAMPS)/round_$(1): FORCE $$(ECO_DB_$(1)) $$(ECO_SPEFS_$(1))
	$$(call stamp,$$(ECO_DB_$(1)) $$(ECO_SPEFS_$(1)) eco/round_$(1).tcl $$(ECO_INPUTS),$$(ECO_SETTINGS))

# The round's script edits and writes the edited database. Its nets are routed locally, the
# nets that then break an antenna rule get diodes and are routed again, and the finish fills
# and writes the round's outputs.
$(ECO)/round_$(1)/routed.odb: $(ECO_STAMPS)/round_$(1)
	@mkdir -p $$(@D) $(ECO_LOGS)
	rm -f $$(@D)/edited.odb $$(@D)/edited_antennas.odb $$(@D)/routed_edits.odb $$(@D)/routed_antennas.odb $$(@D)/route_drc_antennas.rpt
	ECO_INPUT=$$(ECO_DB_$(1)) ECO_PARASITICS=$$(ECO_PARASITICS_$(1)) ECO_SDC=flow/constraints/drr_func.sdc \
	ECO_OUTPUT=$$(@D) PERIOD=$(ECO_PERIOD) $$(OPENROAD) eco/round_$(1).tcl 2>&1 | tee $(ECO_LOGS)/round_$(1).log
	FLOW_CORNER=$(ECO_ROUTE_CORNER) OPENROAD="$$(OPENROAD)" flow/route_local.sh $$(@D)/edited.odb $$(@D)/routed_edits.odb \
	  $$(@D)/route $$(@D)/route_drc.rpt $(ECO_LOGS)/round_$(1)_route
	ECO_INPUT=$$(@D)/routed_edits.odb ECO_OUTPUT=$$(@D) FLOW_CORNER=$(ECO_ROUTE_CORNER) \
	  $$(OPENROAD) eco/antennas.tcl 2>&1 | tee $(ECO_LOGS)/round_$(1)_antennas.log
	if [ -f $$(@D)/edited_antennas.odb ]; then \
	  FLOW_CORNER=$(ECO_ROUTE_CORNER) OPENROAD="$$(OPENROAD)" flow/route_local.sh $$(@D)/edited_antennas.odb \
	    $$(@D)/routed_antennas.odb $$(@D)/route_antennas $$(@D)/route_drc_antennas.rpt $(ECO_LOGS)/round_$(1)_route_antennas; \
	else \
	  cp $$(@D)/routed_edits.odb $$(@D)/routed_antennas.odb; \
	fi
	reports=$$(@D)/route_drc.rpt; \
	if [ -f $$(@D)/edited_antennas.odb ]; then reports="$$$$reports $$(@D)/route_drc_antennas.rpt"; fi; \
	ECO_INPUT=$$(@D)/routed_antennas.odb ECO_OUTPUT=$$(@D) FLOW_CORNER=$(ECO_ROUTE_CORNER) ECO_DRC_REPORTS="$$$$reports" \
	  $$(OPENROAD) eco/finish.tcl 2>&1 | tee $(ECO_LOGS)/round_$(1)_finish.log
	rm -f $$(@D)/edited.odb $$(@D)/edited_antennas.odb $$(@D)/routed_edits.odb $$(@D)/routed_antennas.odb
	mv -f $$@.tmp $$@

$(ECO)/round_$(1)/routed.def $(ECO)/round_$(1)/routed.v $(ECO)/round_$(1)/round.txt: $(ECO)/round_$(1)/routed.odb ;

# Instances touched so far, counted against the base database. Over the budget (exit 1) is
# recorded here and fails sign-off; a comparison that cannot be made (exit 2) fails here.
$(ECO)/round_$(1)/budget.txt: $(ECO_BASE_DEF) $(ECO)/round_$(1)/routed.def tests/eco_budget/budget.tcl
	tclsh tests/eco_budget/budget.tcl $(ECO_BASE_DEF) $(ECO)/round_$(1)/routed.def > $$@.tmp || test $$$$? -eq 1
	mv -f $$@.tmp $$@

$(ECO)/round_$(1)/report.txt: $(ECO)/round_$(1)/round.txt $(ECO)/round_$(1)/budget.txt eco/report.tcl \
  $(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS),$(ECO)/round_$(if $(2),$(2),0)/timing/$(mode)_$(corner).txt $(ECO)/round_$(1)/timing/$(mode)_$(corner).txt))
	tclsh eco/report.tcl $(1) $(ECO)/round_$(if $(2),$(2),0)/timing $(ECO)/round_$(1)/timing $(ECO)/round_$(1)/round.txt \
	  $(ECO)/round_$(1)/budget.txt > $$@.tmp
	mv -f $$@.tmp $$@
	@cat $$@
endef

# EXTRACTION AND TIMING
# Each database is extracted and timed one corner at a time, at the ECO's period. Round 0 is the
# base database on sign-off's extraction.
# $(1) round, $(2) corner
define eco_extract
$(ECO_STAMPS)/extract_$(1)_$(2): FORCE $(ECO)/round_$(1)/routed.odb
	$$(call stamp,$(ECO)/round_$(1)/routed.odb eco/extract.tcl flow/views/corner_rc.tcl flow/lib/platform.tcl,$(2))

$(ECO)/round_$(1)/parasitics/$(2).spef: $(ECO_STAMPS)/extract_$(1)_$(2)
	@mkdir -p $$(@D) $(ECO_LOGS)
	ECO_DB=$(ECO)/round_$(1)/routed.odb ECO_CORNER=$(2) ECO_SPEF=$$@.tmp \
	$$(OPENROAD) eco/extract.tcl 2>&1 | tee $(ECO_LOGS)/extract_$(1)_$(2).log
	mv -f $$@.tmp $$@
endef

# $(1) round, $(2) database, $(3) parasitics folder, $(4) mode, $(5) corner
define eco_timing
$(ECO_STAMPS)/timing_$(1)_$(4)_$(5): FORCE $(2) $(3)/$(5).spef
	$$(call stamp,$(2) $(3)/$(5).spef eco/timing.tcl $$(FLOW_LIB) $$(SDC_FILES) $$(SRAM_LIBS),$(4) $(5) PERIOD=$(ECO_PERIOD))

$(ECO)/round_$(1)/timing/$(4)_$(5).txt: $(ECO_STAMPS)/timing_$(1)_$(4)_$(5)
	@mkdir -p $$(@D) $(ECO_LOGS)
	ECO_DB=$(2) ECO_SPEF=$(3)/$(5).spef ECO_MODE=$(4) FLOW_CORNER=$(5) ECO_TIMING=$$@.tmp PERIOD=$(ECO_PERIOD) \
	$$(OPENROAD) eco/timing.tcl 2>&1 | tee $(ECO_LOGS)/timing_$(1)_$(4)_$(5).log
	mv -f $$@.tmp $$@
endef

$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round,$(round),$(filter-out -,$(word $(round),- $(ECO_ROUNDS))))))
$(foreach round,$(ECO_ROUNDS),$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_extract,$(round),$(corner)))))
$(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS),$(eval $(call eco_timing,0,$(ECO_BASE_DB),$(ECO_BASE_PARASITICS),$(mode),$(corner)))))
$(foreach round,$(ECO_ROUNDS),$(foreach mode,$(MODES),$(foreach corner,$(ECO_CORNERS),\
  $(eval $(call eco_timing,$(round),$(ECO)/round_$(round)/routed.odb,$(ECO)/round_$(round)/parasitics,$(mode),$(corner))))))

# ECO DATABASE
# The last round's database is the ECO's, and every round's report is made on the way.
$(ECO)/final.odb: $(ECO_ROUNDS:%=$(ECO)/round_%/report.txt)
	cp $(ECO)/round_$(ECO_LAST)/routed.odb $@.tmp
	mv -f $@.tmp $@

$(ECO)/final.def $(ECO)/final.v: $(ECO)/final.%: $(ECO)/final.odb
	cp $(ECO)/round_$(ECO_LAST)/routed.$* $@.tmp
	mv -f $@.tmp $@

$(ECO)/final.gds: $(ECO)/final.def $(KLAYOUT_TECH) flow/views/stream.py
	@mkdir -p $(ECO_LOGS)
	klayout -zz -r flow/views/stream.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$(ECO)/final.def -rd top=$(TOP) \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd out=$(@:.gds=.tmp.gds) 2>&1 | tee $(ECO_LOGS)/gds.log
	mv -f $(@:.gds=.tmp.gds) $@

eco: $(ECO)/final.odb $(ECO)/final.def $(ECO)/final.v $(ECO)/final.gds

# HAND-OFF VIEWS
$(eval $(call handoff_views,$(ECO)/handoff,$(ECO)/final.odb,$(ECO)/final.v,$(ECO)/final.gds,$(ECO_PERIOD),$(ECO_LOGS)))

eco-views: $(call handoff_files,$(ECO)/handoff)

# SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if any of them did. The
# four-state simulation runs on the RTL alone, which the ECO does not change, so it is not repeated.
signoff-eco: eco eco-views
	status=0; \
	signoff run signoff/drr_eco.toml -j $(NUM_THREADS) --out build/signoff/drr_eco || status=1; \
	$(MAKE) eco-budget || { echo "make signoff-eco: eco-budget failed" >&2; status=1; }; \
	$(MAKE) scan-sim SCAN_DB=$(ECO)/final.odb || { echo "make signoff-eco: scan-sim failed" >&2; status=1; }; \
	$(MAKE) clock-check CLOCK_DB=$(ECO)/final.odb PERIOD=$(ECO_PERIOD) || { echo "make signoff-eco: clock-check failed" >&2; status=1; }; \
	exit $$status

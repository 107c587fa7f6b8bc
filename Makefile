SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# TOOLS AND KITS
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
# Yosys's abc hangs with a long TMPDIR and an unset or dumb terminal.
export TMPDIR := /tmp
ifeq ($(filter-out dumb,$(TERM)),)
export TERM := xterm
endif

# DESIGN
DESIGN := drr
export TOP := drr_top
RTL_FILES ?= rtl/drr_pkg.sv $(filter-out rtl/drr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
UNITS := drr_trigger_ingress drr_window_merger drr_page_index drr_request_queue drr_pacer drr_fragment_xbar drr_axi_config
ENTRY_MODULES := drr_top drr_window_merger drr_page_index

# SETTINGS
NUM_THREADS ?= 8
# Detailed routing of the whole block is the flow's longest multi-threaded step and scales past
# eight threads, so the route stage alone runs at ROUTE_THREADS.
ROUTE_THREADS ?= 14
WINDOW_ENTRIES ?= 8
PERIOD ?= 12.5
# ABC maps for delay against this target without wires, and recovers area on every path that
# meets it. Placement adds 2 to 3 ns of wire and buffering to the merge loop, so a 12.0 ns target
# left the loop's compares as chains. At 9.0 ns the cell count was unchanged and setup at
# placement went from -0.214 to -0.061 ns (runs P10 and P11).
SYNTH_PERIOD_NS ?= 9.0
FLOW_SDC ?= flow/constraints/drr_func.sdc
MODES := func shift
export NUM_THREADS PERIOD

# FOLDERS
BUILD := build/$(DESIGN)
SCRATCH := build/flow_synth
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
REPORTS := $(BUILD)/reports
export VIEWS_DIR := $(BUILD)/views
.PRECIOUS: $(STAMPS)/synth_timing_% $(STAMPS)/unit_%

OPENROAD := openroad -no_init -no_splash -exit
STA := sta -no_init -exit
PLATFORM_DIR := $(FLOW_HOME)/platforms/sky130hd
SLOW_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_CELLS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SRAM_LIBS := $(SRAM_CELLS:%=$(VIEWS_DIR)/%.lib)
FLOW_LIB := flow/setup.tcl flow/lib/platform.tcl flow/lib/flow.tcl flow/lib/checks.tcl flow/lib/stage.tcl
SDC_FILES := flow/constraints/drr_func.sdc flow/constraints/drr_shift.sdc flow/constraints/drr_ports.sdc flow/constraints/drr_crossings.sdc

.PHONY: drc-map all synth synth-units floorplan global-place place cts global-route route antennas fix final views picture ci-flow early signoff picture-merger test check-floorplan check-floorplan-bad eco-set test-source test-flow clean
all: place

# CONTENT STAMPS
# A stamp holds one hash over its inputs' contents and the stage's settings. Its rule runs every
# time but rewrites the file only when the hash differs, and each stage depends on its stamp, so
# a stage is redone when what it reads changes and not when a file is merely touched.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); printf '%s\n' $(2); } | sha256sum | cut -d ' ' -f 1 > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@F): inputs changed"; fi
endef

FORCE:

# Scripts of stages that are not written yet stop the run here, not in a tool.
flow/%.tcl:
	@echo "$@ is not written yet, so its stage cannot run" >&2
	@exit 1

# SRAM VIEWS
# The macros' 0.04 ns slew limit on address and mask pins is met by no sky130hd cell and stops
# repair, so the flow reads a copy that asks 0.15 ns there, what a buf_4 gives into 25 fF at ss.
$(VIEWS_DIR)/%.lib: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	grep -q 'max_transition *: *0\.04 *;' $<
	sed 's/^\( *max_transition *: *\)0\.04 *;/\10.15;/' $< > $@.tmp
	! grep -q 'max_transition *: *0\.04' $@.tmp
	mv -f $@.tmp $@

# SYNTHESIS
SYNTH_INPUTS = $(RTL_FILES) flow/synth.tcl flow/lib/platform.tcl $(SRAM_LIBS) $(SLOW_LIB) $(PLATFORM_DIR)/config.mk $(PLATFORM_DIR)/cells_latch_hd.v
SYNTH_SETTINGS = $(TOP) WINDOW_ENTRIES=$(WINDOW_ENTRIES) SYNTH_PERIOD_NS=$(SYNTH_PERIOD_NS) "$(shell yosys -V)"

$(STAMPS)/synth: FORCE $(SRAM_LIBS)
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS))

$(BUILD)/synth.v: $(STAMPS)/synth
	@mkdir -p $(LOGS) $(REPORTS)/synth
	SYNTH_TOP=$(TOP) RTL_FILES="$(RTL_FILES)" WINDOW_ENTRIES=$(WINDOW_ENTRIES) \
	SYNTH_PERIOD_NS=$(SYNTH_PERIOD_NS) SYNTH_REPORTS=$(REPORTS)/synth SYNTH_SCRATCH=$(SCRATCH)/$(TOP) \
	SYNTH_NETLIST=$@.tmp yosys -q -c flow/synth.tcl -l $(LOGS)/synth.log | tee $(REPORTS)/synth/summary.txt
	mv -f $@.tmp $@

# Timing estimate on the netlist, one OpenSTA session per mode at the slow corner.
SYNTH_TIMING := $(MODES:%=$(REPORTS)/synth/timing_%.txt)

$(STAMPS)/synth_timing_%: FORCE $(BUILD)/synth.v
	$(call stamp,$(BUILD)/synth.v $(FLOW_LIB) $(SDC_FILES) $(SRAM_LIBS),$* PERIOD=$(PERIOD))

$(REPORTS)/synth/timing_%.txt: $(STAMPS)/synth_timing_%
	STAGE=synth_timing_$* STAGE_INPUT=$(BUILD)/synth.v STAGE_SDC=flow/constraints/drr_$*.sdc \
	STAGE_COMMANDS="check_constraints $*;set_aside_high_fanout 64;report_mode $* ss_100C_1v60 $@.tmp" \
	$(STA) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/synth_timing_$*.log
	mv -f $@.tmp $@

synth: $(BUILD)/synth.v $(SYNTH_TIMING)
	@grep -h '^synth_' $(REPORTS)/synth/summary.txt
	@grep -h 'worst setup slack' $(LOGS)/synth_timing_*.log

# Each unit alone, for its share of cells and area.
UNIT_REPORTS := $(UNITS:%=$(REPORTS)/units/%.txt)

$(STAMPS)/unit_%: FORCE $(SRAM_LIBS)
	$(call stamp,$(SYNTH_INPUTS),$(SYNTH_SETTINGS) $*)

$(REPORTS)/units/%.txt: $(STAMPS)/unit_%
	@mkdir -p $(@D) $(LOGS)
	SYNTH_TOP=$* RTL_FILES="$(RTL_FILES)" WINDOW_ENTRIES=$(if $(filter $*,$(ENTRY_MODULES)),$(WINDOW_ENTRIES)) \
	SYNTH_PERIOD_NS=$(SYNTH_PERIOD_NS) SYNTH_REPORTS=$(REPORTS)/units/$* SYNTH_SCRATCH=$(SCRATCH)/$* \
	SYNTH_NETLIST= yosys -q -c flow/synth.tcl -l $(LOGS)/unit_$*.log > $@.tmp
	mv -f $@.tmp $@

synth-units: $(UNIT_REPORTS)
	@printf '%-22s %8s %14s %14s\n' unit cells cell_area_um2 macro_area_um2
	@for unit in $(UNITS); do \
	  printf '%-22s %8s %14s %14s\n' $$unit \
	    $$(awk '/^synth_cells /{c=$$2} /^synth_cell_area_um2 /{a=$$2} /^synth_macro_area_um2 /{m=$$2} END{print c, a, m}' $(REPORTS)/units/$$unit.txt); \
	done

# PHYSICAL STAGES
# flow/lib/stage.tcl loads the stage's input and the flow SDC, sources the stage's scripts in
# order and writes the stage's database.
FLOORPLAN_SCRIPTS := flow/floorplan.tcl flow/pdn.tcl flow/pins.tcl
FLOORPLAN_INPUTS := $(FLOORPLAN_SCRIPTS) flow/scan.tcl flow/drr.pins
PLACE_SCRIPTS := flow/place.tcl
PLACE_INPUTS := $(PLACE_SCRIPTS) flow/scan.tcl
PHYSICAL_INPUTS = $(FLOW_LIB) $(SRAM_LIBS) $(FAST_LIB) $(SLOW_LIB)
PHYSICAL_SETTINGS = NUM_THREADS=$(NUM_THREADS) PERIOD=$(PERIOD) $(FLOW_SDC)
ROUTE_SETTINGS = NUM_THREADS=$(ROUTE_THREADS) PERIOD=$(PERIOD) $(FLOW_SDC)

# The floorplan does no timing, so a change of constraints starts again at placement.
$(STAMPS)/floorplan: FORCE $(BUILD)/synth.v $(FLOORPLAN_INPUTS)
	$(call stamp,$(BUILD)/synth.v $(FLOORPLAN_INPUTS) $(PHYSICAL_INPUTS),NUM_THREADS=$(NUM_THREADS))

$(BUILD)/1_floorplan.odb: $(STAMPS)/floorplan
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=floorplan STAGE_INPUT=$(BUILD)/synth.v STAGE_SDC=$(FLOW_SDC) STAGE_SCRIPTS="$(FLOORPLAN_SCRIPTS)" \
	STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/floorplan.log
	mv -f $@.tmp $@

$(STAMPS)/place: FORCE $(BUILD)/1_floorplan.odb $(PLACE_INPUTS)
	$(call stamp,$(BUILD)/1_floorplan.odb $(PLACE_INPUTS) $(SDC_FILES) $(PHYSICAL_INPUTS),$(PHYSICAL_SETTINGS))

$(BUILD)/2_place.odb: $(STAMPS)/place
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=place STAGE_INPUT=$(BUILD)/1_floorplan.odb STAGE_SDC=$(FLOW_SDC) STAGE_SCRIPTS="$(PLACE_SCRIPTS)" \
	STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/place.log
	mv -f $@.tmp $@

# CI stops after global placement and scan stitching: place.tcl returns early under GLOBAL_PLACE_ONLY.
$(STAMPS)/global_place: FORCE $(BUILD)/1_floorplan.odb $(PLACE_INPUTS)
	$(call stamp,$(BUILD)/1_floorplan.odb $(PLACE_INPUTS) $(SDC_FILES) $(PHYSICAL_INPUTS),$(PHYSICAL_SETTINGS) global)

$(BUILD)/2_1_global_place.odb: $(STAMPS)/global_place
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=global_place GLOBAL_PLACE_ONLY=1 STAGE_INPUT=$(BUILD)/1_floorplan.odb STAGE_SDC=$(FLOW_SDC) \
	STAGE_SCRIPTS="$(PLACE_SCRIPTS)" STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/global_place.log
	mv -f $@.tmp $@

floorplan: $(BUILD)/1_floorplan.odb
global-place: $(BUILD)/2_1_global_place.odb
place: $(BUILD)/2_place.odb

# CLOCK TREE, ROUTING AND FINISH
# From the clock tree on, each stage reads the constraints itself once ::clock_tree_built is set,
# so that the port budgets count from the tree's mean arrival.
SRAM_LEFS := $(SRAM_CELLS:%=$(VIEWS_DIR)/%.lef)
SRAM_GDS := $(SRAM_CELLS:%=$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/%.gds)
LATE_INPUTS = flow/reports.tcl $(SDC_FILES) $(PHYSICAL_INPUTS)
export REPORT_DIR := $(REPORTS)

$(VIEWS_DIR)/%.lef: $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lef/%.lef flow/views/sram_lef.tcl
	@mkdir -p $(@D)
	tclsh flow/views/sram_lef.tcl $< $@.tmp
	mv -f $@.tmp $@

$(STAMPS)/cts: FORCE $(BUILD)/2_place.odb
	$(call stamp,$(BUILD)/2_place.odb flow/cts.tcl flow/divider_join.tcl flow/clock_balance.tcl flow/clock_skew.tcl flow/capture_skew.tcl $(LATE_INPUTS),$(PHYSICAL_SETTINGS))

$(BUILD)/3_cts.odb: $(STAMPS)/cts
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=cts STAGE_INPUT=$(BUILD)/2_place.odb STAGE_SDC=$(FLOW_SDC) CLOCKED_SDC=$(FLOW_SDC) \
	STAGE_SCRIPTS=flow/cts.tcl STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/cts.log
	mv -f $@.tmp $@

# Global routing and its setup repair load both corners. Hold is then repaired in one session for
# each corner, as sign-off times them, because with both loaded axi_clk's latency mixes the two.
HOLD_CORNERS := ff_n40C_1v95 ss_100C_1v60
GLOBAL_ROUTE_SCRIPTS := flow/global_route.tcl flow/clock_skew.tcl flow/hold.tcl flow/route_layers.tcl

$(STAMPS)/global_route: FORCE $(BUILD)/3_cts.odb
	$(call stamp,$(BUILD)/3_cts.odb $(GLOBAL_ROUTE_SCRIPTS) $(LATE_INPUTS),$(PHYSICAL_SETTINGS) $(HOLD_CORNERS))

$(BUILD)/4_1_global_route.odb: $(STAMPS)/global_route
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=global_route STAGE_INPUT=$(BUILD)/3_cts.odb STAGE_SDC= CLOCKED_SDC=$(FLOW_SDC) \
	STAGE_SCRIPTS=flow/global_route.tcl STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/global_route.log
	for corner in $(HOLD_CORNERS); do \
	  STAGE=hold FLOW_CORNER=$$corner STAGE_INPUT=$@.tmp STAGE_SDC= CLOCKED_SDC=$(FLOW_SDC) \
	  STAGE_SCRIPTS=flow/hold.tcl STAGE_OUTPUT=$@.$$corner.tmp $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/hold_$$corner.log; \
	  mv -f $@.$$corner.tmp $@.tmp; \
	done
	mv -f $@.tmp $@

$(STAMPS)/route: FORCE $(BUILD)/4_1_global_route.odb $(SRAM_LEFS)
	$(call stamp,$(BUILD)/4_1_global_route.odb flow/route.tcl flow/clock_skew.tcl flow/capture_skew.tcl flow/sram_antennas.tcl flow/antenna_buffers.tcl flow/route_layers.tcl $(SRAM_LEFS) $(LATE_INPUTS),$(ROUTE_SETTINGS))

$(BUILD)/4_route.odb: $(STAMPS)/route
	@mkdir -p $(LOGS) $(REPORTS)
	NUM_THREADS=$(ROUTE_THREADS) STAGE=route STAGE_INPUT=$(BUILD)/4_1_global_route.odb STAGE_SDC= CLOCKED_SDC=$(FLOW_SDC) \
	STAGE_SCRIPTS=flow/route.tcl STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/route.log
	mv -f $@.tmp $@

# Diodes for the nets that detailed routing left over the antenna ratio, routed with every other
# net held.
$(STAMPS)/antennas: FORCE $(BUILD)/4_route.odb $(SRAM_LEFS)
	$(call stamp,$(BUILD)/4_route.odb flow/antennas.tcl flow/sram_antennas.tcl flow/antenna_buffers.tcl flow/reroute.tcl flow/route_layers.tcl $(SRAM_LEFS) $(LATE_INPUTS),$(PHYSICAL_SETTINGS))

$(BUILD)/4_2_antennas.odb: $(STAMPS)/antennas
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=antennas STAGE_INPUT=$(BUILD)/4_route.odb STAGE_SDC= CLOCKED_SDC=$(FLOW_SDC) \
	STAGE_SCRIPTS=flow/antennas.tcl STAGE_OUTPUT=$@.tmp $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/antennas.log
	mv -f $@.tmp $@

# Post-route fix on extracted wires of the route stage's database, one corner at a time, each
# routing only the nets that it changed: the slow corner's session delays core_clk's early
# leaves, delays the clocks of registers that miss the setup margin, repairs setup, repairs
# slew and capacitance, moves slow clock leaves to the upper layers and puts diodes or larger
# gates at the antenna sinks; the fast corner's session repairs hold. For each corner,
# flow/fix.tcl edits and writes the edited database, flow/route_local.sh routes it in sessions
# of flow/fix_route.tcl at ROUTE_THREADS, and flow/fix_report.tcl reports on the result.
FIX_CORNERS := ss_100C_1v60 ff_n40C_1v95
# 1 runs the slow session's repair_design (flow/fix.tcl says why it is off).
FIX_SLEW_REPAIR ?= 0

$(STAMPS)/fix: FORCE $(BUILD)/4_2_antennas.odb
	$(call stamp,$(BUILD)/4_2_antennas.odb flow/fix.tcl flow/capture_skew.tcl flow/fix_extract.tcl flow/local_edits.tcl flow/fix_route.tcl flow/route_local.sh flow/fix_report.tcl flow/route_changes.tcl flow/clock_skew.tcl flow/reroute.tcl flow/antenna_buffers.tcl flow/sram_antennas.tcl flow/route_layers.tcl $(LATE_INPUTS),$(PHYSICAL_SETTINGS) ROUTE_THREADS=$(ROUTE_THREADS) $(FIX_CORNERS) FIX_SLEW_REPAIR=$(FIX_SLEW_REPAIR))

$(BUILD)/5_1_fix.odb: $(STAMPS)/fix
	@mkdir -p $(LOGS) $(REPORTS)
	cp -f $(BUILD)/4_2_antennas.odb $@.tmp
	for corner in $(FIX_CORNERS); do \
	  STAGE=fix FLOW_CORNER=$$corner STAGE_INPUT=$@.tmp STAGE_SDC= CLOCKED_SDC=$(FLOW_SDC) FIX_SLEW_REPAIR=$(FIX_SLEW_REPAIR) \
	  STAGE_SCRIPTS=flow/fix.tcl STAGE_OUTPUT=$@.$$corner.edited $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/fix_$$corner.log; \
	  NUM_THREADS=$(ROUTE_THREADS) FLOW_CORNER=$$corner OPENROAD="$(OPENROAD)" flow/route_local.sh $@.$$corner.edited $@.$$corner.routed $@.$$corner \
	    $(REPORTS)/fix_$${corner}_drc.rpt $(LOGS)/fix_route_$$corner; \
	  STAGE=fix_report FLOW_CORNER=$$corner STAGE_INPUT=$@.$$corner.routed STAGE_SDC= CLOCKED_SDC=$(FLOW_SDC) \
	  STAGE_SCRIPTS=flow/fix_report.tcl STAGE_OUTPUT= FIX_DRC=$(REPORTS)/fix_$${corner}_drc.rpt FIX_SPEF=$@.$$corner.spef \
	  $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/fix_report_$$corner.log; \
	  mv -f $@.$$corner.routed $@.tmp; rm -f $@.$$corner.edited; \
	done
	mv -f $@.tmp $@

$(STAMPS)/final: FORCE $(BUILD)/5_1_fix.odb
	$(call stamp,$(BUILD)/5_1_fix.odb flow/final.tcl $(LATE_INPUTS),$(PHYSICAL_SETTINGS))

# The final stage writes its database itself, ahead of extraction, and final.def and final.v
# beside it.
$(BUILD)/final.odb: $(STAMPS)/final
	@mkdir -p $(LOGS) $(REPORTS)
	STAGE=final STAGE_INPUT=$(BUILD)/5_1_fix.odb STAGE_SDC= CLOCKED_SDC=$(FLOW_SDC) \
	STAGE_SCRIPTS=flow/final.tcl STAGE_OUTPUT= FINAL_DB=$@.tmp $(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/final.log
	mv -f $@.tmp $@

$(BUILD)/final.def $(BUILD)/final.v: $(BUILD)/final.odb ;

# GDS
# KLayout streams the final DEF through a copy of the platform's technology file that names
# every LEF by its full path and maps fill, then takes the cells and SRAMs from the kit's GDS.
KLAYOUT_TECH := $(VIEWS_DIR)/sky130hd.lyt

$(KLAYOUT_TECH): $(PLATFORM_DIR)/sky130hd.lyt flow/views/klayout_tech.tcl $(SRAM_LEFS)
	@mkdir -p $(@D)
	tclsh flow/views/klayout_tech.tcl $< $@.tmp $(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef \
	  $(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef $(SRAM_LEFS)
	mv -f $@.tmp $@

$(BUILD)/final.gds: $(BUILD)/final.def $(KLAYOUT_TECH) flow/views/stream.py
	klayout -zz -r flow/views/stream.py -rd tech=$(KLAYOUT_TECH) -rd def_file=$(BUILD)/final.def -rd top=$(TOP) \
	  -rd gds_files="$(PLATFORM_DIR)/gds/sky130_fd_sc_hd.gds $(SRAM_GDS)" -rd out=$(@:.gds=.tmp.gds) 2>&1 | tee $(LOGS)/gds.log
	mv -f $(@:.gds=.tmp.gds) $@

cts: $(BUILD)/3_cts.odb
global-route: $(BUILD)/4_1_global_route.odb
route: $(BUILD)/4_route.odb
antennas: $(BUILD)/4_2_antennas.odb
fix: $(BUILD)/5_1_fix.odb
final: $(BUILD)/final.odb $(BUILD)/final.gds

# HAND-OFF VIEWS
# Both revisions get the same views. Each Liberty view and each SPEF is written in a session with
# its corner alone, since with several corners loaded a view takes the slow corner's
# clock-to-output. The arguments are the folder, the database, the netlist, the GDS, the period
# and the folder of the logs.
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SCRIPTS = flow/views.tcl flow/views/corner_rc.tcl flow/lib/platform.tcl flow/lib/flow.tcl $(SDC_FILES) $(SRAM_LIBS)
handoff_files = $(1)/$(TOP).lef $(VIEW_CORNERS:%=$(1)/$(TOP)_%.lib) $(VIEW_CORNERS:%=$(1)/$(TOP)_%.spef) \
  $(MODES:%=$(1)/$(TOP)_%.sdc) $(1)/$(TOP).v $(1)/$(TOP).gds

define handoff_views
$(1)/$(TOP).lef: $(2) $$(VIEW_SCRIPTS)
	@mkdir -p $$(@D) $(6)
	VIEW=lef VIEW_DB=$(2) VIEW_SDC=$$(FLOW_SDC) PERIOD=$(5) VIEW_OUTPUT=$$@.tmp \
	$$(OPENROAD) flow/views.tcl 2>&1 | tee $(6)/view_lef.log
	mv -f $$@.tmp $$@

$(1)/$(TOP)_%.lib: $(2) $$(VIEW_SCRIPTS)
	@mkdir -p $$(@D) $(6)
	VIEW=lib VIEW_CORNER=$$* VIEW_DB=$(2) VIEW_SDC=$$(FLOW_SDC) PERIOD=$(5) VIEW_OUTPUT=$$@.tmp \
	$$(OPENROAD) flow/views.tcl 2>&1 | tee $(6)/view_lib_$$*.log
	mv -f $$@.tmp $$@

$(1)/$(TOP)_%.spef: $(2) $$(VIEW_SCRIPTS)
	@mkdir -p $$(@D) $(6)
	VIEW=spef VIEW_CORNER=$$* VIEW_DB=$(2) VIEW_SDC=$$(FLOW_SDC) PERIOD=$(5) VIEW_OUTPUT=$$@.tmp \
	$$(OPENROAD) flow/views.tcl 2>&1 | tee $(6)/view_spef_$$*.log
	mv -f $$@.tmp $$@

$(1)/$(TOP)_%.sdc: $(2) $$(VIEW_SCRIPTS)
	@mkdir -p $$(@D) $(6)
	VIEW=sdc VIEW_DB=$(2) VIEW_SDC=flow/constraints/drr_$$*.sdc PERIOD=$(5) VIEW_OUTPUT=$$@.tmp \
	$$(OPENROAD) flow/views.tcl 2>&1 | tee $(6)/view_sdc_$$*.log
	mv -f $$@.tmp $$@

$(1)/$(TOP).v: $(3)
	@mkdir -p $$(@D)
	cp $$< $$@

$(1)/$(TOP).gds: $(4)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

$(eval $(call handoff_views,$(HANDOFF),$(BUILD)/final.odb,$(BUILD)/final.v,$(BUILD)/final.gds,$(PERIOD),$(LOGS)))

views: $(call handoff_files,$(HANDOFF))

# DRC MAP
# Detailed-routing markers binned over the die, from a database and the report of a
# detailed_route run on it.
DRC_DB ?= $(BUILD)/4_1_global_route.odb
DRC_REPORT ?= $(REPORTS)/route_drc.rpt
DRC_PNG ?= runs/drc_map.png

drc-map: $(DRC_DB) $(DRC_REPORT) flow/drc_map.tcl
	DRC_DB=$(DRC_DB) DRC_REPORT=$(DRC_REPORT) DRC_PNG=$(DRC_PNG) $(OPENROAD) flow/drc_map.tcl

# LAYOUT PICTURE
# runs/layout.png is made here from the final database, or from PICTURE_DB.
PICTURE_DB ?= $(BUILD)/final.odb

picture: $(PICTURE_DB) flow/picture.tcl
	PICTURE_DB=$(PICTURE_DB) PICTURE_PNG=runs/layout.png $(OPENROAD) flow/picture.tcl

# The merge loop's registers (red), the window registers (blue) and the page index's registers
# (green) over the macros, from the placed database or MERGER_PICTURE_DB.
MERGER_PICTURE_DB ?= $(BUILD)/2_place.odb
MERGER_PICTURE ?= runs/merger_place.png

picture-merger: $(MERGER_PICTURE_DB) flow/unit_picture.tcl
	PICTURE_DB=$(MERGER_PICTURE_DB) PICTURE_PNG=$(MERGER_PICTURE) \
	PICTURE_GROUPS='u_index.g_group* #2a9d2a u_merger.* #e02020 u_ingress.window_* #2050e0' \
	$(OPENROAD) flow/unit_picture.tcl

# CI
# Constraints in both modes, then the macros and supplies, on the globally placed database.
CI_DB ?= $(BUILD)/2_1_global_place.odb

$(STAMPS)/ci_checks: FORCE $(CI_DB)
	$(call stamp,$(CI_DB) $(FLOW_LIB) $(SDC_FILES) $(SRAM_LIBS),PERIOD=$(PERIOD))

$(REPORTS)/ci_checks.txt: $(STAMPS)/ci_checks
	@mkdir -p $(@D) $(LOGS)
	STAGE=ci_func STAGE_INPUT=$(CI_DB) STAGE_SDC=flow/constraints/drr_func.sdc \
	STAGE_COMMANDS="check_constraints func;check_macros;check_supplies;check_grid" \
	$(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/ci_func.log
	STAGE=ci_shift STAGE_INPUT=$(CI_DB) STAGE_SDC=flow/constraints/drr_shift.sdc \
	STAGE_COMMANDS="check_constraints shift" \
	$(OPENROAD) flow/lib/stage.tcl 2>&1 | tee $(LOGS)/ci_shift.log
	grep -h '^check_\|check_setup clean' $(LOGS)/ci_func.log $(LOGS)/ci_shift.log > $@.tmp
	mv -f $@.tmp $@

ci-flow: synth $(REPORTS)/ci_checks.txt
	@cat $(REPORTS)/ci_checks.txt

EARLY_DB ?= $(CI_DB)

early: $(EARLY_DB)
	signoff run signoff/drr.toml -j $(NUM_THREADS) --early $(EARLY_DB) --out build/signoff/drr.early

check-floorplan: $(CI_DB) flow/check_floorplan.tcl
	@mkdir -p $(LOGS)
	CHECK_DB=$(CI_DB) $(OPENROAD) flow/check_floorplan.tcl 2>&1 | tee $(LOGS)/check_floorplan.log

# The check must fail, and fail as a check (exit 1) rather than as a run that could not start.
check-floorplan-bad: $(CI_DB) flow/check_floorplan.tcl
	@mkdir -p $(LOGS)
	CHECK_DB=$(CI_DB) CHECK_PINS=tests/cases/floorplan_pins_swapped.pins $(OPENROAD) flow/check_floorplan.tcl \
	  > $(LOGS)/check_floorplan_bad.log 2>&1 && status=0 || status=$$?; \
	grep -h '^FAIL' $(LOGS)/check_floorplan_bad.log; \
	test $$status -eq 1 || { echo "floorplan check gave exit $$status on its bad input" >&2; exit 1; }

# The source checks run beside the flow and its checks, since neither reads the other's output.
# Global placement is most of the flow's time, and it scales little beyond eight threads.
test:
	$(MAKE) --output-sync=target -j 2 test-source test-flow

test-source:
	signoff run signoff/drr.toml -j $(NUM_THREADS) --only lock,design,bench,mutants,coverage --out build/signoff/drr.ci
	$(MAKE) pins-check
	! $(MAKE) pins-check PINS=tests/cases/floorplan_pins_swapped.pins

# PIN ORDER
# The committed pin file must be what its generator makes from the top's port list.
PINS ?= flow/drr.pins

.PHONY: pins pins-check
pins:
	tclsh flow/make_pins.tcl rtl/drr_top.sv flow/drr.pins

pins-check:
	@mkdir -p $(REPORTS)
	tclsh flow/make_pins.tcl rtl/drr_top.sv $(REPORTS)/drr.pins
	@if cmp -s $(REPORTS)/drr.pins $(PINS); then echo "pins-check: $(PINS) matches its generator"; \
	else echo "pins-check: $(PINS) differs from what flow/make_pins.tcl writes in $$(diff $(REPORTS)/drr.pins $(PINS) | grep -c '^[<>]') lines" >&2; exit 1; fi

test-flow:
	$(MAKE) ci-flow
	$(MAKE) early
	$(MAKE) check-floorplan
	$(MAKE) check-floorplan-bad

# PROJECT CHECKS
# Each check under tests/ brings its own make rules.
include $(sort $(wildcard tests/*/rules.mk))

# SIGN-OFF
# Every check runs even when an earlier one fails, and the target fails if any of them did.
SIGNOFF_OUT := build/signoff/drr

signoff: $(BUILD)/final.gds views
	status=0; \
	signoff run signoff/drr.toml -j $(NUM_THREADS) --out $(SIGNOFF_OUT) || status=1; \
	for check in scan-sim four-state clock-check equivalence eco-set; do \
	  $(MAKE) $$check SCAN_DB=$(BUILD)/final.odb || { echo "make signoff: $$check failed" >&2; status=1; }; \
	done; \
	$(MAKE) signoff-eco || { echo "make signoff: signoff-eco failed" >&2; status=1; }; \
	exit $$status

# ECO READINESS
# The endpoints that would fail at 12.0 ns on sign-off's slow-corner parasitics, and the
# instances on their worst paths, against the ECO's budget of 2% of the instances.
eco-set: $(BUILD)/final.odb flow/eco_set.tcl
	@mkdir -p $(REPORTS) $(LOGS)
	PERIOD=12.0 FLOW_CORNER=ss_100C_1v60 ECO_SET_DB=$(BUILD)/final.odb \
	ECO_SET_SPEF=$(SIGNOFF_OUT)/parasitics/ss_100C_1v60.spef ECO_SET_REPORT=$(REPORTS)/eco_set.txt \
	$(OPENROAD) flow/eco_set.tcl 2>&1 | tee $(LOGS)/eco_set.log

clean:
	rm -rf $(BUILD) $(SCRATCH) build/drr_eco

include eco/rules.mk

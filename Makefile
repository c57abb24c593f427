# ============================================================================
# Makefile : rodeo_rfc from RTL to the hand-off views
# ============================================================================
include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

DESIGN  := rodeo_rfc
BUILD   := build/$(DESIGN)
STAMPS  := $(BUILD)/stamps
SYNTH   := $(BUILD)/synth
FLOW    := $(abspath $(BUILD)/flow)
RESULTS := $(FLOW)/results
HANDOFF := $(BUILD)/handoff

RTL        := $(sort $(wildcard rtl/*.sv))
FUNC_SDC   := constraints/func.sdc
SHIFT_SDC  := constraints/shift.sdc
FLOW_FILES := $(sort flow/config.mk $(filter-out flow/views.tcl flow/eco.tcl flow/eco_metal.tcl,$(wildcard flow/*.tcl)))

VIEW_FILES := flow/views.tcl scripts/lef_outline.py scripts/def_outline.py scripts/gds_dates.py \
              scripts/scan_def.py $(FUNC_SDC) $(SHIFT_SDC)
VIEWS      := $(DESIGN).gds $(DESIGN).def $(DESIGN).lef $(DESIGN)_slow.lib $(DESIGN)_fast.lib \
              $(DESIGN).v $(DESIGN).spef func.sdc shift.sdc $(DESIGN)_scan.def

NETLIST    := $(SYNTH)/$(DESIGN).v
PLACED     := $(RESULTS)/3_place.odb
PLACED_DEF := $(RESULTS)/3_place.def

.PHONY: tools all synth floorplan place cts route final gds eco views signoff early \
        equivalence equivalence-routed bench accum-slack port-clock power-sources ir-offset ci clean FORCE
.DELETE_ON_ERROR:

all: views

# ----------------------------------------------------------------------------
# Tools on this machine
# ----------------------------------------------------------------------------
# The machine provides the tools, not the build. The constraints source the
# sign-off command's SDC procedures.
tools:
	for command in $(TOOL_COMMANDS) signoff openroad yosys verilator klayout python3; do \
	    command -v $$command > /dev/null || { echo "$$command is not on the path"; exit 1; }; \
	done
	test -f "$$FLOW_HOME/Makefile" || { echo "FLOW_HOME does not hold the flow"; exit 1; }
	test -f /opt/signoff/sdc.tcl || { echo "the sign-off command's SDC procedures are missing"; exit 1; }

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp holds the hash of a stage's inputs and the command that uses them,
# and is rewritten only when that hash changes. Targets depend on stamps, so
# a stage is redone when its inputs' content changes, not their dates.
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth: $(NETLIST)

$(STAMPS)/synth: FORCE
	$(call content_stamp,$(RTL) $(FUNC_SDC) tools/synth.tcl tools/tools.mk,$(SYNTHESIS))

$(NETLIST): $(STAMPS)/synth
	rm -rf $(SYNTH)
	mkdir -p $(BUILD)
	$(SYNTHESIS) $(SYNTH) $(FUNC_SDC) $(RTL) > $(BUILD)/synth.log 2>&1 || { tail -20 $(BUILD)/synth.log; exit 1; }
	$(SYNTHESIS_SUMMARY) $(BUILD)/synth.log

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stages run in the flow of $(FLOW_HOME) with the project's settings and
# hooks. It takes the netlist as given (-o), and its own stages follow one
# another by date inside $(FLOW). The hooks source one another, so a change
# of any flow file, constraint or netlist clears the layout and it is redone
# from the floorplan.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=$(abspath flow/config.mk) \
       WORK_HOME=$(FLOW) RESULTS_DIR=$(RESULTS) LOG_DIR=$(FLOW)/logs \
       REPORTS_DIR=$(FLOW)/reports OBJECTS_DIR=$(FLOW)/objects \
       SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC)) \
       OPENROAD_EXE=$(OPENROAD_EXE) NUM_CORES=$(THREADS) \
       -o $(RESULTS)/1_2_yosys.v -o $(RESULTS)/1_2_yosys.sdc

$(STAMPS)/layout: $(NETLIST) FORCE
	$(call content_stamp,$(NETLIST) $(SYNTH)/$(DESIGN).sdc $(FUNC_SDC) $(SHIFT_SDC) $(FLOW_FILES) tools/tools.mk,$(OPENROAD_EXE) $(THREADS))

$(STAMPS)/layout.ready: $(STAMPS)/layout
	rm -rf $(RESULTS) $(FLOW)/logs $(FLOW)/reports $(FLOW)/objects
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(SYNTH)/$(DESIGN).sdc $(RESULTS)/1_2_yosys.sdc
	touch $@

floorplan: $(STAMPS)/layout.ready
	$(ORFS) floorplan

# Through the legal placement: the chains are stitched after the first
# global placement. make equivalence proves the placed netlist.
place: $(STAMPS)/layout.ready
	$(ORFS) $(PLACED)

cts: $(STAMPS)/layout.ready
	$(ORFS) cts

route: $(STAMPS)/layout.ready
	$(ORFS) route

final: $(STAMPS)/layout.ready
	$(ORFS) $(FLOW)/logs/6_report.log

gds: final
	$(ORFS) gds

# ----------------------------------------------------------------------------
# ECO on the routed database
# ----------------------------------------------------------------------------
# flow/eco.tcl repairs hold and the late port registers' clock on 6_final.odb
# and writes 7_eco.odb, .def, .v and .spef. The flow streams only 6_final.def,
# so 7_eco.gds is streamed here by the same script, cells and technology file.
orfs_value = $$($(ORFS) print-$(1) | sed -n 's/^$(1): //p')

ECO_FILES := flow/eco.tcl flow/port_registers.tcl scripts/extracted.tcl tools/tools.mk

eco: $(RESULTS)/7_eco.gds

$(STAMPS)/eco: final FORCE
	$(call content_stamp,$(RESULTS)/6_final.odb $(ECO_FILES),$(OPENROAD_EXE) $(THREADS))

# $(call stream_gds,DEF,GDS,LOG) streams a DEF of the flow's cells. The
# flow's technology file names its LEFs relative to the results folder, and
# they are read relative to the DEF's folder, so a copy with absolute paths
# serves a DEF from any folder; a via or layer that the reader cannot place
# stops the stream, since the GDS would then lack it.
define stream_gds
	$(ORFS) do-klayout_tech do-klayout
	python3 scripts/lyt_paths.py $(FLOW)/objects/klayout.lyt $(RESULTS) $(2).lyt
	KLAYOUT_CMD="$(call orfs_value,KLAYOUT_CMD)" GDS_ALLOW_EMPTY="$(call orfs_value,GDS_ALLOW_EMPTY)" \
	    $(FLOW_HOME)/scripts/klayout.sh -zz -rd design_name=$(DESIGN) \
	        -rd in_def=$(1) -rd in_files="$(call orfs_value,GDS_FILES)" \
	        -rd seal_file= -rd layer_map= -rd out_file=$(2) \
	        -rd tech_file=$(2).lyt -r $(FLOW_HOME)/util/def2stream.py \
	        > $(3) 2>&1
	! grep -m 5 -E 'Cannot determine routing layers|Invalid via name|[Cc]annot find' $(3) || \
	    { rm -f $(2); echo "stream_gds: $(1) streamed with vias or layers missing"; exit 1; }
endef

$(RESULTS)/7_eco.gds: $(STAMPS)/eco
	$(ORFS) run RUN_SCRIPT=$(abspath flow/eco.tcl) RUN_LOG_NAME_STEM=7_eco
	$(call stream_gds,$(RESULTS)/7_eco.def,$(RESULTS)/7_eco.gds,$(FLOW)/logs/7_eco_gds.log)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Sign-off reads the DEF and GDS of this folder, so the views handed over
# are those of the checked layout. The GDS's dates are cleared, so that a
# rebuild gives the same checksum. Timing views come from the functional
# constraints without their driving cells, which the timing model would
# count into every arc. The abstract's obstructions cover the bounding box,
# and are cut to the L. The scan DEF is written from the flow's chain listing
# once every link is traced through the hand-off netlist. SHA256SUMS lists
# every view.
views: $(HANDOFF)/SHA256SUMS

$(STAMPS)/views: $(RESULTS)/7_eco.gds FORCE
	$(call content_stamp,$(RESULTS)/7_eco.odb $(RESULTS)/7_eco.gds $(RESULTS)/7_eco.def $(RESULTS)/scan_chains.txt $(VIEW_FILES),$(OPENROAD_EXE) $(VIEWS))

# $(call handoff_views,ODB,GDS,DEF,NETLIST,FOLDER) writes every view of a
# routed database into FOLDER, with its work files beside the folder
define handoff_views
	rm -rf $(5)
	mkdir -p $(5)
	cp $(2) $(5)/$(DESIGN).gds
	python3 scripts/gds_dates.py $(5)/$(DESIGN).gds
	cp $(3) $(5)/$(DESIGN).def
	cp $(4) $(5)/$(DESIGN).v
	cp $(FUNC_SDC) $(SHIFT_SDC) $(5)/
	python3 scripts/scan_def.py $(RESULTS)/scan_chains.txt $(5)/$(DESIGN).v $(5)/$(DESIGN).def \
	    $(5)/shift.sdc $(5)/$(DESIGN)_scan.def
	grep -v '^set_driving_cell' $(FUNC_SDC) > $(5)_views.sdc
	for corner in slow fast; do \
	    $(ORFS) run RUN_SCRIPT=$(abspath flow/views.tcl) RUN_LOG_NAME_STEM=views_$$corner$(6) \
	        VIEW_CORNER=$$corner VIEW_SDC=$(abspath $(5)_views.sdc) VIEW_DIR=$(abspath $(5)) VIEW_DB=$(abspath $(1)); \
	done
	mv $(5)/$(DESIGN).lef $(5)_box.lef
	python3 scripts/lef_outline.py clip $(5)_box.lef $(3) $(5)/$(DESIGN).lef
	cd $(5) && sha256sum $(VIEWS) > SHA256SUMS.new && mv SHA256SUMS.new SHA256SUMS
endef

$(HANDOFF)/SHA256SUMS: $(STAMPS)/views
	$(call handoff_views,$(RESULTS)/7_eco.odb,$(RESULTS)/7_eco.gds,$(RESULTS)/7_eco.def,$(RESULTS)/7_eco.v,$(HANDOFF))

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
equivalence: place
	$(EQUIVALENCE) $(PLACED) $(SYNTH) $(BUILD)/equivalence $(RTL)

# The hand-off netlist, clock tree, hold buffers and spares included
equivalence-routed:
	test -f $(HANDOFF)/$(DESIGN).v
	$(EQUIVALENCE) $(HANDOFF)/$(DESIGN).v $(SYNTH) $(BUILD)/equivalence_routed $(RTL)

early: place
	test -f $(PLACED_DEF)
	rm -rf $(BUILD)/early
	$(SIGNOFF) run signoff/$(DESIGN).toml --early $(PLACED_DEF) --out $(BUILD)/early

bench:
	$(BENCH) $(BUILD)/bench

# A check script in the flow's environment, on one result stage, with
# further settings in the fourth argument: it prints its figures and PASS or
# FAIL with its name, and the log decides.
define stage_check
	$(ORFS) run RUN_SCRIPT=$(abspath scripts/$(1).tcl) RUN_LOG_NAME_STEM=$(1)_$(3) $(2)=$(3) $(4) > /dev/null || true
	grep -E '^(slow:|fast:|accumulator loop|spare|near the groups|PASS|FAIL)' $(FLOW)/logs/$(1)_$(3).log
	grep -q '^PASS $(1)' $(FLOW)/logs/$(1)_$(3).log
endef

# Insertion delay and skew at the port registers, on a routed stage
PORT_STAGE ?= 7_eco
port-clock:
	$(call stage_check,port_clock,PORT_STAGE,$(PORT_STAGE))

# Bump feed points of the static drop analysis, from the routed DEF
power-sources:
	{ printf '%s\n' '# ============================================================================' \
	    '# power_sources.toml : bump feed points for the static drop analysis' \
	    '# ============================================================================' \
	    '# Generated by make power-sources (scripts/power_sources.py) from the routed' \
	    '# DEF after the ECO. Do not edit.' '[power]'; \
	  python3 scripts/power_sources.py $(RESULTS)/7_eco.def; } > signoff/power_sources.toml

# Static drop with the chip's bump grid moved by IR_OFFSET (x and y in um)
# from the signed-off alignment: sign-off's IR check alone, on a copy of the
# configuration whose feed points alone differ.
IR_OFFSET ?= 25 25
IR_NAME    = $(shell echo $(IR_OFFSET) | tr ' ' _)

ir-offset:
	mkdir -p $(BUILD)/ir
	{ echo '[power]'; python3 scripts/power_sources.py $(RESULTS)/7_eco.def --offset $(IR_OFFSET); } \
	    > $(BUILD)/ir/sources_$(IR_NAME).toml
	sed 's|signoff/power_sources.toml|$(BUILD)/ir/sources_$(IR_NAME).toml|' signoff/$(DESIGN).toml \
	    > $(BUILD)/ir/offset_$(IR_NAME).toml
	grep -q 'sources_$(IR_NAME).toml' $(BUILD)/ir/offset_$(IR_NAME).toml
	$(SIGNOFF) run $(BUILD)/ir/offset_$(IR_NAME).toml --only ir --out $(BUILD)/ir/out_$(IR_NAME)

# The offsets of the integration notes' table: every 12.5 um in both
# directions, and every 6.25 um in x where the drop peaks; four at a time
IR_OFFSETS := 0,0 0,12.5 0,25 0,37.5 6.25,0 6.25,12.5 6.25,25 12.5,0 12.5,12.5 12.5,25 12.5,37.5 \
              18.75,0 25,0 25,12.5 25,25 25,37.5 37.5,0 37.5,12.5 37.5,25 37.5,37.5

.PHONY: ir-sweep
ir-sweep:
	printf '%s\n' $(IR_OFFSETS) | tr , ' ' | \
	    xargs -P 4 -I {} sh -c '$(MAKE) --no-print-directory ir-offset IR_OFFSET="{}" > /dev/null 2>&1 || true'
	python3 scripts/ir_table.py $(BUILD)/ir $(IR_OFFSETS)

# Setup slack of the accumulator loop at SS, on a placed or routed stage
ACCUM_STAGE ?= 7_eco
accum-slack:
	$(call stage_check,accum_slack,ACCUM_STAGE,$(ACCUM_STAGE))

# Spare groups whole, tied and within 30 um of every register, spare flops
# on the chains, on a placed or routed DEF
SPARE_DEF ?= $(RESULTS)/7_eco.def

.PHONY: spares
spares:
	SPARE_DEF=$(SPARE_DEF) SPARE_CHAINS=$(RESULTS)/scan_chains.txt $(LAYOUT) scripts/check_spares.tcl

# Worst setup and hold slack at the registers within 10 um of each spare
# group, on a routed stage
SPARE_STAGE ?= 7_eco

.PHONY: spare-slack
spare-slack:
	$(call stage_check,spare_slack,SPARE_STAGE,$(SPARE_STAGE),SPARE_GROUPS=$(RESULTS)/spare_groups.txt)

# Shift through every scan chain of the hand-off netlist
SCAN_NETLIST ?= $(HANDOFF)/$(DESIGN).v
SCAN_CHAINS  ?= $(RESULTS)/scan_chains.txt
SCAN_WORK    ?= $(BUILD)/scan_shift

.PHONY: scan-shift four-state
scan-shift:
	SIMULATE="$(SIMULATE)" scripts/scan_shift.sh $(SCAN_WORK) $(SCAN_NETLIST) $(SCAN_CHAINS)

# No unknown control output after reset, on the RTL and the hand-off netlist
FOUR_STATE_RTL     ?= rtl
FOUR_STATE_NETLIST ?= $(HANDOFF)/$(DESIGN).v
FOUR_STATE_WORK    ?= $(BUILD)/four_state

four-state:
	SIMULATE="$(SIMULATE)" scripts/four_state.sh $(FOUR_STATE_WORK) $(FOUR_STATE_RTL) $(FOUR_STATE_NETLIST)

# Hold need by class and the flow's hold slack against sign-off's at FF, on
# the routed layout after the ECO, with the tree stage and global route
# compared. Reads the timing facts of the last whole sign-off run.
HOLD_WORK := $(BUILD)/hold

.PHONY: hold-record
hold-record:
	test -f $(BUILD)/signoff/timing/func/FF/sta.tsv
	test -f $(BUILD)/signoff/parasitics/FF.spef
	mkdir -p $(HOLD_WORK)
	@for run in "7_eco flow $(RESULTS)/7_eco.spef" "7_eco signoff_spef $(abspath $(BUILD))/signoff/parasitics/FF.spef" \
	           "4_cts tree placement" "5_1_grt global_route global_route"; do \
	    set -- $$run; \
	    $(ORFS) run RUN_SCRIPT=$(abspath scripts/hold_paths.tcl) RUN_LOG_NAME_STEM=hold_paths_$$2 \
	        HOLD_STAGE=$$1 HOLD_SPEF=$$3 HOLD_TSV=$(abspath $(HOLD_WORK))/$$2.tsv > /dev/null; \
	    grep -q '^PASS hold_paths' $(FLOW)/logs/hold_paths_$$2.log; \
	done
	@python3 scripts/hold_record.py $(HOLD_WORK)/flow.tsv $(BUILD)/signoff/timing/func/FF/sta.tsv \
	    --spef-tsv $(HOLD_WORK)/signoff_spef.tsv --margin $(call orfs_value,HOLD_SLACK_MARGIN) \
	    --stage "tree stage=$(HOLD_WORK)/tree.tsv" --stage "global route=$(HOLD_WORK)/global_route.tsv"

# ----------------------------------------------------------------------------
# Tables and picture of the documents
# ----------------------------------------------------------------------------
.PHONY: floorplan-tables cell-breakdown integration-tables picture

# Floorplan, grid and clock tables of the specification, section 10
floorplan-tables:
	test -f $(RESULTS)/7_eco.odb
	FLOORPLAN_ODB=$(RESULTS)/7_eco.odb FLOORPLAN_SDC=$(RESULTS)/6_1_fill.sdc \
	    FLOORPLAN_SPEF=$(RESULTS)/7_eco.spef FLOORPLAN_RST=$(abspath $(BUILD))/floorplan_tables.rst \
	    $(LAYOUT) scripts/floorplan_tables.tcl > $(BUILD)/floorplan_tables.log
	grep -q '^PASS floorplan_tables' $(BUILD)/floorplan_tables.log
	cat $(BUILD)/floorplan_tables.rst

# Placed cells by origin, the specification's section 12
cell-breakdown:
	test -f $(RESULTS)/7_eco.odb
	ROUTED_DB=$(RESULTS)/7_eco.odb SYNTH_DB=$(RESULTS)/1_synth.odb $(LAYOUT) scripts/cell_breakdown.tcl

# Port timing of the views and ports by edge, for the integration notes
integration-tables:
	python3 scripts/liberty_table.py $(HANDOFF)/$(DESIGN)_slow.lib $(HANDOFF)/$(DESIGN)_fast.lib \
	    --report $(BUILD)/signoff/report.json
	python3 scripts/port_edges.py $(HANDOFF)/$(DESIGN).def
	python3 scripts/spare_table.py $(RESULTS)/spare_groups.txt

# The README's picture of the hand-off layout
picture:
	QT_QPA_PLATFORM=offscreen LAYOUT_DEF=$(HANDOFF)/$(DESIGN).def LAYOUT_PNG=doc/images/layout.png \
	    openroad -gui -exit scripts/layout_picture.tcl > $(BUILD)/picture.log 2>&1
	test -s doc/images/layout.png

# ----------------------------------------------------------------------------
# RTL checks outside sign-off's bench
# ----------------------------------------------------------------------------
# The bridge's answer words held from the acknowledge until the APB side
# takes them, with core resets swept across that window. The test observes
# the bridge's own registers, which sign-off's bench may not reach.
.PHONY: bridge-hold bench-lanes
bridge-hold:
	SIMULATE="$(SIMULATE)" scripts/bridge_hold.sh $(BUILD)/bridge_hold

# The bench with two and three solver lanes, on copies of the RTL, since
# sign-off's bench may not set parameters
bench-lanes:
	SIMULATE="$(SIMULATE)" scripts/bench_lanes.sh $(BUILD)/bench_lanes

# ----------------------------------------------------------------------------
# Whole run
# ----------------------------------------------------------------------------
# Every result from the sources: synthesis, the layout and its ECO, the
# hand-off views, the whole sign-off run, and the project's own checks of
# what sign-off does not measure. A release run compares its figures with
# runs/signoff.csv and allows no pending item (SIGNOFF_FLAGS=--release).
SIGNOFF_FLAGS ?= --record

signoff: views
	scripts/run_checks.sh \
	    "signoff:rm -rf $(BUILD)/signoff && $(SIGNOFF) run signoff/$(DESIGN).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff" \
	    "handoff:python3 scripts/handoff_check.py $(HANDOFF) $(BUILD)/signoff/report.json" \
	    "floorplan:FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$(RESULTS)/7_eco.def $(LAYOUT) scripts/check_floorplan.tcl" \
	    "slvt:python3 scripts/check_slvt.py $(RESULTS)/7_eco.def" \
	    "spares:$(MAKE) --no-print-directory spares" \
	    "accum-slack:$(MAKE) --no-print-directory accum-slack" \
	    "port-clock:$(MAKE) --no-print-directory port-clock" \
	    "scan-shift:$(MAKE) --no-print-directory scan-shift" \
	    "four-state:$(MAKE) --no-print-directory four-state" \
	    "lef-outline:python3 scripts/lef_outline.py check $(HANDOFF)/$(DESIGN).lef $(RESULTS)/7_eco.def" \
	    "equivalence-routed:$(MAKE) --no-print-directory equivalence-routed" \
	    "bridge-hold:$(MAKE) --no-print-directory bridge-hold" \
	    "bench-lanes:$(MAKE) --no-print-directory bench-lanes"

# The landing checks: sources, bench, coverage, mutants, planted faults and
# lock by sign-off, the bridge and lane tests, then the layout through
# legal placement, its proof against the RTL, the early sign-off checks and
# the project's own floorplan, SLVT and spare checks.
ci:
	scripts/run_checks.sh \
	    "tools:$(MAKE) --no-print-directory tools" \
	    "function:$(SIGNOFF) run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants,faults --out $(BUILD)/ci/function" \
	    "bridge-hold:$(MAKE) --no-print-directory bridge-hold" \
	    "bench-lanes:$(MAKE) --no-print-directory bench-lanes" \
	    "place:$(MAKE) --no-print-directory place" \
	    "equivalence:$(MAKE) --no-print-directory equivalence" \
	    "early:$(MAKE) --no-print-directory early" \
	    "floorplan:FLOORPLAN_DEF=$(RESULTS)/2_floorplan.def PLACED_DEF=$(PLACED_DEF) $(LAYOUT) scripts/check_floorplan.tcl" \
	    "slvt:python3 scripts/check_slvt.py $(PLACED_DEF)" \
	    "spares:$(MAKE) --no-print-directory spares SPARE_DEF=$(PLACED_DEF)"

clean:
	rm -rf $(BUILD)

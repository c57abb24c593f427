# ============================================================================
# config.mk : physical flow settings of rodeo_rfc
# ============================================================================
FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = rodeo_rfc
export DESIGN_NICKNAME     = rodeo_rfc
export PLATFORM            = asap7
# LVT carries the design and SLVT the few paths that need it. RVT is left
# out, since timing repair would swap most cells to it at the floorplan.
export ASAP7_USE_VT        = LVT SLVT

# Every flop must have a scan twin, so flops without one stay out. The
# platform sets this list outright, hence the override. Scan flops stay free
# so repair can size them once they are swapped in.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* \
                                 DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/rodeo_rfc/synth/rodeo_rfc.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/func.sdc
export RFC_SDC_FILE        := $(SDC_FILE)
export WORK_HOME           ?= $(PROJECT_DIR)/build/rodeo_rfc/flow

export NUM_CORES           = 4

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------
# The macros have one typical view, read at both corners. The SDC gives them
# the larger derate.
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
             $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
MACRO_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
             $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

export ADDITIONAL_LEFS     = $(MACRO_LEFS)
export ADDITIONAL_LIBS     = $(MACRO_LIBS)
export CORNER              = WC
export CORNERS             = slow fast
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)
export GDS_ALLOW_EMPTY     = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The L is sized from one figure: standard cells, counted with their scan
# flops, and macros over the area of the L. The width was frozen with the
# RTL: 189.216 um gives an L of 189.216 x 264.6 um with the notch of
# 94.608 x 132.3 um, which the frozen netlist fills to 54.2%. An empty
# width sizes the L from the utilization again.
export RFC_UTILIZATION     ?= 0.54
export RFC_ASPECT          = 1.4
export RFC_OUTLINE_WIDTH   ?= 189.216

export RFC_MACRO_CHANNEL   = 8.0
export RFC_MACRO_HALO      = 1.0

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export TAPCELL_TCL         = $(FLOW_DIR)/tapcell.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/post_pdn.tcl

# Scan flops are swapped in once the outline is set.
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_place.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL         = $(FLOW_DIR)/detail_place.tcl

export GPL_TIMING_DRIVEN       = 1
export GPL_ROUTABILITY_DRIVEN  = 1
export PLACE_DENSITY_LB_ADDON  = 0.20

# Every register keeps a whole spare group within 30 um; the groups are
# planned at 18 um from the global placement (specification, section 10.5).
export RFC_SPARE_RADIUS        = 18
export TNS_END_PERCENT         = 100

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M7

# The hold margins of the flow's repair and of the ECO, and the macro clock
# plan's guard, setup floor and read-hold floor (ps); the specification,
# sections 10.4 and 11.6, derives them.
export HOLD_SLACK_MARGIN       = 7
export RFC_ECO_HOLD_MARGIN     = 4
export RFC_MACRO_HOLD_GUARD    = 10
export RFC_MACRO_SETUP_FLOOR   = 50
export RFC_MACRO_READ_FLOOR    = 60
export SETUP_SLACK_MARGIN      = 0

export PRE_CTS_TCL             = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL            = $(FLOW_DIR)/cts.tcl
export SKIP_CTS_REPAIR_TIMING  = 1
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L

export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/global_route.tcl
export PRE_DETAIL_ROUTE_TCL    = $(FLOW_DIR)/pre_route.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/detail_route.tcl
export PRE_FINAL_REPORT_TCL    = $(FLOW_DIR)/final_report.tcl

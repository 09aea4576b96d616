# Concarneau-DOF layout settings

DOF_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
include $(DOF_ROOT)/flow/vt.mk

export DESIGN_NAME     = dof
export DESIGN_NICKNAME = dof
export PLATFORM        = asap7

export DOF_FLOW  = $(DOF_ROOT)/flow
export DOF_BUILD ?= $(DOF_ROOT)/build/pnr

# Design
export VERILOG_FILES ?= $(wildcard $(DOF_ROOT)/rtl/*.sv)
export SDC_FILE      ?= $(DOF_ROOT)/constraints/dof_func.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib

# Libraries, corner and runs
export ASAP7_USE_VT = $(DOF_VT)
export CORNER       = WC
export CORNERS      = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export NUM_CORES    = 4
export OR_SEED      = 1

# Parasitics, with resistance on the power-only layers M8 and M9
export LAYER_PARASITICS_FILE = $(DOF_FLOW)/set_rc.tcl

# Outline, pin sides, macro arrangement and clock corner of the layout: landscape (both speed grades) or west
# (the west-facing derivative)
export DOF_LAYOUT ?= landscape
include $(DOF_ROOT)/flow/layout_$(DOF_LAYOUT).mk

# Floorplan
export DOF_CORE_MARGIN    = 2.16
export PRE_FLOORPLAN_TCL  = $(DOF_FLOW)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(DOF_FLOW)/stage_floorplan.tcl

# Macro placement
export DOF_MACRO_HALO       = 2
export MACRO_PLACE_HALO     = $(DOF_MACRO_HALO) $(DOF_MACRO_HALO)
export MACRO_ROWS_HALO_X    = $(DOF_MACRO_HALO)
export MACRO_ROWS_HALO_Y    = $(DOF_MACRO_HALO)
export MACRO_PLACEMENT_TCL  = $(DOF_FLOW)/macro_place.tcl
export POST_MACRO_PLACE_TCL = $(DOF_FLOW)/stage_macro_place.tcl

# Power grid, then the scan flop swap
export PDN_TCL      = $(DOF_FLOW)/pdn.tcl
export POST_PDN_TCL = $(DOF_FLOW)/stage_pdn.tcl

# Pins
export IO_PLACER_H           = M4
export IO_PLACER_V           = M5
export PRE_IO_PLACEMENT_TCL  = $(DOF_FLOW)/io_pins.tcl
export POST_IO_PLACEMENT_TCL = $(DOF_FLOW)/stage_io_pins.tcl

# Routing layers
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M6
export MAX_ROUTING_LAYER     = M7

# Placement, scan enable tree and chains
export PLACE_DENSITY         = 0.62
export PRE_RESIZE_TCL        = $(DOF_FLOW)/pre_resize.tcl
export DOF_SCAN_CHAINS       = 16
export DOF_SCAN_ENABLE_REACH = 20
export PRE_GLOBAL_PLACE_TCL  = $(DOF_FLOW)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(DOF_FLOW)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(DOF_FLOW)/stage_detail_place.tcl

# Spare-cell islands on a triangular grid of this pitch, with more islands wherever a row lies farther than the
# reach from every island, in um. The reach leaves 4 um of the 20 um limit to legalization.
export DOF_SPARE_PITCH = 27
export DOF_SPARE_REACH = 16
# Spare flops that each clock port's tree keeps at least
export DOF_SPARE_TREE_FLOPS = 3

# Clock tree
export DOF_SDC                = $(DOF_ROOT)/constraints/dof_func.sdc
export DOF_SHIFT_SDC          = $(DOF_ROOT)/constraints/dof_shift.sdc
export DOF_SRAM_CLOCK_BUFFER  = BUFx8_ASAP7_75t_SL
export DOF_APB_DELAY_BUFFER   = BUFx2_ASAP7_75t_SL
export DOF_SRAM_CLOCK_LIFT   ?= 0
export DOF_APB_BALANCE_CORNER ?= slow
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export DOF_CLOCK_GATE_VT     ?= LVT
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(DOF_FLOW)/cts.tcl
export POST_CTS_TCL           = $(DOF_FLOW)/stage_cts.tcl
# Scan chains stitched again in the order of the tree (tree), or left in the placement order (placement)
export DOF_SCAN_ORDER        ?= tree

# Threshold voltage by setup slack: at the clock tree stage and again in the ECO (cts), in the ECO alone (eco), or
# nowhere (none, which leaves every cell in the flavour that synthesis gave it). The margins are in ps.
export DOF_VT_STAGE      ?= cts
ifeq ($(filter $(DOF_VT_STAGE),cts eco none),)
  $(error DOF_VT_STAGE is '$(DOF_VT_STAGE)', not one of cts, eco and none)
endif
export DOF_VT_MARGIN_CTS ?= 30
export DOF_VT_MARGIN     ?= 30
# With the assignment at the clock tree stage, the floorplan's and placement's repairs may use RVT only if this is 1.
# Barred, the floorplan's repair upsizes some 7,700 cells against wire load models instead, which the assignment
# keeps: two trials ended with more hold buffers (2,008 and 2,034 against 1,901 and 1,421), more area and leakage.
export DOF_VT_EARLY_RVT  ?= 1

# Timing repair after the tree and at global route
export HOLD_SLACK_MARGIN  = 5

# Global route, with the repair after it in the stage's own hook
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(DOF_FLOW)/stage_global_route.tcl

# Detailed route and fill
export POST_DETAIL_ROUTE_TCL = $(DOF_FLOW)/stage_route.tcl
export POST_FILLCELL_TCL     = $(DOF_FLOW)/stage_fill.tcl

# Final database
export POST_FINAL_REPORT_TCL = $(DOF_FLOW)/stage_final.tcl

# Timing ECO on the routed design. Sign-off's extraction reads the crossing paths of shift mode a few
# picoseconds worse than the flow's, so the ECO keeps a small hold margin.
export DOF_ECO_HOLD_MARGIN = 4

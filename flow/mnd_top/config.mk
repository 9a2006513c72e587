# ORFS configuration of the top level, mnd_top

TOP_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(TOP_DIR)/../..)

export DESIGN_NAME = mnd_top
export DESIGN_NICKNAME = mnd_top
export PLATFORM = asap7

# Design sources
# VERILOG_FILES comes from flow/mnd_top.mk, which reads designs/mnd_top.json
# and leaves out the partition's own sources.
export SDC_FILE ?= $(PROJECT_DIR)/constraints/mnd_top.sdc
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = mnd_ink

# Hardened partition views
# MND_INK_LEF, MND_INK_SLOW_LIB and MND_INK_FAST_LIB come from flow/mnd_top.mk.

# SRAMs
SRAM_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
SRAM_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

# Synthesis runs before the partition's views exist, so they are taken only
# when present. The floorplan cannot start without the LEF.
export ADDITIONAL_LEFS = $(SRAM_LEFS) $(wildcard $(MND_INK_LEF))
export ADDITIONAL_LIBS = $(SRAM_LIBS) $(wildcard $(MND_INK_SLOW_LIB))
export ADDITIONAL_GDS = $(wildcard $(MND_INK_GDS))
export MND_INK_SLOW_LIB

# Corners
# Synthesis maps at SS; every OpenROAD stage loads both corners. The SRAM
# Liberty is typical only, so it stands in both lists.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(MND_INK_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(MND_INK_FAST_LIB)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS) $(MND_INK_TYP_LIB)

# Synthesis
export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE =
export SYNTH_HIERARCHICAL = 0

# Floorplan
# The die, core and macro places come from floorplan.py, which reads the
# synthesised netlist and the partition's LEF.
TOP_PLAN_DIR ?= $(PROJECT_DIR)/build/mnd_top/plan
export TOP_PLAN_TCL = $(TOP_PLAN_DIR)/plan.tcl
-include $(TOP_PLAN_DIR)/plan.mk

export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_DIR)/regions.tcl
# floorplan.py places the SRAMs and sizes the regions for these halos.
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_DIR)/pdn.tcl
# The tree step draws the grid again once the gaps have rows, and the flow
# keeps PDN_TCL from that step.
export TOP_PDN_TCL = $(PDN_TCL)

# Scan flops replace the plain ones once the floorplan stands, and the chains
# are stitched after global placement (global_place.tcl).
export POST_FLOORPLAN_TCL = $(TOP_DIR)/scan_swap.tcl

# Placement
export PLACE_DENSITY ?= 0.62

# Design-rule repair at placement and global route keeps the margins of
# the tree step's repair. Long nets along the gap and the lanes run on M2
# and M3 once routed, whose resistance the placement estimate leaves out.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Global placement sees each cell one site wider on both sides, which
# leaves room for the cells that repair adds. The legaliser gets no padding,
# since with any padding it crashed here (signal 11 in
# PlacementDRC::checkPadding).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1

# With the default 512 x 512 bins the lanes are a few bins wide between
# macros over 100 um across, and global placement diverged (GPL-0305),
# pushing the cells into the die corners. With 64 bins (6.6 by 4.3 um) it
# converged, but the target density held only per bin, and the table's
# position logic packed to 97% of a 4 um tile, where the router stalled.
# 128 bins converge and keep every 4 um tile of the lane under 70%.
export GLOBAL_PLACEMENT_ARGS = -bin_grid_count 128

# Routability mode inflated the cells by 165% against RUDY congestion in the
# lanes, more than the lanes hold, and diverged. Congestion is judged by the
# trial global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# Pins are placed twice. The floorplan places them on their sides, so that
# global placement starts from them: the flow's own placement without pins
# diverged here as well. Once the cells are placed, the pins are placed again
# to face their cells. FOOTPRINT_TCL is the flow's hook for a placed I/O ring,
# and it makes the flow skip its own pin steps.
export FOOTPRINT_TCL = $(TOP_DIR)/pins.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place.tcl
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/region_members.tcl

# The placement optimiser after legalisation moved 149 map queue cells out of
# their region, which fails the placement check.
export ENABLE_DPO = 0
export POST_DETAIL_PLACE_TCL = $(TOP_DIR)/place_repair.tcl

# A cell that global placement leaves in the middle of the gap's cut rows is
# about 72 um from the nearest row, beyond the legaliser's default reach of
# 500 sites (27 um).
# The flow keeps its own variables from the stages they don't belong to, so
# the clock tree's repair reads the setting under a name of the project's.
export TOP_DETAIL_PLACEMENT_ARGS = -max_displacement {2000 200}
export DETAIL_PLACEMENT_ARGS = $(TOP_DETAIL_PLACEMENT_ARGS)

# Clock tree
# The top's clock wires are estimated like the partition's, on M5.
export LAYER_PARASITICS_FILE = $(PROJECT_DIR)/flow/mnd_ink/parasitics.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(TOP_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(TOP_DIR)/cts_repair.tcl

# Timing is repaired in POST_CTS_TCL, once the SRAM clocks are back on the
# tree and the port budgets have been set again from the tree's arrivals.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC = $(PROJECT_DIR)/constraints/mnd_top.sdc
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Threshold-voltage swap on the routed database (eco.tcl)
export ECO_SETUP_MARGIN = 10
export ECO_HOLD_MARGIN = 3

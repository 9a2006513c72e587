# Routing settings of mnd_ink

# The clock is routed where its wires were estimated, on M4 to M6.
export MIN_CLK_ROUTING_LAYER = M4

# Leaf buffers that the tree builder left across an SRAM from their
# registers are moved back beside them before routing.
export PRE_GLOBAL_ROUTE_TCL = $(INK_DIR)/grt_clock_drivers.tcl

export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

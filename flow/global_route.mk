# Global route and antennas

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_ROOT)/flow/antennas.tcl

# The flow's own antenna pass keeps no margin; the hook repairs instead.
export SKIP_ANTENNA_REPAIR = 1

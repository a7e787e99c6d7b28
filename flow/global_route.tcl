# ABOMEY-IQP global routing

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
load_stage cts
set ::clock_tree_built 1
load_constraints
set_parasitics
set_layers

# Repair hold left by the tree
# This finds nothing after a tree run that met hold. On global routes the same repair reroutes after every buffer
# and took over five minutes for its first ten, so it is done here on placement estimates.
estimate_parasitics -placement
if {[sta::worst_slack -min] < 0.0} {
    repair_timing -hold -hold_margin 10 -allow_setup_violations -max_buffer_percent 30
    detailed_placement
}

# Derate routing layers
# Lower layers are derated more, because the M2 rails and the M3 pin access already take part of their tracks.
set_global_routing_layer_adjustment M2 0.30
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4-M7 0.10

# Route globally
# Congestion is allowed through, because the overflow left is one corner at the pt_in pins, where the input hold
# buffers crowd in. The detailed router sees the tracks that the derating holds back.
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route
report_corner_timing global_route

# Check placement
# Antennas are not repaired here, because the kit has no ANTENNACELL (GRT-0246) and repair_antennas then leaves
# the routes unusable for parasitics (EST-0005). They are checked after detailed routing.
check_placement -verbose
global_connect
write_db $build/global_route.odb

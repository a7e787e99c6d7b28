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

# Repair setup on global routes
# Only when setup misses by 10 to 100 ps. The last miss of the tree run is one skew-bound endpoint that repair
# cannot move, and rerouting a far-missed clock has ended in DRT-9419 on this flow.
set worst_setup [sta::worst_slack -max]
if {$worst_setup > -100.0 && $worst_setup < -10.0 && [llength [find_timing_paths -path_delay max -slack_max 0 \
    -group_path_count 10]] > 5} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap -repair_tns 100
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
    estimate_parasitics -global_routing
} else {
    puts "global_route: setup repair skipped"
}

# Repair antennas
repair_antennas -iterations 3
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing global_route_repair
report_corner_timing global_route_repair
write_db $build/global_route.odb

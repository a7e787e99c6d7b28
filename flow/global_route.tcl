# ABOMEY-IQP global routing

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
load_stage cts
set ::clock_tree_built 1
load_constraints
set_parasitics
set_layers

# Derate routing layers
# Lower layers are derated more, because the M2 rails and the M3 pin access already take part of their tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# Route globally
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route
report_corner_timing global_route

# Repair on global routes
# The repair is skipped when setup misses by more than 100 ps, because rerouting a far-missed clock has ended
# in DRT-9419 on this flow.
if {[sta::worst_slack -max] > -100.0} {
    global_route -start_incremental
    repair_design
    repair_timing -setup -skip_pin_swap -repair_tns 100
    repair_timing -hold -hold_margin 5 -allow_setup_violations -max_buffer_percent 10
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
    estimate_parasitics -global_routing
} else {
    puts "global_route: repair skipped"
}

# Repair antennas
repair_antennas -iterations 3
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_stage_timing global_route_repair
report_corner_timing global_route_repair
write_db $build/global_route.odb

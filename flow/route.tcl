# ABOMEY-IQP routing

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
load_stage cts
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]
set_parasitics
set_layers

# Route globally
# Lower layers are derated more, because the M2 rails and the M3 pin access already take part of their tracks.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing global_route

# Repair on global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 30
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair.rpt
global_connect
estimate_parasitics -global_routing
report_stage_timing global_route_repair

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt \
    -droute_end_iter 64 -verbose 1
write_db $build/route.odb

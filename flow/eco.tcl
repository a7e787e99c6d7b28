# ABOMEY-IQP timing ECO

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_fixes.tcl
load_stage route
set ::clock_tree_built 1
set_parasitics
set_layers
set block [ord::get_db_block]

# Time on extracted wires
# The constraints follow the extraction, so that the port budgets count from the same register as in sign-off.
define_process_corner -ext_model_index 0 X
read_extraction eco_before
load_constraints
report_stage_timing eco_before
report_corner_timing eco_before

# Skip a clean database
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
if {$setup_slack >= 0.0 && $hold_slack >= 0.0} {
    puts "eco: nothing to repair"
    write_db $build/eco.odb
    exit
}

# Repair on extracted wires
# Placed cells are locked, so that only new and resized cells move in legalization. Hold keeps a 10 ps margin,
# because the new route moves every wire (by up to 37 ps of slack in run 014).
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
time_scan_ports
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route again
reroute_all eco
global_connect
write_db $build/eco.odb

# Report timing after the ECO
read_extraction eco_after
report_stage_timing eco
report_corner_timing eco

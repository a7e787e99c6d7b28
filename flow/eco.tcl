# ABOMEY-IQP timing ECO

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
load_stage route
set ::clock_tree_built 1
load_constraints
set_parasitics
set_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Time on extracted wires
# The kit has one set of extraction rules, so both corners read the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_before.spef
foreach corner $corners {
    read_spef -corner $corner $build/eco_before.spef
}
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
# Placed cells are locked, so that only new and resized cells move in legalization. Hold keeps a 5 ps margin, for
# the gap between this extraction and the one at sign-off.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
source $::env(FLOW_DIR)/timing_fixes.tcl
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
lend_clock_skew eco
time_scan_inputs
repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Route again
# An incremental detailed route on this database stopped with 2.3 million markers and a connectivity error, so
# every signal wire is destroyed and the whole design is routed again from a new global route.
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -congestion_iterations 50 -congestion_report_file $reports/eco_congestion.rpt

# Route in detail
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/eco_drc.rpt]]]
}
puts "eco: router violations $violations"
global_connect
write_db $build/eco.odb

# Report timing after the ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco_after.spef
foreach corner $corners {
    read_spef -corner $corner $build/eco_after.spef
}
report_stage_timing eco
report_corner_timing eco

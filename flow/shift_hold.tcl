# ABOMEY-IQP shift-mode hold repair

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/timing_fixes.tcl
set stage $::env(SHIFT_STAGE)
load_stage $stage
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/shift.sdc
set_parasitics
set_layers
set routed [expr {$stage eq "eco"}]

# Time the shift mode
# Before routing the wires are estimated from placement; on the routed database they are extracted.
if {$routed} {
    define_process_corner -ext_model_index 0 X
    read_extraction shift_before
} else {
    estimate_parasitics -placement
}
report_stage_timing ${stage}_shift_before
report_corner_timing ${stage}_shift_before

# Skip a met shift mode
set hold_slack [sta::worst_slack -min]
puts [format "shift: %s hold %.1f ps before repair" $stage $hold_slack]
if {$hold_slack >= 0.0} {
    puts "shift: nothing to repair"
    exit
}

# Repair hold in shift
# Shift runs at 100 MHz, so setup has microseconds to spare and the repair cannot hurt it. The buffers serve both
# modes, so the functional setup is checked again by the stages after this one.
set masters [cell_masters]
if {$routed} {
    global_route -start_incremental
}
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_timing -hold -hold_margin [expr {$routed ? 5 : 10}] -skip_buffer_removal
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
set nets [changed_nets $masters]
puts "shift: [llength $nets] nets changed"

# Route the changes
if {$routed} {
    route_changes shift $nets
    global_connect
    write_db $build/$stage.odb
    read_extraction shift_after
} else {
    check_placement -verbose
    global_connect
    write_db $build/$stage.odb
    estimate_parasitics -placement
}
report_stage_timing ${stage}_shift
report_corner_timing ${stage}_shift

# ABOMEY-IQP detailed routing

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
load_stage route_input
set ::clock_tree_built 1
set_parasitics
set_layers
set block [ord::get_db_block]

# Repair hold on global routes
# Extraction after detailed routing read hold about 11 ps worse at FF than the global-route estimate (run 015), so
# hold gets a 12 ps margin here, and the new buffers are routed globally before the detailed route.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
estimate_parasitics -global_routing
load_constraints
report_corner_timing route_hold_before
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[sta::worst_slack -min] < 12.0} {
    repair_timing -hold -hold_margin 12
}

# Pad short scan links
# Extraction read hold at the scan inputs of run 016 up to 23 ps worse than the global-route estimate (0.1% of
# them by more than 15.6 ps), and one link ended at -2.5 ps at FF. The scan links sit at the margin in thousands,
# because a bare wire from one flop to the next has little hold of its own, so every scan input left under 16 ps
# gets one more buffer in front of it. Setup on a scan link has most of the period to spare.
set pad_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set padded 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set slack [get_property [get_pins "[$inst getName]/SI"] slack_min]
    if {![string is double -strict $slack] || $slack >= 16.0} {
        continue
    }
    set si [$inst findITerm SI]
    set source [$si getNet]
    incr padded
    set buffer [odb::dbInst_create $block $pad_master "scan_pad_$padded"]
    set net [odb::dbNet_create $block "scan_pad_net_$padded"]
    [$buffer findITerm A] connect $source
    $si disconnect
    $si connect $net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$inst getLocation]
    $buffer setPlacementStatus PLACED
}
puts "route: $padded scan links padded"
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/route_congestion.rpt

# Route globally again where the buffers left congestion
# The incremental route keeps every other net where it was, so a crowded region is solved again as a whole.
set overflow 0
if {[file exists $reports/route_congestion.rpt]} {
    set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $reports/route_congestion.rpt]]]
}
puts "route: $overflow congested boxes after the hold buffers"
if {$overflow > 0} {
    global_route -congestion_iterations 50 -allow_congestion -congestion_report_file $reports/route_congestion.rpt
    set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $reports/route_congestion.rpt]]]
    puts "route: $overflow congested boxes after a new global route"
}
estimate_parasitics -global_routing
report_stage_timing route_hold
report_corner_timing route_hold

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas
check_antennas -report_file $reports/antenna.rpt

# Count router violations
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]]
}
puts "route: router violations $violations"
write_db $build/route.odb

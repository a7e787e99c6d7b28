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
# Setup is repaired to a 30 ps margin here, on extracted wires, because sign-off holds setup at SS to +20 ps and
# the flow's own extraction read the same worst slack as sign-off in runs 020 and 021. The stages before repair
# setup to 0 ps on their estimates, which read 15 to 18 ps worse than extraction. The full detailed route that
# follows the repair moves the worst slack too: by +0.8 ps in run 020, by -5.8 ps in run 021, where a 25 ps
# margin ended at +19.3 ps, and by -13.8 ps in run 022 (+31.4 to +17.6 ps). The stage eco_vt.tcl therefore swaps
# threshold voltage on the extraction of the new route, which changes no wire.
set setup_margin 30
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
# A clean database is passed on as the route stage wrote it, because this session has extracted it and a database
# written after extraction has lost the router's patches.
if {$setup_slack >= $setup_margin && $hold_slack >= 0.0} {
    puts "eco: nothing to repair"
    file copy -force $build/route.odb $build/eco.odb
    exit
}

# Repair on extracted wires
# Placed cells are locked, so that only new and resized cells move in legalization. Hold keeps a 10 ps margin,
# because the new route moves every wire (by up to 37 ps of slack in run 014). The global routes of the route
# stage are kept, and only the nets that the repair touched are routed globally again.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
global_route -start_incremental
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName] [[$inst getMaster] getName]
    }
}
time_scan_ports
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100 -setup_margin $setup_margin
repair_hold -hold_margin 10 -allow_setup_violations

# Legalize the new and resized cells
# A cell resized in place keeps its lock and can overlap its neighbour (a BUFx2 made BUFx3 in run 025), so every
# locked cell whose master changed is unlocked first.
set resized 0
foreach {name master} $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] ne $master} {
        $inst setPlacementStatus PLACED
        incr resized
    }
}
puts "eco: $resized resized cells legalized with the new cells"
detailed_placement
foreach {name master} $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Route again in detail
# The detailed router cannot take a routed database with a few nets ripped up: with the 336 touched nets of 168
# changed cells destroyed and rerouted globally, it reached 889,273 markers at 30% of its first pass and 1.4
# million at 60% (run 017 trial, as in runs 014 and 015). Every signal wire is therefore destroyed, and the
# router starts again from the kept global routes.
global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt
set start [clock seconds]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter 64 -verbose 1
set violations 0
if {[file exists $reports/eco_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/eco_drc.rpt]]]
}
puts "eco: router violations $violations, route [expr {[clock seconds] - $start}] s"
global_connect
write_db $build/eco.odb

# Report timing after the ECO
read_extraction eco_after
report_stage_timing eco
report_corner_timing eco

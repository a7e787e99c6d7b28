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

# Lock the placed cells
# Only new and resized cells may then move in legalization. Each cell's master and place are kept, to find the
# nets whose pins change.
set locked {}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked [$inst getName]
    }
}

# Repair on the routed database
# Hold keeps a 5 ps margin, for the gap between this extraction and the one at sign-off.
global_route -start_incremental

# Buffer the ports
# Each data port gets a buffer of its own beside its pin, so that its load and drive are those of one known cell.
# The clock ports already meet the root buffers of their trees.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
repair_design

repair_timing -setup -skip_pin_swap -repair_tns 100

# Lend clock skew to the last setup misses
# What repair leaves is a late launch against an early capture, such as the 62 ps between the read_re registers
# and band_ok_reg. A capturing register whose own outputs have slack to spare gets clock buffers ahead of its clock
# pin, one at a time, until its input meets setup with 25 ps to spare or its outputs keep only 40 ps. The spare
# setup is for the hold buffers that the repair after it may put on the same input.
proc worst_from {clock_pin} {
    set paths [find_timing_paths -from $clock_pin -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [get_property [lindex $paths 0] slack]
}

proc worst_to {endpoint} {
    get_property [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0] slack
}

set skew_index 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 50 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set register [get_cells -of_objects $endpoint]
    set clock_pin [get_pins -quiet "[get_full_name $register]/CLK"]
    if {$clock_pin eq "" || [worst_from $clock_pin] eq ""} {
        continue
    }
    set name [get_full_name $register]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\[ \\\[ \] \\\]} $name]]
    }
    lassign [$inst getLocation] x y
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set start [worst_to $endpoint]
    set count 0
    while {[worst_to $endpoint] < 25.0 && [worst_from $clock_pin] > 40.0 && $count < 10} {
        incr skew_index
        incr count
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [get_full_name [get_nets -of_objects $clock_pin]] \
            -load_pins $clock_pin -location $location -buffer_name eco_skew_buffer_$skew_index \
            -net_name eco_skew_net_$skew_index
    }
    puts [format "eco: %s lent %d clock buffers, setup %.1f -> %.1f ps, output slack %.1f ps" $name $count \
        $start [worst_to $endpoint] [worst_from $clock_pin]]
}

# Time the scan inputs for hold
# The functional constraints skip hold from the scan inputs, but in shift they have a minimum delay of zero from
# the mean clock arrival like every other input. That check is added here, so that this repair covers both modes.
unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
set core_scan_in {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
}
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $core_scan_in]
set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports {scan_in[15]}]

repair_timing -hold -hold_margin 5 -allow_setup_violations
detailed_placement
foreach name $locked {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        $inst setPlacementStatus PLACED
    }
}

# Drop the wires of changed nets
# The router keeps a net's old wire unless it is destroyed, so every net on a new, resized or moved cell is
# routed again.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [dict size $changed] nets to route again"
global_route -end_incremental

# Route the changed nets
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

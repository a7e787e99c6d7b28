# Timing fixes shared by the global-route and ECO stages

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

proc lend_clock_skew {stage} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set index 0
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
            incr index
            incr count
            insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $clock_pin -location $location \
                -buffer_name ${stage}_skew_buffer_$index -net_name ${stage}_skew_net_$index
        }
        puts [format "%s: %s lent %d clock buffers, setup %.1f -> %.1f ps, output slack %.1f ps" $stage $name \
            $count $start [worst_to $endpoint] [worst_from $clock_pin]]
    }
}

# Time the scan inputs for hold
# The functional constraints skip hold from the scan inputs, but in shift they have a minimum delay of zero from
# the mean clock arrival like every other input. That check is added here, so that hold repair covers both modes.
proc time_scan_inputs {} {
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    set core_scan_in {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_scan_in "scan_in\[$chain\]"
    }
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $core_scan_in]
    set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports {scan_in[15]}]
}

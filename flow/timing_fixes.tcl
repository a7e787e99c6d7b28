# Timing fixes shared by the routing and ECO stages

# Route the whole design again
# An incremental detailed route on a routed database of this flow fails: with the wires of the changed nets
# destroyed and only those nets rerouted globally, the router still read 832,012 guides, reached 2.3 million
# markers and stopped on checkConnectivity breaks (runs 014 and 015). Every signal wire is therefore destroyed and
# the design routed again from a new global route.
proc reroute_all {stage} {
    set start [clock seconds]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    set_global_routing_layer_adjustment M2 0.45
    set_global_routing_layer_adjustment M3 0.35
    set_global_routing_layer_adjustment M4-M7 0.15
    global_route -congestion_iterations 50 -congestion_report_file $::reports/${stage}_congestion.rpt
    detailed_route -output_drc $::reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    set violations 0
    if {[file exists $::reports/${stage}_drc.rpt]} {
        set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $::reports/${stage}_drc.rpt]]]
    }
    puts "$stage: router violations $violations, route [expr {[clock seconds] - $start}] s"
    return $violations
}

# Read extracted wires
# The kit has one set of extraction rules, so both corners read the same SPEF.
proc read_extraction {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::build/$name.spef
    foreach corner $::corners {
        read_spef -corner $corner $::build/$name.spef
    }
}

# Time the scan inputs and outputs for hold
# The functional constraints skip hold at the scan ports, which the shift mode times from the mean clock arrival.
# The ECO adds that check, so that its one route serves both modes. The shift session after it checks the result
# with constraints/shift.sdc itself.
proc time_scan_ports {} {
    unset_path_exceptions -hold -from [get_ports {scan_in[*]}]
    unset_path_exceptions -hold -to [get_ports {scan_out[*]}]
    set core_in {}
    set core_out {}
    for {set chain 0} {$chain < 15} {incr chain} {
        lappend core_in "scan_in\[$chain\]"
        lappend core_out "scan_out\[$chain\]"
    }
    set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports $core_in]
    set_output_delay {*}[at_mean_arrival clk] -min 0 [get_ports $core_out]
    set_input_delay {*}[at_mean_arrival hclk] -min 0 [get_ports {scan_in[15]}]
    set_output_delay {*}[at_mean_arrival hclk] -min 0 [get_ports {scan_out[15]}]
}

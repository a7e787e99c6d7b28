# Timing fixes shared by the ECO stages

# Record every cell and its master
proc cell_masters {} {
    set masters {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Find the nets of new and resized cells
# Repair runs with buffer removal off, so every change is a new cell or a new master on an old one.
proc changed_nets {masters} {
    set nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

# Route the changed nets again
# The wires of the changed nets are destroyed, global routing updates only the nets that changed since
# start_incremental, and the detailed router keeps every other wire as it is.
proc route_changes {stage nets} {
    set start [clock seconds]
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "$stage: [llength $nets] nets to route again"
    global_route -end_incremental -congestion_report_file $::reports/${stage}_congestion.rpt
    detailed_route -output_drc $::reports/${stage}_drc.rpt -droute_end_iter 64 -verbose 1
    set violations 0
    if {[file exists $::reports/${stage}_drc.rpt]} {
        set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $::reports/${stage}_drc.rpt]]]
    }
    puts "$stage: router violations $violations, incremental route [expr {[clock seconds] - $start}] s"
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

# Hand-off view readback

set session $::env(READBACK)
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set failures 0

# Set the flow folders when run outside make
if {![info exists ::env(FLOW_DIR)]} {
    set ::env(FLOW_DIR) [file normalize [file join [file dirname [info script]] .. flow]]
}
if {![info exists ::env(FLOW_BUILD)]} {
    set ::env(FLOW_BUILD) build/flow
}

proc fail {message} {
    puts "readback: FAIL $message"
    incr ::failures
}

proc finish {} {
    if {$::failures} {
        puts "readback: $::session FAIL ($::failures)"
        exit 1
    }
    puts "readback: $::session PASS"
    exit 0
}

# Port groups
# The AHB groups follow the functional constraints, which time hresetn with the inputs and irq with the outputs.
proc port_group {name} {
    switch -regexp -- $name {
        {^sc_in_} { return sc_in }
        {^lb_in_} { return lb_in }
        {^pt_in_} { return pt_in }
        {^iq_out_} { return iq_out }
        {^pt_out_} { return pt_out }
        {^(ahb_(hsel|haddr|htrans|hwrite|hsize|hready|hwdata)|hresetn)(\[|$)} { return ahb_in }
        {^(ahb_(hrdata|hreadyout|hresp)|irq)(\[|$)} { return ahb_out }
        {^rst_n$} { return reset }
        {^scan_(in|out|en)(\[|$)} { return scan }
        {^h?clk$} { return clock }
        {^(VDD|VSS)$} { return supply }
    }
    return ""
}

set groups {sc_in lb_in pt_in iq_out pt_out ahb_in ahb_out reset scan clock}
set group_ports {sc_in 129 lb_in 129 pt_in 513 iq_out 161 pt_out 513 ahb_in 53 ahb_out 35 reset 1 scan 33 clock 2}
set group_clock {sc_in clk lb_in clk pt_in clk iq_out clk pt_out clk ahb_in hclk ahb_out hclk reset clk}

# Ports without timing
# scan_en is held at 0 by the functional constraints. The AHB-Lite slave never reads HTRANS[0] (SEQ and NONSEQ
# are served alike), and no register takes HWDATA[31], so synthesis leaves both without a load.
set untimed {scan_en ahb_htrans[0] ahb_hwdata[31]}

if {$session eq "lef"} {
    source $::env(FLOW_DIR)/libraries.tcl
    set file $views/abomey_iqp.lef
    puts "readback: lef $file"

    # Read the abstract
    if {![file readable $file]} {
        fail "cannot read $file"
        finish
    }
    if {[catch {read_lef $tech_lef} message] || [catch {read_lef $file} message]} {
        fail "read_lef: $message"
        finish
    }
    set master [[ord::get_db] findMaster abomey_iqp]
    if {$master eq "NULL"} {
        fail "no macro abomey_iqp in $file"
        finish
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    puts [format "readback: lef SIZE %.3f BY %.3f um, CLASS %s" [expr {$width / double($dbu)}] \
        [expr {$height / double($dbu)}] [$master getType]]
    if {$width <= 0 || $height <= 0} {
        fail "SIZE missing"
    }

    # Sort pins by edge and layer
    array set pins {}
    array set span {}
    set layers {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set group [port_group $name]
        set boxes {}
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
        if {![llength $boxes]} {
            fail "pin $name has no shape"
            continue
        }
        if {$group eq "supply"} {
            set supply($name) $boxes
            continue
        }
        if {$group eq ""} {
            fail "pin $name belongs to no port group"
            continue
        }
        set box [lindex $boxes 0]
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0} {
            set edge west
            set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } elseif {[$box xMax] == $width} {
            set edge east
            set position [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        } elseif {[$box yMin] == 0} {
            set edge south
            set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } elseif {[$box yMax] == $height} {
            set edge north
            set position [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        } else {
            fail "pin $name is on no edge"
            continue
        }
        if {$layer ni {M1 M2 M3 M4 M5 M6 M7}} {
            fail "signal pin $name on $layer"
        }
        if {$layer ni $layers} {
            lappend layers $layer
        }
        incr pins($edge,$layer)
        incr pins($edge)
        incr pins($group,$edge,$layer)
        lappend span($group,$edge) $position
    }
    set layers [lsort -dictionary $layers]

    # Report pins by edge and layer
    puts "readback: lef signal pins by edge and layer"
    puts [format "readback:   %-8s %s %7s" edge [join [lmap layer $layers {format %6s $layer}] " "] total]
    foreach edge {west east south north} {
        set counts {}
        foreach layer $layers {
            lappend counts [format %6d [expr {[info exists pins($edge,$layer)] ? $pins($edge,$layer) : 0}]]
        }
        set total [expr {[info exists pins($edge)] ? $pins($edge) : 0}]
        puts [format "readback:   %-8s %s %7d" $edge [join $counts " "] $total]
    }

    # Report each group's pin runs along its edge
    # A gap of more than 2 um starts a new run.
    puts "readback: lef signal pins by group"
    puts [format "readback:   %-8s %-6s %-16s %s" group edge layers "runs along the edge (um)"]
    foreach group $groups {
        foreach edge {west east south north} {
            if {![info exists span($group,$edge)]} {
                continue
            }
            set used {}
            foreach layer $layers {
                if {[info exists pins($group,$edge,$layer)]} {
                    lappend used "$layer $pins($group,$edge,$layer)"
                }
            }
            set positions [lsort -real $span($group,$edge)]
            set low [lindex $positions 0]
            set runs {}
            foreach previous [lrange $positions 0 end-1] position [lrange $positions 1 end] {
                if {$position - $previous > 2.0} {
                    lappend runs [format "%.3f to %.3f" $low $previous]
                    set low $position
                }
            }
            lappend runs [format "%.3f to %.3f" $low [lindex $positions end]]
            puts [format "readback:   %-8s %-6s %-16s %s" $group $edge [join $used ", "] [join $runs ", "]]
        }
    }

    # Check edge totals
    foreach {edge expected} {west 642 east 674 south 129 north 124} {
        set found [expr {[info exists pins($edge)] ? $pins($edge) : 0}]
        if {$found != $expected} {
            fail "$found signal pins on the $edge edge, expected $expected"
        }
    }

    # Report supply pins
    foreach net {VDD VSS} {
        if {![info exists supply($net)]} {
            fail "no $net pin"
            continue
        }
        set centres {}
        foreach box $supply($net) {
            set layer [[$box getTechLayer] getName]
            if {$layer ne "M9"} {
                fail "$net has a shape on $layer"
            }
            lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        }
        set centres [lsort -real $centres]
        set box [lindex $supply($net) 0]
        puts [format "readback: lef %s %d straps on M9, %.3f um wide, centres x = %.3f to %.3f um at %.3f um pitch,\
            y = %.3f to %.3f um" $net [llength $centres] [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
            [lindex $centres 0] [lindex $centres end] \
            [expr {[llength $centres] > 1 ? [lindex $centres 1] - [lindex $centres 0] : 0}] \
            [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    }

    # Report obstructions
    set obstructions {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        set whole [expr {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height}]
        dict lappend obstructions [expr {$whole ? "whole outline" : "part"}] $layer
    }
    dict for {extent names} $obstructions {
        puts "readback: lef obstructions over the $extent: [lsort -unique -dictionary $names]"
    }
    finish
}

if {$session eq "lib"} {
    set corner $::env(READBACK_CORNER)
    set file $views/abomey_iqp_$corner.lib
    puts "readback: lib $corner $file"

    # Output load of the functional constraints (set_load)
    set output_load 4.0

    # Read the view
    if {![file readable $file]} {
        fail "cannot read $file"
        finish
    }
    if {[catch {read_liberty $file} message]} {
        fail "read_liberty: $message"
        finish
    }
    set cell [sta::find_liberty_cell abomey_iqp]
    if {$cell eq "NULL" || $cell eq ""} {
        fail "no cell abomey_iqp in $file"
        finish
    }

    # Count arcs as OpenSTA reads them
    set kind_of_role {setup setup_rising hold hold_rising {Reg Clk to Q} rising_edge \
        {min clock tree path} min_clock_tree_path {max clock tree path} max_clock_tree_path}
    array set tool_arcs {}
    foreach arc_set [$cell timing_arc_sets] {
        set role [$arc_set role]
        if {![dict exists $kind_of_role $role]} {
            fail "arc of role '$role' to [[$arc_set to] name]"
            continue
        }
        incr tool_arcs([[$arc_set to] name],[dict get $kind_of_role $role])
    }
    set tool_ports {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
        set port [$iterator next]
        if {[$port is_bus]} {
            set members [$port member_iterator]
            while {[$members has_next]} {
                set member [$members next]
                lappend tool_ports [$member name] [sta::liberty_port_direction $member]
            }
            $members finish
        } else {
            lappend tool_ports [$port name] [sta::liberty_port_direction $port]
        }
    }
    $iterator finish

    # Parse the timing groups
    # OpenSTA gives no table values to Tcl, so they are read from the text that write_timing_model writes, one
    # statement a line. A line inside a timing group that is not understood fails the readback.
    set source [open $file]
    set text [read $source]
    close $source
    if {![regexp {time_unit\s*:\s*"([^"]+)"} $text -> unit] || $unit ne "1ps"} {
        fail "time unit is not 1ps"
    }
    if {![regexp {capacitive_load_unit\s*\(([^)]+)\)} $text -> unit] || [string map {" " ""} $unit] ne "1,fF"} {
        fail "capacitance unit is not 1 fF"
    }
    set table_start {^((rise|fall)_(constraint|transition)|cell_(rise|fall))\s*\(\s*\w+\s*\)\s*\{$}
    set depth 0
    set pin ""
    set timing_depth -1
    set table ""
    set number 0
    array set arcs {}
    foreach line [split $text "\n"] {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {$timing_depth < 0} {
            if {[regexp {^pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{$} $line -> name]} {
                set pin $name
                set pin_depth $depth
                incr depth
            } elseif {[regexp {^timing\s*\(\s*\)\s*\{$} $line]} {
                if {$pin eq ""} {
                    fail "line $number: timing group outside a pin"
                }
                set timing [dict create related "" type "" rise {} fall {}]
                set timing_depth $depth
                incr depth
            } else {
                incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
                if {$pin ne "" && $depth <= $pin_depth} {
                    set pin ""
                }
            }
            continue
        }
        if {[regexp {^related_pin\s*:\s*"?([^";]+)"?\s*;$} $line -> value]} {
            dict set timing related $value
        } elseif {[regexp {^timing_type\s*:\s*(\w+)\s*;$} $line -> value]} {
            dict set timing type $value
        } elseif {[regexp {^timing_sense\s*:\s*\w+\s*;$} $line]} {
        } elseif {[regexp $table_start $line -> table]} {
            set index {}
            incr depth
        } elseif {[regexp {^index_1\s*\(\s*"([^"]+)"\s*\)\s*;$} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {[regexp {^values\s*\(\s*"([^"]+)"\s*\)\s*;$} $line -> values] && $table ne ""} {
            set values [split [string map {" " ""} $values] ,]
            switch $table {
                rise_constraint - cell_rise { dict set timing rise [list $index $values] }
                fall_constraint - cell_fall { dict set timing fall [list $index $values] }
            }
        } elseif {$line eq "\}"} {
            incr depth -1
            if {$table ne ""} {
                set table ""
            } elseif {$depth == $timing_depth} {
                lappend arcs($pin) $timing
                set timing_depth -1
            }
        } else {
            fail "line $number: unparsed '$line'"
        }
    }

    # Value of a table at a load, linear between its points as OpenSTA interpolates
    proc table_value {table load} {
        lassign $table index values
        if {[llength $index] == 0} {
            return [lindex $values 0]
        }
        if {[llength $index] != [llength $values]} {
            error "table of [llength $values] values on [llength $index] points"
        }
        set last [expr {[llength $index] - 2}]
        for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
        set x0 [lindex $index $i]
        set x1 [lindex $index [expr {$i + 1}]]
        set y0 [lindex $values $i]
        set y1 [lindex $values [expr {$i + 1}]]
        return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
    }

    # Check every port against its group
    array set found {}
    foreach {name direction} $tool_ports {
        set group [port_group $name]
        if {$group eq ""} {
            fail "port $name belongs to no port group"
            continue
        }
        if {$group eq "supply"} {
            continue
        }
        incr found($group)
        set kinds {}
        if {[info exists arcs($name)]} {
            foreach timing $arcs($name) {
                dict incr kinds [dict get $timing type]
            }
        }
        foreach kind [dict values $kind_of_role] {
            set tool [expr {[info exists tool_arcs($name,$kind)] ? $tool_arcs($name,$kind) : 0}]
            set parsed [expr {[dict exists $kinds $kind] ? [dict get $kinds $kind] : 0}]
            if {$tool != $parsed} {
                fail "$name: $parsed $kind groups in the text, $tool arcs in OpenSTA"
            }
        }
        if {$name in $untimed} {
            set expected {}
        } elseif {$group eq "clock"} {
            set expected {max_clock_tree_path min_clock_tree_path}
        } elseif {$direction eq "output"} {
            set expected rising_edge
        } elseif {$group eq "reset" || [string match scan_in* $name]} {
            set expected setup_rising
        } else {
            set expected {hold_rising setup_rising}
        }
        if {[lsort [dict keys $kinds]] ne $expected} {
            fail "$name ($direction) has [expr {[dict size $kinds] ? [lsort [dict keys $kinds]] : "no timing"}],\
                expected [expr {[llength $expected] ? $expected : "none"}]"
        }

        # Take the worst figure of each kind
        foreach timing [expr {[info exists arcs($name)] ? $arcs($name) : {}}] {
            set type [dict get $timing type]
            set related [dict get $timing related]
            if {[dict exists $group_clock $group] && $related ne [dict get $group_clock $group]} {
                fail "$name is timed to $related, expected [dict get $group_clock $group]"
            }
            dict set related_of $group $related 1
            foreach edge {rise fall} {
                set table [dict get $timing $edge]
                if {![llength $table]} {
                    fail "$name $type has no $edge table"
                    continue
                }
                if {[catch {table_value $table $output_load} value] || ![string is double -strict $value]} {
                    fail "$name $type $edge: $value"
                    continue
                }
                switch $type {
                    setup_rising - hold_rising - rising_edge {
                        set key $group,$type,$edge
                        if {![info exists worst($key)] || $value > [lindex $worst($key) 0]} {
                            set worst($key) [list $value $name]
                        }
                        incr counted($group)
                    }
                    min_clock_tree_path {
                        set key $name,min,$edge
                        if {![info exists worst($key)] || $value < $worst($key)} {
                            set worst($key) $value
                        }
                        incr counted($group)
                    }
                    max_clock_tree_path {
                        set key $name,max,$edge
                        if {![info exists worst($key)] || $value > $worst($key)} {
                            set worst($key) $value
                        }
                        incr counted($group)
                    }
                }
            }
        }
    }

    # Report by group
    proc figure {key} {
        if {![info exists ::worst($key)]} {
            return [format %-30s -]
        }
        lassign $::worst($key) value port
        return [format "%8.1f %-21s" $value $port]
    }
    puts "readback: lib $corner worst figures in ps (setup and hold over rise and fall, clock to output at\
        $output_load fF)"
    puts [format "readback:   %-8s %5s %-8s %-30s %-30s %-30s %-30s" group ports clock setup hold \
        "clock to output rise" "clock to output fall"]
    foreach group $groups {
        set ports [expr {[info exists found($group)] ? $found($group) : 0}]
        if {$ports != [dict get $group_ports $group]} {
            fail "$group has $ports ports, expected [dict get $group_ports $group]"
        }
        if {![info exists counted($group)]} {
            fail "$group has no timing arcs"
            continue
        }
        if {$group eq "clock"} {
            continue
        }
        foreach kind {setup_rising hold_rising} {
            set key $group,$kind
            foreach edge {rise fall} {
                if {[info exists worst($key,$edge)] && (![info exists worst($key)] ||
                        [lindex $worst($key,$edge) 0] > [lindex $worst($key) 0])} {
                    set worst($key) $worst($key,$edge)
                }
            }
        }
        set clocks [join [lsort [dict keys [dict get $related_of $group]]] ,]
        puts [format "readback:   %-8s %5d %-8s %s %s %s %s" $group $ports $clocks [figure $group,setup_rising] \
            [figure $group,hold_rising] [figure $group,rising_edge,rise] [figure $group,rising_edge,fall]]
    }
    foreach clock {clk hclk} {
        set line "readback: lib $corner $clock insertion"
        foreach edge {rise fall} {
            if {![info exists worst($clock,min,$edge)] || ![info exists worst($clock,max,$edge)]} {
                fail "$clock has no $edge clock tree path"
                continue
            }
            append line [format " %s %.1f to %.1f ps" $edge $worst($clock,min,$edge) $worst($clock,max,$edge)]
        }
        puts $line
    }
    finish
}

if {$session eq "block"} {
    set corner $::env(READBACK_CORNER)
    source $::env(FLOW_DIR)/libraries.tcl
    set database $::env(FLOW_BUILD)/final.odb
    set parasitics $views/abomey_iqp_$corner.spef
    puts "readback: block $corner $database with $parasitics"
    foreach file [list $database $parasitics] {
        if {![file readable $file]} {
            fail "cannot read $file"
            finish
        }
    }

    # Read the routed block at one corner
    source $platform/liberty_suppressions.tcl
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    foreach lib [concat [corner_libs $corner] [list [driver_lib $corner] $macro_lib]] {
        read_liberty $lib
    }
    read_db $database
    read_spef $parasitics
    set ::clock_tree_built 1
    read_sdc $::env(FLOW_DIR)/../constraints/func.sdc

    # Check the inputs without a load
    set block [ord::get_db_block]
    set unloaded {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [$bterm getSigType] eq "SIGNAL"} {
            set net [$bterm getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                lappend unloaded [$bterm getName]
            }
        }
    }
    set unloaded [lsort $unloaded]
    puts "readback: block $corner inputs without a load: [expr {[llength $unloaded] ? $unloaded : "none"}]"
    if {$unloaded ne [lsort [lsearch -all -inline -not $untimed scan_en]]} {
        fail "inputs without a load differ from the untimed ports of the views"
    }

    # Report clock arrival at the registers
    foreach clock {clk hclk} {
        lassign [::clock_arrival::measure $clock] name latencies means
        set times {}
        dict for {pin corners} $latencies {
            lappend times {*}[dict values $corners]
        }
        if {![llength $times]} {
            fail "$clock reaches no register"
            continue
        }
        puts [format "readback: block %s %s registers %d, arrival mean %.1f, min %.1f, max %.1f ps" $corner $clock \
            [dict size $latencies] [mean_clock_arrival $clock] [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] \
            [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
    }

    # Report clock arrival at the SRAMs
    # The SRAM has a typical view only, so these arrivals are estimates.
    set times {}
    set srams [get_pins -quiet *u_macro/clk]
    foreach pin $srams {
        dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
            lappend times {*}[dict values $corners]
        }
    }
    if {[llength $times] != 6} {
        fail "found clock arrivals at [llength $times] SRAM clock pins, expected 6"
    } else {
        puts [format "readback: block %s clk SRAM clock pins %d, arrival min %.1f, max %.1f ps (estimate)" $corner \
            [llength $times] [sta::time_sta_ui [tcl::mathfunc::min {*}$times]] \
            [sta::time_sta_ui [tcl::mathfunc::max {*}$times]]]
    }

    # Worst slack from each input group and to each output group
    # The scan ports and rst_n are bounded by set_max_delay and have no hold check, so no hold path is expected.
    proc worst_slack {side ports delay} {
        set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
        set worst ""
        foreach path $paths {
            set slack [get_property $path slack]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                    [get_full_name [get_property $path endpoint]]]
            }
        }
        return $worst
    }
    set port_sets {
        sc_in from {sc_in_*} 1
        lb_in from {lb_in_*} 1
        pt_in from {pt_in_*} 1
        ahb_in from {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hready ahb_hwdata[*] hresetn} 1
        reset from {rst_n} 0
        scan_in from {scan_in[*]} 0
        iq_out to {iq_out_*} 1
        pt_out to {pt_out_*} 1
        ahb_out to {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq} 1
        scan_out to {scan_out[*]} 0
    }
    puts [format "readback: block %s worst slack of every path, setup %.1f ps, hold %.1f ps" $corner \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

    # Count endpoints under the hold margin of a flat check
    # A flat check on ASAP7 reads hold 4 to 6 ps worse inside a block than alone.
    set counts {scan 0 SRAM 0 other 0}
    set lowest {}
    foreach path [find_timing_paths -path_delay min -slack_max 6 -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_full_name [get_property $path endpoint]]
        set kind [expr {[string match */SI $pin] ? "scan" : [string match *u_macro/* $pin] ? "SRAM" : "other"}]
        dict incr counts $kind
        set slack [get_property $path slack]
        if {![dict exists $lowest $kind] || $slack < [dict get $lowest $kind]} {
            dict set lowest $kind $slack
        }
    }
    set line [format "readback: block %s endpoints under 6 ps of hold slack:" $corner]
    dict for {kind count} $counts {
        append line " $kind $count"
        if {$count} {
            set note [expr {$kind eq "SRAM" ? ", estimate" : ""}]
            append line [format " (from %.1f ps%s)" [dict get $lowest $kind] $note]
        }
    }
    puts $line

    puts "readback: block $corner worst slack in ps"
    puts [format "readback:   %-8s %-4s %-52s %s" group side setup hold]
    foreach {group side patterns has_hold} $port_sets {
        set ports [get_ports $patterns]
        set line [format "readback:   %-8s %-4s" $group $side]
        foreach delay {max min} {
            set worst [worst_slack $side $ports $delay]
            if {$worst eq ""} {
                if {$delay eq "max" || $has_hold} {
                    fail "no $delay path $side $group"
                }
                append line [format " %-52s" "none"]
                continue
            }
            lassign $worst slack start end
            set pin [expr {$side eq "from" ? $end : $start}]
            append line [format " %8.1f %-43s" $slack $pin]
        }
        puts $line
    }
    finish
}

fail "unknown session '$session'"
finish

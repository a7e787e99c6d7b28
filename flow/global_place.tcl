# ABOMEY-IQP global placement and scan stitching

source $::env(FLOW_DIR)/setup.tcl
load_stage scan
load_constraints
set_parasitics
set_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Place globally
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY)

# Find the clock port behind a clock net
# Gates and buffers are followed back to the port, so gated flops join the domain of their master clock.
proc clock_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Tell a synchronizer first stage
# A flop whose D comes straight from a flop of the other domain, or from a reset port, is a first stage. A chain
# never ends on one, to avoid a scan output that samples a metastable node.
proc first_stage {flop domain} {
    set net [[$flop findITerm D] getNet]
    for {set depth 0} {$depth < 3 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {rst_n hresetn}}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match SDFH* $master]} {
            set source [clock_port [[$driver findITerm CLK] getNet]]
            return [expr {$source ne $domain}]
        }
        if {![regexp {^(BUF|INV|HB)} $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# Sort scan flops by domain
set flops(clk) {}
set flops(hclk) {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set domain [clock_port [[$inst findITerm CLK] getNet]]
    if {$domain ni {clk hclk}} {
        error "scan: [$inst getName] has no clk or hclk clock ($domain)"
    }
    lassign [$inst getLocation] x y
    lappend flops($domain) [list $inst $x $y]
}
puts "scan: [llength $flops(clk)] clk flops, [llength $flops(hclk)] hclk flops"

# Order chains by location
# Each domain is cut into equal columns, one chain each. A chain runs south through the west half of its column and
# back north through the east half, so both of its ends lie near the scan pins on the north edge.
proc chain_order {members count} {
    set chains {}
    set members [lsort -integer -index 1 $members]
    set total [llength $members]
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set column [lrange $members $first $last]
        set half [expr {[llength $column] / 2}]
        set down [lsort -integer -decreasing -index 2 [lrange $column 0 [expr {$half - 1}]]]
        set up [lsort -integer -index 2 [lrange $column $half end]]
        lappend chains [concat $down $up]
    }
    return $chains
}

set chains [concat [chain_order $flops(clk) 15] [chain_order $flops(hclk) 1]]

# Stitch chains
set chain 0
foreach members $chains {
    set domain [expr {$chain < 15 ? "clk" : "hclk"}]
    set order {}
    foreach member $members {
        lappend order [lindex $member 0]
    }
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [first_stage [lindex $order $end] $domain]} {
        incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        [$block findBTerm "scan_in\[$chain\]"] connect $net
    }
    foreach flop $order {
        [$flop findITerm SI] connect $net
        set net [[$flop findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
        }
    }
    set port [$block findBTerm "scan_out\[$chain\]"]
    $port disconnect
    $port connect $net
    puts "scan: chain $chain ($domain) holds [llength $order] flops"
    incr chain
}

# Remove ties left without loads
foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
        }
    }
}

global_connect
write_db $build/global_place.odb

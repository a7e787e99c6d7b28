# ABOMEY-IQP floorplan and scan check

set database $::env(CHECK_DB)
set synth_stat [file join [file dirname $database] reports synth_stat_flat.txt]
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0
puts "check_floorplan: $database"

proc fail {message} {
    puts "check_floorplan: FAIL $message"
    incr ::failures
}

proc pass {message} {
    puts "check_floorplan: ok $message"
}

proc microns {value} {
    return [expr {$value / double($::dbu)}]
}

# Targets
set target_ratio 1.6
set target_utilization 0.54
set utilization_tolerance 0.005
set halo 1.08
set max_slvt_pct 32.0
set max_prefilter_loads 24
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M1 M2 M8 M9}
set chains 16
set core_chains 15

# Check outline ratio
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$die dy]) / [$die dx]}]
if {abs($ratio - $target_ratio) > 0.005 * $target_ratio} {
    fail [format "outline height:width %.4f, not %.1f" $ratio $target_ratio]
} else {
    pass [format "outline %.3f x %.3f um, height:width %.4f" [microns [$die dx]] [microns [$die dy]] $ratio]
}

# Check starting utilization against the synthesized area
# Yosys reports the SRAMs by their Liberty area, so that part is replaced by their LEF area as placed.
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
}
if {![file exists $synth_stat]} {
    fail "no synthesis report at $synth_stat"
} else {
    set text [read [open $synth_stat]]
    if {![regexp {Chip area for module '\\abomey_iqp': ([0-9.]+)} $text -> synth_area] ||
        ![regexp {\s\d+\s+([0-9.E+]+)\s+fakeram_256x128} $text -> synth_macro_area]} {
        fail "no chip or SRAM area in $synth_stat"
    } else {
        set start [expr {($synth_area - $synth_macro_area + $macro_area) / $core_area}]
        if {abs($start - $target_utilization) > $utilization_tolerance} {
            fail [format "starting utilization %.1f%%, not %.0f%%" [expr {100 * $start}] [expr {100 * $target_utilization}]]
        } else {
            pass [format "starting utilization %.2f%% of %.0f um2" [expr {100 * $start}] $core_area]
        }
    }
}
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]]} {
        continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
pass [format "utilization now %.1f%%" [expr {100 * $used / $core_area}]]

# Find SRAMs and their roles
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set name [$inst getName]
        if {[regexp -nocase {(^|[._\[])(lb|loop)} $name]} {
            set role L
        } elseif {[regexp -nocase {(^|[._\[])(ref|r)([^a-z]|$)} $name]} {
            set role R
        } else {
            set role ?
        }
        regexp {(\d+)\D*$} $name -> bank
        lappend srams [list $role$bank $inst]
    }
}
if {[llength $srams] != 6} {
    fail "[llength $srams] SRAMs, not 6"
}

# Check SRAM orientation and band
# Rb stands mirrored (MY) with its pins east, Lb unmirrored (R0) with its pins west, both flush with the south
# core edge, and each pair shares the channel between them.
array set sram_box {}
foreach entry $srams {
    lassign $entry key inst
    set box [$inst getBBox]
    set sram_box($key) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set expected [expr {[string index $key 0] eq "R" ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "$key ([$inst getName]) is [$inst getOrient], not $expected"
    }
    if {[$box yMin] != [$core yMin]} {
        fail "$key is not flush with the south core edge"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        fail "$key is not fixed"
    }
}
set previous_east [$core xMin]
foreach bank {0 1 2} {
    if {![info exists sram_box(R$bank)] || ![info exists sram_box(L$bank)]} {
        fail "bank $bank has no SRAM pair"
        continue
    }
    lassign $sram_box(R$bank) r_west r_south r_east r_north
    lassign $sram_box(L$bank) l_west l_south l_east l_north
    if {$l_west <= $r_east || $r_west < $previous_east} {
        fail "bank $bank pair is out of order"
    } else {
        pass [format "bank %d channel %.3f um" $bank [microns [expr {$l_west - $r_east}]]]
    }
    set previous_east $l_east
}

# Check SRAM halos
# Before legalization cells may still overlap a halo, so there the hard blockage over each halo is checked instead.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set legalized 1
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && ([lindex [$inst getLocation] 1] - [$core yMin]) % $row_height} {
        set legalized 0
        break
    }
}
set reach [expr {round($halo * $dbu) - 1}]
if {$legalized} {
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        foreach entry $srams {
            lassign $entry key sram
            set sram_bbox [$sram getBBox]
            if {[$box xMax] > [$sram_bbox xMin] - $reach && [$box xMin] < [$sram_bbox xMax] + $reach &&
                [$box yMax] > [$sram_bbox yMin] - $reach && [$box yMin] < [$sram_bbox yMax] + $reach} {
                incr intruders
                if {$intruders <= 5} {
                    puts "check_floorplan: [$inst getName] inside the halo of $key"
                }
            }
        }
    }
    if {$intruders} {
        fail "$intruders cells inside SRAM halos"
    } else {
        pass "SRAM halos of $halo um clear"
    }
} else {
    foreach entry $srams {
        lassign $entry key sram
        set sram_bbox [$sram getBBox]
        set covered 0
        foreach blockage [$block getBlockages] {
            set box [$blockage getBBox]
            if {![$blockage isSoft] && [$box xMin] <= max([$sram_bbox xMin] - $reach, [$core xMin]) &&
                [$box xMax] >= min([$sram_bbox xMax] + $reach, [$core xMax]) &&
                [$box yMin] <= max([$sram_bbox yMin] - $reach, [$core yMin]) &&
                [$box yMax] >= min([$sram_bbox yMax] + $reach, [$core yMax])} {
                set covered 1
            }
        }
        if {!$covered} {
            fail "$key has no hard blockage over its $halo um halo"
        }
    }
    pass "cells not legalized yet, SRAM halo blockages checked"
}

# Check pin sides and layers
proc pin_edge {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set die [$::block getDieArea]
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box yMax] == [$die yMax]} { return north }
    return inside
}

proc pin_layer {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [[$box getTechLayer] getName]
}

set sides {
    sc_in_  west
    pt_in_  west
    iq_out_ east
    pt_out_ east
    lb_in_  south
}
set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected north
    foreach {prefix edge} $sides {
        if {[string match $prefix* $name]} {
            set expected $edge
        }
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "$name has no pin"
        incr misplaced
        continue
    }
    set edge [pin_edge $bterm]
    set layer [pin_layer $bterm]
    set layers [expr {$expected in {west east} ? {M4 M6} : {M5 M7}}]
    if {$edge ne $expected || $layer ni $layers} {
        incr misplaced
        if {$misplaced <= 5} {
            fail "$name is on the $edge edge in $layer, not the $expected edge in [join $layers /]"
        }
    }
}
if {!$misplaced} {
    pass "every pin on its edge and layer"
} else {
    fail "$misplaced pins misplaced"
}

# Check subcarrier pin order by mirror pair
proc stream_centre {bus width stream} {
    set total 0
    for {set bit [expr {$width * $stream}]} {$bit < $width * ($stream + 1)} {incr bit} {
        set box [[lindex [[$::block findBTerm "$bus\[$bit\]"] getBPins] 0] getBBox]
        set total [expr {$total + ([$box yMin] + [$box yMax]) / 2}]
    }
    return [expr {$total / $width}]
}
foreach {bus width} {sc_in_data 16 iq_out_data 20} {
    set last ""
    set order {}
    foreach stream {0 7 1 6 2 5 3 4} {
        set centre [stream_centre $bus $width $stream]
        if {$last ne "" && $centre >= $last} {
            fail "$bus stream $stream is out of the pair order"
        }
        set last $centre
        lappend order $stream
    }
    pass "$bus streams north to south: $order"
}

# Check routing layers
set max_signal [lindex $signal_layers end]
set top_level [[$tech findLayer $max_signal] getRoutingLevel]
if {[$block getMaxRoutingLayer] > $top_level || [$block getMaxLayerForClock] > $top_level} {
    fail "routing allowed above $max_signal"
} else {
    pass "signal routing limited to $max_signal"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [$box getWireShapeType] in {STRIPE FOLLOWPIN RING} &&
                    [[$box getTechLayer] getName] ni $supply_layers} {
                    fail "[$net getName] has a strap on [[$box getTechLayer] getName]"
                    break
                }
            }
        }
    }
}
foreach net_name {VDD VSS} {
    set pins_on_m9 0
    set bterm [$block findBTerm $net_name]
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] eq "M9"} {
                    incr pins_on_m9
                }
            }
        }
    }
    if {!$pins_on_m9} {
        fail "$net_name has no M9 pin"
    } else {
        pass "$net_name has $pins_on_m9 M9 pin shapes"
    }
}

# Check M9 straps in every SRAM channel
foreach bank {0 1 2} {
    if {![info exists sram_box(R$bank)]} {
        continue
    }
    set west [lindex $sram_box(R$bank) 2]
    set east [lindex $sram_box(L$bank) 0]
    foreach net_name {VDD VSS} {
        set found 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia] && [[$box getTechLayer] getName] eq "M9" && [$box xMin] >= $west &&
                    [$box xMax] <= $east} {
                    set found 1
                }
            }
        }
        if {!$found} {
            fail "channel $bank has no $net_name strap on M9"
        }
    }
}
pass "M9 straps checked in every channel"

# Trace a clock net up through tree buffers to a clock gate
# The result is kept per net, since a clock tree shares its nets among thousands of flops.
set gate_of_net [dict create]
proc behind_gate {net} {
    global gate_of_net
    set start [$net getName]
    if {[dict exists $gate_of_net $start]} {
        return [dict get $gate_of_net $start]
    }
    set found 0
    for {set level 0} {$level < 24 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set found 1
            break
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            break
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    dict set gate_of_net $start $found
    return $found
}

# Check flops, gating and Vt
set flops 0
set scan_flops 0
set gated 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    incr cells
    if {[string match *_SL $master]} {
        incr slvt
    }
    if {[regexp {^(DFF|SDF)} $master]} {
        incr flops
        if {[string match SDFH* $master]} {
            incr scan_flops
        }
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net ne "NULL" && [behind_gate $clock_net]} {
            incr gated
        }
    }
}
if {$scan_flops != $flops} {
    fail "[expr {$flops - $scan_flops}] of $flops flops are not scan flops"
} else {
    pass "all $flops flops are scan flops"
}
pass [format "%d flops (%.1f%%) behind clock gates" $gated [expr {100.0 * $gated / max($flops, 1)}]]
if {!$gated} {
    fail "no flop is clock gated"
}
set slvt_pct [expr {100.0 * $slvt / max($cells, 1)}]
if {$slvt_pct > $max_slvt_pct} {
    fail [format "SLVT share %.1f%% over %.0f%%" $slvt_pct $max_slvt_pct]
} else {
    pass [format "SLVT share %.1f%% of %d cells" $slvt_pct $cells]
}

# Trace scan chains
# Each chain runs from scan_in[i] through SI and QN to scan_out[i], and holds flops of one clock only.
proc clock_root {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc next_scan_flop {net} {
    set seen {}
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $inst
            }
            if {[regexp {^(BUF|HB)} $master] && [$iterm isInputSignal] && $inst ni $seen} {
                lappend seen $inst
                lappend nets [[$inst findITerm Y] getNet]
            }
        }
    }
    return ""
}

proc driver_flop {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[string match SDFH* [[$driver getMaster] getName]]} {
            return $driver
        }
        if {![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set lengths(clk) {}
set lengths(hclk) {}
set chained 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set net [$port getNet]
    set domains {}
    set length 0
    set flop ""
    set last ""
    while {$net ne "NULL"} {
        set flop [next_scan_flop $net]
        if {$flop eq ""} {
            break
        }
        set last $flop
        incr length
        set domain [clock_root [[$flop findITerm CLK] getNet]]
        if {$domain ni $domains} {
            lappend domains $domain
        }
        set net [[$flop findITerm QN] getNet]
        if {$length > 100000} {
            break
        }
    }
    if {!$length} {
        fail "chain $chain is not stitched"
        continue
    }
    if {[driver_flop [$out_port getNet]] ne $last} {
        fail "chain $chain does not end on scan_out\[$chain\]"
    }
    set expected [expr {$chain < $core_chains ? "clk" : "hclk"}]
    if {$domains ne [list $expected]} {
        fail "chain $chain holds clocks $domains, not $expected"
    }
    lappend lengths($expected) $length
    incr chained $length
}
foreach domain {clk hclk} {
    if {[llength $lengths($domain)]} {
        set spread [expr {[tcl::mathfunc::max {*}$lengths($domain)] - [tcl::mathfunc::min {*}$lengths($domain)]}]
        if {$spread > 1} {
            fail "$domain chains differ by $spread flops"
        }
        pass "$domain chains of [lsort -integer -unique $lengths($domain)] flops"
    }
}
if {$chained != $flops} {
    fail "chains hold $chained of $flops flops"
} else {
    pass "chains hold all $flops flops"
}

# Check pre-filter fanout
set worst 0
foreach inst [$block getInsts] {
    if {![string match *u_prefilter* [$inst getName]] || ![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > $worst} {
        set worst $loads
        set worst_name [$inst getName]
    }
}
if {$worst > $max_prefilter_loads} {
    fail "pre-filter flop $worst_name drives $worst loads"
} else {
    pass "pre-filter flops drive at most $worst loads"
}

if {$failures} {
    puts "check_floorplan: FAIL ($failures)"
    exit 1
}
puts "check_floorplan: PASS"

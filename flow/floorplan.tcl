# ABOMEY-IQP floorplan

source $::env(FLOW_DIR)/setup.tcl
read_verilog $build/synth.v
link_design abomey_iqp
keep_out_cells
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Measure synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2" $cell_area $macro_area]

# Size the outline
# The die is exactly 1.6 times as tall as wide, and the core inside a fixed margin holds cells and SRAMs at the
# starting utilization. The margin is a whole number of rows and of M4 and M5 tracks, so that place_macro, which
# puts the SRAM pins on track, leaves the SRAMs flush with the core edge.
set utilization $::env(CORE_UTILIZATION)
set ratio 1.6
set margin 2.16
set site_width 0.054
set row_height 0.27
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set a [expr {$ratio}]
set b [expr {-2.0 * $margin * (1.0 + $ratio)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {ceil(($die_width - 2 * $margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {round($ratio * $die_width / $row_height) * $row_height}]
set core_height [expr {$die_height - 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
    $die_width $die_height $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# Identify SRAM roles
# Each bank b has a reference SRAM (Rb) and a loopback SRAM (Lb). The role is taken from the instance name and the
# bank from the last number in it.
if {[llength $macros] != 6} {
    error "floorplan: expected 6 SRAMs, found [llength $macros]"
}
array set sram {}
foreach inst $macros {
    set name [$inst getName]
    if {[regexp -nocase {(^|[._\[])(lb|loop)} $name]} {
        set role L
    } elseif {[regexp -nocase {(^|[._\[])(ref|r)([^a-z]|$)} $name]} {
        set role R
    } else {
        error "floorplan: cannot tell the role of SRAM $name"
    }
    if {![regexp {(\d+)\D*$} $name -> bank]} {
        error "floorplan: cannot tell the bank of SRAM $name"
    }
    set sram($role$bank) $inst
    puts "floorplan: $role$bank is $name"
}
foreach key {R0 L0 R1 L1 R2 L2} {
    if {![info exists sram($key)]} {
        error "floorplan: no SRAM found for $key"
    }
}

# Place SRAM pairs
# Each bank is a mirrored pair along the south core edge with the pins of Rb (MY) and Lb (R0) facing a shared channel.
# The pairs stand back to back, so the space left over goes to the three channels.
set sram_master [$sram(R0) getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set channel [expr {floor(($core_width - 6 * $sram_width) / 3.0 / $site_width) * $site_width}]
set x $margin
foreach bank {0 1 2} {
    place_macro -macro_name [$sram(R$bank) getName] -location [list $x $margin] -orientation MY
    set x [expr {$x + $sram_width + $channel}]
    place_macro -macro_name [$sram(L$bank) getName] -location [list $x $margin] -orientation R0
    set x [expr {$x + $sram_width}]
}
foreach inst $macros {
    $inst setPlacementStatus FIRM
}
puts [format "floorplan: SRAM channels %.3f um wide" $channel]

# Keep cells out of the SRAM halos
# Rows are cut for legalization, and a hard blockage over each halo keeps global placement out as well.
set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
set core_box [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    set reach [expr {round($halo * $dbu)}]
    set blockage [odb::dbBlockage_create $block [expr {max([$box xMin] - $reach, [$core_box xMin])}] \
        [expr {max([$box yMin] - $reach, [$core_box yMin])}] [expr {min([$box xMax] + $reach, [$core_box xMax])}] \
        [expr {min([$box yMax] + $reach, [$core_box yMax])}]]
}

# Pin tracks
proc on_track {layer_name position} {
    set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
    set layer [$::tech findLayer $layer_name]
    if {[$layer getDirection] eq "HORIZONTAL"} {
        set tracks [$grid getGridY]
    } else {
        set tracks [$grid getGridX]
    }
    set target [expr {round($position * $::dbu)}]
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $target) < abs($best - $target)} {
            set best $track
        }
    }
    return [expr {$best / double($::dbu)}]
}

# Place a list of pins along one edge, alternating between two layers, from a start position at a fixed step.
# The step runs south or west when negative.
proc place_edge_pins {pins edge layers start step} {
    set depth 0.24
    set index 0
    foreach pin $pins {
        set layer [lindex $layers [expr {$index % 2}]]
        set width [expr {[[$::tech findLayer $layer] getWidth] / double($::dbu)}]
        set position [on_track $layer [expr {$start + $index * $step}]]
        switch $edge {
            west  { set location [list [expr {$depth / 2}] $position]; set size [list $depth $width] }
            east  { set location [list [expr {$::die_width - $depth / 2}] $position]; set size [list $depth $width] }
            south { set location [list $position [expr {$depth / 2}]]; set size [list $width $depth] }
            north { set location [list $position [expr {$::die_height - $depth / 2}]]; set size [list $width $depth] }
        }
        place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}

proc bus {name width {from 0}} {
    set bits {}
    for {set i $from} {$i < $from + $width} {incr i} {
        lappend bits "$name\[$i\]"
    }
    return $bits
}

# Pass-through and subcarrier pins
# The pre-filter lanes take the edge beside the pre-filter band, so that the mirror exchange stays inside that band.
# The pass-through bus fills the edge above them, beside the control band, and continues below them beside the
# adaptation band, so that none of its nets crosses the pre-filter band.
set top [expr {$die_height - 4.0}]
set pin_step 0.192
set pt_in_pins [concat pt_in_valid [bus pt_in_data 512]]
set pt_out_pins [concat pt_out_valid [bus pt_out_data 512]]
set control_pins [expr {int(26.0 / $pin_step)}]
place_edge_pins [lrange $pt_in_pins 0 [expr {$control_pins - 1}]] west {M4 M6} $top -$pin_step
place_edge_pins [lrange $pt_out_pins 0 [expr {$control_pins - 1}]] east {M4 M6} $top -$pin_step

# Subcarrier pins by mirror pair
# Lanes are stacked in pair order 0, 7, 1, 6, 2, 5, 3, 4, and each stream's input and output pins share one lane
# slot, so the mirror exchange stays between neighbouring lanes.
set lane_step 0.192
set lane_height [expr {21 * $lane_step}]
set lane_top [expr {$top - $control_pins * $pin_step - 2.0}]
place_edge_pins sc_in_valid west {M4 M6} $lane_top 0
place_edge_pins iq_out_valid east {M4 M6} $lane_top 0
set slot 0
foreach stream {0 7 1 6 2 5 3 4} {
    set slot_top [expr {$lane_top - 1.0 - $slot * $lane_height}]
    place_edge_pins [bus sc_in_data 16 [expr {16 * $stream}]] west {M4 M6} $slot_top -$lane_step
    place_edge_pins [bus iq_out_data 20 [expr {20 * $stream}]] east {M4 M6} $slot_top -$lane_step
    incr slot
}

# Rest of the pass-through below the lanes
set lower_top [expr {$lane_top - 1.0 - 8 * $lane_height - 2.0}]
place_edge_pins [lrange $pt_in_pins $control_pins end] west {M4 M6} $lower_top -$pin_step
place_edge_pins [lrange $pt_out_pins $control_pins end] east {M4 M6} $lower_top -$pin_step
puts [format "floorplan: pass-through pins from %.1f to %.1f and %.1f to %.1f um, lanes from %.1f um" $top \
    [expr {$top - $control_pins * $pin_step}] $lower_top \
    [expr {$lower_top - (513 - $control_pins) * $pin_step}] $lane_top]

# Loopback pins
# The loopback input enters the south edge through the three SRAM channels, a third in each.
set south_step 0.192
set lb_pins [concat [bus lb_in_data 128] lb_in_valid]
set per_channel [expr {int(ceil([llength $lb_pins] / 3.0))}]
foreach bank {0 1 2} {
    set channel_west [expr {$margin + (2 * $bank + 1) * $sram_width + $bank * $channel}]
    set channel_mid [expr {$channel_west + $channel / 2.0}]
    set group [lrange $lb_pins [expr {$bank * $per_channel}] [expr {($bank + 1) * $per_channel - 1}]]
    set start [expr {$channel_mid - ([llength $group] - 1) * $south_step / 2.0}]
    place_edge_pins $group south {M5 M7} $start $south_step
}

# Control pins
# AHB-Lite, clocks, resets, scan and the interrupt share the north edge, centred, clocks in the middle.
set north_pins [concat [bus scan_in 16] scan_en hresetn ahb_hsel [bus ahb_haddr 12] [bus ahb_htrans 2] ahb_hwrite \
    [bus ahb_hsize 3] ahb_hready [bus ahb_hwdata 32] hclk clk rst_n [bus ahb_hrdata 32] ahb_hreadyout ahb_hresp \
    irq [bus scan_out 16]]
set north_step 0.768
set start [expr {$die_width / 2.0 - ([llength $north_pins] - 1) * $north_step / 2.0}]
place_edge_pins $north_pins north {M5 M7} $start $north_step

# Check every port is placed
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "floorplan: port [$bterm getName] has no pin"
    }
}

# Insert taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

write_db $build/floorplan.odb

# ABOMEY-IQP clock tree

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
load_stage place
load_constraints
set_parasitics
set_layers
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Take SRAM clock pins off the tree
# The tree builder would put the SRAMs on a macro tree of their own. They are hung back on the register tree
# afterwards, at a point that clocks them ahead of the flops that write them.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        lappend sram_pins [list $pin [[$pin getNet] getName]]
        $pin disconnect
    }
}

# Build the tree
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Hang SRAMs back on the tree
# Each SRAM gets its own clock buffer beside its clock pin, fed from a net of its own ungated tree. The net is the
# one whose rise arrival at SS, plus the buffer, lies nearest the flops' mean less the lead, with half a ps per um
# of wire added to the miss. The lead gives the SRAM hold margin on its write data.
set ::clock_tree_built 1
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
set lead $::env(SRAM_CLOCK_LEAD)
set buffer_delay 20.0
set target [expr {[mean_clock_arrival clk SS] - $lead - $buffer_delay}]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

proc tree_taps {root_name} {
    set taps {}
    set nets [list [$::block findNet $root_name]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            lappend nets $output
            set vertex [lindex [[get_pins "[$inst getName]/Y"] vertices] 0]
            set arrivals [::clock_arrival::at_vertex $vertex rise]
            if {[dict exists $arrivals clk SS]} {
                lassign [$inst getLocation] x y
                lappend taps [list $output [sta::time_sta_ui [dict get $arrivals clk SS]] $x $y]
            }
        }
    }
    return $taps
}

set index 0
foreach entry $sram_pins {
    lassign $entry pin net_name
    set sram [$pin getInst]
    set pin_box [$pin getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set best ""
    set best_score 1e30
    foreach tap [tree_taps $net_name] {
        lassign $tap net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set score [expr {abs($arrival - $target) + 0.5 * $distance}]
        if {$score < $best_score} {
            set best_score $score
            set best $tap
        }
    }
    if {$best eq ""} {
        error "cts: no tree net found for [$sram getName]"
    }

    set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
    set sram_net [odb::dbNet_create $block "sram_clock_$index"]
    $sram_net setSigType CLOCK
    [$buffer findITerm A] connect [lindex $best 0]
    [$buffer findITerm Y] connect $sram_net
    $pin connect $sram_net
    set sram_box [$sram getBBox]
    set side [expr {$pin_x > ([$sram_box xMin] + [$sram_box xMax]) / 2 ? 1 : -1}]
    $buffer setLocation [expr {$pin_x + $side * round(2.0 * $dbu)}] [expr {$pin_y - round(1.0 * $dbu)}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: %s from %s, tap arrival %.1f ps against %.1f" [$sram getName] [[lindex $best 0] getName] \
        [lindex $best 1] $target]
    incr index
}
detailed_placement

# Retime against the built tree
read_sdc $::env(FLOW_DIR)/../constraints/func.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew > $reports/cts_skew.txt

# Repair after the tree
repair_design
repair_timing -setup -skip_pin_swap -repair_tns 100
repair_timing -hold -hold_margin 10 -max_buffer_percent 30
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_stage_timing cts
global_connect
write_db $build/cts.odb

# ABOMEY-IQP scan chain netlist

set database $::env(FLUSH_DB)
set work $::env(FLUSH_WORK)
set chains 16
read_db $database
set block [ord::get_db_block]
puts "scan_flush: $database"

# Write the netlist without physical cells
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $work/netlist.v
puts "scan_flush: netlist $work/netlist.v"

# Find the single driver of a net
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Trace each chain back from its scan output
# The walk from scan_out[i] goes through buffers, inverters and SI pins until it reaches scan_in[i]. Each flop is
# noted with the inversions found between its QN and the scan output, so that the polarity of every flop can be
# counted from the scan input once the whole chain is known.
set lengths {}
set inversions {}
set order_file [open $work/chain_order.txt w]
set probe_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set inverted 0
    set flops {}
    set source ""
    while {$net ne "NULL" && [llength $flops] <= 100000} {
        set bterms {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend bterms [$bterm getName]
            }
        }
        if {[llength $bterms]} {
            set source [lindex $bterms 0]
            break
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            break
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$driver getMTerm] getName] eq "QN"} {
            lappend flops [list [$inst getName] $inverted]
            incr inverted
            set net [[$inst findITerm SI] getNet]
        } elseif {[regexp {^(INV|CKINV)} $master]} {
            incr inverted
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^(BUF|HB)} $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            break
        }
    }
    set length [llength $flops]
    if {$source ne "scan_in\[$chain\]"} {
        puts "scan_flush: FAIL chain $chain traces back to '$source' after $length flops"
        exit 1
    }

    # List the flops from the scan input on
    # A flop's QN is inverted from scan_in by the whole chain's count less the inversions after it.
    set position 0
    set probes {}
    foreach flop [lreverse $flops] {
        lassign $flop name after
        set name [string map {\\ {}} $name]
        puts $order_file "$chain $position [expr {($inverted - $after) % 2}] $name"
        lappend probes "dut.\\$name .QN"
        incr position
    }
    lappend probe_lines "assign observed\[$chain\] = LONGEST'({\n    [join [lreverse $probes] ",\n    "]\n});"
    puts "scan_flush: chain $chain holds $length flops, [expr {$inverted % 2 ? "inverting" : "non-inverting"}]"
    lappend lengths $length
    lappend inversions [expr {$inverted % 2}]
}
close $order_file

# Write the chain table for the bench
set file [open $work/chains.svh w]
puts $file "localparam int CHAIN_LENGTH \[$chains\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[$chains\] = '{[join $inversions {, }]};"
puts $file "localparam int LONGEST = [tcl::mathfunc::max {*}$lengths];"
close $file

# Write a probe on the QN of every flop
set file [open $work/probes.svh w]
puts $file [join $probe_lines "\n"]
close $file
puts "scan_flush: chain order $work/chain_order.txt"

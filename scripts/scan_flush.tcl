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
# The walk from scan_out[i] goes through buffers, inverters and SI pins until it reaches scan_in[i]. It gives the
# chain length and its inversion, which the bench takes as the expected delay and polarity.
set lengths {}
set inversions {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set length 0
    set inverted 0
    set source ""
    while {$net ne "NULL" && $length <= 100000} {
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
            incr length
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
    if {$source ne "scan_in\[$chain\]"} {
        puts "scan_flush: FAIL chain $chain traces back to '$source' after $length flops"
        exit 1
    }
    puts "scan_flush: chain $chain holds $length flops, [expr {$inverted % 2 ? "inverting" : "non-inverting"}]"
    lappend lengths $length
    lappend inversions [expr {$inverted % 2}]
}

# Write the chain table for the bench
set file [open $work/chains.svh w]
puts $file "localparam int CHAIN_LENGTH \[$chains\] = '{[join $lengths {, }]};"
puts $file "localparam bit CHAIN_INVERTS \[$chains\] = '{[join $inversions {, }]};"
close $file

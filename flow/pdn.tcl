# ABOMEY-IQP power grid

source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the first SRAM channel
# The M9 straps repeat four times per SRAM pair, so each channel gets one VDD and one VSS strap placed
# symmetrically about its centre line. The pitch is shorter than an SRAM is wide, so both nets also cross every
# SRAM. Note that pdngen takes the strap offset at its centre line.
set sram_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend sram_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    }
}
set sram_boxes [lsort -real -index 0 $sram_boxes]
set channel_west [lindex $sram_boxes 0 1]
set channel_east [lindex $sram_boxes 1 0]
set pair_pitch [expr {[lindex $sram_boxes 2 0] - [lindex $sram_boxes 0 0]}]
set core_west [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set core_south [expr {[[$block getCoreArea] yMin] / double($dbu)}]

set m9_width 1.6
set m9_pitch [expr {round($pair_pitch / 4.0 * 1000) / 1000.0}]
set m9_spacing [expr {floor(($m9_pitch / 2.0 - $m9_width) * 1000) / 1000.0 - 0.001}]
set vdd_centre [expr {($channel_west + $channel_east) / 2.0 - $m9_pitch / 4.0}]
set m9_offset [expr {$vdd_centre - $core_west}]
set m9_first POWER
while {$m9_offset - $m9_pitch / 2.0 >= $m9_width / 2.0} {
    set m9_offset [expr {$m9_offset - $m9_pitch / 2.0}]
    set m9_first [expr {$m9_first eq "POWER" ? "GROUND" : "POWER"}]
}
set m9_offset [expr {round($m9_offset * 1000) / 1000.0}]
puts [format "pdn: M9 straps %.2f um wide, pitch %.3f um, offset %.3f um" $m9_width $m9_pitch $m9_offset]

# Core grid
# Rails reach M9 through narrow via stacks, to leave M3 to M7 tracks free beside each strap.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch -offset $m9_offset \
    -starts_with $m9_first
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 2

# SRAM grid
# The SRAM supply stripes run on M4 and meet the M9 straps over the macro. M8 straps are laid over the SRAMs only,
# because over rows an M8 strap blocks the rail stacks of both nets beneath it and leaves those rails floating.
# The M4 to M9 stacks are held to four cuts across, because a full strap-wide stack leaves an M7 pad of 1.5 um,
# over the deck's 640 nm limit for a horizontal M7 shape (M7.W.2).
define_pdn_grid -name sram -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 4.4 -pitch 12.0 -offset 3.0
add_pdn_connect -grid sram -layers {M4 M9} -cut_pitch 0.114 -max_columns 4
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen

# Check supplies
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/pdn.odb

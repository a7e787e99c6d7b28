# ABOMEY-IQP detailed routing

source $::env(FLOW_DIR)/setup.tcl
load_stage global_route
set_layers

# Route in detail
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 64 -verbose 1

# Check antennas
check_antennas -report_file $reports/antenna.rpt

# Count router violations
set violations 0
if {[file exists $reports/route_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type} [exec cat $reports/route_drc.rpt]]]
}
puts "route: router violations $violations"
write_db $build/route.odb

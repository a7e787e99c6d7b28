# ABOMEY-IQP fill and final database

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/corners.tcl
load_stage eco
set ::clock_tree_built 1

# Fill rows
# Each Vt needs its own fillers, because the filler has to match the implant of its neighbours. Decap cells are
# left out, because added after routing they can break spacing to the wires.
set fillers {}
foreach vt {L SL} {
    foreach cell {FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Rename internal nets that carry a port's name
# A repair that buffers an output port moves the port to the new net and leaves the old net, still named after
# the port, inside the block. A netlist then drives the port from both nets (scan_out[1] in run 026).
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$block findNet $name]
    if {$net ne "NULL" && $net ne [$bterm getNet]} {
        $net rename ${name}_inner
        puts "final: internal net $name renamed ${name}_inner"
    }
}

# Write the database
# Both are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $build/final_pg.v

# Extract parasitics
# The kit has one set of extraction rules, so each corner reads the same SPEF.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
    read_spef -corner $corner $build/final.spef
}
load_constraints

# Report final timing
report_stage_timing final
report_corner_timing final

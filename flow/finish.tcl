# ABOMEY-IQP fill and hand-off views

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
load_stage route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Fill rows
# Each Vt needs its own fillers, because the filler has to match the implant of its neighbours.
set fillers {}
foreach vt {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $build/final_pg.v

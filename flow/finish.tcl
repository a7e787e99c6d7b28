# ABOMEY-IQP fill and hand-off views

set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
load_stage route
set ::clock_tree_built 1
load_constraints
set_propagated_clock [all_clocks]

# Fill rows
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
    FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# Write views
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {TAPCELL* FILLER* DECAP*} $build/final_pg.v

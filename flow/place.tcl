# ABOMEY-IQP placement repair and legalization

source $::env(FLOW_DIR)/setup.tcl
load_stage global_place
load_constraints
set_parasitics
set_layers
estimate_parasitics -placement

# Repair slew, capacitance and fanout
# The fanout bound also keeps every pre-filter flop within its 24 loads.
set_max_fanout 24 [current_design]
repair_design

# Repair setup
repair_timing -setup -skip_pin_swap -repair_tns 100

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Report timing
estimate_parasitics -placement
report_stage_timing place
global_connect
write_db $build/place.odb

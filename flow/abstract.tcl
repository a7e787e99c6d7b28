# ABOMEY-IQP abstract

source $::env(FLOW_DIR)/setup.tcl
load_stage final

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/abomey_iqp.lef
puts "views: wrote abomey_iqp.lef"

# Write the netlist with physical cells
# The netlist of the views leaves out taps and fillers. This one keeps every cell and the supply pins, for a
# chip-level LVS or a physical netlist check.
write_verilog -include_pwr_gnd $::env(VIEWS_DIR)/abomey_iqp_physical.v
puts "views: wrote abomey_iqp_physical.v"

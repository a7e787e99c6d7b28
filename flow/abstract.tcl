# ABOMEY-IQP abstract

source $::env(FLOW_DIR)/setup.tcl
load_stage final

# Write the abstract
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/abomey_iqp.lef
puts "views: wrote abomey_iqp.lef"

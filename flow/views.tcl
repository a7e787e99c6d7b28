# ABOMEY-IQP timing views

set corner $::env(VIEW_CORNER)
set corners [list $corner]
source $::env(FLOW_DIR)/setup.tcl
set views $::env(VIEWS_DIR)
load_stage final

# Extract parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/abomey_iqp_$corner.spef

# Read constraints without port drivers
# write_timing_model would count the driving cell of the clock port into every arc, so the model is written from
# a copy of the SDC without set_driving_cell.
set model_sdc $views/abomey_iqp_model.sdc
set source [open $::env(FLOW_DIR)/../constraints/func.sdc]
set text [read $source]
close $source
set sink [open $model_sdc w]
puts -nonewline $sink [regsub -all -line {^set_driving_cell .*$} $text {# driving cell left out of the model}]
close $sink
# The SPEF goes in first, because the port budgets count from the register nearest the mean clock arrival, which
# is chosen with the wires in.
read_spef $views/abomey_iqp_$corner.spef
set ::clock_tree_built 1
read_sdc $model_sdc

# Write the timing model
write_timing_model -library_name abomey_iqp_$corner $views/abomey_iqp_$corner.lib
puts "views: wrote abomey_iqp_$corner.lib and abomey_iqp_$corner.spef"

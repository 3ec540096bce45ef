source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage

# The kit's extraction rules hold one process corner.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)

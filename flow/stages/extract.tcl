source [file join [file dirname [info script]] load.tcl]

set ::clock_tree_built 1
load_stage

# The kit's extraction rules hold one process corner.
# The database holds the fitted table's via resistances, and sign-off extracts with
# the kit's, so the kit's table is read again first.
source $::env(KIT_RC)
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(SPEF_OUT)

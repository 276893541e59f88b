# =============================================================================
# extract.tcl  -  Parasitics of the final layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# The stage is the final database unless STAGE names another. Extraction
# drops the router's patches, so it runs in a session of its own that writes
# no database.
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
open_stage $stage

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$stage.spef

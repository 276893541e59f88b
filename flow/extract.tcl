# =============================================================================
# extract.tcl  -  Parasitics of the final layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage final

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# =============================================================================
# abstract.tcl  -  LEF abstract of the final layout
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage final
write_abstract_lef -bloat_occupied_layers $build_dir/final.lef

# =============================================================================
# finish.tcl  -  Fill, final database, DEF and netlist
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 11_droute

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L}
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the
# router's patches
save_stage final
write_def     $build_dir/final.def
write_verilog $build_dir/final.v

# =============================================================================
# finish.tcl  -  Fill, final database, DEF and netlist
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 13_vt

# Fillers of each Vt, since a gap takes the implant of its neighbours; no
# decap cells, which could break spacing to the routed wires
set fillers {}
foreach vt {L SL R} {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

# The database and DEF are written before any extraction, which drops the
# router's patches
save_stage final
write_def     $build_dir/final.def
# The netlist leaves out the physical-only cells (fillers and taps)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $build_dir/final.v

# =============================================================================
# timing_model.tcl  -  Liberty view of the final layout at one corner
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

# One corner a session: with both loaded, the fast view takes the slow
# clock-to-output
set corner $::env(CORNER)
set kind   [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kind}_nldm_*.lib*] 0]
    }
}
read_liberty $library_dir/fakeram7_128x64.lib
read_liberty $library_dir/fakeram_256x128.lib
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# The port driver would be counted into every arc of the view, so the
# functional constraints are read without set_driving_cell
set ::clock_tree_built 1
set constraints [open $project_dir/constraints/func.sdc]
set text [read $constraints]
close $constraints
set copy [open $build_dir/func_no_driver.sdc w]
puts $copy [regsub -all -line {^set_driving_cell .*$} $text ""]
close $copy
read_sdc $build_dir/func_no_driver.sdc

write_timing_model -library_name torne_sas_$corner $build_dir/torne_sas_$corner.lib

# =============================================================================
# leakage.tcl  -  Leakage at TT and the Vt mix of a stage database
# =============================================================================
#
# Reads the stage named by STAGE (default final) with the TT libraries only,
# as the specification's power corner, and prints FIGURE lines: leakage in
# uW and the cell count of each Vt (fillers and taps aside). A library or
# cell it cannot read stops it with an error.

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib*] 0]
    }
}
read_liberty $library_dir/fakeram7_128x64.lib
read_liberty $library_dir/fakeram_256x128.lib
read_db $build_dir/$stage.odb
read_functional_constraints

# Every placed cell must have a Liberty cell, or its leakage is missing
set block [ord::get_db_block]
set counts [dict create L 0 SL 0 R 0]
set cells 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match FILLER* $name] || [string match TAPCELL* $name]} {
        continue
    }
    if {[get_lib_cells -quiet */$name] eq ""} {
        error "leakage: no Liberty cell for [$inst getName] ($name)"
    }
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    incr cells
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
        dict incr counts $vt
    }
}

lassign [sta::design_power [sta::cmd_scene]] internal switching leakage total
puts "FIGURE stage $stage"
puts [format "FIGURE leakage_tt_uw %.2f" [expr {1e6 * $leakage}]]
puts "FIGURE cells $cells"
dict for {vt count} $counts {
    puts [format "FIGURE vt_%s_cells %d (%.1f %%)" $vt $count [expr {100.0 * $count / $cells}]]
}

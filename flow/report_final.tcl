# =============================================================================
# report_final.tcl  -  Size, utilization and Vt mix of a database
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
read_db $build_dir/$stage.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set cell_area  0.0
set macro_area 0.0
set physical_area 0.0
set tap_area 0.0
foreach vt {L SL R} {
    set count($vt) 0
}
set units {u_lut_builder u_lut_table u_scanner g_sorter u_merge_unit u_fetch_scheduler
           u_stream_loader u_ring_config u_head_sequencer u_codebook_memory u_code_memory
           u_core_reset u_ring_reset}
foreach unit [concat $units other] {
    set unit_cells($unit) 0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match FILLER* $name] || [string match DECAP* $name]} {
        set physical_area [expr {$physical_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    set unit other
    foreach candidate $units {
        if {[string first $candidate [$inst getName]] == 0} {
            set unit $candidate
            break
        }
    }
    incr unit_cells($unit)
    if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> vt]} {
        incr count($vt)
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Utilization as the specification defines it (Outline): standard cells,
# scan flops and taps, plus the macros, over the core area. Read on the
# database after taps and before placement (STAGE=4_tap) it is the figure
# before timing repair; read on the final database it includes the tree,
# the repair and hold buffers.
puts "FIGURE stage $stage"
puts "FIGURE cells $cells"
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE tap_area_um2 %.1f" $tap_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE utilization_pct %.2f" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
foreach vt {L SL R} {
    puts [format "FIGURE vt_%s_cells %d (%.1f %%)" $vt $count($vt) [expr {100.0 * $count($vt) / $cells}]]
}

# Cells by unit; clock tree, repair and hold buffers at the top count as other
foreach unit [concat $units other] {
    puts [format "FIGURE unit_cells %s %d" $unit $unit_cells($unit)]
}

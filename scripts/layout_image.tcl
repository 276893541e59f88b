# =============================================================================
# layout_image.tcl  -  Instance outlines of a database, by unit
# =============================================================================

read_db $::env(LAYOUT_DB)

set block [ord::get_db_block]
set units {u_lut_builder u_lut_table u_scanner g_sorter u_merge_unit u_fetch_scheduler
           u_stream_loader u_ring_config u_head_sequencer u_codebook_memory u_code_memory}
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(LAYOUT_BOXES) w]

# Die and core outlines
set die [$block getDieArea]
puts $out "die [expr {[$die xMin] / double($micron)}] [expr {[$die yMin] / double($micron)}] [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]"

# One line per placed instance
foreach inst [$block getInsts] {
    set name [$inst getName]
    set unit other
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set unit macro
    } else {
        foreach candidate $units {
            if {[string first $candidate $name] == 0} {
                set unit $candidate
                break
            }
        }
    }
    set box [$inst getBBox]
    puts $out "$unit [expr {[$box xMin] / double($micron)}] [expr {[$box yMin] / double($micron)}] [expr {[$box xMax] / double($micron)}] [expr {[$box yMax] / double($micron)}]"
}

close $out
exit

# =============================================================================
# placed_maps.tcl  -  DEF and density and wiring maps at placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 8_legal

set reports $build_dir/reports
write_def $reports/placed.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set bin   [expr {4 * $dbu}]
set columns [expr {int(ceil([$die dx] / double($bin)))}]
set rows    [expr {int(ceil([$die dy] / double($bin)))}]

# Cell area over bin area, by the cell's centre
for {set index 0} {$index < $columns * $rows} {incr index} {
    set density($index) 0.0
    set wiring($index)  0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {min($columns - 1, ([$box xMin] + [$box xMax]) / 2 / $bin)}]
    set row    [expr {min($rows - 1, ([$box yMin] + [$box yMax]) / 2 / $bin)}]
    set index  [expr {$row * $columns + $column}]
    set density($index) [expr {$density($index) + double([$box getDX]) * [$box getDY] / ($bin * $bin)}]
}

# Wiring demand (RUDY): each net spreads its half perimeter over its box
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] > 64} {
        continue
    }
    set box [$net getTermBBox]
    if {[$box xMin] > [$box xMax]} {
        continue
    }
    set width  [expr {max([$box dx], $bin / 4)}]
    set height [expr {max([$box dy], $bin / 4)}]
    set demand [expr {double($width + $height) / ($width * $height)}]
    for {set column [expr {[$box xMin] / $bin}]} {$column <= min($columns - 1, [$box xMax] / $bin)} {incr column} {
        for {set row [expr {[$box yMin] / $bin}]} {$row <= min($rows - 1, [$box yMax] / $bin)} {incr row} {
            set index [expr {$row * $columns + $column}]
            set wiring($index) [expr {$wiring($index) + $demand * $bin}]
        }
    }
}

foreach {map name} {density placed_density wiring placed_wiring} {
    set file [open $reports/$name.csv w]
    for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
        set values {}
        for {set column 0} {$column < $columns} {incr column} {
            lappend values [format %.3f [set ${map}([expr {$row * $columns + $column}])]]
        }
        puts $file [join $values ,]
    }
    close $file
}

# =============================================================================
# check_floorplan.tcl  -  Floorplan and scan targets of the placed design
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

# The legal placement, and the database before any repair for utilization,
# unless others are named
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$build_dir/8_legal.odb"}]
set sized_db  [expr {[info exists ::env(CHECK_SIZE_DB)] ? $::env(CHECK_SIZE_DB) : "$build_dir/5_pdn.odb"}]
read_db $placed_db

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set failures 0

proc verdict {passed item detail} {
    global failures
    if {$passed} {
        puts "PASS  $item: $detail"
    } else {
        puts "FAIL  $item: $detail"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# =============================================================================
# Outline and utilization
# =============================================================================

# Utilization counts cells, scan flops and taps before any timing repair
set sized [odb::dbDatabase_create]
odb::read_db $sized $sized_db
set cell_area  0.0
set macro_area 0.0
foreach inst [[[$sized getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area   [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict [expr {$utilization >= 0.55 && $utilization <= 0.56}] utilization \
    [format "%.3f %% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2; target 55 to 56.00)" \
        [expr {100 * $utilization}] $cell_area $macro_area $core_area]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set aspect [expr {double([$die dx]) / [$die dy]}]
verdict [expr {abs($aspect - 1.4) <= 0.01}] aspect [format "%.3f (target 1.4 +/- 0.01)" $aspect]

# =============================================================================
# Macros
# =============================================================================

verdict [expr {[llength $macros] == 8}] macro_count "[llength $macros] macros (target 8)"

set halo [expr {round(2.0 * $dbu)}]
foreach macro $macros {
    set name [$macro getName]
    set box  [$macro getBBox]

    set orient [$macro getOrient]
    verdict [expr {$orient in {R0 MY}}] orientation "$name is $orient (R0 or MY)"

    set flush [expr {[$box yMax] == [$core yMax]}]
    set under ""
    foreach other $macros {
        set above [$other getBBox]
        if {[$above xMin] == [$box xMin] && [$above yMin] > [$box yMax] &&
            [$above yMin] - [$box yMax] <= 5 * $dbu} {
            set under [$other getName]
        }
    }
    verdict [expr {$flush || $under ne ""}] north \
        [expr {$flush ? "$name is flush with the north core edge" : ($under ne "" ? "$name stands under $under" : "$name is neither flush north nor under a macro")}]

    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    verdict $inside inside "$name lies in the core"

    # Keep-out: no cell but another macro within the halo
    set intruders 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set cell [$inst getBBox]
        if {[$cell xMin] < [$box xMax] + $halo && [$cell xMax] > [$box xMin] - $halo &&
            [$cell yMin] < [$box yMax] + $halo && [$cell yMax] > [$box yMin] - $halo} {
            incr intruders
        }
    }
    verdict [expr {$intruders == 0}] halo "$name has $intruders cells within 2 um"
}

# Pairs face a shared channel: a mirrored macro with an upright one east of it
foreach macro $macros {
    if {[$macro getOrient] ne "MY"} {
        continue
    }
    set box [$macro getBBox]
    set partner ""
    foreach other $macros {
        set east [$other getBBox]
        if {[$other getOrient] eq "R0" && [$east yMin] == [$box yMin] && [$east xMin] > [$box xMax]} {
            if {$partner eq "" || [$east xMin] < [[$partner getBBox] xMin]} {
                set partner $other
            }
        }
    }
    if {$partner eq ""} {
        verdict 0 channel "[$macro getName] has no upright partner east of it"
    } else {
        set gap [microns [expr {[[$partner getBBox] xMin] - [$box xMax]}]]
        verdict [expr {$gap >= 10.0}] channel \
            [format "%s faces %s across %.2f um (at least 10)" [$macro getName] [$partner getName] $gap]
    }
}

# =============================================================================
# Pins
# =============================================================================

proc edge_of {bterm} {
    global die
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}

set sides {
    query_*    west
    stream_*   north
    ring_*     north
    fetch_*    east
    core_clk   south
    core_rst_n south
    scan_*     south
}
set layers {west M4 east M4 north M5 south M5}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set wanted ""
    foreach {pattern side} $sides {
        if {$wanted eq "" && [string match $pattern $name]} {
            set wanted $side
        }
    }
    set edge  [edge_of $bterm]
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {$wanted eq "" || $edge ne $wanted || $layer ne [dict get $layers $edge]} {
        lappend misplaced "$name ($edge, $layer)"
    }
    incr counted
}
verdict [expr {[llength $misplaced] == 0}] pins \
    "[expr {$counted - [llength $misplaced]}] of $counted signal ports on their edge and layer[expr {[llength $misplaced] ? ": [lrange $misplaced 0 5]" : ""}]"

# =============================================================================
# Routing layers
# =============================================================================

set top_signal [lindex [split $signal_layers -] 1]
set top_clock  [lindex [split $clock_layers -] 1]
verdict [expr {$top_signal eq "M7" && $top_clock eq "M7"}] routing_layers \
    "signal $signal_layers, clock $clock_layers (top M7)"

set high_signals 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[[$box getTechLayer] getName] in {M8 M9}} {
                    incr high_signals
                }
            }
        }
    }
}
verdict [expr {$high_signals == 0}] supply_layers "$high_signals signal pin shapes on M8 or M9"

foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    set straps {}
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && max([$wire getDX], [$wire getDY]) > 5 * $dbu} {
                lappend straps [[$wire getTechLayer] getName]
            }
        }
    }
    set straps [lsort -unique $straps]
    set pin_layers {}
    foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend pin_layers [[$box getTechLayer] getName]
            }
        }
    }
    set pin_layers [lsort -unique $pin_layers]
    verdict [expr {"M7" ni $straps && "M8" in $straps && "M9" in $straps && $pin_layers eq "M9"}] grid \
        "$supply straps on [join $straps {, }], pins on [join $pin_layers {, }] (M7 pads only, M8 and M9 mesh, M9 pins)"
}

# =============================================================================
# Scan chains
# =============================================================================

set scan_enable [[$block findBTerm scan_en] getNet]

# Nets of the scan_en buffer tree: scan_en's own, and those behind buffers
set enable_nets [list $scan_enable]
for {set index 0} {$index < [llength $enable_nets]} {incr index} {
    foreach iterm [[lindex $enable_nets $index] getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            lappend enable_nets [[$inst findITerm Y] getNet]
        }
    }
}
foreach net $enable_nets {
    set on_enable([$net getId]) 1
}

set off_enable 0
set on_chain {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] || [string match ICG* $master]} {
        set net [[$inst findITerm SE] getNet]
        if {$net eq "NULL" || ![info exists on_enable([$net getId])]} {
            incr off_enable
        }
    }
    if {[string match SDFH* $master]} {
        dict set on_chain [$inst getName] 0
    } elseif {[string match DFF* $master]} {
        dict set on_chain [$inst getName] 0
    }
}
verdict [expr {$off_enable == 0}] scan_enable "$off_enable scan flops or clock gates off scan_en and its buffer tree ([llength $enable_nets] nets)"

# The output port's net, if a net reaches it through repair buffers
proc port_reached {net output} {
    if {$net eq [$output getNet]} {
        return $net
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
            set reached [port_reached [[$inst findITerm Y] getNet] $output]
            if {$reached ne "NULL"} {
                return $reached
            }
        }
    }
    return NULL
}

# Flops whose scan input a net reaches, through repair buffers
proc scan_inputs {net} {
    set found {}
    foreach iterm [$net getITerms] {
        set name [[$iterm getMTerm] getName]
        set inst [$iterm getInst]
        if {$name eq "SI"} {
            lappend found $inst
        } elseif {[string match BUF* [[$inst getMaster] getName]] && $name eq "A"} {
            lappend found {*}[scan_inputs [[$inst findITerm Y] getNet]]
        }
    }
    return $found
}

for {set chain 0} {$chain < 16} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set output [$block findBTerm "scan_out\[$chain\]"]
    set length 0
    set clocks {}
    set last   ""
    set broken ""
    while {$net ne "NULL" && [$output getNet] ne $net} {
        set next [scan_inputs $net]
        if {[llength $next] != 1} {
            set broken "[llength $next] scan inputs on net [$net getName]"
            break
        }
        set last [lindex $next 0]
        if {[dict get $on_chain [$last getName]]} {
            set broken "loop at [$last getName]"
            break
        }
        dict set on_chain [$last getName] 1
        lappend clocks [clock_source [$last findITerm CLK]]
        incr length
        set net [[$last findITerm QN] getNet]
        if {[llength [scan_inputs $net]] == 0} {
            set net [port_reached $net $output]
        }
    }
    if {$net eq "NULL" && $broken eq ""} {
        set broken "open after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
    }
    set clocks [lsort -unique $clocks]
    set wanted [expr {$chain < 15 ? "core_clk" : "ring_clk"}]
    set ends_first [expr {$last ne "" && [string match *first_stage* [$last getName]]}]
    verdict [expr {$broken eq "" && $length > 0 && $clocks eq $wanted && !$ends_first}] "chain $chain" \
        [expr {$broken ne "" ? $broken : "$length flops on [join $clocks {, }] (want $wanted)[expr {$ends_first ? ", ends on a synchronizer's first stage" : ""}]"}]
}

set unchained {}
dict for {name stitched} $on_chain {
    if {!$stitched} {
        lappend unchained $name
    }
}
verdict [expr {[llength $unchained] == 0}] chains_cover \
    "[llength $unchained] flops on no chain[expr {[llength $unchained] ? ": [lrange $unchained 0 3]" : ""}]"

# =============================================================================
# Verdict
# =============================================================================

if {$failures > 0} {
    puts "CHECK FLOORPLAN FAIL: $failures items"
    exit 1
}
puts "CHECK FLOORPLAN PASS"

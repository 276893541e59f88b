# =============================================================================
# floorplan.tcl  -  Outline, rows, macros and pins from the netlist
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 1_synth

# Synthesis buffers go before the outline is sized; repair at placement
# buffers again where the placed wires and the timing need it
remove_buffers

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# =============================================================================
# Outline
# =============================================================================

# Flops are counted at the size of the scan flop that replaces them
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set utilization 0.56
set aspect      1.4
set row_height  0.27
set site_width  0.054

# The core top lies on a common multiple of the rows and the M4 tracks
# (2.16 um), so that macros flush with the north edge have their pins on track.
# The core height is a whole number of row pairs; the bottom margin takes up
# the rest.
set grid   2.16
set margin $grid

# Taps: two end caps and one tap every 25 um in each row
set tap_area [expr {0.108 * 0.27}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set pass 0} {$pass < 3} {incr pass} {
    set core_height [expr {sqrt($core_area / $aspect)}]
    set core_width  [expr {$core_height * $aspect}]
    set rows        [expr {$core_height / $row_height}]
    set taps        [expr {$rows * (2 + ceil($core_width / 25.0))}]
    set core_area   [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set core_height [expr {round(sqrt($core_area / $aspect) / (2 * $row_height)) * 2 * $row_height}]
set core_width  [expr {round($core_area / $core_height / $site_width) * $site_width}]
puts [format "Floorplan: this netlist at %.0f%% would take a core of %.3f x %.3f um" \
    [expr {100 * $utilization}] $core_width $core_height]

# The outline was computed so from the netlist of the RTL freeze (commit
# 3b04280) and is frozen there. Later netlists are placed in it as it is.
set core_width  225.558
set core_height 161.46
set core_top    [expr {ceil(($margin + $core_height) / $grid - 1e-6) * $grid}]
set core_bottom [expr {$core_top - $core_height}]
set die_height  [expr {$core_top + $margin}]

# The die keeps the 1.4 ratio too; the side margins take up the difference
set die_width   [expr {max($core_width + 2 * $margin, round($aspect * $die_height / $site_width) * $site_width)}]
set core_left   [expr {round(($die_width - $core_width) / 2 / $site_width) * $site_width}]
set core_right  [expr {$core_left + $core_width}]

puts [format "Floorplan cells %.1f um2, macros %.1f um2, taps %.0f" $cell_area $macro_area $taps]
puts [format "Floorplan core %.3f x %.3f um, die %.3f x %.3f um" $core_width $core_height $die_width $die_height]

initialize_floorplan \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_left $core_bottom $core_right $core_top] \
    -site      asap7sc7p5t
source $platform_dir/openRoad/make_tracks.tcl

# =============================================================================
# Macros
# =============================================================================

# Pairs face a shared channel: the left macro is mirrored (pins east), the right
# one upright (pins west). Codebook pairs stack in the west, code pairs stand in
# one row west of the centre, all against the north edge.
set channel     12.96
set pair_gap    4.32
set loader_room 12.96

proc macro_named {pattern} {
    set found [get_cells -hierarchical $pattern]
    if {[llength $found] != 1} {
        error "floorplan: $pattern matches [llength $found] macros"
    }
    return [get_full_name $found]
}

proc place_pair {left right x top} {
    global channel
    set master [[[ord::get_db_block] findInst $left] getMaster]
    set dbu    [[ord::get_db_block] getDbUnitsPerMicron]
    set width  [expr {[$master getWidth] / double($dbu)}]
    set height [expr {[$master getHeight] / double($dbu)}]
    set y      [expr {$top - $height}]
    place_macro -macro_name $left  -location [list $x $y] -orientation MY
    place_macro -macro_name $right -location [list [expr {$x + $width + $channel}] $y] -orientation R0
    return [expr {$x + 2 * $width + $channel}]
}

set codebook_height 21.6
set codebook_east [place_pair \
    [macro_named *u_codebook_memory*u_macro_0*u_macro] \
    [macro_named *u_codebook_memory*u_macro_1*u_macro] \
    $core_left $core_top]
place_pair \
    [macro_named *u_codebook_memory*u_macro_2*u_macro] \
    [macro_named *u_codebook_memory*u_macro_3*u_macro] \
    $core_left [expr {$core_top - $codebook_height - $pair_gap}]

set code_west [expr {round(($codebook_east + $loader_room) / $site_width) * $site_width}]
set code_middle [place_pair \
    [macro_named *u_code_memory*u_macro_0*u_macro] \
    [macro_named *u_code_memory*u_macro_1*u_macro] \
    $code_west $core_top]
set code_east [place_pair \
    [macro_named *u_code_memory*u_macro_2*u_macro] \
    [macro_named *u_code_memory*u_macro_3*u_macro] \
    [expr {$code_middle + $pair_gap}] $core_top]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# =============================================================================
# Pins
# =============================================================================

# Ports spread evenly over a stretch of one edge, each on a routing track.
# A pin's location is its centre: each pin lies inside the die and touches
# its edge (centred on the edge, half of every pin lay outside: GRT-0036).
proc spread_pins {ports edge from to} {
    global die_width die_height
    set count [llength $ports]
    if {$count == 0} {
        error "floorplan: no ports for the $edge edge"
    }
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach port $ports {
        set along [expr {$from + ($index + 0.5) * $step}]
        set along [expr {0.012 + round(($along - 0.012) / 0.048) * 0.048}]
        switch $edge {
            west  { place_pin -pin_name $port -layer M4 -location [list 0.12 $along]                  -pin_size {0.24 0.024} }
            east  { place_pin -pin_name $port -layer M4 -location [list [expr {$die_width - 0.12}] $along]  -pin_size {0.24 0.024} }
            south { place_pin -pin_name $port -layer M5 -location [list $along 0.12]                  -pin_size {0.024 0.24} }
            north { place_pin -pin_name $port -layer M5 -location [list $along [expr {$die_height - 0.12}]] -pin_size {0.024 0.24} }
        }
        incr index
    }
}

proc port_names {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}

# Query on the west, below the codebook macros
set codebook_bottom [expr {$core_top - 2 * $codebook_height - $pair_gap}]
spread_pins [concat [port_names query_data*] [port_names query_valid] [port_names query_ready]] \
    west [expr {$core_bottom + 4}] [expr {$codebook_bottom - 4}]

# Stream on the north, over the macros
spread_pins [concat [port_names stream_data*] [port_names stream_valid] [port_names stream_ready]] \
    north [expr {$core_left + 2}] [expr {$code_east - 2}]

# Ring on the north, east of the macros
spread_pins [concat [port_names ring_clk] [port_names ring_rst_n] \
                    [port_names ring_in_*] [port_names ring_out_*]] \
    north [expr {$code_east + 8}] [expr {$core_right - 8}]

# Fetch on the east, centred
set east_middle [expr {$die_height / 2}]
spread_pins [concat [port_names fetch_data*] [port_names fetch_valid] [port_names fetch_credit*]] \
    east [expr {$east_middle - 20}] [expr {$east_middle + 20}]

# South: scan pins of chain k under the k-th strip of core registers, chain 15
# at the east end, clock and reset in the centre
set strip_width [expr {$core_width / 15.0}]
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain < 15} {
        set centre [expr {$core_left + ($chain + 0.5) * $strip_width - 2}]
    } else {
        set centre [expr {$core_right - 4}]
    }
    spread_pins [list "scan_in\[$chain\]" "scan_out\[$chain\]"] south $centre [expr {$centre + 1}]
}
set centre [expr {$die_width / 2 + 1.5}]
spread_pins {core_clk core_rst_n scan_en scan_mode} south $centre [expr {$centre + 3}]

foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        if {[$bpin getPlacementStatus] ne "FIRM"} {
            error "floorplan: port [$bterm getName] has no place"
        }
    }
}

save_stage 2_floorplan

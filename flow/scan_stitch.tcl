# =============================================================================
# scan_stitch.tcl  -  Sixteen scan chains stitched by location
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 6_place

set block [ord::get_db_block]

# =============================================================================
# Scan flops by clock
# =============================================================================

set flops(core_clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_source [$inst findITerm CLK]]
        if {![info exists flops($clock)]} {
            error "scan_stitch: [$inst getName] is clocked by '$clock'"
        }
        lappend flops($clock) $inst
    }
}

# A synchronizer's second stage follows its first stage in the chain, so that
# the first stage feeds nothing but the second and no chain ends on it. The
# second stage is found by its connection, since synthesis names it after the
# synchronizer's output.
proc second_stage {first} {
    set nets [list [[$first findITerm QN] getNet]]
    for {set depth 0} {$depth < 3} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst   [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "D"} {
                    return $inst
                }
                if {([string match INV* $master] || [string match BUF* $master]) && [$iterm isInputSignal]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
        }
        set nets $next
    }
    error "scan_stitch: [$first getName] has no second stage"
}

set followers {}
foreach clock {core_clk ring_clk} {
    foreach inst $flops($clock) {
        if {[string match *first_stage* [$inst getName]]} {
            dict set followers [$inst getName] [second_stage $inst]
        }
    }
}
set seconds {}
dict for {first second} $followers {
    lappend seconds [$second getName]
}
puts "Scan stitch: [dict size $followers] synchronizer stages kept in pairs"

# Ordering units {x y instances}, a synchronizer pair counting as one
proc units {insts} {
    global followers seconds
    set found {}
    foreach inst $insts {
        set name [$inst getName]
        if {$name in $seconds} {
            continue
        }
        lassign [$inst getLocation] x y
        set members [list $inst]
        if {[dict exists $followers $name]} {
            lappend members [dict get $followers $name]
        }
        lappend found [list $x $y $members]
    }
    return $found
}

# =============================================================================
# Chain order
# =============================================================================

# Each chain runs north through the west half of its strip and back south
# through the east half, so that both ends lie near its pins on the south
# edge. Flops behind one clock gate follow each other: the tree balances a
# gated branch against the free one only coarsely, and a shift path between
# two branches needs hold buffers (run cts_1: 8,892). The groups keep the
# order of their mean position on the loop.
proc loop_order {units} {
    set by_x [lsort -integer -index 0 $units]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 1 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 1 [lrange $by_x $half end]]
    set groups {}
    set positions {}
    set position 0
    foreach unit [concat $west $east] {
        set gate [clock_gate_of [lindex $unit 2 0]]
        dict lappend groups $gate $unit
        dict lappend positions $gate $position
        incr position
    }
    set keyed {}
    dict for {gate members} $positions {
        set sum 0
        foreach member $members {
            incr sum $member
        }
        lappend keyed [list [expr {double($sum) / [llength $members]}] $gate]
    }
    set order {}
    foreach entry [lsort -real -index 0 $keyed] {
        foreach unit [dict get $groups [lindex $entry 1]] {
            lappend order {*}[lindex $unit 2]
        }
    }
    return $order
}

set core_units [lsort -integer -index 0 [units $flops(core_clk)]]
set strips 15
set count  [llength $core_units]
for {set chain 0} {$chain < $strips} {incr chain} {
    set first [expr {$chain * $count / $strips}]
    set last  [expr {($chain + 1) * $count / $strips - 1}]
    set chains($chain) [loop_order [lrange $core_units $first $last]]
}
set chains(15) [loop_order [units $flops(ring_clk)]]

# =============================================================================
# Stitching
# =============================================================================

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# Each scan port gets a buffer of its own, set inside the core at its pin
proc port_buffer {bterm name} {
    set block  [ord::get_db_block]
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set buffer [odb::dbInst_create $block $master $name]
    set pin    [[lindex [$bterm getBPins] 0] getBBox]
    set core   [$block getCoreArea]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {inst} {
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $output connect $net
    }
    return $net
}

set released {}
for {set chain 0} {$chain < 16} {incr chain} {
    set buffer [port_buffer [$block findBTerm "scan_in\[$chain\]"] scan_in_buffer_$chain]
    [$buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block scan_in_${chain}_buffered]
    [$buffer findITerm Y] connect $previous
    foreach inst $chains($chain) {
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }

    # The output port leaves its tie net for the last flop of the chain
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set tied [$scan_out getNet]
    $scan_out disconnect
    set buffer [port_buffer $scan_out scan_out_buffer_$chain]
    [$buffer findITerm A] connect $previous
    set port [odb::dbNet_create $block scan_out_${chain}_port]
    [$buffer findITerm Y] connect $port
    $scan_out connect $port
    if {$tied ne "NULL" && $tied ni $released} {
        lappend released $tied
    }

    set last [lindex $chains($chain) end]
    puts [format "Scan chain %2d: %5d flops on %s, ends on %s" $chain [llength $chains($chain)] \
        [expr {$chain < 15 ? "core_clk" : "ring_clk"}] [$last getName]]
}

# =============================================================================
# Tie drivers left behind
# =============================================================================

# Synthesis drove each scan_out from a tie cell through a buffer. Those
# buffers, and a tie cell with nothing left to drive, are removed with their
# nets, or the written netlist keeps a second driver under the port's name.
set removed 0
while {[llength $released] > 0} {
    set net [lindex $released 0]
    set released [lrange $released 1 end]
    if {[llength [$net getBTerms]] > 0} {
        continue
    }
    set drivers {}
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {![string match BUF* $master] && ![string match TIE* $master]} {
            error "scan_stitch: [$driver getName] ($master) drove a scan_out port"
        }
        foreach iterm [$driver getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && $input ni $released} {
                lappend released $input
            }
        }
        odb::dbInst_destroy $driver
        incr removed
    }
    odb::dbNet_destroy $net
}
puts "Scan stitch: $removed tie cells and buffers removed from the scan_out ports"

foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        set drivers 0
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                incr drivers
            }
        }
        if {$drivers != 1} {
            error "scan_stitch: [$bterm getName] has $drivers drivers"
        }
    }
}

# =============================================================================
# Chain description
# =============================================================================

set description [open $build_dir/scan_chains.txt w]
for {set chain 0} {$chain < 16} {incr chain} {
    puts $description "chain $chain [expr {$chain < 15 ? "core_clk" : "ring_clk"}] [llength $chains($chain)]"
}
close $description

# New buffers on the supplies
global_connect

save_stage 7_stitch

# =============================================================================
# clock_tree.tcl  -  Clock trees, then setup and hold repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage_corners 8_legal
read_functional_constraints

set block [ord::get_db_block]

# =============================================================================
# Macro clock pins
# =============================================================================

# The tree builder would put the eight macros on a tree of their own, clocked
# well before the registers. Their clock pins leave the net now and join the
# register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        dict set macro_clocks [$inst getName] [[$pin getNet] getName]
        $pin disconnect
    }
}
puts "Clock tree: [dict size $macro_clocks] macro clock pins set aside"

# =============================================================================
# Trees
# =============================================================================

# Clock wires are estimated on M5 (set by the constraints' reader), where most
# of the tree is routed, rather than at the platform's far higher default
clock_tree_synthesis \
    -root_buf              BUFx12_ASAP7_75t_L \
    -buf_list              {BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable

repair_clock_nets

# =============================================================================
# Macro clock pins on the register tree
# =============================================================================

# True when the clock reaches the buffer's input through buffers only
proc ungated {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

# Leaf buffers of the free core_clk tree: they drive register clock pins
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers > 0 && [clock_source [$inst findITerm A]] eq "core_clk" && [ungated [$inst findITerm A]]} {
        lappend leaves $inst
    }
}
puts "Clock tree: [llength $leaves] ungated core_clk leaf buffers"

dict for {name net} $macro_clocks {
    set pin [[$block findInst $name] findITerm clk]
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }
    if {$nearest eq ""} {
        error "clock_tree: no leaf buffer for $name"
    }
    $pin connect [[$nearest findITerm Y] getNet]
    puts [format "Clock tree: %s on %s, %.1f um away" $name [$nearest getName] [expr {$best / 1000.0}]]
}

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# =============================================================================
# Gated branches on the free tree's mean
# =============================================================================

# The tree builder puts the clock gates on a tree of their own and balances
# it against the registers only coarsely: on the tree of cts_1 the gated
# groups' mean arrivals at SS spread from 355 to 454 ps around the free
# registers' 420 ps. The port registers hang on the free tree and must lie
# within 30 ps of the mean of all registers, and a shift path from a late
# branch into an early one needs hold buffers. Each gate whose registers
# arrive more than 10 ps before the free registers' mean gets a buffer ahead
# of its clock pin, round by round.
set ::clock_tree_built 1
read_functional_constraints

set groups {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq "core_clk"} {
        dict lappend groups [clock_gate_of $inst] [string map {\\ ""} [$inst getName]]
    }
}

proc delay_clock_gate {gate name} {
    set pin [[[ord::get_db_block] findInst $gate] findITerm CLK]
    insert_clock_buffer [$pin getNet] [list $pin] BUFx2_ASAP7_75t_L $name
}

# Buffers ahead of the free tree's root, found from a free register up
# through the tree's buffers to the buffer whose input is the port's net
proc delay_free_tree {count} {
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] && [clock_source [$inst findITerm CLK]] eq "core_clk"
            && [clock_gate_of $inst] eq ""} {
            set register $inst
            break
        }
    }
    set net [[$register findITerm CLK] getNet]
    set root ""
    while {[llength [$net getBTerms]] == 0} {
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set root [$candidate getInst]
            }
        }
        set net [[$root findITerm A] getNet]
    }
    set pin [$root findITerm A]
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_clock_buffer [$pin getNet] [list $pin] BUFx2_ASAP7_75t_L delaybuf_free_$index]
        set pin [$buffer findITerm A]
    }
    puts "Clock tree: $count buffers ahead of the free tree's root [$root getName]"
}

set delays 0
for {set round 1} {$round <= 10} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] core_clk] {
        dict set arrivals [get_full_name [$pin instance]] [dict get $corners slow]
    }
    set means {}
    dict for {gate names} $groups {
        set sum 0.0
        foreach name $names {
            set sum [expr {$sum + [dict get $arrivals $name]}]
        }
        dict set means $gate [expr {$sum / [llength $names]}]
    }
    set target [dict get $means ""]
    set early {}
    dict for {gate mean} $means {
        if {$gate ne "" && $target - $mean > 10e-12} {
            lappend early $gate
        }
    }
    set spread [lmap mean [dict values $means] {expr {1e12 * ($mean - $target)}}]
    puts [format "Clock tree: round %d, free registers' mean %.1f ps, gated groups %+.1f to %+.1f ps, %d early" \
        $round [expr {1e12 * $target}] [tcl::mathfunc::min {*}$spread] [tcl::mathfunc::max {*}$spread] [llength $early]]
    # A gated group far later than the free registers: the free tree is
    # delayed first (about 20 ps a buffer), and the other groups follow it
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    if {$round == 1 && $latest - $target > 20e-12} {
        delay_free_tree [expr {int(round(($latest - $target - 10e-12) / 20e-12))}]
        continue
    }
    if {[llength $early] == 0} {
        break
    }
    foreach gate $early {
        delay_clock_gate $gate delaybuf_gate_$delays
        incr delays
    }
}
puts "Clock tree: $delays buffers ahead of clock gates"

# Port registers within 20 ps of the mean of all registers at both corners,
# against the limit of 30 ps
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -placement
    set changes [balance_port_registers 20]
    puts "Clock tree: round $round, $changes port register changes"
    if {$changes == 0} {
        break
    }
}

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0

# =============================================================================
# Timing repair
# =============================================================================

# The port budgets count from the mean arrival of the built tree, so the
# constraints are read again with propagated clocks
read_functional_constraints
estimate_parasitics -placement
report_port_registers $build_dir/reports/cts_port_registers.rpt

report_clock_skew > $build_dir/reports/cts_skew.rpt
puts [format "Clock tree: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

repair_timing -setup -setup_margin 5 -repair_tns 100

# The tree's buffers stay where they were built; legalizing after hold repair
# once moved a leaf buffer 50 um from its registers in the crowded loader area
set tree_buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]] || [string match delaybuf* [$inst getName]]} {
        $inst setPlacementStatus FIRM
        incr tree_buffers
    }
}
puts "Clock tree: $tree_buffers tree buffers fixed in place"

repair_timing -hold -hold_margin 0 -max_buffer_percent 30

# Without padding: the hold buffers of the stream input registers fill the
# channels between the macros, and with a site on each side two of those
# registers found no place
detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "Clock tree: after repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $build_dir/reports/cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $build_dir/reports/cts_hold.rpt

puts [format "Clock tree: port registers within %.1f ps of the mean" [report_port_registers $build_dir/reports/cts_port_registers_repaired.rpt]]

save_stage 9_cts

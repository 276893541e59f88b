# =============================================================================
# common.tcl  -  Libraries, constraints and stage databases
# =============================================================================

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

set project_dir  [file normalize [file join [file dirname [info script]] ..]]
set build_dir    [file normalize $::env(BUILD_DIR)]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set library_dir  $platform_dir/lib/NLDM

# Signal and clock routing stays on M1 to M7; M8 and M9 carry only supplies
set signal_layers M2-M7
set clock_layers  M4-M7

# Cells kept out of synthesis and repair; flops are swapped to SDFH by script.
# Every repair before the Vt recovery uses LVT and SLVT alone.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R}

# Global route of every net, in the route stage and again in the ECO
proc route_globally {congestion_report} {
    global signal_layers clock_layers
    set_global_routing_layer_adjustment M2-M7 0.3
    set_routing_layers -signal $signal_layers -clock $clock_layers
    global_route \
        -critical_nets_percentage 20 \
        -resistance_aware \
        -congestion_iterations  30 \
        -congestion_report_file $congestion_report \
        -verbose
}

# Slow corner Liberty of every Vt and the macros
proc read_slow_libraries {} {
    global library_dir platform_dir
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SEQ SIMPLE} {
            read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
        }
    }
    read_liberty $library_dir/fakeram7_128x64.lib
    read_liberty $library_dir/fakeram_256x128.lib
}

# Slow and fast corners, for setup and hold repair from the tree onwards
proc read_corner_libraries {} {
    global library_dir
    define_corners slow fast
    foreach {corner kind} {slow SS fast FF} {
        foreach vt {LVT SLVT RVT} {
            foreach group {AO INVBUF OA SEQ SIMPLE} {
                read_liberty -corner $corner [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kind}_nldm_*.lib*] 0]
            }
        }
        read_liberty -corner $corner $library_dir/fakeram7_128x64.lib
        read_liberty -corner $corner $library_dir/fakeram_256x128.lib
    }
}

proc open_stage_corners {stage} {
    global build_dir
    read_corner_libraries
    read_db $build_dir/$stage.odb
}

proc open_stage {stage} {
    global build_dir
    read_slow_libraries
    read_db $build_dir/$stage.odb
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
}

# Constraints of a mode, parasitic estimates and the cells left to repair
proc read_mode_constraints {mode} {
    global project_dir platform_dir dont_use_cells
    read_sdc $project_dir/constraints/$mode.sdc
    source $platform_dir/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $dont_use_cells
}

proc read_functional_constraints {} {
    read_mode_constraints func
}

# Clock source port of a register or clock gate pin, through gates and buffers
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Registers on the functional ports' paths: those an input reaches and those
# an output is driven from, through logic only, clock, reset and scan ports
# aside. Traced in the database (OpenSTA's get_fanin crashes on this design).
proc port_registers {} {
    set skip {core_clk ring_clk core_rst_n ring_rst_n scan_en scan_mode}
    set instances {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        set net [$bterm getNet]
        if {$name in $skip || [string match scan_* $name] || $net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set input [expr {[$bterm getIoType] eq "INPUT"}]
        set queue [list $net]
        set seen [dict create [$net getName] 1]
        while {[llength $queue] > 0} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            foreach iterm [$net getITerms] {
                if {$input == [$iterm isOutputSignal]} {
                    continue
                }
                set inst   [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    continue
                }
                if {[string match SDFH* [$master getName]]} {
                    if {!$input || [[$iterm getMTerm] getName] eq "D"} {
                        dict set instances [string map {\\ ""} [$inst getName]] $name
                    }
                    continue
                }
                foreach other [$inst getITerms] {
                    set next [$other getNet]
                    if {$next eq "NULL" || [$other isOutputSignal] != $input || [$next getSigType] in {POWER GROUND}} {
                        continue
                    }
                    if {![dict exists $seen [$next getName]]} {
                        dict set seen [$next getName] 1
                        lappend queue $next
                    }
                }
            }
        }
    }
    return $instances
}

# Clock arrival of each port register against its clock's mean at every
# corner, from the same latencies as the constraints' port budgets; writes
# the registers worst first and returns the largest offset in ps
proc report_port_registers {file} {
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set means {}
    dict for {clock pins} $latencies {
        set sums {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend sums $corner $time
            }
        }
        dict for {corner values} $sums {
            dict set means $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    set registers [port_registers]
    set rows {}
    dict for {clock pins} $latencies {
        dict for {pin corners} $pins {
            set inst [get_full_name [$pin instance]]
            if {![dict exists $registers $inst]} {
                continue
            }
            set worst 0.0
            set text ""
            dict for {corner time} $corners {
                set offset [expr {1e12 * ($time - [dict get $means $clock $corner])}]
                append text [format " %s %+.1f" $corner $offset]
                if {abs($offset) > abs($worst)} {
                    set worst $offset
                }
            }
            lappend rows [list $worst $inst [dict get $registers $inst] $clock $text]
        }
    }
    set rows [lsort -real -decreasing -index 0 [lmap row $rows {lreplace $row 0 0 [expr {abs([lindex $row 0])}] [lindex $row 0]}]]
    set out [open $file w]
    dict for {clock corners} $means {
        dict for {corner mean} $corners {
            puts $out [format "mean %s %s %.1f ps" $clock $corner [expr {1e12 * $mean}]]
        }
    }
    foreach row $rows {
        lassign $row size worst inst port clock text
        puts $out [format "%7.1f %-10s %-60s %-16s%s" $worst $clock $inst $port $text]
    }
    close $out
    return [expr {[llength $rows] ? [lindex $rows 0 0] : 0.0}]
}

# Clock gate that drives a flop's clock pin, through buffers and inverters;
# empty for a flop on the free tree
proc clock_gate_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set source [$driver getInst]
        set master [[$source getMaster] getName]
        if {[string match ICG* $master]} {
            return [$source getName]
        } elseif {[string match BUF* $master] || [string match INV* $master]} {
            set net [[$source findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A clock buffer of the given cell, fed from the source net, that takes over
# the given pins; placed at their centre for legalization. Its net must not
# take the buffer's name: SPEF's "name:node" then reads as a pin of the
# buffer, and the net's parasitics are lost (STA-1652).
proc insert_clock_buffer {source iterms cell name} {
    set block  [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
    set net    [odb::dbNet_create $block ${name}_clock]
    $net setSigType CLOCK
    set x 0
    set y 0
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
        lassign [[$iterm getInst] getLocation] ix iy
        incr x $ix
        incr y $iy
    }
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Port registers pulled toward the mean arrival of their clock's registers:
# the early registers of a leaf net get a buffer ahead of their clock pins,
# a late one moves to an earlier leaf net nearby. Returns the number of
# changes.
set ::port_delay_buffers 0
set ::port_moves {}
proc balance_port_registers {limit_ps} {
    set block [ord::get_db_block]
    set limit [expr {$limit_ps * 1e-12}]
    set names {}
    foreach inst [$block getInsts] {
        dict set names [string map {\\ ""} [$inst getName]] $inst
    }
    set registers [port_registers]
    set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
    set changes 0
    dict for {clock pins} $latencies {
        # Means at each corner
        set sums {}
        set early {}
        set late {}
        set leaf_sums {}
        dict for {pin corners} $pins {
            dict for {corner time} $corners {
                dict lappend sums $corner $time
            }
            set net [[[dict get $names [get_full_name [$pin instance]]] findITerm CLK] getNet]
            dict lappend leaf_sums [$net getName] [lindex [dict values $corners] 0]
        }
        set leaf_times {}
        set leaf_free {}
        set leaf_drivers {}
        dict for {net_name times} $leaf_sums {
            set net [$block findNet $net_name]
            set driver ""
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver [$candidate getInst]
                }
            }
            if {$driver eq "" || ![string match clkbuf* [$driver getName]]} {
                continue
            }
            dict set leaf_times $net_name [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
            dict set leaf_drivers $net_name [$driver getLocation]
            set free 0
            foreach iterm [$net getITerms] {
                if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
                    set free [expr {[clock_gate_of [$iterm getInst]] eq ""}]
                    break
                }
            }
            dict set leaf_free $net_name $free
        }
        set means [dict map {corner values} $sums {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
        dict for {pin corners} $pins {
            set name [get_full_name [$pin instance]]
            if {![dict exists $registers $name]} {
                continue
            }
            set offsets [lmap {corner time} $corners {expr {$time - [dict get $means $corner]}}]
            set inst [dict get $names $name]
            set iterm [$inst findITerm CLK]
            if {[tcl::mathfunc::min {*}$offsets] < -$limit} {
                dict lappend early [[$iterm getNet] getName] $iterm
            } elseif {[tcl::mathfunc::max {*}$offsets] > $limit && [dict exists $leaf_times [[$iterm getNet] getName]]} {
                dict lappend late [[$iterm getNet] getName] $iterm
            }
        }

        # A late register moves to the earliest free leaf net within 30 um
        # that is at least 10 ps earlier and has taken fewer than eight moved
        # registers: with no cap, one leaf took 49 and its clock pins
        # reached 62 ps of slew at TT on global routes (cts_2). The reach
        # was 80 um until run signoff_3, where u_lut_builder/in_data[11]
        # moved 79.7 um to the leaf clkbuf_leaf_53_core_clk_regs: its clock
        # pin had 61.6 ps of slew at TT, arrived 26 ps after the mean at SS,
        # and its input path missed hold at FF by 0.42 ps
        dict for {net_name iterms} $late {
            foreach iterm $iterms {
                set inst [$iterm getInst]
                if {[clock_gate_of $inst] ne ""} {
                    continue
                }
                lassign [$inst getLocation] x y
                set own [dict get $leaf_times $net_name]
                set best ""
                set best_time [expr {$own - 10e-12}]
                dict for {candidate time} $leaf_times {
                    if {![dict get $leaf_free $candidate] || [dict exists $::port_moves $candidate]
                        && [dict get $::port_moves $candidate] >= 8} {
                        continue
                    }
                    lassign [dict get $leaf_drivers $candidate] dx dy
                    if {abs($dx - $x) + abs($dy - $y) < 30000 && $time < $best_time} {
                        set best $candidate
                        set best_time $time
                    }
                }
                set name [$inst getName]
                if {$best eq ""} {
                    puts [format "Port registers: %s is late, no earlier leaf nearby" $name]
                    continue
                }
                $iterm disconnect
                $iterm connect [$block findNet $best]
                dict incr ::port_moves $best
                puts [format "Port registers: %s moved to %s, %.1f ps earlier" $name $best [expr {1e12 * ($own - $best_time)}]]
                incr changes
            }
        }

        dict for {net_name iterms} $early {
            set index [incr ::port_delay_buffers]
            insert_clock_buffer [$block findNet $net_name] $iterms BUFx2_ASAP7_75t_L delaybuf_port_$index
            puts "Port registers: [llength $iterms] early registers of $net_name behind delaybuf_port_$index"
            incr changes
        }
    }
    return $changes
}

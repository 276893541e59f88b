# =============================================================================
# fold_views.tcl  -  Late and early Liberty views from write_timing_model's
# =============================================================================
#
# usage: tclsh fold_views.tcl WORK LIBRARY
#
# Reads WORK/raw.lib (write_timing_model on the derated delays), WORK/flat.txt,
# WORK/model.txt and WORK/loads.txt (flow/timing_model.tcl), and writes
# WORK/LIBRARY_late.lib
# and WORK/LIBRARY_early.lib. Every arc of the raw view is of a kind handled
# below, or the script stops.
#
# What is folded into the arcs, and why:
#
# - Setup and hold arcs (input pins) already carry the block's derates, from
#   the derated delays. The flat constraints count each input delay from a
#   reference register's clock pin, which the timer takes at its late arrival
#   on a longest path and at its early arrival on a shortest one; the hand-off
#   constraints count it from the clock's mean arrival. The difference is
#   added: setup += late reference - mean, hold += mean - early reference.
# - Ports whose only timed paths end at a maximum delay that ignores clock
#   latency (the resets): the flat constraint bounds the port-to-register
#   delay plus the setup time, while write_timing_model takes the capture
#   clock's latency off the arc. The setup arc is replaced by that delay plus
#   setup time, from the model session's own path.
# - Clock-to-output arcs (output pins): write_timing_model makes each table
#   from the path at the output's own load plus the driving cell's plain
#   delay change with the load, which leaves out the derate and the wire to
#   the port, whose delay grows with the load too. Each delay table is
#   therefore rebuilt on the loads that the loads session measured (the
#   template's points at or above the pin's own capacitance, and the
#   hand-off load: set_load plus the pin's own capacitance, as the top
#   counts it): at each load it holds the flat path's change from the
#   hand-off load, added to the model session's path at the hand-off load
#   (late view: the longest, early view: the shortest).
#   The flat constraints count an output delay from the reference register's
#   late arrival for setup and its early arrival for hold, the hand-off ones
#   from the mean: late arcs -= late reference - mean (the flat required
#   time is that much later), early arcs += mean - early reference (the flat
#   hold requirement is that much earlier).
# - Transitions and clock tree paths are copied as they are.
# - Every setup, hold and clock-to-output value then moves by a guard of
#   0.05 ps in the pessimistic direction. The delays pass through three
#   roundings (the SDF's 6 digits, the view's 5 and the read-back's 0.01 ps),
#   which left the views of run handoff_3's first read-back up to 0.01 ps
#   better than the flat layout in 16 of 156 group checks.

lassign $argv work library
if {$library eq ""} {
    puts stderr "usage: tclsh fold_views.tcl WORK LIBRARY"
    exit 2
}

set guard 0.05

proc fail {message} {
    puts stderr "fold_views: $message"
    exit 1
}

# =============================================================================
# Facts of the two sessions
# =============================================================================

set mean {}
set reference {}
set derate {}
set output_load ""
set file [open $work/flat.txt]
while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
        mean      { dict set mean [lindex $line 1] [lindex $line 2] }
        reference { dict set reference [lindex $line 1] [lindex $line 2] [lindex $line 3] }
        derate    { dict set derate [lindex $line 1] [lindex $line 2] [lindex $line 3] }
        gate_enables_held_low {}
        default   { fail "unparsed line in flat.txt: $line" }
    }
}
close $file

set outputs {}
set path_delays {}
set file [open $work/model.txt]
while {[gets $file line] >= 0} {
    switch -- [lindex $line 0] {
        output {
            lassign $line - port clock side transition arrival
            dict set outputs $port $clock $side $transition $arrival
        }
        path_delay {
            lassign $line - port transition arrival margin
            dict set path_delays $port $transition [expr {$arrival + $margin}]
        }
        output_load { set output_load [lindex $line 1] }
        default { fail "unparsed line in model.txt: $line" }
    }
}
close $file

# Flat paths of each output at the loads of its table: a list of
# {load arrival} under port, clock, side and transition
set grouped {}
set file [open $work/loads.txt]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "load" || [llength $line] != 7} {
        fail "unparsed line in loads.txt: $line"
    }
    lassign $line - port clock side transition load arrival
    dict lappend grouped [list $port $clock $side $transition] [list $load $arrival]
}
close $file
set flat_loads {}
dict for {key points} $grouped {
    dict set flat_loads {*}$key $points
}
if {[dict size $flat_loads] == 0} {
    fail "no flat path in loads.txt"
}

foreach clock [dict keys $mean] {
    foreach side {max min} {
        if {![dict exists $reference $clock $side]} {
            fail "no $side reference arrival of $clock"
        }
    }
}
foreach side {early late} {
    if {![dict exists $derate cell $side]} {
        fail "no $side cell derate"
    }
}
if {![string is double -strict $output_load]} {
    fail "no output load in model.txt"
}

# =============================================================================
# Arcs
# =============================================================================

proc format_values {values} {
    return [join [lmap value $values {format %.5f $value}] ","]
}

# Linear in the load between the table's points, and beyond its ends along
# the nearest two, as the timer reads it
proc interpolate {index values load} {
    set last [expr {[llength $index] - 2}]
    for {set at 0} {$at < $last && $load > [lindex $index [expr {$at + 1}]]} {incr at} {}
    lassign [lrange $index $at [expr {$at + 1}]] x0 x1
    lassign [lrange $values $at [expr {$at + 1}]] y0 y1
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# New values of a values() line for one view, given the arc it belongs to
proc fold {view pin type related table values} {
    global mean reference derate outputs path_delays index capacitance output_load guard flat_loads
    global replaced_index
    switch -- $type {
        setup_rising {
            if {[dict exists $path_delays $pin]} {
                set transition [dict get {rise_constraint rise fall_constraint fall} $table]
                return [list [expr {[dict get $path_delays $pin $transition] + $guard}]]
            }
            set shift [expr {[dict get $reference $related max] - [dict get $mean $related] + $guard}]
            return [lmap value $values {expr {$value + $shift}}]
        }
        hold_rising {
            if {[dict exists $path_delays $pin]} {
                fail "$pin: a hold arc on a port bounded by a maximum delay"
            }
            set shift [expr {[dict get $mean $related] - [dict get $reference $related min] + $guard}]
            return [lmap value $values {expr {$value + $shift}}]
        }
        rising_edge {
            if {$table in {rise_transition fall_transition}} {
                return $values
            }
            set transition [dict get {cell_rise rise cell_fall fall} $table]
            foreach side {max min} {
                if {![dict exists $outputs $pin $related $side $transition]} {
                    fail "$pin: no $side $transition path from $related measured"
                }
                set arrival($side) [dict get $outputs $pin $related $side $transition]
            }
            # The table read at the output's own load must give the measured
            # longest path, or the arc is not the path measured
            set own [interpolate $index $values $capacitance]
            if {abs($own - $arrival(max)) > 0.5} {
                fail "$pin $transition: the arc gives $own ps at the pin's own load, the longest path measured is $arrival(max) ps"
            }
            # The flat paths at the table's loads (loads session), moved so
            # that at the hand-off load the table holds the model session's
            # path of the view's side
            set side [expr {$view eq "late" ? "max" : "min"}]
            if {![dict exists $flat_loads $pin $related $side $transition]} {
                fail "$pin: no $side $transition path from $related in the loads session"
            }
            set points [lsort -real -index 0 [dict get $flat_loads $pin $related $side $transition]]
            set handoff_point [expr {$capacitance + $output_load}]
            set at_handoff ""
            foreach point $points {
                if {abs([lindex $point 0] - $handoff_point) < 0.0001} {
                    set at_handoff [lindex $point 1]
                }
            }
            if {$at_handoff eq ""} {
                fail "$pin $side $transition: no flat path at the hand-off load $handoff_point fF"
            }
            if {$view eq "late"} {
                set shift [expr {[dict get $mean $related] - [dict get $reference $related max] + $guard}]
            } else {
                set shift [expr {[dict get $mean $related] - [dict get $reference $related min] - $guard}]
            }
            set base [expr {$arrival($side) + $shift - $at_handoff}]
            set replaced_index [lmap point $points {lindex $point 0}]
            return [lmap point $points {expr {$base + [lindex $point 1]}}]
        }
        min_clock_tree_path -
        max_clock_tree_path {
            return $values
        }
        default {
            fail "$pin: an arc of type '$type' is not handled"
        }
    }
}

set file [open $work/raw.lib]
set raw [split [read $file] \n]
close $file

foreach view {late early} {
    set text {}
    set pin ""
    set type ""
    set related ""
    set table ""
    set index {}
    set index_position ""
    set capacitance ""
    set counts {}
    foreach line $raw {
        if {[regexp {^library \((\S+)\) \{$} $line]} {
            set line "library (${library}_$view) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\) \{$} $line -> pin]} {
            set type ""
            set related ""
        } elseif {[regexp {^\s*timing\(\) \{$} $line]} {
            set type ""
            set related ""
        } elseif {[regexp {^\s*related_pin : "([^"]+)";$} $line -> related]} {
        } elseif {[regexp {^\s*timing_type : (\S+);$} $line -> type]} {
            dict incr counts $type
        } elseif {[regexp {^\s*capacitance : ([-0-9.]+);$} $line -> capacitance]} {
        } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\) \{$} $line -> table]} {
            set index {}
            set index_position ""
        } elseif {[regexp {^(\s*)index_1\("([^"]*)"\);$} $line -> index_indent numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
            set index_position [llength $text]
        } elseif {[regexp {^(\s*)values\("([^"]*)"\);$} $line -> indent numbers]} {
            if {$type eq ""} {
                fail "values outside a timing group at pin $pin"
            }
            set values [split [string map {" " ""} $numbers] ,]
            foreach value $values {
                if {![string is double -strict $value]} {
                    fail "unparsed value '$value' at pin $pin"
                }
            }
            set replaced_index ""
            set line "${indent}values(\"[format_values [fold $view $pin $type $related $table $values]]\");"
            if {$replaced_index ne ""} {
                if {$index_position eq ""} {
                    fail "no index of the table at pin $pin"
                }
                lset text $index_position "${index_indent}index_1(\"[format_values $replaced_index]\");"
            }
        }
        lappend text $line
    }
    foreach needed {setup_rising hold_rising rising_edge} {
        if {![dict exists $counts $needed]} {
            fail "the raw view has no $needed arc"
        }
    }
    set file [open $work/${library}_$view.lib w]
    puts -nonewline $file [join $text \n]
    close $file
    puts "fold_views: $work/${library}_$view.lib written ([join [lmap {type count} $counts {string cat $count " " $type}] {, }])"
}

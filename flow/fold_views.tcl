# =============================================================================
# fold_views.tcl  -  Late and early Liberty views from write_timing_model's
# =============================================================================
#
# usage: tclsh fold_views.tcl WORK LIBRARY
#
# Reads WORK/raw.lib (write_timing_model on the derated delays), WORK/flat.txt
# and WORK/model.txt (flow/timing_model.tcl), and writes WORK/LIBRARY_late.lib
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
# - Clock-to-output arcs (output pins): the derated delays are those of the
#   flat session, with the constraints' output load on the driving cell and
#   the wire to the port, so the path measured in the model session is the
#   flat one at that load. write_timing_model adds to it the driving cell's
#   plain delay change from the pin's own capacitance to the top's load,
#   which would count the load twice. Each table is therefore rebuilt around
#   the constraints' load (set_load plus the pin's own capacitance, as the
#   top counts it): there it holds the measured path (late view: the
#   longest, early view: the shortest), and elsewhere it follows the driving
#   cell's slope from the raw table, derated like the rest of the arc.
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
    global mean reference derate outputs path_delays index capacitance output_load guard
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
            set side [expr {$view eq "late" ? "max" : "min"}]
            set at_load [interpolate $index $values [expr {$output_load + $capacitance}]]
            if {$view eq "late"} {
                set scale [dict get $derate cell late]
                set shift [expr {[dict get $mean $related] - [dict get $reference $related max] + $guard}]
            } else {
                set scale [dict get $derate cell early]
                set shift [expr {[dict get $mean $related] - [dict get $reference $related min] - $guard}]
            }
            set base [expr {$arrival($side) + $shift}]
            return [lmap value $values {expr {$base + $scale * ($value - $at_load)}}]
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
        } elseif {[regexp {^\s*index_1\("([^"]*)"\);$} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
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
            set line "${indent}values(\"[format_values [fold $view $pin $type $related $table $values]]\");"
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

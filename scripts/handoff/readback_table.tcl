# =============================================================================
# readback_table.tcl  -  Worst port slack, Liberty view against flat
# =============================================================================

# usage: tclsh readback_table.tcl READBACK_DIR [--only MODE CORNER]
#
# A port group's view must give setup and hold slack no better than the flat
# layout's (never optimistic) and at most 10 ps worse. A difference below the
# table's 0.01 ps counts as none.

lassign $argv readback_dir option only_mode only_corner
set modes   {func shift}
set corners {slow typical fast}
if {$option eq "--only"} {
    set modes   [list $only_mode]
    set corners [list $only_corner]
} elseif {$option ne "" || $readback_dir eq ""} {
    puts stderr "usage: tclsh readback_table.tcl READBACK_DIR \[--only MODE CORNER\]"
    exit 2
}
set pessimism_limit 10.0
set faults  {}
# Output load of each result file, as its session states it; a file without
# the line was read at the hand-off load
set loads   {}

proc read_result {path} {
    global faults loads
    set slacks {}
    dict set loads [file tail $path] hand-off
    if {![file readable $path]} {
        lappend faults "no result $path"
        return $slacks
    }
    set file [open $path]
    while {[gets $file line] >= 0} {
        switch -- [lindex $line 0] {
            mean -
            supplies -
            gate_enables_held_low {}
            output_load {
                dict set loads [file tail $path] [lindex $line 1]
            }
            ports {
                dict set slacks [lindex $line 1] ports [lindex $line 2]
            }
            slack {
                lassign $line - group check value
                if {$value ne "none" && ![string is double -strict $value]} {
                    lappend faults "[file tail $path]: unparsed line '$line'"
                }
                dict set slacks $group $check $value
            }
            unmatched -
            missing -
            ungrouped -
            empty {
                lappend faults "[file tail $path]: $line"
            }
            default {
                lappend faults "[file tail $path]: unparsed line '$line'"
            }
        }
    }
    close $file
    if {[dict size $slacks] == 0} {
        lappend faults "[file tail $path]: no port group timed"
    }
    return $slacks
}

# Difference of the view against the flat layout: + where the view is
# optimistic (marked *, a fault), - where it is pessimistic (marked ! beyond
# the limit, a fault)
proc cell {liberty flat where} {
    global faults pessimism_limit
    if {$liberty eq "none" && $flat eq "none"} {
        return [format "%9s %9s %8s " none none ""]
    }
    if {$liberty eq "none" || $flat eq "none"} {
        lappend faults "$where: timed in one view only"
        return [format "%9s %9s %8s " $liberty $flat ""]
    }
    set difference [expr {round(($liberty - $flat) * 100.0) / 100.0}]
    set mark " "
    if {$difference > 0.0} {
        set mark "*"
        lappend faults [format "%s: the view is optimistic by %.2f ps" $where $difference]
    } elseif {-$difference > $pessimism_limit} {
        set mark "!"
        lappend faults [format "%s: the view is pessimistic by %.2f ps, over %.0f ps" $where [expr {-$difference}] $pessimism_limit]
    }
    return [format "%9.2f %9.2f %+8.2f%s" $liberty $flat $difference $mark]
}

set rows {}
foreach mode $modes {
    foreach corner $corners {
        set results [dict create \
            liberty [read_result $readback_dir/liberty_${mode}_$corner.txt] \
            flat    [read_result $readback_dir/flat_${mode}_$corner.txt]]
        set pair_loads [list [dict get $loads liberty_${mode}_$corner.txt] [dict get $loads flat_${mode}_$corner.txt]]
        if {[lindex $pair_loads 0] ne [lindex $pair_loads 1]} {
            lappend faults "$mode $corner: output load [lindex $pair_loads 0] in the views, [lindex $pair_loads 1] in the layout"
        }
        set names [concat [dict keys [dict get $results liberty]] [dict keys [dict get $results flat]]]
        foreach group [lsort -unique $names] {
            set counts {}
            foreach side {liberty flat} {
                set slacks [dict get $results $side]
                lappend counts [expr {[dict exists $slacks $group ports] ? [dict get $slacks $group ports] : 0}]
            }
            if {[lindex $counts 0] != [lindex $counts 1]} {
                lappend faults "$mode $corner $group: [lindex $counts 0] ports in the views, [lindex $counts 1] in the layout"
            }
            if {$group eq "untimed"} {
                continue
            }
            set text [format "%-6s %-8s %-14s" $mode $corner $group]
            foreach check {setup hold} {
                set values {}
                foreach side {liberty flat} {
                    set slacks [dict get $results $side]
                    lappend values [expr {[dict exists $slacks $group $check] ? [dict get $slacks $group $check] : "missing"}]
                }
                if {"missing" in $values} {
                    lappend faults "$mode $corner $group: no $check slack in one view"
                    continue
                }
                append text "  " [cell {*}$values "$mode $corner $group $check"]
            }
            lappend rows $text
        }
    }
}

puts "Worst port slack in ps of the Liberty views (late for setup, early for hold)"
puts "and of the flat layout with its SPEF; diff = view - flat"
puts "(* the view is optimistic; ! the view is pessimistic by over $pessimism_limit ps)"
set other_loads [lsearch -all -inline -not -exact [lsort -unique [dict values $loads]] hand-off]
if {[llength $other_loads] > 0} {
    puts "output load in fF on every output, in place of the hand-off's: [join $other_loads {, }]"
}
puts ""
puts [format "%-6s %-8s %-14s  %9s %9s %8s  %9s %9s %8s" mode corner group \
    "setup lib" "flat" "diff" "hold lib" "flat" "diff"]
foreach row $rows {
    puts $row
}
if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "readback: $fault"
    }
    puts "readback: FAIL"
    exit 1
}
puts "readback: PASS, every view read, every port matched, and every group's slack no better than flat and at most $pessimism_limit ps worse"

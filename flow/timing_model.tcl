# =============================================================================
# timing_model.tcl  -  Liberty views of the final layout, one corner and mode
# =============================================================================
#
# Each view must give a top no better and at most 10 ps worse port slack than
# the flat layout gives under the hand-off constraints. write_timing_model
# alone does not: it sets the constraints' derates aside, so its arcs carry no
# on-chip variation, and each clock-to-output arc holds the longest path,
# which then serves hold as well. The views are therefore written in three
# sessions of one corner and mode each (with several corners loaded, a fast
# view takes slow delays):
#
# SESSION=flat   The mode's constraints as signed off. Writes the layout's
#                delays (SDF), the mean clock arrival of each clock, and the
#                arrival of each port budget's reference register, late and
#                early. The output load stays in: set after the parasitics'
#                first use, set_load drops the port nets' wires (seen on
#                fetch_valid: 5.0 fF at the driver in place of 9.3).
#
# SESSION=model  The mode's constraints without drivers, loads or derates,
#                which write_timing_model would count into the arcs or set
#                aside anyway.
#   1. The flat SDF is derated (flow/derate_sdf.py): early delays times the
#      early derate, late ones times the late derate, the macros with their
#      own factors, the wires from the ports less the top's own driver delay
#      (flow/driver_probe.tcl), every arc between the same two pins of a
#      cell given the worst of them, and read back. The timer then gives
#      each path the delays that the flat
#      sign-off gives it, and every arc that write_timing_model writes carries
#      the block's on-chip variation: a setup arc the late data delay less the
#      early clock latency, a hold arc the late clock latency less the early
#      data delay.
#   2. Each output's longest and shortest path from each clock is measured,
#      and the ports bounded by a maximum delay that ignores clock latency.
#   3. write_timing_model writes the raw view.
#
# SESSION=loads  The mode's constraints as signed off: each output's longest
#                and shortest flat path at each load of its table.
#
# flow/fold_views.tcl then writes the two views of the corner and mode from
# the raw one:
#        late   serves setup: the clock-to-output arcs hold the longest path,
#        early  serves hold:  the clock-to-output arcs hold the shortest path,
#      both with the same setup and hold arcs. What is folded into which arc,
#      and why, is written there.
#
# A top reads the late view for max and the early one for min delays
# (read_liberty -max and -min), and sets the derate of the torne_sas cell to
# 1.0, since its arcs already carry the block's derates.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] gate_enables.tcl]

# core_clk and ring_clk have no common period; every path between them is
# bounded by a maximum delay or false
suppress_message STA 1010

set session $::env(SESSION)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set kind    [dict get {slow SS typical TT fast FF} $corner]
set work    $build_dir/views/${mode}_$corner
file mkdir $work

foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kind}_nldm_*.lib*] 0]
    }
}
read_liberty $library_dir/fakeram7_128x64.lib
read_liberty $library_dir/fakeram_256x128.lib
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# The mode's constraints with the named commands left out
proc read_constraints_without {commands name} {
    global project_dir mode work
    set file [open $project_dir/constraints/$mode.sdc]
    set text [read $file]
    close $file
    foreach command $commands {
        set text [regsub -all -line "^$command .*\$" $text ""]
    }
    set path $work/$name.sdc
    set file [open $path w]
    puts $file $text
    close $file
    set ::clock_tree_built 1
    read_sdc $path
}

# In shift mode the clock gates are timed as open, as in the read-back's flat
# session (flow/gate_enables.tcl)
proc hold_gate_enables {} {
    global mode
    return [expr {$mode eq "shift" ? [hold_gate_enables_low] : 0}]
}

proc ps {seconds} {
    return [format %.5f [sta::time_sta_ui $seconds]]
}

# Longest and shortest path to each output from each clock, as the session
# holds them, one line each: WORD port clock max|min rise|fall arrival
proc write_output_arrivals {channel word} {
    foreach port [all_outputs] {
        foreach clock [all_clocks] {
            foreach {side transition} {max rise max fall min rise min fall} {
                set ends [find_timing_paths -from $clock -${transition}_to $port -path_delay $side \
                          -group_path_count 1 -unique_paths_to_endpoint]
                if {[llength $ends] == 0} {
                    continue
                }
                puts $channel [format "%s %s %s %s %s %s" $word [get_full_name $port] [get_name $clock] \
                    $side $transition [ps [[lindex $ends 0] data_arrival_time]]]
            }
        }
    }
}

if {$session eq "flat"} {
    # =========================================================================
    # Flat session: the layout's delays and the budgets' reference arrivals
    # =========================================================================
    read_constraints_without {} flat
    set held [hold_gate_enables]

    set facts [open $work/flat.txt w]
    puts $facts "gate_enables_held_low $held"
    foreach clock {core_clk ring_clk} {
        puts $facts [format "mean %s %.5f" $clock [mean_clock_arrival $clock]]
    }
    # A port delay counted from a register's clock pin starts at that pin's
    # late arrival on a longest path and at its early arrival on a shortest
    # one: in the timer's reports of signoff_7's final layout at SS, an
    # input's setup path starts at the reference pin's 444.83 ps and its hold
    # path at 386.85 ps, an output's setup requirement counts from 444.83 ps
    # and its hold requirement from 386.85 ps
    foreach key [array names ::clock_arrival::chosen] {
        lassign [split $key ,] clock
        set pin $::clock_arrival::chosen($key)
        set vertex [lindex [$pin vertices] 0]
        foreach side {max min} {
            set found [::clock_arrival::edges $vertex rise $side]
            set times {}
            dict for {edge time} $found {
                if {[lindex $edge 0] eq $clock && [lindex $edge 2] eq "rise"} {
                    lappend times $time
                }
            }
            if {[llength $times] != 1} {
                error "timing_model: no single $side arrival of $clock at [get_full_name $pin]"
            }
            puts $facts [format "reference %s %s %.5f %s" $clock $side \
                [sta::time_sta_ui [lindex $times 0]] [get_full_name $pin]]
        }
    }

    # The timer's derates, which flow/derate_sdf.py folds into the delays
    set file [open $project_dir/constraints/$mode.sdc]
    foreach line [split [read $file] \n] {
        if {![string match set_timing_derate* $line]} {
            continue
        }
        if {[regexp {^set_timing_derate -(early|late) +([0-9.]+) +-(cell|net)_delay *$} $line -> side value what]} {
            puts $facts "derate $what $side $value"
        } elseif {[regexp {^set_timing_derate -(early|late) +([0-9.]+) +-cell_delay +\[get_lib_cells \*/(\S+)\] *$} $line -> side value pattern]} {
            puts $facts "derate macro $side $value $pattern"
        } else {
            error "timing_model: unparsed derate '$line'"
        }
    }
    close $file

    write_sdf -digits 6 -no_timestamp -no_version $work/flat.sdf

    close $facts
    puts "timing_model: flat session of $mode at $corner written to $work"
    exit
}

if {$session eq "loads"} {
    # =========================================================================
    # Loads session: each output's flat paths at the loads of its tables
    # =========================================================================
    # write_timing_model makes each clock-to-output table from the driving
    # cell's delay alone, without the wire to the port, whose delay grows
    # with the load too (run handoff_3: 4.65 ps optimistic at 20 fF). The
    # flat paths are therefore measured at each load of the table, as the
    # top counts it (the port's load plus the pin's own capacitance), and at
    # the hand-off load. set_load drops a port net's wires once the
    # parasitics have been used, so the parasitics are read again after each
    # change of the loads.
    read_constraints_without {} loads
    hold_gate_enables

    set file [open $work/raw.lib]
    set text [read $file]
    close $file
    if {![regexp {lu_table_template\(template_1\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]*)"\);} \
             $text -> numbers]} {
        error "timing_model: no load template in the raw view"
    }
    set template [split [string map {" " ""} $numbers] ,]
    set file [open $project_dir/constraints/$mode.sdc]
    set constraints [read $file]
    close $file
    if {![regexp -line {^set_load ([0-9.]+) \[all_outputs\]$} $constraints -> handoff_load]} {
        error "timing_model: no set_load of all outputs in the $mode constraints"
    }
    # Each output's own capacitance in the raw view, and its loads: the
    # template's points at or above it, and the hand-off load
    set loads {}
    foreach {- name capacitance} [regexp -all -inline {pin\("([^"]+)"\) \{\s*direction : output;\s*capacitance : ([0-9.]+);} $text] {
        set points [list [expr {$capacitance + $handoff_load}]]
        foreach point $template {
            if {$point >= $capacitance} {
                lappend points $point
            }
        }
        dict set loads $name [list $capacitance [lsort -real -unique $points]]
    }
    if {[dict size $loads] == 0} {
        error "timing_model: no output pin in the raw view"
    }
    set count [tcl::mathfunc::max {*}[lmap {name entry} $loads {llength [lindex $entry 1]}]]

    set facts [open $work/loads.txt w]
    for {set step 0} {$step < $count} {incr step} {
        dict for {name entry} $loads {
            lassign $entry capacitance points
            set point [lindex $points [expr {min($step, [llength $points] - 1)}]]
            set_load -pin_load [expr {$point - $capacitance}] [get_ports $name]
        }
        read_spef $build_dir/final.spef
        foreach side {max min} {
            foreach transition {rise fall} {
                foreach end [find_timing_paths -${transition}_to [all_outputs] -path_delay $side \
                                 -group_path_count 100000 -endpoint_path_count 1] {
                    set port [get_full_name [get_property $end endpoint]]
                    if {![dict exists $loads $port]} {
                        continue
                    }
                    set points [lindex [dict get $loads $port] 1]
                    if {$step >= [llength $points]} {
                        continue
                    }
                    puts $facts [format "load %s %s %s %s %.5f %s" $port \
                        [get_name [get_property $end startpoint_clock]] $side $transition \
                        [lindex $points $step] [ps [$end data_arrival_time]]]
                }
            }
        }
    }
    close $facts
    puts "timing_model: loads session of $mode at $corner written to $work"
    exit
}

# =============================================================================
# Model session
# =============================================================================

read_constraints_without {set_driving_cell set_load set_timing_derate} model
hold_gate_enables

# The top's driver delay at each input pin, from a plain view in an empty top
# (flow/driver_probe.tcl): its pin capacitances are those of the final view
write_timing_model -library_name torne_sas_plain $work/plain.lib
exec tclsh $project_dir/scripts/handoff/top_netlist.tcl $build_dir/final.v $work/probe.v
set file [open $project_dir/constraints/$mode.sdc]
set text [read $file]
close $file
if {![regexp -line {^set_driving_cell -lib_cell (\S+) -pin (\S+) \[all_inputs\]$} $text -> driver driver_pin]} {
    error "timing_model: no driving cell of all inputs in the $mode constraints"
}
set cell_libraries {}
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        lappend cell_libraries [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kind}_nldm_*.lib*] 0]
    }
}
exec env WORK=$work CELL_LIBRARIES=$cell_libraries DRIVER=$driver DRIVER_PIN=$driver_pin \
    sta -no_init -exit $project_dir/flow/driver_probe.tcl >@ stdout 2>@ stderr

# Derates of the flat session
set derates {}
set macro_pattern ""
set file [open $work/flat.txt]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] ne "derate"} {
        continue
    }
    lassign $line - what side value pattern
    dict set derates $what $side $value
    if {$what eq "macro"} {
        if {$macro_pattern ne "" && $macro_pattern ne $pattern} {
            error "timing_model: the macro derates name different cells"
        }
        set macro_pattern $pattern
    }
}
close $file
foreach what {cell net} {
    foreach side {early late} {
        if {![dict exists $derates $what $side]} {
            error "timing_model: no $side $what derate in the $mode constraints"
        }
    }
}
set macro_arguments {}
if {$macro_pattern ne ""} {
    set macro_arguments [list --macro $macro_pattern \
        [dict get $derates macro early] [dict get $derates macro late]]
}
# Module instances, whose paths derate_sdf.py tells from leaf names
set file [open $work/modules.txt w]
foreach module [[ord::get_db_block] getModInsts] {
    puts $file [$module getHierarchicalName]
}
close $file

set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
exec $python $project_dir/flow/derate_sdf.py $work/flat.sdf $work/derated.sdf \
    --cell [dict get $derates cell early] [dict get $derates cell late] \
    --net  [dict get $derates net early]  [dict get $derates net late] \
    {*}$macro_arguments --drivers $work/drivers.txt --modules $work/modules.txt \
    >@ stdout 2>@ stderr
read_sdf $work/derated.sdf

# Every cell and wire arc must now carry a derated delay
with_output_to_variable annotation { report_annotated_delay -cell -net }
puts $annotation
foreach kind {"cell arcs" "internal net arcs"} {
    if {![regexp -line "^$kind +(\\d+) +(\\d+) +(\\d+)\$" $annotation -> total annotated missing]} {
        error "timing_model: no line '$kind' in the annotation report"
    }
    if {$missing != 0 || $total == 0} {
        error "timing_model: $missing of $total $kind not annotated from the derated delays"
    }
}

set facts [open $work/model.txt w]

# The output load of the constraints, which the derated delays hold
if {![regexp -line {^set_load ([0-9.]+) \[all_outputs\]$} $text -> load]} {
    error "timing_model: no set_load of all outputs in the $mode constraints"
}
puts $facts "output_load $load"

# Longest and shortest path to each output from each clock, as the timer
# holds them with the derated delays, no output load and no port delay
write_output_arrivals $facts output

# Ports bounded by a maximum delay that ignores clock latency (the resets):
# the flat constraint bounds the port-to-register delay and the setup time
# alone, while write_timing_model takes the capture clock's latency off the
# arc
foreach port [all_inputs] {
    foreach transition {rise fall} {
        set ends [find_timing_paths -${transition}_from $port -path_delay max -group_path_count 1]
        foreach end $ends {
            if {[$end is_path_delay]} {
                puts $facts [format "path_delay %s %s %s %s %s" [get_full_name $port] $transition \
                    [ps [$end data_arrival_time]] [ps [$end margin]] [ps [$end target_clk_delay]]]
            }
        }
    }
}
close $facts

set raw $work/raw.lib
write_timing_model -library_name torne_sas_${mode}_$corner $raw
puts "timing_model: raw view of $mode at $corner written to $raw"

# =============================================================================
# check_sdc.tcl  -  Stand-alone SDC holds only plain SDC commands
# =============================================================================

set path [lindex $argv 0]
if {$argc != 1 || ![file readable $path]} {
    puts "check_sdc: FAIL, no readable SDC '$path'"
    exit 1
}
set file [open $path]
set text [read $file]
close $file

# =============================================================================
# Interpreter with SDC commands only
# =============================================================================

# The file is evaluated in an interpreter that holds no variable and no Tcl
# command besides list, which write_sdc uses for object lists. A sourced
# file, a variable of any tool or a computed value then stops the evaluation.
set sdc_commands {
    all_clocks all_inputs all_outputs all_registers current_design
    create_clock create_generated_clock
    get_cells get_clocks get_lib_cells get_lib_pins get_nets get_pins get_ports
    group_path
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_clock_transition set_clock_uncertainty set_data_check
    set_disable_timing set_drive set_driving_cell set_false_path set_fanout_load
    set_ideal_latency set_ideal_network set_ideal_transition set_input_delay
    set_input_transition set_load set_logic_one set_logic_zero set_max_area
    set_max_capacitance set_max_delay set_max_fanout set_max_transition
    set_min_capacitance set_min_delay set_multicycle_path set_operating_conditions
    set_output_delay set_propagated_clock set_resistance set_sense
    set_timing_derate set_units set_wire_load_min_block_size set_wire_load_mode
    set_wire_load_model set_wire_load_selection_group
}

set sandbox [interp create -safe]
foreach name [$sandbox eval {info globals}] {
    $sandbox eval [list unset ::$name]
}
set spaces [$sandbox eval {namespace children ::}]
foreach name [$sandbox eval {info commands}] {
    $sandbox hide $name
}
foreach space $spaces {
    interp invokehidden $sandbox namespace delete $space
}

# =============================================================================
# Command records
# =============================================================================

set counts [dict create]
set faults {}

proc object_list {args} {
    return $args
}

proc record {command args} {
    global counts faults
    dict incr counts $command
    if {$command in {set_input_delay set_output_delay}} {
        set values {}
        for {set index 0} {$index < [llength $args]} {incr index} {
            set word [lindex $args $index]
            if {$word in {-clock -reference_pin}} {
                incr index
            } elseif {![string match -* $word]} {
                lappend values $word
            }
        }
        if {[llength $values] != 2 || ![string is double -strict [lindex $values 0]]} {
            lappend faults "$command without a numeric delay: [string range [join $args] 0 120]"
        }
        if {"-clock" ni $args} {
            lappend faults "$command without a clock: [string range [join $args] 0 120]"
        }
    }
    if {$command eq "set_units" && "-time" ni $args} {
        lappend faults "set_units names no time unit"
    }
    return [list $command $args]
}

foreach command $sdc_commands {
    interp alias $sandbox $command {} record $command
}
interp alias $sandbox list {} object_list

# =============================================================================
# Evaluation and verdict
# =============================================================================

set command ""
set number 0
foreach line [split $text \n] {
    incr number
    if {$command eq ""} {
        set first $number
    }
    append command $line \n
    if {![info complete $command]} {
        continue
    }
    if {[catch {$sandbox eval $command} message]} {
        lappend faults "line $first: $message"
    }
    set command ""
}
if {[string trim $command] ne ""} {
    lappend faults "line $first: incomplete command"
}
foreach command {set_units create_clock set_input_delay set_output_delay} {
    if {![dict exists $counts $command]} {
        lappend faults "no $command"
    }
}

if {[llength $faults] > 0} {
    foreach fault $faults {
        puts "check_sdc: $path: $fault"
    }
    puts "check_sdc: FAIL $path"
    exit 1
}
set summary {}
foreach command {create_clock set_input_delay set_output_delay set_max_delay set_false_path} {
    lappend summary "$command [expr {[dict exists $counts $command] ? [dict get $counts $command] : 0}]"
}
puts "check_sdc: PASS $path ([join $summary {, }])"

# =============================================================================
# driver_probe.tcl  -  The top's driver delay at each input pin of a view
# =============================================================================
#
# Run by sta (OpenSTA) from flow/timing_model.tcl. The hand-off constraints
# drive every input port with the same cell as the flat ones, but a top
# computes that driver's delay into the view's pin capacitance, a lumped
# load, where the flat session computes it into the routed net. This session
# reads a plain view in an empty top (scripts/handoff/top_netlist.tcl) and
# writes the driver's delay at each of its input pins, with no derate, so
# that flow/derate_sdf.py can take it from the flat wires out of each port.
#
# Environment: WORK (the corner and mode's folder, with plain.lib and
# probe.v), CELL_LIBRARIES (the corner's Liberty files), DRIVER (lib cell) and
# DRIVER_PIN.

set work $::env(WORK)
foreach library $::env(CELL_LIBRARIES) {
    read_liberty $library
}
# The plain view without its arcs and clock pins: the driver's delay depends
# on the pin's capacitance alone, and sta 3.1.0 crashes on the arrival at a
# clock pin that has clock tree arcs
set file [open $work/plain.lib]
set lines [split [read $file] \n]
close $file
set kept {}
set depth 0
foreach line $lines {
    if {$depth > 0} {
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        continue
    }
    if {[regexp {^\s*timing\(\) \{$} $line]} {
        set depth 1
        continue
    }
    if {[regexp {^\s*clock : true;$} $line]} {
        continue
    }
    lappend kept $line
}
set file [open $work/pins.lib w]
puts $file [join $kept \n]
close $file
read_liberty $work/pins.lib
read_verilog $work/probe.v
link_design torne_sas_readback

set_units -time ps -capacitance fF
set_driving_cell -lib_cell $::env(DRIVER) -pin $::env(DRIVER_PIN) [all_inputs]
# A virtual clock for the input delays
create_clock -name probe -period 1000
set_input_delay 0 -clock probe [all_inputs]

# sta 3.1.0 crashes on the arrival property before a search has run
report_checks -unconstrained -group_path_count 1 > $work/probe_path.txt

set result [open $work/drivers.txt w]
set count 0
foreach port [all_inputs] {
    set name [get_full_name $port]
    set pin [get_pins u_block/$name]
    if {[llength $pin] != 1} {
        error "driver_probe: no pin u_block/$name"
    }
    set values {}
    foreach property {arrival_max_rise arrival_max_fall arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {![string is double -strict $value]} {
            error "driver_probe: no $property at u_block/$name"
        }
        lappend values [format %.6f $value]
    }
    puts $result "driver $name $values"
    incr count
}
close $result
if {$count == 0} {
    error "driver_probe: no input port"
}
puts "driver_probe: driver delays at $count input pins written to $work/drivers.txt"

# =============================================================================
# write_sdc.tcl  -  Stand-alone constraints of one mode
# =============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]

set mode $::env(MODE)

open_stage_corners final
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

# The port budgets are taken from the register nearest the mean clock arrival
# at both corners, so the clocks are propagated first
set ::clock_tree_built 1
read_sdc $project_dir/constraints/$mode.sdc

set handoff_dir $build_dir/handoff
file mkdir $handoff_dir
set written $handoff_dir/torne_sas_$mode.sdc.written
write_sdc -no_timestamp $written

# write_sdc gives values in the session's units without naming them, so the
# units of the mode's constraints are added after current_design
set file [open $written]
set text [read $file]
close $file
file delete $written

set units "set_units -time ps -capacitance fF"
if {![regsub -line {^current_design torne_sas$} $text "&\n$units" text]} {
    error "write_sdc: no current_design line in the written constraints"
}
set file [open $handoff_dir/torne_sas_$mode.sdc.new w]
puts -nonewline $file $text
close $file

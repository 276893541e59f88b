# =============================================================================
# clock_insertion.tcl  -  Clock insertion delay on the final layout
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set kind   [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kind}_nldm_*.lib*] 0]
    }
}
read_liberty $library_dir/fakeram7_128x64.lib
read_liberty $library_dir/fakeram_256x128.lib
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

set ::clock_tree_built 1
read_sdc $project_dir/constraints/func.sdc

# =============================================================================
# Arrival at the register clock pins
# =============================================================================

# Each arrival is midway between the early and the late one with the
# constraints' derates, as for the port budgets. Macros are left out.
set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
set report_dir $build_dir/reports
file mkdir $report_dir
report_port_registers $report_dir/port_registers_$corner.txt

# Largest offset of a port register from its clock's mean
set spread {}
set counts {}
set file [open $report_dir/port_registers_$corner.txt]
while {[gets $file line] >= 0} {
    if {[lindex $line 0] eq "mean"} {
        continue
    }
    lassign $line offset clock
    dict incr counts $clock
    if {![dict exists $spread $clock] || abs($offset) > abs([dict get $spread $clock])} {
        dict set spread $clock $offset
    }
}
close $file

set out [open $report_dir/clock_insertion_$corner.txt w]
puts $out [format "%-8s %-9s %9s %8s %8s %8s %10s %12s" corner clock registers "min ps" "mean ps" "max ps" "port regs" "port offset"]
foreach clock {core_clk ring_clk} {
    if {![dict exists $latencies $clock] || ![dict exists $spread $clock]} {
        error "clock_insertion: no register or no port register on $clock"
    }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
        lappend times [expr {1e12 * [lindex [dict values $corners] 0]}]
    }
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-8s %-9s %9d %8.1f %8.1f %8.1f %10d %+12.1f" $kind $clock [llength $times] \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [dict get $counts $clock] [dict get $spread $clock]]
}
close $out

# =============================================================================
# reference_register.tcl  -  Port budgets' reference registers on a layout
# =============================================================================
#
# The constraints reference every port delay to the register whose clock
# arrival lies nearest the clock's mean at the loaded corner
# (at_mean_arrival). This probe prints, for one final layout, corner and
# mode, each clock's mean arrival and chosen register, and the worst setup
# and hold slack of three port groups: query_in (core_clk inputs),
# fetch_out (core_clk outputs) and, in func mode only, scan_in_ring
# (scan_in[15], ring_clk; in shift mode find_timing_paths returned no path
# from that port in run refprobe_1, which the read-back does time).
# With REFERENCE_CORE set to a register clock pin, the core_clk budgets are
# referenced to that pin instead, in a copy of the constraints written to
# PROBE_DIR, so that two layouts can be compared on the same reference.
#
#   env BUILD_DIR=... FLOW_HOME=... LAYOUT=<folder with final.odb, final.spef>
#       CORNER=slow|typical|fast MODE=func|shift PROBE_DIR=<folder>
#       [REFERENCE_CORE=<pin>]
#       openroad -no_init -no_splash -threads 1 -exit scripts/reference_register.tcl
#
# Output lines: 'mean CLOCK PS', 'chosen CLOCK PIN', 'group NAME max|min slack PS',
# then, in func mode, the worst setup and hold path from scan_in[15] in
# full. The probe fails when a group has no path.

source [file join [file dirname [info script]] .. flow common.tcl]

set corner $::env(CORNER)
set mode   $::env(MODE)
set kind   [dict get {slow SS typical TT fast FF} $corner]
foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kind}_nldm_*.lib*] 0]
    }
}
read_liberty $library_dir/fakeram7_128x64.lib
read_liberty $library_dir/fakeram_256x128.lib
read_db   $::env(LAYOUT)/final.odb
read_spef $::env(LAYOUT)/final.spef

set ::clock_tree_built 1
set sdc $project_dir/constraints/$mode.sdc
if {[info exists ::env(REFERENCE_CORE)] && $::env(REFERENCE_CORE) ne ""} {
    set file [open $sdc]
    set text [read $file]
    close $file
    set words "\[list -clock core_clk -reference_pin \[get_pins {$::env(REFERENCE_CORE)}\]\]"
    set count [regsub -all {\[at_mean_arrival core_clk\]} $text $words text]
    if {$count != 1} {
        error "reference_register: expected one core_clk reference in $sdc, found $count"
    }
    file mkdir $::env(PROBE_DIR)
    set sdc $::env(PROBE_DIR)/${mode}_reference.sdc
    set file [open $sdc w]
    puts -nonewline $file $text
    close $file
}
read_sdc $sdc

foreach clock {core_clk ring_clk} {
    puts [format "mean %s %.4f" $clock [mean_clock_arrival $clock]]
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "chosen [string map {, { }} $key]"
}

set groups {
    query_in     {query_data[*] query_valid} from
    fetch_out    {fetch_data[*] fetch_valid} to
}
if {$mode eq "func"} {
    lappend groups scan_in_ring {scan_in[15]} from
}
foreach {name ports direction} $groups {
    foreach delay {max min} {
        set paths [find_timing_paths -$direction [get_ports $ports] -path_delay $delay -group_path_count 1]
        if {![llength $paths]} {
            error "reference_register: no $delay path for $name"
        }
        puts [format "group %s %s slack %.3f" $name $delay [get_property [lindex $paths 0] slack]]
    }
}
if {$mode eq "func"} {
    report_checks -from [get_ports {scan_in[15]}] -path_delay max -fields {cap slew} -digits 3
    report_checks -from [get_ports {scan_in[15]}] -path_delay min -fields {cap slew} -digits 3
}

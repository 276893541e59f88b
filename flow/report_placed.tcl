# =============================================================================
# report_placed.tcl  -  Timing, size and congestion at placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 8_legal
read_functional_constraints
estimate_parasitics -placement

set reports $build_dir/reports
file mkdir $reports

# =============================================================================
# Timing at the slow corner
# =============================================================================

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
    > $reports/placed_timing.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/placed_hold.rpt

set summary [open $reports/placed_summary.txt w]
# The timer's own figures are in seconds
puts $summary [format "WNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd max]}]]
puts $summary [format "TNS %.1f ps" [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
puts $summary [format "hold WNS %.1f ps" [expr {1e12 * [sta::worst_slack_cmd min]}]]
puts $summary "Worst paths (slack ps, start, end)"
foreach path [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [format "  %7.1f  %s  ->  %s" [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# =============================================================================
# Size
# =============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells 0
set flops 0
set gates 0
set taps  0
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    switch -glob [$master getName] {
        TAPCELL* { incr taps }
        SDFH*    { incr flops; incr cells }
        ICG*     { incr gates; incr cells }
        default  { incr cells }
    }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts $summary "Cells $cells (flops $flops, clock gates $gates), taps $taps"
puts $summary [format "Cell area %.1f um2 with taps, macros %.1f um2" $cell_area $macro_area]
puts $summary [format "Core %.2f x %.2f um, utilization %.1f %% after repair" \
    [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

# =============================================================================
# Congestion
# =============================================================================

# A light global route gives the overflow that placement leaves
set_global_routing_layer_adjustment M2-M7 0.3
set_routing_layers -signal $signal_layers -clock $clock_layers
global_route -congestion_iterations 5 -allow_congestion \
    -congestion_report_file $reports/placed_congestion.rpt
close $summary

# =============================================================================
# eco_route.tcl  -  Route of the timing ECO
# =============================================================================
#
# Routes the repaired database of flow/eco.tcl again, globally and in
# detail, with the route stage's options, in a session without the routed
# wires' parasitics, as the route stage is. A database that the ECO left
# routed (nothing to repair) is kept as it is. The routed wires are then
# extracted once for the timing reports and the Vt recovery.

source [file join [file dirname [info script]] common.tcl]

open_stage_corners 12_eco_repair
set ::clock_tree_built 1
read_functional_constraints

set block   [ord::get_db_block]
set reports $build_dir/reports

# In run signoff_4 the ECO routed again in the session that had read the
# routed wires' SPEF for its repair: the global route put 23,108 of demand
# on M7 and 121,625 on M6, against 30,969 and 134,273 in the route stage,
# and setup at SS fell from +0.3 ps to -87.6 ps on the ECO's extraction.
# The same repaired database routed globally in a session of its own put
# 28,639 on M7 and 130,760 on M6.

# flow/eco.tcl removes every signal wire when it repaired anything
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}

if {$routed == 0} {
    puts "ECO route: no signal net has wires, every net routed again"
    route_globally $reports/eco_congestion.rpt
    estimate_parasitics -global_routing
    puts [format "ECO route: global route, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}]]
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route \
        -output_drc      $reports/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose         1
} else {
    puts "ECO route: $routed signal nets have wires, the routed database is kept as it is"
}
global_connect

save_stage 12_eco

# =============================================================================
# Timing after the ECO
# =============================================================================

proc read_parasitics {file} {
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_eco_check.spef
read_parasitics $build_dir/12_eco_check.spef
puts [format "ECO route: after the ECO, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/eco_setup_after.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/eco_hold_after.rpt

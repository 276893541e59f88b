# =============================================================================
# global_route.tcl  -  Global route, congestion and antenna repair
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage_corners 9_cts
set ::clock_tree_built 1
read_functional_constraints

set reports $build_dir/reports

# =============================================================================
# Global route
# =============================================================================

# Long nets left on the resistive lower layers cost up to 261 ps a net: on
# the tree of cts_1 the same routes timed -304.3 ps of setup and -129.4 ps of
# hold without these options, -22.2 ps and -22.8 ps with them (groute_4).
# The router puts the fifth of the nets with the least slack on the layers of
# least resistance.
route_globally $reports/route_congestion.rpt

# =============================================================================
# Repair on the global routes
# =============================================================================

# Routed wires of the wide control nets are far longer than the placement's
# estimate. The repairs are routed incrementally and legalized in place.
estimate_parasitics -global_routing
puts [format "Global route: before repair, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]

global_route -start_incremental
# The detailed route of signoff_5 came out with 61 slew violations in the
# timer's count on its own extraction, after a repair here with no margin,
# and its ECO took 100 buffers in 51 nets for them. Slew and capacitance are
# repaired here with a margin, so that the extracted wires keep within the
# limits and the ECO is left with little to route.
repair_design -slew_margin 20 -cap_margin 10
# Extracted detailed routes against these estimates, worst slack in ps:
#
#   run         setup GR  extracted   hold GR  extracted
#   signoff_1      0.0      +2.1        -2.6     -10.0
#   signoff_2     +0.3     +10.3        +7.0      -4.8
#   signoff_4     -7.7      +0.3        +8.0      -3.5
#
# Setup came out 2.1 to 10.0 ps better, so it needs no margin. Hold came out
# 7.4 to 11.8 ps worse, so it is repaired here with 12 ps of margin and the
# ECO is left with little to do. A margin of 15 ps took 7,606 hold buffers
# on the LVT and SLVT netlist (run groute_8), against 1,963 at 10 ps in
# signoff_4, and ended at the same hold slack after legalization.
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin 12 -max_buffer_percent 10
detailed_placement
global_route -end_incremental -congestion_report_file $reports/route_congestion_repaired.rpt

# =============================================================================
# Antennas
# =============================================================================

# The kit's technology LEF has no antenna rules, so this normally finds nothing
repair_antennas -iterations 5 -ratio_margin 10
check_antennas -report_file $reports/route_antenna.rpt

# =============================================================================
# Timing on the global routes
# =============================================================================

estimate_parasitics -global_routing
puts [format "Global route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
    [expr {1e12 * [sta::worst_slack_cmd min]}]]
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/route_hold.rpt

save_stage 10_groute

# =============================================================================
# eco.tcl  -  Timing ECO on the routed database
# =============================================================================
#
# Times the routed design on its extracted wires at SS and FF, repairs slew,
# setup and hold there, legalizes only the new and resized cells and removes
# every signal wire for flow/eco_route.tcl. With nothing to repair it keeps
# the routed database.

source [file join [file dirname [info script]] common.tcl]

open_stage_corners 11_droute
set ::clock_tree_built 1
read_functional_constraints

set block   [ord::get_db_block]
set reports $build_dir/reports

proc report_slack {label} {
    puts [format "ECO: %s, setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $label \
        [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [expr {1e12 * [sta::worst_slack_cmd min]}] [expr {1e12 * [sta::total_negative_slack_cmd min]}]]
}

# =============================================================================
# Parasitics of the routed wires
# =============================================================================

# Extraction drops the router's patches, so the routed wires are extracted
# in a session of their own (flow/extract.tcl) before this one, and after
# the ECO only once the database is saved
proc read_parasitics {file} {
    foreach corner {slow fast} {
        read_spef -corner $corner $file
    }
}

read_parasitics $build_dir/11_droute.spef
report_slack "routed"
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/eco_setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/eco_hold_before.rpt

# =============================================================================
# Repair
# =============================================================================

# Every cell as it stands, to find the new, resized and moved ones afterwards
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Slew on the extracted wires: 38 pins of the code memory's read select
# were up to 22 ps over the 320 ps limit at SS in run signoff_1
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 2 -max_buffer_percent 2

# Unchanged cells are locked while the new and resized ones are legalized
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# A buffer that repair_design put on a long wire found no site within the
# default reach of 500 sites and 100 rows with its neighbours locked
# (DPL-0036 in the first clean release run). The reach is given in um, and
# 1,500 by 300 um spans the whole core; the diamond search still takes the
# nearest free site. Should that fail too, every cell is freed and
# legalized again; the whole design is routed again afterwards.
if {[catch {detailed_placement -max_displacement {1500 300}} message]} {
    puts "ECO: legalization with the unchanged cells locked failed ($message); legalizing with every cell free"
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    set locked {}
    detailed_placement
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# New, resized and moved cells
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
}
global_route -end_incremental

# Every signal net is routed again, in a session of its own
# (flow/eco_route.tcl). Routing only the nets of the changed cells and of
# their neighbours within 1 um stopped twice in the detailed router's second
# pass on a pin of an untouched register that had been routed before
# (DRT-1231, no access point, on u_ring_config/hold_data[43] and on
# u_merge_unit/g_group[2].drain_entry[0][77], both SE pins, in the resumed
# run signoff_2); the full route of the same placement had never stopped.
if {$changed > 0} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "ECO: $changed new, resized or moved cells; the wires of $destroyed nets removed"
} else {
    puts "ECO: nothing to repair, the routed database is kept as it is"
}

save_stage 12_eco_repair

# =============================================================================
# eco.tcl  -  Timing ECO on the routed database
# =============================================================================
#
# Times the routed design on its extracted wires at SS and FF, repairs hold
# and setup there, legalizes only the new and resized cells, and routes the
# nets whose pins changed. With nothing to repair it copies the database.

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
# legalized again, and the moved ones are routed again below.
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

# The wires of every net on a new, resized or moved cell are routed again
set changed 0
set changed_cells {}
set nets {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        continue
    }
    incr changed
    dict set changed_cells $name 1
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}

# The router stopped on a pin of an untouched neighbour that a changed cell
# crowded (DRT-1231, no access point, in the first release run), so the
# nets of every cell within 1 um of a changed one are routed again too
set bucket_size 5000
set buckets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend buckets [expr {$x / $bucket_size}],[expr {$y / $bucket_size}] $inst
}
set neighbours {}
foreach name [dict keys $changed_cells] {
    set box [[$block findInst $name] getBBox]
    set x_low  [expr {[$box xMin] - 1000}]
    set x_high [expr {[$box xMax] + 1000}]
    set y_low  [expr {[$box yMin] - 1000}]
    set y_high [expr {[$box yMax] + 1000}]
    for {set bx [expr {$x_low / $bucket_size - 1}]} {$bx <= $x_high / $bucket_size} {incr bx} {
        for {set by [expr {$y_low / $bucket_size - 1}]} {$by <= $y_high / $bucket_size} {incr by} {
            if {![dict exists $buckets $bx,$by]} {
                continue
            }
            foreach other [dict get $buckets $bx,$by] {
                set other_box [$other getBBox]
                if {[$other_box xMax] >= $x_low && [$other_box xMin] <= $x_high
                    && [$other_box yMax] >= $y_low && [$other_box yMin] <= $y_high} {
                    dict set neighbours [$other getName] $other
                }
            }
        }
    }
}
dict for {name inst} $neighbours {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
        }
    }
}

dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $changed new, resized or moved cells, [dict size $neighbours] cells beside them, [dict size $nets] nets to route again"
global_route -end_incremental

if {$changed > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route \
        -output_drc      $reports/eco_drc.rpt \
        -droute_end_iter 64 \
        -verbose         1
}
global_connect

save_stage 12_eco

# =============================================================================
# Timing after the ECO
# =============================================================================

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/12_eco_check.spef
read_parasitics $build_dir/12_eco_check.spef
report_slack "after the ECO"
report_checks -path_delay max -corner slow -group_path_count 10 -digits 1 > $reports/eco_setup_after.rpt
report_checks -path_delay min -corner fast -group_path_count 10 -digits 1 > $reports/eco_hold_after.rpt

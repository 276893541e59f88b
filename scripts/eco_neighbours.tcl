# =============================================================================
# eco_neighbours.tcl  -  Cells beside the pins of an ECO's DRT-1231 stops
# =============================================================================
#
# Runs the ECO's repair and legalization on a routed database (BUILD_DIR
# holds 11_droute.odb and its SPEF; PAD 1 pads the changed cells by a site)
# and lists the cells within 2 um of the two flops on which the ECO route of
# run signoff_2 stopped, and how many changed cells abut unchanged ones.

source [file join [file dirname [info script]] .. flow common.tcl]
open_stage_corners 11_droute
set ::clock_tree_built 1
read_functional_constraints
foreach corner {slow fast} { read_spef -corner $corner $build_dir/11_droute.spef }
set block [ord::get_db_block]
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin 2 -repair_tns 100 -skip_last_gasp
repair_timing -hold -hold_margin 2 -max_buffer_percent 2
set locked {}
set free {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {![[$inst getMaster] isBlock]} {
        lappend free [sta::find_instance [$inst getName]]
    }
}
if {$::env(PAD)} { set_placement_padding -instances $free -left 1 -right 1 }
detailed_placement -max_displacement {1500 300}
foreach inst $locked { $inst setPlacementStatus PLACED }
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
        lappend changed $inst
    }
}
puts "PROBE pad $::env(PAD): [llength $changed] new, resized or moved cells"
# Cells within 2 um of each failing pin's flop, and whether they changed
foreach name [list {u_merge_unit/g_group\[2\].drain_entry\[0\]\[77\]$_DFF_P_} {u_ring_config/hold_data\[43\]$_DFF_P_}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { puts "PROBE $name not found"; continue }
    set box [$inst getBBox]
    puts [format "PROBE %s at (%.3f %.3f)-(%.3f %.3f) %s" $name [expr {[$box xMin]/1000.0}] [expr {[$box yMin]/1000.0}] [expr {[$box xMax]/1000.0}] [expr {[$box yMax]/1000.0}] [[$inst getMaster] getName]]
    foreach other [$block getInsts] {
        set ob [$other getBBox]
        if {$other eq $inst || [$ob xMax] < [$box xMin] - 2000 || [$ob xMin] > [$box xMax] + 2000 || [$ob yMax] < [$box yMin] - 2000 || [$ob yMin] > [$box yMax] + 2000} { continue }
        set state unchanged
        set oname [$other getName]
        if {![dict exists $before $oname]} { set state NEW } elseif {[dict get $before $oname] ne [list [[$other getMaster] getName] {*}[$other getLocation]]} { set state CHANGED }
        puts [format "PROBE   %-9s %-50s %-24s (%.3f %.3f)-(%.3f %.3f)" $state $oname [[$other getMaster] getName] [expr {[$ob xMin]/1000.0}] [expr {[$ob yMin]/1000.0}] [expr {[$ob xMax]/1000.0}] [expr {[$ob yMax]/1000.0}]]
    }
}
# New cells that abut an unchanged cell in their row
set abut 0
set bucket {}
foreach inst [$block getInsts] { lassign [$inst getLocation] x y; dict lappend bucket $y $inst }
foreach c $changed {
    set cb [$c getBBox]
    foreach other [dict get $bucket [lindex [$c getLocation] 1]] {
        if {$other eq $c || [lsearch -exact $changed $other] >= 0} continue
        set ob [$other getBBox]
        if {[$ob xMax] == [$cb xMin] || [$ob xMin] == [$cb xMax]} { incr abut; break }
    }
}
puts "PROBE pad $::env(PAD): $abut changed cells abut an unchanged cell"

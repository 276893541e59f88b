# =============================================================================
# patch.tcl  -  Changed cones copied into the routed start database
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
package require json

set start   $::env(ECO_START_ODB)
set output  $::env(ECO_OUTPUT)
set reports $build_dir/reports
file mkdir $reports

read_slow_libraries
read_db $start
set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set file [open $::env(ECO_CONE)]
set cone [json::json2dict [read $file]]
close $file

set names {}
foreach inst [$block getInsts] {
    dict set names [string map {\\ ""} [$inst getName]] $inst
}

proc find_instance {name} {
    global names
    if {![dict exists $names $name]} {
        error "patch: $name is not in the start database"
    }
    return [dict get $names $name]
}

# Start placement, for the check that no start cell moved
set start_cells {}
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# =============================================================================
# Fillers
# =============================================================================

set fillers 0
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        incr fillers
    }
}
remove_fillers
puts "patch: $fillers fillers removed"

# =============================================================================
# Nets of the cone
# =============================================================================

set touched {}
set nets {}
set added {}
set ties 0

proc tie_net {value} {
    global block db ties added
    incr ties
    set cell [expr {$value eq "1" ? "TIEHIxp5_ASAP7_75t_L" : "TIELOxp5_ASAP7_75t_L"}]
    set pin  [expr {$value eq "1" ? "H" : "L"}]
    set inst [odb::dbInst_create $block [$db findMaster $cell] eco1_tie_$ties]
    set net  [odb::dbNet_create $block eco1_tie_${ties}_net]
    [$inst findITerm $pin] connect $net
    lappend added $inst
    return $net
}

dict for {key leaf} [dict get $cone leaves] {
    if {[dict exists $leaf constant]} {
        set net [tie_net [dict get $leaf constant]]
    } elseif {[dict exists $leaf port]} {
        set bterm [$block findBTerm [dict get $leaf port]]
        if {$bterm eq "NULL"} {
            error "patch: port [dict get $leaf port] is not in the start database"
        }
        set net [$bterm getNet]
    } else {
        set inst  [find_instance [dict get $leaf instance]]
        set iterm [$inst findITerm [dict get $leaf pin]]
        set net   [$iterm getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block eco1_leaf_$key]
            $iterm connect $net
        }
    }
    dict set nets $key $net
    dict set touched [$net getName] 1
}

foreach cell [dict get $cone cells] {
    foreach {pin key} [dict get $cell pins] {
        if {![dict exists $nets $key]} {
            set net [odb::dbNet_create $block eco1_net_$key]
            dict set nets $key $net
            dict set touched [$net getName] 1
        }
    }
}

# =============================================================================
# Cells of the cone
# =============================================================================

set index 0
foreach cell [dict get $cone cells] {
    set master [$db findMaster [dict get $cell type]]
    if {$master eq "NULL"} {
        error "patch: no master [dict get $cell type]"
    }
    set inst [odb::dbInst_create $block $master eco1_cell_[incr index]]
    foreach {pin key} [dict get $cell pins] {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "patch: [dict get $cell type] has no pin $pin"
        }
        $iterm connect [dict get $nets $key]
    }
    lappend added $inst
}

# =============================================================================
# Register inputs and dead gates
# =============================================================================

proc loads {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr count
        }
    }
    return $count
}

proc removable {inst} {
    set master [$inst getMaster]
    return [expr {![$master isBlock] && ![$master isSequential]
        && ![regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER)} [$master getName]]}]
}

set removed {}
set removed_nets {}
foreach register [dict get $cone registers] {
    set inst  [find_instance [dict get $register name]]
    set iterm [$inst findITerm D]
    set old   [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $nets [dict get $register net]]
    dict set touched [$old getName] 1
    puts "patch: [dict get $register name]/D moved from [$old getName] to the new cone"

    # Gates whose outputs no longer reach a load
    set queue [list $old]
    while {[llength $queue] > 0} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[loads $net] > 0 || [$net isSpecial]} {
            continue
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![removable $driver]} {
            if {$driver eq ""} {
                dict unset touched [$net getName]
                lappend removed_nets [$net getName]
                odb::dbNet_destroy $net
            }
            continue
        }
        dict unset touched [$net getName]
        set inputs {}
        foreach pin [$driver getITerms] {
            set input [$pin getNet]
            if {$input ne "NULL" && ![$pin isOutputSignal] && [$input getSigType] ni {POWER GROUND}} {
                lappend inputs $input
            }
        }
        lappend removed [list [$driver getName] [[$driver getMaster] getName] {*}[$driver getLocation]]
        lappend removed_nets [$net getName]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        foreach input $inputs {
            dict set touched [$input getName] 1
            lappend queue $input
        }
    }
}

# =============================================================================
# Nets to route
# =============================================================================

set out [open $::env(ECO_CHANGED_NETS) w]
set rerouted 0
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
    puts $out $name
}
close $out

# Nets that went with the dead gates, for the comparison of wires
set out [open [file rootname $::env(ECO_CHANGED_NETS)].removed w]
puts $out [join [lsort $removed_nets] "\n"]
close $out

# =============================================================================
# Placement of the new cells
# =============================================================================

# Each new cell starts at the centre of the placed cells it connects to,
# from the leaves up, and is legalized with every start cell locked
set placed {}
foreach inst $added {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && ([dict exists $start_cells [$neighbour getName]] || [dict exists $placed [$neighbour getName]])} {
                lassign [$neighbour getLocation] nx ny
                incr x $nx
                incr y $ny
                incr count
            }
        }
    }
    if {$count == 0} {
        error "patch: [$inst getName] connects to no placed cell"
    }
    $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
}

foreach inst [$block getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
    }
}

# Sites under many held M2 and M3 wires are blocked while the new cells are
# legalized: cells placed into the holes of the old cone, among the register
# outputs that the cone reads, left the route of the changed nets with
# shorts against held wires that no pass removed
set xs [lmap inst $added {lindex [$inst getLocation] 0}]
set ys [lmap inst $added {lindex [$inst getLocation] 1}]
set margin [expr {30 * $dbu}]
set window [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                 [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
write_db $build_dir/patch_wires.odb
exec openroad -no_init -no_splash -python -exit [file join [file dirname [info script]] congestion_map.py] \
    $build_dir/patch_wires.odb $window $reports/patch_blockages.txt >@ stdout 2>@ stderr
file delete $build_dir/patch_wires.odb
set blockages {}
set file [open $reports/patch_blockages.txt]
foreach line [split [string trim [read $file]] "\n"] {
    lappend blockages [odb::dbBlockage_create $block {*}$line]
}
close $file

set new_cells [lmap inst $added {sta::find_instance [$inst getName]}]
set_placement_padding -instances $new_cells -left 1 -right 1
detailed_placement -max_displacement {30 30}
set_placement_padding -instances $new_cells -left 0 -right 0
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
puts "patch: [llength $blockages] blockages over crowded sites during legalization"
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]} {
        $inst setPlacementStatus [lindex [dict get $start_cells $name] 4]
    }
}
check_placement -verbose

set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name]
        && [lrange [dict get $start_cells $name] 0 3] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        puts "patch: start cell $name moved"
        incr moved
    }
}
if {$moved > 0} {
    error "patch: $moved start cells moved"
}

set out [open $reports/patch.txt w]
puts $out "fillers removed: $fillers"
puts $out "cells added: [llength $added]"
foreach inst $added {
    puts $out [format "  added %-24s %-28s %s" [$inst getName] [[$inst getMaster] getName] [$inst getLocation]]
}
puts $out "cells removed: [llength $removed]"
foreach entry $removed {
    puts $out [format "  removed %-48s %-28s %s %s" {*}$entry]
}
puts $out "nets to route: [dict size $touched], $rerouted of them had wires"
close $out
puts "patch: [llength $added] cells added, [llength $removed] removed, [dict size $touched] nets to route ($rerouted had wires)"

write_db $output
write_def [file rootname $output].def

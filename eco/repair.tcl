# =============================================================================
# repair.tcl  -  Timing repair round of the functional ECO
# =============================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

set input   $::env(ECO_INPUT)
set output  $::env(ECO_OUTPUT)
set round   $::env(ECO_ROUND)
set reports $build_dir/reports

open_stage_corners $input
set ::clock_tree_built 1
read_functional_constraints
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$input.spef
}

set block [ord::get_db_block]

proc setup_wns {} { return [expr {1e12 * [sta::worst_slack_cmd max]}] }
proc hold_wns  {} { return [expr {1e12 * [sta::worst_slack_cmd min]}] }

proc report_state {label} {
    global round
    puts [format "ECO repair %d: %s, setup WNS %.2f ps, TNS %.2f ps, hold WNS %.2f ps, TNS %.2f ps, slew violations %d, capacitance violations %d" \
        $round $label [setup_wns] [expr {1e12 * [sta::total_negative_slack_cmd max]}] \
        [hold_wns] [expr {1e12 * [sta::total_negative_slack_cmd min]}] \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc clean {} {
    return [expr {[setup_wns] >= 0 && [hold_wns] >= 0
        && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
}

report_state "extracted wires of $input"
report_checks -path_delay max -corner slow -group_path_count 5 -digits 2 > $reports/repair_${round}_setup_before.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 2 > $reports/repair_${round}_hold_before.rpt

set nets_file [open $::env(ECO_CHANGED_NETS) w]
if {[clean]} {
    puts "ECO repair $round: nothing to repair"
    close $nets_file
    save_stage $output
    exit
}

# =============================================================================
# Flavour swaps
# =============================================================================

# Logic cells with a twin of another flavour; flops, clock gates and the
# clock tree stay as they are
proc is_candidate {inst} {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential]
        || [regexp {^(SDF|DFF|DHL|DLL|ICG|TAPCELL|FILLER|TIE)} [$master getName]]} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            return 0
        }
    }
    return 1
}

proc twin {inst flavour} {
    set name [[$inst getMaster] getName]
    return [[ord::get_db] findMaster [regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavour"]]
}

proc flavour {inst} {
    regexp {_ASAP7_75t_(L|SL|R)$} [[$inst getMaster] getName] -> vt
    return $vt
}

# Worst setup slack at a cell's outputs, in ps
proc output_slack {inst} {
    set worst 1e9
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$slack ne "" && $slack ne "INF"} {
            set worst [expr {min($worst, 1e12 * [sta::time_ui_sta $slack])}]
        }
    }
    return $worst
}

proc path_cells {kind} {
    set cells {}
    set paths [find_timing_paths -path_delay $kind -group_path_count 100 -endpoint_path_count 1 \
        -slack_max 0 -sort_by_slack]
    foreach path_end $paths {
        foreach pin [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst ne "NULL" && $inst ne "" && [is_candidate $inst]} {
                dict set cells [$inst getName] $inst
            }
        }
    }
    return [dict values $cells]
}

set resized {}
set setup_floor [expr {min([setup_wns], 0.0)}]
set hold_floor  [expr {min([hold_wns], 0.0)}]

# Hold: cells on failing paths go one flavour slower where their setup slack
# is at least 30 ps; a swap that breaks either floor goes back
foreach step {1 2} {
    foreach inst [path_cells min] {
        set next [dict get {SL L L R R ""} [flavour $inst]]
        if {$next eq "" || [output_slack $inst] < 30.0} {
            continue
        }
        set before [$inst getMaster]
        $inst swapMaster [twin $inst $next]
        if {[setup_wns] < $setup_floor || [hold_wns] < $hold_floor} {
            $inst swapMaster $before
        } else {
            dict set resized [$inst getName] 1
            set hold_floor [expr {min([hold_wns], 0.0)}]
        }
    }
}
report_state "after slower flavours on hold paths"

# Setup: cells on failing paths go one flavour faster
foreach step {1 2} {
    foreach inst [path_cells max] {
        set next [dict get {R L L SL SL ""} [flavour $inst]]
        if {$next eq ""} {
            continue
        }
        set before [$inst getMaster]
        $inst swapMaster [twin $inst $next]
        if {[setup_wns] < $setup_floor || [hold_wns] < $hold_floor} {
            $inst swapMaster $before
        } else {
            dict set resized [$inst getName] 1
            set setup_floor [expr {min([setup_wns], 0.0)}]
        }
    }
}
report_state "after faster flavours on setup paths"
puts "ECO repair $round: [dict size $resized] cells changed flavour"

# =============================================================================
# Buffers where swaps were not enough
# =============================================================================

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

set nets_before {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}

if {![clean]} {
    global_route -start_incremental
    repair_design -slew_margin 10 -match_cell_footprint
    repair_timing -setup -setup_margin 1 -skip_last_gasp -match_cell_footprint
    repair_timing -hold -hold_margin 1 -max_buffer_percent 1 -match_cell_footprint
    report_state "after buffers"

    # New cells are legalized with every other cell locked
    set locked {}
    set free {}
    foreach inst [$block getInsts] {
        if {[dict exists $cells_before [$inst getName]]} {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        } elseif {![[$inst getMaster] isBlock]} {
            lappend free [sta::find_instance [$inst getName]]
        }
    }
    if {[llength $free] > 0} {
        set_placement_padding -instances $free -left 1 -right 1
        detailed_placement -max_displacement {40 10}
        set_placement_padding -instances $free -left 0 -right 0
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental -congestion_report_file $reports/repair_${round}_congestion.rpt
}

# =============================================================================
# Nets to route
# =============================================================================

set moved 0
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr changed
        continue
    }
    lassign [dict get $cells_before $name] master x y
    if {[list $x $y] ne [$inst getLocation]} {
        incr moved
    }
    if {$master ne [[$inst getMaster] getName]} {
        dict set resized $name 1
    }
}
if {$moved > 0} {
    error "ECO repair $round: $moved placed cells moved"
}

set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
        continue
    }
    set name [$net getName]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        puts $nets_file $name
        incr rerouted
    }
}
close $nets_file
report_state "end of round"
puts [format "ECO repair %d: %d cells added, %d changed flavour or size, %d nets to route" \
    $round $changed [dict size $resized] $rerouted]
save_stage $output

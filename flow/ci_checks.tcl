# =============================================================================
# ci_checks.tcl  -  Constraint, macro and supply checks on the placed design
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 8_legal
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_mode_constraints $mode

set reports  $build_dir/reports
set failures {}

# =============================================================================
# Constraints
# =============================================================================

check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
    -loops -generated_clocks > $reports/check_setup_$mode.rpt
if {[file size $reports/check_setup_$mode.rpt] > 0} {
    lappend failures "check_setup reports problems in $mode (reports/check_setup_$mode.rpt)"
}

report_check_types -max_slew -max_capacitance -max_fanout -violators \
    > $reports/check_types_$mode.rpt

# =============================================================================
# Macros
# =============================================================================

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend failures "macro [$inst getName] leaves the core"
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend failures "macro [$inst getName] is not fixed"
        }
    }
}
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
            [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [$first getName] and [$second getName] overlap"
        }
    }
}

if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

# =============================================================================
# Supplies
# =============================================================================

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open
        }
    }
}
if {$open > 0} {
    lappend failures "$open supply pins are not connected"
}

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

# =============================================================================
# Verdict
# =============================================================================

foreach failure $failures {
    puts "CI-FLOW FAIL: $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "CI-FLOW PASS: $mode constraints, macros and supplies"

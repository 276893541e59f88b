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

check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks \
    > $reports/check_setup_$mode.rpt
if {[file size $reports/check_setup_$mode.rpt] > 0} {
    lappend failures "check_setup reports problems in $mode (reports/check_setup_$mode.rpt)"
}

# OpenSTA counts an endpoint reached only from an unclocked port as
# unconstrained, even where set_max_delay bounds it (the reset ports). Those
# pass if every path to them has that bound. In shift mode scan_en holds every
# clock gate open, and OpenSTA then passes no edge through the gate, so the
# registers behind a gate (and a scan output that one drives) are untimed
# here; sign-off times them.
proc behind_gate {inst} {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        return 0
    }
    set net [$clock getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {![string match BUF* $master] && ![string match INV* $master]} {
            return 0
        }
        set net [[$driver findITerm A] getNet]
    }
    return 0
}

# The register behind an endpoint: its own, or the one driving a port through buffers
proc endpoint_register {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        return [sta::sta_to_db_inst [[get_pins $name] instance]]
    }
    set net [$bterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# The register that drives a pin through buffers, as a scan input is driven
proc launching_register {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

check_setup -verbose -unconstrained_endpoints > $reports/unconstrained_$mode.rpt
set unconstrained {}
set bounded 0
set gated 0
set file [open $reports/unconstrained_$mode.rpt]
foreach line [split [read $file] \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set register [endpoint_register $name]
    if {$mode eq "shift" && $register ne "" && $register ne "NULL" && [behind_gate $register]} {
        incr gated
        continue
    }
    if {$mode eq "shift" && [string match */SI $name]} {
        set source [launching_register [$register findITerm SI]]
        if {$source ne "" && [behind_gate $source]} {
            incr gated
            continue
        }
    }
    set endpoint [get_pins -quiet $name]
    if {$endpoint eq ""} {
        set endpoint [get_ports $name]
    }
    set paths [find_timing_paths -to $endpoint -path_delay max -unconstrained]
    set bound [expr {[llength $paths] > 0}]
    foreach path $paths {
        if {[get_property $path slack] eq "INF" || [get_property $path slack] > 1e20} {
            set bound 0
        }
    }
    if {$bound} {
        incr bounded
    } else {
        lappend unconstrained $name
    }
}
close $file
puts "CI-FLOW: $bounded endpoints bounded only by set_max_delay in $mode"
puts "CI-FLOW: $gated endpoints behind clock gates held open in $mode"
if {[llength $unconstrained] > 0} {
    lappend failures "[llength $unconstrained] unconstrained endpoints in $mode, such as [lrange $unconstrained 0 4]"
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

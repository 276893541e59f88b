# =============================================================================
# expect.tcl  -  Values of the folded views of the cut, worked out by hand
# =============================================================================
#
# From raw.lib, flat.txt, model.txt and loads.txt of this folder: mean
# core_clk 415.83961, late reference 444.82820 (+28.98859), early reference
# 386.85141 (-28.98820), guard 0.05 ps.
#   stream_valid setup: raw -180.78792 / -177.33664 + 28.98859 + 0.05
#   stream_valid hold:  raw  267.14349 /  272.41455 + 28.98820 + 0.05
#   core_rst_n setup:   42.88600 + 15.19604 + 0.05, 45.13661 + 21.93455 + 0.05
#   fetch_valid late cell_rise, at the hand-off load 9.3275 fF (5 + 4.3275):
#     842.64612 - 28.98859 + 0.05; at 23.04 fF that plus 923.30616 - 872.65862
#   fetch_valid early cell_rise at 9.3275 fF: 493.40610 + 28.98820 - 0.05;
#     at 23.04 fF that plus 566.33332 - 520.56032

lassign $argv work

proc read_view {path} {
    set found {}
    set file [open $path]
    set pin ""; set type ""; set table ""; set index {}
    while {[gets $file line] >= 0} {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set type ""
        } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((scalar|template_\d+)\) \{} $line -> table]} {
            set index {}
        } elseif {[regexp {index_1\("([^"]*)"\)} $line -> numbers]} {
            set index [split [string map {" " ""} $numbers] ,]
        } elseif {[regexp {values\("([^"]*)"\)} $line -> numbers]} {
            dict set found $pin $type $table [list $index [split [string map {" " ""} $numbers] ,]]
        }
    }
    close $file
    return $found
}

set faults 0
proc expect {what got want} {
    global faults
    if {abs($got - $want) > 0.00002} {
        puts "expect: $what is $got, worked out $want"
        incr faults
    }
}

proc at {entry load} {
    lassign $entry index values
    set position [lsearch -real $index $load]
    if {$position < 0} {
        puts "expect: no load $load in the index $index"
        return 1e9
    }
    return [lindex $values $position]
}

set late  [read_view $work/torne_sas_func_slow_late.lib]
set early [read_view $work/torne_sas_func_slow_early.lib]
foreach {name view} [list late $late early $early] {
    set setup [dict get $view stream_valid setup_rising]
    expect "$name stream_valid setup rise" [lindex [dict get $setup rise_constraint] 1 0] [expr {-180.78792 + 28.98859 + 0.05}]
    expect "$name stream_valid setup fall" [lindex [dict get $setup fall_constraint] 1 0] [expr {-177.33664 + 28.98859 + 0.05}]
    set hold [dict get $view stream_valid hold_rising]
    expect "$name stream_valid hold rise" [lindex [dict get $hold rise_constraint] 1 0] [expr {267.14349 + 28.98820 + 0.05}]
    expect "$name stream_valid hold fall" [lindex [dict get $hold fall_constraint] 1 0] [expr {272.41455 + 28.98820 + 0.05}]
    set reset [dict get $view core_rst_n setup_rising]
    expect "$name core_rst_n setup rise" [lindex [dict get $reset rise_constraint] 1 0] [expr {42.88600 + 15.19604 + 0.05}]
    expect "$name core_rst_n setup fall" [lindex [dict get $reset fall_constraint] 1 0] [expr {45.13661 + 21.93455 + 0.05}]
}
set handoff [expr {842.64612 - 28.98859 + 0.05}]
set rise [dict get $late fetch_valid rising_edge cell_rise]
expect "late fetch_valid cell_rise at 9.3275 fF" [at $rise 9.32750] $handoff
expect "late fetch_valid cell_rise at 23.04 fF" [at $rise 23.04000] [expr {$handoff + 923.30616 - 872.65862}]
set handoff [expr {493.40610 + 28.98820 - 0.05}]
set rise [dict get $early fetch_valid rising_edge cell_rise]
expect "early fetch_valid cell_rise at 9.3275 fF" [at $rise 9.32750] $handoff
expect "early fetch_valid cell_rise at 23.04 fF" [at $rise 23.04000] [expr {$handoff + 566.33332 - 520.56032}]
exit [expr {$faults > 0}]

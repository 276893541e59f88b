# =============================================================================
# readback.tcl  -  Port timing of the hand-off views against the flat layout
# =============================================================================

source [file join [file dirname [info script]] .. .. flow common.tcl]
source [file join [file dirname [info script]] .. .. flow gate_enables.tcl]

set session $::env(SESSION)
set corner  $::env(CORNER)
set mode    $::env(MODE)
set kind    [dict get {slow SS typical TT fast FF} $corner]
set handoff_dir  $build_dir/handoff
set readback_dir $build_dir/reports/readback
if {[info exists ::env(READBACK_DIR)] && $::env(READBACK_DIR) ne ""} {
    set readback_dir [file normalize $::env(READBACK_DIR)]
}
file mkdir $readback_dir

# READBACK_LOAD (fF), when set, replaces the load on every output in both
# sessions: in a copy of the mode's constraints (flat) and in the hand-off
# SDC as read (views). Unset, both sessions keep the hand-off load.
set output_load ""
if {[info exists ::env(READBACK_LOAD)] && $::env(READBACK_LOAD) ne ""} {
    set output_load $::env(READBACK_LOAD)
    if {![string is double -strict $output_load] || $output_load <= 0} {
        error "readback: READBACK_LOAD must be a load in fF above 0, not '$output_load'"
    }
}
set result [open $readback_dir/${session}_${mode}_$corner.txt w]

# =============================================================================
# Port groups
# =============================================================================

# Every port bit falls in exactly one group, the clocks and the static scan
# controls in the untimed one. A name with an index is matched exactly.
set core_scan_in  [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {string cat "scan_in\[" $chain "\]"}]
set core_scan_out [lmap chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {string cat "scan_out\[" $chain "\]"}]
set groups [list \
    query_in       {query_data* query_valid} \
    query_out      {query_ready} \
    stream_in      {stream_data* stream_valid} \
    stream_out     {stream_ready} \
    credit_in      {fetch_credit*} \
    fetch_out      {fetch_data* fetch_valid} \
    ring_in        {ring_in_*} \
    ring_out       {ring_out_*} \
    scan_in_core   $core_scan_in \
    scan_out_core  $core_scan_out \
    scan_in_ring   {scan_in[15]} \
    scan_out_ring  {scan_out[15]} \
    reset_in       {core_rst_n ring_rst_n} \
    untimed        {core_clk ring_clk scan_en scan_mode}]

proc group_of {port} {
    global groups
    set found {}
    dict for {group patterns} $groups {
        foreach pattern $patterns {
            if {$pattern eq $port || (![string match {*\[*} $pattern] && [string match $pattern $port])} {
                lappend found $group
                break
            }
        }
    }
    return $found
}

# =============================================================================
# Libraries of the corner
# =============================================================================

foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [lindex [glob $library_dir/asap7sc7p5t_${group}_${vt}_${kind}_nldm_*.lib*] 0]
    }
}

# =============================================================================
# Design of the session
# =============================================================================

set lef_dir $platform_dir/lef
if {$session eq "flat"} {
    read_liberty $library_dir/fakeram7_128x64.lib
    read_liberty $library_dir/fakeram_256x128.lib
    read_db $build_dir/final.odb
    read_spef $build_dir/final.spef
    set ::clock_tree_built 1
    set sdc $project_dir/constraints/$mode.sdc
    if {$output_load ne ""} {
        set file [open $sdc]
        set text [read $file]
        close $file
        set count [regsub -all -line {^set_load \S+ \[all_outputs\]$} $text "set_load $output_load \[all_outputs\]" text]
        if {$count != 1} {
            error "readback: expected one 'set_load ... \[all_outputs\]' in $sdc, found $count"
        }
        set sdc $readback_dir/flat_${mode}_$corner.sdc
        set file [open $sdc w]
        puts -nonewline $file $text
        close $file
    }
    read_sdc $sdc
    puts $result "output_load [expr {$output_load eq "" ? "hand-off" : $output_load}]"

    # In shift mode scan_en holds every clock gate's test enable at 1, and
    # OpenSTA then passes no edge through the gate, so the registers behind
    # it are untimed and the ring chain's scan_in[15] reached no timed
    # endpoint (run handoff_1). The gates' SE pins are held at 0 here instead:
    # with the enable left free, the clock passes through the gate's
    # CLK-to-GCLK arc, as it does through a gate held open, and the data
    # paths behind it are timed. On signoff_6's detailed route this gave
    # scan_in[15] a setup slack of 4,714 ps at SS, against none before.
    if {$mode eq "shift"} {
        puts $result "gate_enables_held_low [hold_gate_enables_low]"
    }

    # Budgets are counted from the mean clock arrival at the registers
    foreach clock {core_clk ring_clk} {
        puts $result [format "mean %s %.2f" $clock [mean_clock_arrival $clock]]
    }
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} {
            lappend ports [$bterm getName]
        }
    }
} else {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    read_lef $handoff_dir/torne_sas.lef
    # The mode's late view serves the longest paths (setup), its early view
    # the shortest ones (hold)
    set view torne_sas_${mode}_$corner
    read_liberty -max $handoff_dir/${view}_late.lib
    read_liberty -min $handoff_dir/${view}_early.lib
    read_verilog $readback_dir/torne_sas_readback.v
    link_design torne_sas_readback

    # Pins of each view of the block: the LEF abstract, the Liberty view as
    # read, and the top's ports, which are those of the final netlist
    set master [[ord::get_db] findMaster torne_sas]
    if {$master eq "NULL"} {
        error "readback: the LEF abstract holds no torne_sas"
    }
    set supplies {}
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend supplies [$mterm getName]
        } else {
            lappend lef_pins [$mterm getName]
        }
    }
    set liberty_names {}
    foreach pin [get_lib_pins ${view}_late/torne_sas/*] {
        lappend liberty_names [get_name $pin]
    }
    if {[llength $liberty_names] == 0} {
        error "readback: the Liberty view holds no pin of torne_sas"
    }

    # A bus is listed with its bits, which are the pins compared
    set liberty_pins {}
    foreach name $liberty_names {
        if {$name ni $supplies && [lsearch -glob $liberty_names "$name\\\[*"] < 0} {
            lappend liberty_pins $name
        }
    }
    set ports {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend ports [$bterm getName]
    }
    foreach {view pins} [list lef $lef_pins liberty $liberty_pins] {
        foreach pin $pins {
            if {$pin ni $ports} {
                puts $result "unmatched $view $pin"
            }
        }
        foreach port $ports {
            if {$port ni $pins} {
                puts $result "missing $view $port"
            }
        }
    }
    puts $result "supplies $supplies"

    # The mode's constraints as handed off, with every command on the
    # block's inside left out. A port delay counted from a register's clock
    # pin is counted here from the block's clock pin, so the mean arrival of
    # that clock at this corner, read in the flat session, is added to input
    # delays and taken from output delays.
    set means {}
    set flat [open $readback_dir/flat_${mode}_$corner.txt]
    while {[gets $flat line] >= 0} {
        if {[lindex $line 0] eq "mean"} {
            dict set means [lindex $line 1] [lindex $line 2]
        }
    }
    close $flat
    set file [open $handoff_dir/torne_sas_$mode.sdc]
    set text [read $file]
    close $file
    set command ""
    set constraints ""
    set loads 0
    foreach line [split $text \n] {
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set command [regsub -all {\\\n\s*} $command " "]
        if {[regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{?(\w+)\}?\](.*) -reference_pin \[get_pins \{[^\}]*\}\](.*)$} \
                 [string trim $command] -> direction delay clock middle rest]} {
            if {![dict exists $means $clock]} {
                error "readback: no mean arrival of $clock from the flat session"
            }
            set mean [dict get $means $clock]
            set delay [expr {$direction eq "input" ? $delay + $mean : $delay - $mean}]
            set command [format "set_%s_delay %.4f -clock %s%s%s\n" $direction $delay $clock $middle $rest]
        } elseif {[regexp {^current_design|get_cells|get_pins|get_nets|get_lib_cells|reference_pin} $command]} {
            set command ""
        } elseif {$output_load ne "" && [regexp {^set_load -pin_load \S+ (.*)$} [string trim $command] -> rest]} {
            set command "set_load -pin_load $output_load $rest\n"
            incr loads
        }
        append constraints $command
        set command ""
    }
    if {$output_load ne "" && $loads == 0} {
        error "readback: no set_load -pin_load in $handoff_dir/torne_sas_$mode.sdc to replace"
    }
    puts $result "output_load [expr {$output_load eq "" ? "hand-off" : "$output_load on $loads ports"}]"
    set file [open $readback_dir/liberty_${mode}_$corner.sdc w]
    puts -nonewline $file $constraints
    close $file
    read_sdc $readback_dir/liberty_${mode}_$corner.sdc

    # The views' arcs carry the block's own derates, so the top's derate
    # stays off the block's cell (integration notes, section 2)
    set blocks [get_lib_cells */torne_sas]
    if {[llength $blocks] != 2} {
        error "readback: [llength $blocks] Liberty cells torne_sas, not a late and an early one"
    }
    set_timing_derate -early 1.0 -cell_delay $blocks
    set_timing_derate -late  1.0 -cell_delay $blocks
}

# =============================================================================
# Worst slack of each port group
# =============================================================================

set members {}
foreach port $ports {
    set found [group_of $port]
    if {[llength $found] != 1} {
        puts $result "ungrouped $port $found"
        continue
    }
    dict lappend members [lindex $found 0] $port
}

dict for {group patterns} $groups {
    if {![dict exists $members $group]} {
        puts $result "empty $group"
        continue
    }
    puts $result "ports $group [llength [dict get $members $group]]"
    if {$group eq "untimed"} {
        continue
    }
    set objects [get_ports [dict get $members $group]]
    set direction [get_property [lindex $objects 0] direction]
    foreach {check delay} {setup max hold min} {
        if {$direction eq "input"} {
            set ends [find_timing_paths -from $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
        } else {
            set ends [find_timing_paths -to $objects -path_delay $delay -group_path_count 1 -sort_by_slack]
        }
        set worst ""
        set where ""
        foreach end $ends {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set where [get_full_name [get_property $end endpoint]]
            }
        }
        if {$worst eq ""} {
            puts $result "slack $group $check none"
        } else {
            puts $result [format "slack %s %s %.2f %s" $group $check $worst $where]
        }
    }
}
close $result
puts "readback: $session $mode $corner written to $readback_dir"

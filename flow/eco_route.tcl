# =============================================================================
# eco_route.tcl  -  Detailed route of an ECO round, one attempt a session
# =============================================================================
#
# The router can stop on a pin of an untouched cell whose old wire enters a
# worker while every access point of the pin lies outside it (DRT-1231). In
# signoff_2 and signoff_5 it did so on the SE and SI pins of untouched scan
# flops, in passes after the first. In signoff_5 the retries ran in the
# session that had stopped, and each began with more violations than the one
# before (2,222, 3,191, 4,142 in the first pass). Each attempt therefore runs
# in a session of its own on a saved database:
#
#   1. eco.tcl routes once after the repair;
#   2. on a stop, the nets of every cell named in the stop lose their
#      wires, the database is saved as <stage>_retry and this script routes
#      it again in a new session;
#   3. after a second stop every signal wire is removed and the block is
#      routed once more along the guides of the route stage and the ECO, so
#      that no pass starts from an old wire.
#
# In signoff_6 the first attempt stopped after 45 minutes with only two
# changed cells and four nets to route, so the stops do not come from the
# changes, and an attempt on old wires takes about as long as a route along
# the guides. A third stop fails the stage. Sourced by eco.tcl, the file
# only defines eco_route_attempt; run alone (ECO_OUTPUT, ECO_ROUND, ECO_ATTEMPT, ECO_LOG),
# it opens <ECO_OUTPUT>_retry and makes the given attempt.

proc eco_stop_pins {log_file} {
    set pins {}
    if {[file exists $log_file]} {
        set log [open $log_file]
        foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]] {
            lappend pins $pin
        }
        close $log
    }
    return [lsort -unique $pins]
}

# Routes the database in memory; writes <output> when the route ends, or
# <output>_retry, prepared for the next attempt, when it stops on DRT-1231
proc eco_route_attempt {round output attempt log_file} {
    global signal_layers clock_layers build_dir
    set block   [ord::get_db_block]
    set reports $build_dir/reports
    set retry   $build_dir/${output}_retry.odb

    set_routing_layers -signal $signal_layers -clock $clock_layers
    if {![catch {detailed_route -output_drc $reports/eco_${round}_drc.rpt -droute_end_iter 64 -verbose 1} message]} {
        global_connect
        save_stage $output
        file delete -force $retry
        puts "ECO round $round: detailed route attempt $attempt ended"
        return
    }
    if {$attempt >= 3} {
        error "ECO round $round: detailed route attempt $attempt failed ($message)"
    }
    set pins [eco_stop_pins $log_file]
    if {[llength $pins] == 0} {
        error "ECO round $round: detailed route attempt $attempt failed ($message), and no DRT-1231 pin is in $log_file"
    }
    foreach pin $pins {
        puts "ECO round $round: detailed route attempt $attempt stopped on $pin"
    }
    if {$attempt == 2} {
        set removed 0
        foreach net [$block getNets] {
            if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr removed
            }
        }
        puts "ECO round $round: the wires of all $removed routed nets removed, the guides kept"
    } else {
        set cleared 0
        foreach pin $pins {
            set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "ECO round $round: detailed route stopped on $pin, whose cell is not found"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        puts "ECO round $round: the wires of $cleared nets of the stopped cells removed"
    }
    write_db $retry
    puts "ECO round $round: saved ${output}_retry for attempt [expr {$attempt + 1}] in a new session"
}

if {![info exists ::eco_route_procs_only]} {
    source [file join [file dirname [info script]] common.tcl]
    set output  $::env(ECO_OUTPUT)
    open_stage ${output}_retry
    eco_route_attempt $::env(ECO_ROUND) $output $::env(ECO_ATTEMPT) $::env(ECO_LOG)
}

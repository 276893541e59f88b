# =============================================================================
# register_diff.tcl  -  Registers whose next state differs between netlists
# =============================================================================

yosys -import

set gold_netlist $::env(GOLD_NETLIST)
set gate_netlist $::env(GATE_NETLIST)
set report       $::env(DIFF_REPORT)
set platform     $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# Cells with their Liberty functions; clock gates pass the clock, and the
# macros stay black boxes
proc read_cells {} {
    global platform
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SIMPLE SEQ} {
            read_liberty -ignore_miss_func [lindex [glob $platform/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
        }
    }
    read_liberty -lib $platform/fakeram7_128x64.lib
    read_liberty -lib $platform/fakeram_256x128.lib
    read_verilog -overwrite $::clock_gate_models
}

# Liberty gives the clock gates no function: each passes its clock while
# enabled, the latch left out, since registers are compared on their inputs
set ::clock_gate_models [file rootname $report]_clock_gates.v
set out [open $::clock_gate_models w]
foreach vt {LVT SLVT RVT} {
    set file [open [lindex [glob $platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib*] 0]]
    foreach {match cell} [regexp -all -inline {cell\s*\(\s*"?(ICG\w+)"?\s*\)} [read $file]] {
        puts $out "module $cell (input CLK, input ENA, input SE, output GCLK);"
        puts $out "    assign GCLK = CLK & (ENA | SE);"
        puts $out "endmodule"
    }
    close $file
}
close $out

# Each netlist flattened into gates, with only port and register names public
foreach {name netlist} [list gold $gold_netlist gate $gate_netlist] {
    design -reset
    read_cells
    read_verilog -overwrite $netlist
    hierarchy -top torne_sas
    setattr -mod -unset keep_hierarchy
    flatten -separator /
    opt_clean
    expose -evert t:fakeram*
    yosys rename -hide w:* w:*/IQN %d i:* %d o:* %d
    yosys rename torne_sas $name
    design -stash $name
}

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 1
tee -o $report equiv_status

# =============================================================================
# legalize.tcl  -  Electrical repair and legal placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 7_stitch
read_functional_constraints

# Buffer trees for the reset, scan enable and other wide nets, and slew and
# capacitance repair, with wires estimated from the global placement.
# Functional case analysis holds scan_en at 0, and repair_design leaves a
# constant net alone, so scan_en is released here to get its tree for shift.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# =============================================================================
# Port gates on the core reset
# =============================================================================

# query_ready and stream_ready are gated by the core reset. In run signoff_4
# the gate of query_ready hung at the end of the reset's buffer tree, 340 ps
# after the synchronizer, and missed output setup by 6.5 ps at SS. Each gate
# that drives an output port through its port buffer is moved onto a buffer
# of its own, fed from the root of the reset tree and placed beside it.
set block [ord::get_db_block]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc tree_root {net} {
    while {[set driver [net_driver $net]] ne ""
           && [string match BUF* [[[$driver getInst] getMaster] getName]]
           && [[[$driver getInst] findITerm A] getNet] ne "NULL"} {
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

set branches 0
foreach bterm [$block getBTerms] {
    set port_net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $port_net eq "NULL" || [set buffer [net_driver $port_net]] eq ""
        || ![string match BUF* [[[$buffer getInst] getMaster] getName]]} {
        continue
    }
    set gate_net [[[$buffer getInst] findITerm A] getNet]
    if {$gate_net eq "NULL" || [set gate [net_driver $gate_net]] eq ""} {
        continue
    }
    set gate [$gate getInst]
    if {[[$gate getMaster] isSequential]} {
        continue
    }
    foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set root [tree_root $net]
        set root_driver [net_driver $root]
        if {$root eq $net || $root_driver eq "" || ![string match u_core_reset/* [[$root_driver getInst] getName]]} {
            continue
        }
        set name reset_port_branch_[incr branches]
        set branch [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] $name]
        set branch_net [odb::dbNet_create $block ${name}_net]
        [$branch findITerm A] connect $root
        [$branch findITerm Y] connect $branch_net
        $iterm disconnect
        $iterm connect $branch_net
        $branch setLocation {*}[$gate getLocation]
        $branch setPlacementStatus PLACED
        puts "Port gates: [$gate getName] of [$bterm getName] fed from [$root getName] by $name"
    }
}

# =============================================================================
# Setup repair
# =============================================================================

# Setup repair with ideal clocks, mostly sizing and Vt, in place of the
# synthesis buffers removed at the floorplan
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -repair_tns 100

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

# New buffers on the supplies
global_connect

save_stage 8_legal

# =============================================================================
# scan_swap.tcl  -  Swap every flop for its scan twin
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 2_floorplan

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# =============================================================================
# Flops
# =============================================================================

# DFFHQN and SDFH both give QN, so D, CLK and QN keep their nets. SDFH has
# more pins than DFFHQN, so odb cannot swap the master in place: a new instance
# takes the flop's nets and then its name. SI is left open until the chains
# are stitched by location after placement.
set flops {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match DFFHQNx* $name]} {
        lappend flops $inst
    } elseif {[string match DFF* $name] || [string match DHL* $name] || [string match DLL* $name]} {
        error "scan_swap: [$inst getName] is a $name, which has no scan twin"
    }
}

foreach flop $flops {
    regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$flop getMaster] getName] -> drive vt
    set name [$flop getName]
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}.scan]
    foreach pin {D CLK QN} {
        set net [[$flop findITerm $pin] getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm $pin] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $flop
    $scan_flop rename $name
}
set swapped [llength $flops]
puts "Scan swap: $swapped flops"

# =============================================================================
# Clock gates
# =============================================================================

set rewired 0
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set test_enable [$inst findITerm SE]
        if {[$test_enable getNet] ne $scan_enable} {
            $test_enable disconnect
            $test_enable connect $scan_enable
            incr rewired
        }
    }
}
puts "Scan swap: $rewired clock gates moved onto scan_en"

save_stage 3_scan

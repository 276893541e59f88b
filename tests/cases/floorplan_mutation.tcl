# =============================================================================
# floorplan_mutation.tcl  -  Placed design broken on purpose for the check
# =============================================================================

read_db $::env(BUILD_DIR)/8_legal.odb
set block [ord::get_db_block]

# Code macro 3 turned upside down
foreach inst [$block getInsts] {
    if {[string match *u_code_memory/u_macro_3/* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R180
        $inst setPlacementStatus FIRM
    }
}

# query_valid moved to the east edge
set die  [$block getDieArea]
set bpin [lindex [[$block findBTerm query_valid] getBPins] 0]
set box  [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 240}] 80000 [$die xMax] 80024

# Chain 7 opened at its tenth flop, through the port and hold buffers
set net   [[$block findBTerm "scan_in\[7\]"] getNet]
set count 0
while {$count < 10} {
    set flop ""
    set buffer ""
    foreach iterm [$net getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI"} {
            set flop [$iterm getInst]
        } elseif {$pin eq "A" && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffer [$iterm getInst]
        }
    }
    if {$flop ne ""} {
        set net [[$flop findITerm QN] getNet]
        incr count
    } elseif {$buffer ne ""} {
        set net [[$buffer findITerm Y] getNet]
    } else {
        error "floorplan mutation: chain 7 ends at net [$net getName]"
    }
}
[$flop findITerm SI] disconnect

write_db $::env(BUILD_DIR)/mutated.odb

# Cells added to the sized design until it starts above 56%
set sized [odb::dbDatabase_create]
odb::read_db $sized $::env(BUILD_DIR)/5_pdn.odb
set sized_block [[$sized getChip] getBlock]
set core        [$sized_block getCoreArea]
set core_area   [expr {double([$core dx]) * [$core dy]}]
set used        0.0
foreach inst [$sized_block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set decap  [$sized findMaster DECAPx10_ASAP7_75t_R]
if {$decap eq "NULL"} {
    error "floorplan mutation: no DECAPx10_ASAP7_75t_R in the sized design's libraries"
}
set added 0
while {$used <= 0.5605 * $core_area} {
    odb::dbInst_create $sized_block $decap "utilization_mutation_$added"
    set used [expr {$used + double([$decap getWidth]) * [$decap getHeight]}]
    incr added
}
puts "floorplan mutation: $added DECAPx10 cells added, [format %.3f [expr {100 * $used / $core_area}]] % before repair"
odb::write_db $sized $::env(BUILD_DIR)/mutated_size.odb

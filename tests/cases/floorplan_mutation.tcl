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

# Chain 7 opened at its tenth flop
set net   [[$block findBTerm "scan_in\[7\]"] getNet]
set count 0
while {$count < 10} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set flop [$iterm getInst]
        }
    }
    set net [[$flop findITerm QN] getNet]
    incr count
}
[$flop findITerm SI] disconnect

write_db $::env(BUILD_DIR)/mutated.odb

# =============================================================================
# legalize.tcl  -  Electrical repair and legal placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 7_stitch
read_functional_constraints

# Buffer trees for the reset, scan enable and other wide nets, and slew and
# capacitance repair, with wires estimated from the global placement
estimate_parasitics -placement
repair_design

set_placement_padding -global -left 1 -right 1
detailed_placement
set_placement_padding -global -left 0 -right 0
optimize_mirroring
check_placement -verbose

save_stage 8_legal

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

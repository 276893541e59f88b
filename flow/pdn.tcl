# =============================================================================
# pdn.tcl  -  Power grid from M1 followpins to the M9 supply pins
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 4_tap

# =============================================================================
# Supplies
# =============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name Core -power VDD -ground VSS

# =============================================================================
# Core grid
# =============================================================================

define_pdn_grid -name core -voltage_domains Core -pins M9

# Followpins on the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over the cells and the macros' M4 rails
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M9 straps are the block's supply pins. M6 and M8 both run east to west, so
# each crossing of an M6 strap with an M9 strap of its net gets a via stack
# whose M7 and M8 pads carry no strap. The pairs start with VDD, which puts
# a VDD strap 3.8 um from the west codebook macros' pins rather than 7.4 um
# (their VDD dropped 2.28% in run signoff_1).
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 5.4 -starts_with POWER

# Vias. Stock via arrays above M6 break the cut spacing of V6 and V8, so the
# stacks use a cut pitch of 0.114 um. A stack as wide as the M9 strap leaves
# M7 pads wider than the 640 nm that M7 allows (M7.W.2, 149 markers in
# run signoff_1), so it has four columns of cuts at most.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M9} -cut_pitch {0.114 0.114} -max_columns 4

# =============================================================================
# M8 mesh
# =============================================================================

# The M8 straps form a grid of their own, joined only to M9. In the core grid
# pdngen takes them for the layer above M6 and stops with PDN-0179. Each strap
# lies in the gap between two M6 pairs, VDD and VSS one M6 pitch apart.
define_pdn_grid -name mesh -voltage_domains Core
add_pdn_stripe -grid mesh -layer M8 -width 1.6 -spacing 3.8 -pitch 21.6 -offset 2.749
add_pdn_connect -grid mesh -layers {M8 M9} -cut_pitch {0.114 0.114}

# =============================================================================
# Macro grid
# =============================================================================

set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_masters [[$inst getMaster] getName]
    }
}

define_pdn_grid -name macros -voltage_domains Core -macro \
    -cells [lsort -unique $macro_masters] -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

save_stage 5_pdn

# =============================================================================
# tapcell.tcl  -  Well taps, end caps and rows cut around macros
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 3_scan

# Rows stop 2.16 um short of each macro, which keeps cells out of its halo
tapcell \
    -distance       25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master  TAPCELL_ASAP7_75t_L \
    -halo_width_x   2.16 \
    -halo_width_y   2.16

save_stage 4_tap

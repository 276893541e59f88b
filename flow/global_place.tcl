# =============================================================================
# global_place.tcl  -  Port buffers and timing-driven global placement
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 5_pdn
read_functional_constraints

# A buffer at every switching port
buffer_ports

# Cells fill about half of the free area; a target density just above that
# spreads the sorters instead of packing them against the code macros
global_placement \
    -timing_driven \
    -timing_driven_net_reweight_overflow {50} \
    -keep_resize_below_overflow          0 \
    -density                             0.52 \
    -pad_left                            1 \
    -pad_right                           1

save_stage 6_place

# =============================================================================
# detail_route.tcl  -  Detailed route on M2 to M7
# =============================================================================

source [file join [file dirname [info script]] common.tcl]

open_stage 10_groute

set reports $build_dir/reports

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route \
    -output_drc      $reports/route_drc.rpt \
    -droute_end_iter 64 \
    -verbose         1

save_stage 11_droute

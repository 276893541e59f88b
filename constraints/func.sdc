# =============================================================================
# func.sdc  -  Functional mode constraints of torne_sas
# =============================================================================

set_units -time ps -capacitance fF

source /opt/signoff/sdc.tcl

# =============================================================================
# Clocks
# =============================================================================

create_clock -name core_clk -period 889   [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# =============================================================================
# Mode
# =============================================================================

# Functional mode: scan multiplexers select D, clock gates follow their enables
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# =============================================================================
# Derates
# =============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram*]

# =============================================================================
# Drivers and loads
# =============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# =============================================================================
# Query interface (core_clk, west)
# =============================================================================

set core_outside [at_mean_arrival core_clk]

set_input_delay  {*}$core_outside -max 356 [get_ports {query_data[*] query_valid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {query_data[*] query_valid}]
set_output_delay {*}$core_outside -max 356 [get_ports query_ready]
set_output_delay {*}$core_outside -min 0   [get_ports query_ready]

# =============================================================================
# Stream interface (core_clk, north)
# =============================================================================

set_input_delay  {*}$core_outside -max 445 [get_ports {stream_data[*] stream_valid}]
set_input_delay  {*}$core_outside -min 0   [get_ports {stream_data[*] stream_valid}]
set_output_delay {*}$core_outside -max 445 [get_ports stream_ready]
set_output_delay {*}$core_outside -min 0   [get_ports stream_ready]

# =============================================================================
# Fetch interface (core_clk, east)
# =============================================================================

set_input_delay  {*}$core_outside -max 400 [get_ports {fetch_credit[*]}]
set_input_delay  {*}$core_outside -min 0   [get_ports {fetch_credit[*]}]
set_output_delay {*}$core_outside -max 400 [get_ports {fetch_data[*] fetch_valid}]
set_output_delay {*}$core_outside -min 0   [get_ports {fetch_data[*] fetch_valid}]

# =============================================================================
# Ring interface (ring_clk, north)
# =============================================================================

set ring_outside [at_mean_arrival ring_clk]

set_input_delay  {*}$ring_outside -max 5000 [get_ports {ring_in_data[*] ring_in_valid ring_in_load}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {ring_in_data[*] ring_in_valid ring_in_load}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {ring_out_data[*] ring_out_valid ring_out_load}]
set_output_delay {*}$ring_outside -min 0    [get_ports {ring_out_data[*] ring_out_valid ring_out_load}]

# =============================================================================
# Scan ports (chains 0 to 14 on core_clk, chain 15 on ring_clk, south)
# =============================================================================

set core_scan_in  {}
set core_scan_out {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_in  [get_ports "scan_in\[$chain\]"]
    lappend core_scan_out [get_ports "scan_out\[$chain\]"]
}

# Half of each clock's period outside, as in shift mode
set_input_delay  {*}$core_outside -max 444  $core_scan_in
set_input_delay  {*}$core_outside -min 0    $core_scan_in
set_output_delay {*}$core_outside -max 444  $core_scan_out
set_output_delay {*}$core_outside -min 0    $core_scan_out
set_input_delay  {*}$ring_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_outside -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_outside -min 0    [get_ports {scan_out[15]}]

# =============================================================================
# Resets (asynchronous ports)
# =============================================================================

# Each reset port is sampled only by its domain's two-flop reset synchronizer,
# so its wire is bounded to 889 ps (one functional core_clk period) and has no
# hold check
set_max_delay 889 -ignore_clock_latency -from [get_ports {core_rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ring_rst_n}]

# =============================================================================
# Crossings between core_clk and ring_clk
# =============================================================================

set ring_first_stages [get_cells -hierarchical *u_ring_synchronizer*first_stage*]
set core_first_stages [get_cells -hierarchical *u_core_synchronizer*first_stage*]
set hold_register     [get_cells -hierarchical *hold_data*]
set core_copy         [get_cells -hierarchical *copy_data*]

# Acknowledge and need enter two-flop synchronizers on ring_clk, and the request
# one on core_clk: bounded to 889 ps, no hold check between the clocks
set_max_delay 889 -ignore_clock_latency -from [get_clocks core_clk] -to $ring_first_stages
set_false_path -hold -from [get_clocks core_clk] -to $ring_first_stages
set_max_delay 889 -ignore_clock_latency -from [get_clocks ring_clk] -to $core_first_stages
set_false_path -hold -from [get_clocks ring_clk] -to $core_first_stages

# The core copies the hold register only two core_clk edges after the
# synchronized request rises, and the hold register does not change until the
# handshake ends: bounded to 889 ps, no hold check
set_max_delay 889 -ignore_clock_latency -from $hold_register -to $core_copy
set_false_path -hold -from $hold_register -to $core_copy

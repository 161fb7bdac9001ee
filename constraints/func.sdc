# ----------------------------------------------------------------------------
# func.sdc    functional mode constraints of erigeron_roi
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk      -period 1000 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode holds the scan enable low. The layout flow sets FLOW_SCAN_ENABLE_FREE and leaves it free,
# so that the shift paths get hold repair in the same run.
if {![info exists ::env(FLOW_SCAN_ENABLE_FREE)]} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    # scan_en is held constant in both sign-off modes, so the layout flow repairs no path that starts at it.
    set_false_path -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have only a typical Liberty view, so they carry 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]

# ----------------------------------------------------------------------------
# Port budgets against the mean clock arrival
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# RPN intake (west, north half)
set rpn_inputs [get_ports {rpn_tdata[*] rpn_tvalid rpn_tuser rpn_tlast}]
set_input_delay  {*}$core_edge -max 400 $rpn_inputs
set_input_delay  {*}$core_edge -min 0   $rpn_inputs
set_output_delay {*}$core_edge -max 400 [get_ports rpn_tready]
set_output_delay {*}$core_edge -min 0   [get_ports rpn_tready]

# Refill intake (west, south half)
set fill_inputs [get_ports {fill_tdata[*] fill_tvalid fill_tuser[*] fill_tlast}]
set_input_delay  {*}$core_edge -max 450 $fill_inputs
set_input_delay  {*}$core_edge -min 0   $fill_inputs
set_output_delay {*}$core_edge -max 450 [get_ports fill_tready]
set_output_delay {*}$core_edge -min 0   [get_ports fill_tready]

# Pool output (east)
set pool_outputs [get_ports {pool_tdata[*] pool_tvalid pool_tuser pool_tlast}]
set_output_delay {*}$core_edge -max 500 $pool_outputs
set_output_delay {*}$core_edge -min 0   $pool_outputs
set_input_delay  {*}$core_edge -max 500 [get_ports pool_tready]
set_input_delay  {*}$core_edge -min 0   [get_ports pool_tready]

# Ring link, 45% of the ring period
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay  {*}$ring_edge -max 2250 $ring_inputs
set_input_delay  {*}$ring_edge -min 0    $ring_inputs
set_output_delay {*}$ring_edge -max 2250 $ring_outputs
set_output_delay {*}$ring_edge -min 0    $ring_outputs

# Scan ports, 40% of the period; chain 15 runs on ring_clk
set core_scan_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                  scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                  scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                  scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                  scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay  {*}$core_edge -max 400  $core_scan_inputs
set_input_delay  {*}$core_edge -min 0    $core_scan_inputs
set_output_delay {*}$core_edge -max 400  $core_scan_outputs
set_output_delay {*}$core_edge -min 0    $core_scan_outputs
set_input_delay  {*}$ring_edge -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$ring_edge -min 0    [get_ports {scan_in[15]}]
set_output_delay {*}$ring_edge -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$ring_edge -min 0    [get_ports {scan_out[15]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n enter two-stage synchronizers, so only their delay to the first stage is bounded.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# The reset synchronizers resolve any arrival time, so the asynchronous resets have no hold requirement.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ----------------------------------------------------------------------------
# Crossings between clk and ring_clk
# ----------------------------------------------------------------------------

# ring_clk is asynchronous to clk and its crossings are synchronized, so their delay is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# clk is asynchronous to ring_clk and its crossings are synchronized, so their delay is bounded to one core period.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# A synchronized crossing from ring_clk samples at any phase, so it has no hold requirement.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
# A synchronized crossing from clk samples at any phase, so it has no hold requirement.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

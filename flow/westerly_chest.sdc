# ==============================================================================
# westerly_chest.sdc : clocks, ports and exceptions by mode
# ==============================================================================

source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "westerly_chest.sdc: no mode named $mode"
}

# ==============================================================================
# Clocks
# ==============================================================================

# Times are in ps and loads in fF, the units of the ASAP7 Liberty files.
if {$mode eq "func"} {
  create_clock -name core_clk -period 1000 [get_ports core_clk]
  # lite_clk is divided from core_clk at the source. Its rising edges fall on
  # every other core_clk rising edge, so the two are timed as synchronous clocks.
  create_clock -name lite_clk -period 2000 -waveform {0 1000} [get_ports lite_clk]
} else {
  create_clock -name core_clk -period 10000 [get_ports core_clk]
  create_clock -name lite_clk -period 10000 [get_ports lite_clk]
}

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ==============================================================================
# Mode
# ==============================================================================

# scan_en is held by case analysis in both modes: 0 in func, 1 in shift.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} else {
  set_case_analysis 1 [get_ports scan_en]
}

# ==============================================================================
# Derates
# ==============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The fakeram views are typical only, so their arcs get twice the derate.
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ==============================================================================
# Drivers and loads
# ==============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [all_outputs]
if {$mode eq "func"} {
  set_load 4 [get_ports s_axis_pilot_tready]
}

# ==============================================================================
# Pilot stream, core_clk
# ==============================================================================

set core [at_mean_arrival core_clk]
set lite [at_mean_arrival lite_clk]

set pilot_inputs [get_ports {s_axis_pilot_tdata[*] s_axis_pilot_tuser[*] s_axis_pilot_tlast s_axis_pilot_tvalid}]
set pilot_ready  [get_ports s_axis_pilot_tready]

if {$mode eq "func"} {
  set_input_delay  {*}$core -max 400 $pilot_inputs
  set_input_delay  {*}$core -min 0   $pilot_inputs
  set_output_delay {*}$core -max 400 $pilot_ready
  set_output_delay {*}$core -min 0   $pilot_ready
}

# ==============================================================================
# Estimate stream, core_clk
# ==============================================================================

set estimate_outputs [get_ports {m_axis_est_tdata[*] m_axis_est_tuser[*] m_axis_est_tlast m_axis_est_tvalid}]
set estimate_ready   [get_ports m_axis_est_tready]

if {$mode eq "func"} {
  set_output_delay {*}$core -max 500 $estimate_outputs
  set_output_delay {*}$core -min 0   $estimate_outputs
  set_input_delay  {*}$core -max 550 $estimate_ready
  set_input_delay  {*}$core -min 0   $estimate_ready
}

# ==============================================================================
# AXI4-Lite, lite_clk
# ==============================================================================

set lite_inputs  [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
                             s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
                             s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]

if {$mode eq "func"} {
  set_input_delay  {*}$lite -max 900 $lite_inputs
  set_input_delay  {*}$lite -min 0   $lite_inputs
  set_output_delay {*}$lite -max 900 $lite_outputs
  set_output_delay {*}$lite -min 0   $lite_outputs
}

# ==============================================================================
# Scan
# ==============================================================================

# Chain 7 holds the lite_clk flops, chains 0 to 6 the core_clk flops.
set core_scan_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set lite_scan_in  [get_ports {scan_in[7]}]
set lite_scan_out [get_ports {scan_out[7]}]

# The scan pins carry no data in func, but the chain ends are still flops on
# the functional clocks. They get the estimate stream's budget there, so no
# endpoint is left untimed.
if {$mode eq "func"} {
  set_input_delay  {*}$core -max 500 $core_scan_in
  set_input_delay  {*}$core -min 0   $core_scan_in
  set_output_delay {*}$core -max 500 $core_scan_out
  set_output_delay {*}$core -min 0   $core_scan_out
  set_input_delay  {*}$lite -max 500 $lite_scan_in
  set_input_delay  {*}$lite -min 0   $lite_scan_in
  set_output_delay {*}$lite -max 500 $lite_scan_out
  set_output_delay {*}$lite -min 0   $lite_scan_out
}

# ==============================================================================
# Shift mode ports
# ==============================================================================

if {$mode eq "shift"} {
  set core_inputs  [concat $pilot_inputs $estimate_ready $core_scan_in]
  set core_outputs [concat $pilot_ready $estimate_outputs $core_scan_out]
  set lite_shift_inputs  [concat $lite_inputs $lite_scan_in]
  set lite_shift_outputs [concat $lite_outputs $lite_scan_out]

  set_input_delay  {*}$core -max 3000 $core_inputs
  set_input_delay  {*}$core -min 0    $core_inputs
  set_output_delay {*}$core -max 3000 $core_outputs
  set_output_delay {*}$core -min 0    $core_outputs
  set_input_delay  {*}$lite -max 3000 $lite_shift_inputs
  set_input_delay  {*}$lite -min 0    $lite_shift_inputs
  set_output_delay {*}$lite -max 3000 $lite_shift_outputs
  set_output_delay {*}$lite -min 0    $lite_shift_outputs
}

# ==============================================================================
# Resets
# ==============================================================================

# core_rst_n and lite_rst_n are asserted asynchronously at the source and enter
# only the first flop of a two-stage synchronizer. The input delay only gives
# the path a start. The wire is bounded to one core period, and hold is dropped
# because the synchronizer absorbs the arrival.
set reset_ports [get_ports {core_rst_n lite_rst_n}]
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock lite_clk [get_ports lite_rst_n]
set_max_delay 1000 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

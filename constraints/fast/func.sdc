# ============================================================================
# fast/func.sdc
# Functional constraints of the 1.59744 GHz grade, ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks come from one source with rising edges aligned, so the paths
# between them are timed as ordinary synchronous paths.
create_clock -name core_clk -period  626.001 [get_ports core_clk]
create_clock -name axi_clk  -period 1252.003 [get_ports axi_clk]

set_clock_uncertainty -setup 20 [get_clocks core_clk]
set_clock_uncertainty -setup 40 [get_clocks axi_clk]
set_clock_uncertainty -hold   8 [get_clocks {core_clk axi_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Mode func holds scan shift off, which selects the functional data of every
# scan flop and opens the clock gates by their enables alone.
set_case_analysis 0 [get_ports scan_en]

# Mode func holds test mode off, so each reset passes through its
# synchronizer and not around it.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have one typical view for every corner, so they get 10%.
foreach macro {fakeram_256x64 fakeram_256x128 fakeram7_64x256} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set axi_edge  [at_mean_arrival axi_clk]

# West stream, core_clk
set west_inputs [get_ports {est_valid est_data* est_carrier* est_kind est_last}]
set_input_delay  {*}$core_edge -max 270 $west_inputs
set_input_delay  {*}$core_edge -min   0 $west_inputs
set_output_delay {*}$core_edge -max 270 [get_ports est_ready]
set_output_delay {*}$core_edge -min   0 [get_ports est_ready]

# East stream, core_clk
set east_outputs [get_ports {rpt_valid rpt_last rpt_data*}]
set_output_delay {*}$core_edge -max 305 $east_outputs
set_output_delay {*}$core_edge -min   0 $east_outputs

# AXI4-Lite and interrupt, axi_clk
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata*
                           s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr*
                           s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
                            s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*
                            irq}]
set_input_delay  {*}$axi_edge -max 745 $axi_inputs
set_input_delay  {*}$axi_edge -min   0 $axi_inputs
set_output_delay {*}$axi_edge -max 745 $axi_outputs
set_output_delay {*}$axi_edge -min   0 $axi_outputs

# Scan chains 0 to 6 shift on core_clk and chain 7 on axi_clk
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                          scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                              scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 270 $core_scan
set_input_delay  {*}$core_edge -min   0 $core_scan
set_output_delay {*}$core_edge -max 270 $core_scan_out
set_output_delay {*}$core_edge -min   0 $core_scan_out
set_input_delay  {*}$axi_edge  -max 270 [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_edge  -min   0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge  -max 270 [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge  -min   0 [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# core_rst_n is asynchronous: it asserts the two flops of its reset_sync at
# once and is released through them, so it has no input delay. Its wire to
# those flops is bounded to one core_clk period, and hold does not apply.
set_max_delay 626.001 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]

# axi_rst_n is asynchronous in the same way, bounded to one axi_clk period.
set_max_delay 1252.003 -ignore_clock_latency -from [get_ports axi_rst_n]
set_false_path -hold -from [get_ports axi_rst_n]

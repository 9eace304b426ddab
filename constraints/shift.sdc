# ============================================================================
# shift.sdc
# Scan shift mode constraints of csi_engine, in ps and fF
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester drives both clocks at 200 MHz with aligned edges, so the paths
# between them are timed as ordinary synchronous paths.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name axi_clk  -period 5000 [get_ports axi_clk]

set_clock_uncertainty -setup 40 [get_clocks {core_clk axi_clk}]
set_clock_uncertainty -hold   8 [get_clocks {core_clk axi_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Mode shift holds scan shift on, which selects the scan input of every scan
# flop, opens every clock gate and holds the bank chip enables low.
set_case_analysis 1 [get_ports scan_en]

# Mode shift holds test mode on, so each reset pin bypasses its
# synchronizer and the tester controls the reset directly.
set_case_analysis 1 [get_ports test_mode]

# Mode shift holds both resets released, as the tester does while it
# shifts. A reset pulse belongs to capture, which is not timed as a mode of
# its own, so the removal checks of the synchronizers' asynchronous flops and
# the bypass from the pins are left out here.
set_case_analysis 1 [get_ports {core_rst_n axi_rst_n}]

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

# Ports of the core_clk domain, with scan chains 0 to 6
set core_inputs [get_ports {est_valid est_data* est_carrier* est_kind est_last
                            core_rst_n scan_in[0] scan_in[1] scan_in[2]
                            scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {est_ready rpt_valid rpt_last rpt_data*
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core_edge -max 1000 $core_inputs
set_input_delay  {*}$core_edge -min    0 $core_inputs
set_output_delay {*}$core_edge -max 1000 $core_outputs
set_output_delay {*}$core_edge -min    0 $core_outputs

# Ports of the axi_clk domain, with scan chain 7
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata*
                           s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr*
                           s_axi_rready axi_rst_n scan_in[7]}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp*
                            s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*
                            irq scan_out[7]}]
set_input_delay  {*}$axi_edge -max 1000 $axi_inputs
set_input_delay  {*}$axi_edge -min    0 $axi_inputs
set_output_delay {*}$axi_edge -max 1000 $axi_outputs
set_output_delay {*}$axi_edge -min    0 $axi_outputs

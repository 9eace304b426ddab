# ============================================================================
# settings.tcl
# Layout settings of csi_engine by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set design_top    csi_engine
set site          asap7sc7p5t
set row_height    0.270
set tap_master    TAPCELL_ASAP7_75t_R
set buffer_cell   BUFx4_ASAP7_75t_R

set cov_master    fakeram_256x64
set eig_master    fakeram_256x128
set coef_master   fakeram7_64x256

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Utilization counts standard cells, taps and macros over the core.
set utilization       0.62
set aspect_ratio      2.0
set core_margin       1.08

# Macro keep-out and the stack plan. Stacks of an eigenvector bank over a
# covariance bank need this core height, else all stacks stay at 84 um.
# Banks in a stack stand a gap apart, because each has read data pins at
# its lower edge and its clock pin at its upper edge.
set macro_halo        1.5
set tall_stack_height 130.0
set pair_channel      12.0
set pair_gap          3.0
set stack_gap         1.0
set west_strip        6.0
set east_strip        14.0
set macro_grid_x      0.432
set macro_grid_y      0.048

# Pins by edge. Clocks and resets share a window in the middle of the north
# edge, and the AXI port sits east of it.
set pin_layer_side    M4
set pin_layer_top     M5
set clock_window      12.0
set axi_window_start  8.0

set tap_distance      25.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set supply_voltage    0.7

# Bank power in W at full rate. The specification gives none for the
# coefficient store, so it is taken as a 256x128 bank.
set bank_power        {fakeram_256x64 3e-3 fakeram_256x128 5e-3 fakeram7_64x256 5e-3}

# Rails and straps: {width pitch offset}
set rail_width        0.018
set m5_strap          {0.12  5.4  0.30}
set m6_strap          {0.288 5.4  0.513}
set m7_strap          {0.544 10.8 2.0}
set m8_strap          {1.6   10.8 3.0}
set m9_strap          {1.6   10.8 3.0}
set bank_m5_strap     {0.12  2.7  0.30}

# The kit gives M8 and M9 no resistance. These are its extraction rules'.
set m8_resistance     8.4e-3
set m9_resistance     8.9e-3

# Modelled bump pads: square pads on a pitch for each rail, VSS offset by
# half a pitch, fed at points along the M9 straps under each pad.
set bump_size         16.0
set bump_pitch        40.0
set bump_point_step   4.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 0 to 6 shift on core_clk and chain 7 on axi_clk.
set scan_chains       {core_clk core_clk core_clk core_clk core_clk core_clk core_clk axi_clk}
set scan_enable       scan_en
set scan_band         10.0

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers     M2-M7
set clock_layers      M4-M7
set place_density     0.70
set placed_util_max   0.75

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------

# Repair after the tree sees SS for setup and FF for hold.
set corners           {ss ff}

# One flavour in the tree, so that its branches scale alike between corners.
# The slew aim at SS keeps the typical clock-pin slew well inside 60 ps.
set clock_buffers     {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL
                       BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_slew    45

# The banks are clocked this much (ps at SS) before the mean register, from
# a branch that leaves core_clk at the port.
set bank_clock_lead   50
set bank_root_cell    BUFx12f_ASAP7_75t_SL
set bank_gate_cell    ICGx4_ASAP7_75t_SL

# Delay buffers at the root of the bank branch and of axi_clk
set branch_delay_cell  BUFx4_ASAP7_75t_SL
set branch_delay_limit 24

set hold_margin       10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Share of each layer's capacity held back from global routing
set route_adjustments {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.10 M7 0.10}

# Least setup slack (ps) on global routes to go on to detailed routing, and
# the router's time limit (s), after which it stops with what is left
set route_start_slack -35.0
set route_time_limit  3600

# ----------------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------------

# Fillers of every flavour, so that each gap takes the implant of the cells
# beside it
set fill_cells          {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
                         FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                         FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set netlist_skip_cells  [concat $fill_cells TAPCELL_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Vt mix
# ----------------------------------------------------------------------------

# Shares of the placed standard cells without taps, fill or decap
set vt_slvt_max         0.32
set vt_rvt_min          0.35

# ----------------------------------------------------------------------------
# Speed grade
# ----------------------------------------------------------------------------

# The 1.59744 GHz grade's build names its own settings file, which replaces
# the values above that the faster clock changes.
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}

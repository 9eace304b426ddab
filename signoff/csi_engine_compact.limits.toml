# ----------------------------------------------------------------------------
# csi_engine_compact.limits.toml
# Sign-off limits of the csi_engine compact outline, 1.59744 GHz
# ----------------------------------------------------------------------------

kind = "block"
kit = "asap7"
cells = 160000                      # ceiling, twice the planned 80,000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Bank power at full rate, scaled to the 1.59744 GHz core clock
[power]
macro_mw.fakeram_256x64 = 3.25
macro_mw.fakeram_256x128 = 5.417

# Functional clocks, 13 and 6.5 times the 122.88 MHz sample rate
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.626001
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.252003
uncertainty_ns = [0.008, 0.040]

# Scan shift from the tester at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.040]

# West edge budget, both directions, and the base for every port
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# East edge
[[timing.port]]
name = "rpt_*"
modes = ["func"]
output_ns = [0.0, 0.305]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# North edge, against axi_clk
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.745]
output_ns = [0.0, 0.745]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.745]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Report latency at 16 lanes, from the workload run's FIGURE report_cycles
[[goal]]
figure = "bench_report_cycles"
max = 3000

# Compact outline: 2:1, west and east on the short edges, sized from 70%
# starting utilization by the floorplan's rule for the synthesized netlist
# of release 3.0 (11,152.4 um2 of cells, 12,791.9 um2 of banks, taps):
# 266.76 x 133.38 um, core height 131.22 um
[[goal]]
figure = "die_area_um2"
min = 35575
max = 35586

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.995
max = 2.005

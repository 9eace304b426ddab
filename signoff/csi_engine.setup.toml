# ----------------------------------------------------------------------------
# csi_engine.setup.toml
# Macros, exceptions and power of every csi_engine run
# ----------------------------------------------------------------------------

# The clocks share one source with rising edges aligned.
related_clocks = [["core_clk", "axi_clk"]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's models OR a write into the old word, or are empty, so the
# project's own models stand in for all three.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# ----------------------------------------------------------------------------
# Scan and resets
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are put in by the layout flow after synthesis"

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "axi_rst_n"]
modes  = ["func"]
reason = "each reset pin asserts its reset_sync at once and is released through two flops of its own clock"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

# Bit 0 of BRESP and RRESP is 0 for OKAY and for SLVERR, the only responses.
[[allow]]
what   = "constant_output"
names  = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers OKAY (2'b00) or SLVERR (2'b10) alone, so bit 0 of each response is always 0"

[[allow]]
what   = "unread_input"
names  = ["s_axi_wdata[3]", "s_axi_wdata[6]", "s_axi_wdata[7]", "s_axi_wdata[14]",
          "s_axi_wdata[15]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]",
          "s_axi_wdata[2*]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[3]"]
reason = "no writable register has a field in these bits, which the register map reserves; writes to them are ignored"

# Synthesis changed 96 quantizer registers in ways that the register
# comparison of the rtl check cannot follow. Each group is named with what
# the check reported on the closed layout. Every other register has a
# partner whose next state is proved or rests on the random runs.

# The near-axis test compares minor * 2^15 with scaled_major, so bits 0 to
# 14 of each lane's scaled_major decide no output and have no register.
[[retimed]]
registers = ["u_quant.g_lane[*].scaled_major[0]",
             "u_quant.g_lane[*].scaled_major[1]",
             "u_quant.g_lane[*].scaled_major[2]",
             "u_quant.g_lane[*].scaled_major[3]",
             "u_quant.g_lane[*].scaled_major[4]",
             "u_quant.g_lane[*].scaled_major[5]",
             "u_quant.g_lane[*].scaled_major[6]",
             "u_quant.g_lane[*].scaled_major[7]",
             "u_quant.g_lane[*].scaled_major[8]",
             "u_quant.g_lane[*].scaled_major[9]",
             "u_quant.g_lane[*].scaled_major[10]",
             "u_quant.g_lane[*].scaled_major[11]",
             "u_quant.g_lane[*].scaled_major[12]",
             "u_quant.g_lane[*].scaled_major[13]",
             "u_quant.g_lane[*].scaled_major[14]"]
reason    = "bits 0 to 14 of each lane's scaled_major meet only the zero low bits of the other operand in the near-axis comparison, so they reach no output and synthesis removes their registers"

# The subband field and six of the seven slot flags of each layer. The
# routed netlist is proved sequentially equal to the RTL by the flow's
# equivalence check, so these differ only in states that reset never
# reaches. Which reachable-state fact synthesis used was not traced.
[[retimed]]
registers = ["u_quant.sub_field[0]",
             "u_quant.sub_field[1]",
             "u_quant.sub_field[2]",
             "u_quant.sub_field[3]",
             "u_quant.sub_field[4]",
             "u_quant.sub_field[5]",
             "u_quant.sub_field[6]",
             "u_quant.sub_field[7]",
             "u_quant.sub_field[8]",
             "u_quant.sub_field[9]",
             "u_quant.sub_field[10]",
             "u_quant.sub_field[11]",
             "u_quant.sub_field[12]",
             "u_quant.sub_field[13]",
             "u_quant.sub_field[14]",
             "u_quant.sub_field[15]",
             "u_quant.sub_field[16]",
             "u_quant.sub_field[17]",
             "u_quant.sub_field[18]",
             "u_quant.sub_field[19]",
             "u_quant.sub_field[20]",
             "u_quant.sub_field[21]",
             "u_quant.sub_field[22]",
             "u_quant.sub_field[23]"]
reason    = "synthesis rebuilt the next-state logic of the subband field, which the check finds different from the RTL only in states that reset never reaches"

[[retimed]]
registers = ["u_quant.slot_on[*][0]",
             "u_quant.slot_on[*][1]",
             "u_quant.slot_on[*][2]",
             "u_quant.slot_on[*][4]",
             "u_quant.slot_on[*][5]",
             "u_quant.slot_on[*][6]"]
reason    = "synthesis rebuilt the next-state logic of these slot flags, which the check finds different from the RTL only in states that reset never reaches"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# Feed points of the modelled bump pads on the M9 straps, as the power grid
# stage writes them to build/flow/reports/power_sources.toml.
[power]
sources.VDD = [
    ["M9", 14.880, 14.000],
    ["M9", 14.880, 18.000],
    ["M9", 14.880, 22.000],
    ["M9", 14.880, 26.000],
    ["M9", 25.680, 14.000],
    ["M9", 25.680, 18.000],
    ["M9", 25.680, 22.000],
    ["M9", 25.680, 26.000],
    ["M9", 58.080, 14.000],
    ["M9", 58.080, 18.000],
    ["M9", 58.080, 22.000],
    ["M9", 58.080, 26.000],
    ["M9", 101.280, 14.000],
    ["M9", 101.280, 18.000],
    ["M9", 101.280, 22.000],
    ["M9", 101.280, 26.000],
    ["M9", 133.680, 14.000],
    ["M9", 133.680, 18.000],
    ["M9", 133.680, 22.000],
    ["M9", 133.680, 26.000],
    ["M9", 144.480, 14.000],
    ["M9", 144.480, 18.000],
    ["M9", 144.480, 22.000],
    ["M9", 144.480, 26.000],
    ["M9", 176.880, 14.000],
    ["M9", 176.880, 18.000],
    ["M9", 176.880, 22.000],
    ["M9", 176.880, 26.000],
    ["M9", 187.680, 14.000],
    ["M9", 187.680, 18.000],
    ["M9", 187.680, 22.000],
    ["M9", 187.680, 26.000],
    ["M9", 220.080, 14.000],
    ["M9", 220.080, 18.000],
    ["M9", 220.080, 22.000],
    ["M9", 220.080, 26.000],
    ["M9", 252.480, 14.000],
    ["M9", 252.480, 18.000],
    ["M9", 252.480, 22.000],
    ["M9", 252.480, 26.000],
    ["M9", 263.280, 14.000],
    ["M9", 263.280, 18.000],
    ["M9", 263.280, 22.000],
    ["M9", 263.280, 26.000],
    ["M9", 14.880, 54.000],
    ["M9", 14.880, 58.000],
    ["M9", 14.880, 62.000],
    ["M9", 14.880, 66.000],
    ["M9", 25.680, 54.000],
    ["M9", 25.680, 58.000],
    ["M9", 25.680, 62.000],
    ["M9", 25.680, 66.000],
    ["M9", 58.080, 54.000],
    ["M9", 58.080, 58.000],
    ["M9", 58.080, 62.000],
    ["M9", 58.080, 66.000],
    ["M9", 101.280, 54.000],
    ["M9", 101.280, 58.000],
    ["M9", 101.280, 62.000],
    ["M9", 101.280, 66.000],
    ["M9", 133.680, 54.000],
    ["M9", 133.680, 58.000],
    ["M9", 133.680, 62.000],
    ["M9", 133.680, 66.000],
    ["M9", 144.480, 54.000],
    ["M9", 144.480, 58.000],
    ["M9", 144.480, 62.000],
    ["M9", 144.480, 66.000],
    ["M9", 176.880, 54.000],
    ["M9", 176.880, 58.000],
    ["M9", 176.880, 62.000],
    ["M9", 176.880, 66.000],
    ["M9", 187.680, 54.000],
    ["M9", 187.680, 58.000],
    ["M9", 187.680, 62.000],
    ["M9", 187.680, 66.000],
    ["M9", 220.080, 54.000],
    ["M9", 220.080, 58.000],
    ["M9", 220.080, 62.000],
    ["M9", 220.080, 66.000],
    ["M9", 252.480, 54.000],
    ["M9", 252.480, 58.000],
    ["M9", 252.480, 62.000],
    ["M9", 252.480, 66.000],
    ["M9", 263.280, 54.000],
    ["M9", 263.280, 58.000],
    ["M9", 263.280, 62.000],
    ["M9", 263.280, 66.000],
    ["M9", 14.880, 94.000],
    ["M9", 14.880, 98.000],
    ["M9", 14.880, 102.000],
    ["M9", 14.880, 106.000],
    ["M9", 25.680, 94.000],
    ["M9", 25.680, 98.000],
    ["M9", 25.680, 102.000],
    ["M9", 25.680, 106.000],
    ["M9", 58.080, 94.000],
    ["M9", 58.080, 98.000],
    ["M9", 58.080, 102.000],
    ["M9", 58.080, 106.000],
    ["M9", 101.280, 94.000],
    ["M9", 101.280, 98.000],
    ["M9", 101.280, 102.000],
    ["M9", 101.280, 106.000],
    ["M9", 133.680, 94.000],
    ["M9", 133.680, 98.000],
    ["M9", 133.680, 102.000],
    ["M9", 133.680, 106.000],
    ["M9", 144.480, 94.000],
    ["M9", 144.480, 98.000],
    ["M9", 144.480, 102.000],
    ["M9", 144.480, 106.000],
    ["M9", 176.880, 94.000],
    ["M9", 176.880, 98.000],
    ["M9", 176.880, 102.000],
    ["M9", 176.880, 106.000],
    ["M9", 187.680, 94.000],
    ["M9", 187.680, 98.000],
    ["M9", 187.680, 102.000],
    ["M9", 187.680, 106.000],
    ["M9", 220.080, 94.000],
    ["M9", 220.080, 98.000],
    ["M9", 220.080, 102.000],
    ["M9", 220.080, 106.000],
    ["M9", 252.480, 94.000],
    ["M9", 252.480, 98.000],
    ["M9", 252.480, 102.000],
    ["M9", 252.480, 106.000],
    ["M9", 263.280, 94.000],
    ["M9", 263.280, 98.000],
    ["M9", 263.280, 102.000],
    ["M9", 263.280, 106.000],
]
sources.VSS = [
    ["M9", 41.880, 34.000],
    ["M9", 41.880, 38.000],
    ["M9", 41.880, 42.000],
    ["M9", 41.880, 46.000],
    ["M9", 74.280, 34.000],
    ["M9", 74.280, 38.000],
    ["M9", 74.280, 42.000],
    ["M9", 74.280, 46.000],
    ["M9", 85.080, 34.000],
    ["M9", 85.080, 38.000],
    ["M9", 85.080, 42.000],
    ["M9", 85.080, 46.000],
    ["M9", 117.480, 34.000],
    ["M9", 117.480, 38.000],
    ["M9", 117.480, 42.000],
    ["M9", 117.480, 46.000],
    ["M9", 160.680, 34.000],
    ["M9", 160.680, 38.000],
    ["M9", 160.680, 42.000],
    ["M9", 160.680, 46.000],
    ["M9", 193.080, 34.000],
    ["M9", 193.080, 38.000],
    ["M9", 193.080, 42.000],
    ["M9", 193.080, 46.000],
    ["M9", 203.880, 34.000],
    ["M9", 203.880, 38.000],
    ["M9", 203.880, 42.000],
    ["M9", 203.880, 46.000],
    ["M9", 236.280, 34.000],
    ["M9", 236.280, 38.000],
    ["M9", 236.280, 42.000],
    ["M9", 236.280, 46.000],
    ["M9", 247.080, 34.000],
    ["M9", 247.080, 38.000],
    ["M9", 247.080, 42.000],
    ["M9", 247.080, 46.000],
    ["M9", 41.880, 74.000],
    ["M9", 41.880, 78.000],
    ["M9", 41.880, 82.000],
    ["M9", 41.880, 86.000],
    ["M9", 74.280, 74.000],
    ["M9", 74.280, 78.000],
    ["M9", 74.280, 82.000],
    ["M9", 74.280, 86.000],
    ["M9", 85.080, 74.000],
    ["M9", 85.080, 78.000],
    ["M9", 85.080, 82.000],
    ["M9", 85.080, 86.000],
    ["M9", 117.480, 74.000],
    ["M9", 117.480, 78.000],
    ["M9", 117.480, 82.000],
    ["M9", 117.480, 86.000],
    ["M9", 160.680, 74.000],
    ["M9", 160.680, 78.000],
    ["M9", 160.680, 82.000],
    ["M9", 160.680, 86.000],
    ["M9", 193.080, 74.000],
    ["M9", 193.080, 78.000],
    ["M9", 193.080, 82.000],
    ["M9", 193.080, 86.000],
    ["M9", 203.880, 74.000],
    ["M9", 203.880, 78.000],
    ["M9", 203.880, 82.000],
    ["M9", 203.880, 86.000],
    ["M9", 236.280, 74.000],
    ["M9", 236.280, 78.000],
    ["M9", 236.280, 82.000],
    ["M9", 236.280, 86.000],
    ["M9", 247.080, 74.000],
    ["M9", 247.080, 78.000],
    ["M9", 247.080, 82.000],
    ["M9", 247.080, 86.000],
    ["M9", 41.880, 114.000],
    ["M9", 41.880, 118.000],
    ["M9", 41.880, 122.000],
    ["M9", 41.880, 126.000],
    ["M9", 74.280, 114.000],
    ["M9", 74.280, 118.000],
    ["M9", 74.280, 122.000],
    ["M9", 74.280, 126.000],
    ["M9", 85.080, 114.000],
    ["M9", 85.080, 118.000],
    ["M9", 85.080, 122.000],
    ["M9", 85.080, 126.000],
    ["M9", 117.480, 114.000],
    ["M9", 117.480, 118.000],
    ["M9", 117.480, 122.000],
    ["M9", 117.480, 126.000],
    ["M9", 160.680, 114.000],
    ["M9", 160.680, 118.000],
    ["M9", 160.680, 122.000],
    ["M9", 160.680, 126.000],
    ["M9", 193.080, 114.000],
    ["M9", 193.080, 118.000],
    ["M9", 193.080, 122.000],
    ["M9", 193.080, 126.000],
    ["M9", 203.880, 114.000],
    ["M9", 203.880, 118.000],
    ["M9", 203.880, 122.000],
    ["M9", 203.880, 126.000],
    ["M9", 236.280, 114.000],
    ["M9", 236.280, 118.000],
    ["M9", 236.280, 122.000],
    ["M9", 236.280, 126.000],
    ["M9", 247.080, 114.000],
    ["M9", 247.080, 118.000],
    ["M9", 247.080, 122.000],
    ["M9", 247.080, 126.000],
]

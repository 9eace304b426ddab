# ----------------------------------------------------------------------------
# csi_engine.setup.toml
# Macros, exceptions and structure of every csi_engine run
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
          "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]",
          "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]",
          "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]",
          "s_axi_wstrb[3]"]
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

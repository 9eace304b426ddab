# ============================================================================
# release_1_2.map
# Release 1.2 logic on the spare cells of release 1.1
# ============================================================================

# Nets of the release 1.1 database
#   u_axi._011_, net23499   read data held: no read taken, no AXI reset
#   u_axi._012_             the complement of u_axi._011_
#   u_axi._031_             low for the STATUS address outside an AXI reset
#   u_axi._022_             low for word 0 (araddr[11:2] = 0)
#   eco_24_y                high for a mapped address outside an AXI reset
#   u_axi._027_, eco_33_y   QN of s_axi_rdata[6] and [0], each or u_axi._012_
#   net24670                core reset, as CORE_RESET reads it
#   net288, net289, net291  s_axi_rdata[4], [5] and [7] as registered
#   eco_u_pack_frame_count_N_DFFE_PP_qn   frame count, inverted
#
# Every new term enters the hold side of a read data register's input gate,
# whose address path then keeps its length: a read of STATUS or of ID pulls
# that side low (or, for bit 7, high) as a held value would. The read term
# of bit 0 implies eco_33_y, so an XOR2 clears it there.

# Frame count masked by the core reset, between the counter and the reset
# buffer. One buffer takes the reset, which already has a heavy load.
gate reset buf A=net24670 island=i46
gate seq0 nor2 A=eco_u_pack_frame_count_0_DFFE_PP_qn B=reset island=i47
gate seq1 nor2 A=eco_u_pack_frame_count_1_DFFE_PP_qn B=reset island=i47
gate seq2 nor2 A=eco_u_pack_frame_count_2_DFFE_PP_qn B=reset island=i46
gate seq3 nor2 A=eco_u_pack_frame_count_3_DFFE_PP_qn B=reset island=i46

# Read of STATUS, once on each island
gate take   nor2 A=u_axi._031_ B=u_axi._011_ island=i45
gate take44 nor2 A=u_axi._031_ B=u_axi._011_ island=i44

# STATUS[7]: the AO32's held term becomes held or read
gate hold7  oai21 A1=u_axi._031_ A2=read7 B=held7 island=i45
gate held7  nand2 A=net291 B=net23499 island=i45
gate read7  nand2 A=u_axi._012_ B=seq3 island=i46
drive hold7 u_axi._211_ B1
drive hold7 u_axi._211_ B2

# STATUS[4]: both B inputs of the OAI22 take the masked held term
gate held4  ao22  A1=net288 A2=u_axi._011_ B1=tie B2=tie island=i45
gate hold4  aoi21 A1=take A2=seq0 B=held4 island=i45
drive hold4 u_axi._206_ B1
drive hold4 u_axi._206_ B2

# STATUS[5]
gate held5  ao22  A1=net289 A2=u_axi._011_ B1=tie B2=tie island=i44
gate hold5  aoi21 A1=take44 A2=seq1 B=held5 island=i44
drive hold5 u_axi._208_ B1
drive hold5 u_axi._208_ B2

# STATUS[6]: the OA331's C input
gate hold6   oai21 A1=take44 A2=held6 B=either6 island=i44
gate held6   inv   A=u_axi._027_ island=i44
gate either6 nand2 A=unseq2 B=u_axi._027_ island=i44
gate unseq2  inv   A=seq2 island=i44
drive hold6 u_axi._209_ C1

# VERSION bit 0: the OA331's C input. A buffer keeps the new loads off
# eco_24_y, which lies on the read path of bit 1.
gate mapped buf   A=eco_24_y island=i45
gate hold0  xor2  A=eco_33_y B=read0 island=i45
gate read0  nor2  A=u_axi._022_ B=word0 island=i45
gate word0  nand2 A=mapped B=u_axi._012_ island=i45
drive hold0 eco_19 C1

# ECO 1, metal-only on the base: a candidate whose curvature lies beyond +-32 gets twice the search tolerance.
# In each lane a compare on the curvature register pred_c drives wide, which three buffers carry to the tolerance
# register pred_tol about 1 mm away. There the tolerance input of each bit's load gate (B2 of the a22o ahead of
# pred_tol[i]) passes a mux that takes the next lower bit while wide is set.
#
# cell SPARE PIN=NET...   takes a spare into use; an output pin names the net it drives
# pin CELL/PIN NET        moves an input pin onto a net
# pins NET - CELL... NET  moves the logic inputs that NET feeds through buffers and pairs of inverters, but for
#                         those of the cells named
# A net is a pin of the start database (a register by its RTL name, and PIN> for the cell that drives that pin's
# net), a net that this file names, tie0 or tie1 of the spare's group, or port:NAME behind its input buffer. A ~ in
# front takes the copy of that net, behind buffers or pairs of inverters, whose driver reaches the spare best.
# Written by flow/eco_spares.py, which holds the logic and chose the spares on the start database.

# Tolerance bits on a weak net that two lanes share, buffered for the muxes of both
cell spare_r07c02_lane2_buf_4_0         A=~u_search_core.g_lane[0].u_lane.pred_tol[0]/D>/B2 X=eco1_tol_0_lanes02
cell spare_r07c02_lane0_buf_4_0         A=~u_search_core.g_lane[0].u_lane.pred_tol[9]/D>/B2 X=eco1_tol_9_lanes02

# Lane 0: curvature above +32 (a bit of 16..6 set, or bit 5 and a bit of 4..0), or below -32 (bits 16..5 not all set)
cell spare_r03c04_lane0_nand4_1_0       A=~u_search_core.g_lane[0].u_lane.pred_c[5]/Q B=~u_search_core.g_lane[0].u_lane.pred_c[6]/Q C=~u_search_core.g_lane[0].u_lane.pred_c[7]/Q D=~u_search_core.g_lane[0].u_lane.pred_c[8]/Q Y=eco1_lane0_clear_5_8
cell spare_r03c04_lane0_nand4_1_1       A=~u_search_core.g_lane[0].u_lane.pred_c[9]/Q B=~u_search_core.g_lane[0].u_lane.pred_c[10]/Q C=~u_search_core.g_lane[0].u_lane.pred_c[11]/Q D=~u_search_core.g_lane[0].u_lane.pred_c[12]/Q Y=eco1_lane0_clear_9_12
cell spare_r03c04_lane2_nand4_1_0       A=~u_search_core.g_lane[0].u_lane.pred_c[13]/Q B=~u_search_core.g_lane[0].u_lane.pred_c[14]/Q C=~u_search_core.g_lane[0].u_lane.pred_c[15]/Q D=~u_search_core.g_lane[0].u_lane.pred_c[16]/Q Y=eco1_lane0_clear_13_16
cell spare_r03c04_lane0_or3_1_1         A=eco1_lane0_clear_5_8 B=eco1_lane0_clear_9_12 C=eco1_lane0_clear_13_16 X=eco1_lane0_below_32
cell spare_r03c04_lane0_or4_1_1         A=~u_search_core.g_lane[0].u_lane.pred_c[6]/Q B=~u_search_core.g_lane[0].u_lane.pred_c[7]/Q C=~u_search_core.g_lane[0].u_lane.pred_c[8]/Q D=~u_search_core.g_lane[0].u_lane.pred_c[9]/Q X=eco1_lane0_set_6_9
cell spare_r03c04_lane0_or4_1_2         A=~u_search_core.g_lane[0].u_lane.pred_c[10]/Q B=~u_search_core.g_lane[0].u_lane.pred_c[11]/Q C=~u_search_core.g_lane[0].u_lane.pred_c[12]/Q D=~u_search_core.g_lane[0].u_lane.pred_c[13]/Q X=eco1_lane0_set_10_13
cell spare_r03c04_lane2_or3_1_0         A=~u_search_core.g_lane[0].u_lane.pred_c[14]/Q B=~u_search_core.g_lane[0].u_lane.pred_c[15]/Q C=~u_search_core.g_lane[0].u_lane.pred_c[16]/Q X=eco1_lane0_set_14_16
cell spare_r03c04_lane0_or4_1_0         A=~u_search_core.g_lane[0].u_lane.pred_c[0]/Q B=~u_search_core.g_lane[0].u_lane.pred_c[1]/Q C=~u_search_core.g_lane[0].u_lane.pred_c[2]/Q D=~u_search_core.g_lane[0].u_lane.pred_c[3]/Q X=eco1_lane0_set_0_3
cell spare_r03c04_lane0_o21a_1_0        A1=eco1_lane0_set_0_3 A2=~u_search_core.g_lane[0].u_lane.pred_c[4]/Q B1=~u_search_core.g_lane[0].u_lane.pred_c[5]/Q X=eco1_lane0_above_32_low
cell spare_r03c04_lane2_or4_1_2         A=eco1_lane0_set_6_9 B=eco1_lane0_set_10_13 C=eco1_lane0_set_14_16 D=eco1_lane0_above_32_low X=eco1_lane0_above_32
cell spare_r03c04_lane2_mux2_1_0        A0=eco1_lane0_above_32 A1=eco1_lane0_below_32 S=~u_search_core.g_lane[0].u_lane.pred_c[17]/Q X=eco1_lane0_wide_0

# wide, buffered to the tolerance register
cell spare_r03c03_buf_4_0               A=eco1_lane0_wide_0 X=eco1_lane0_wide_1
cell spare_r05c03_lane0_buf_4_0         A=eco1_lane0_wide_1 X=eco1_lane0_wide_2
cell spare_r07c03_lane2_buf_4_0         A=eco1_lane0_wide_2 X=eco1_lane0_wide

# bit 12, which loads 0 in the base, is set while wide and tol[11] are at the load
cell spare_r07c02_lane2_and3_1_0        A=~u_search_core.g_lane[0].u_lane.pred_tol[11]/D>/B1 B=eco1_lane0_wide C=~u_search_core.g_lane[0].u_lane.pred_tol[11]/D>/B2 X=eco1_lane0_tol_12_set
cell spare_r07c02_lane2_mux2_1_0        A0=u_search_core.g_lane[0].u_lane.pred_tol[12]/D A1=tie1 S=eco1_lane0_tol_12_set X=eco1_lane0_tol_12

# twice the tolerance: each bit's load gate takes the next lower bit while wide is set
cell spare_r07c02_lane2_mux2_1_1        A0=eco1_tol_0_lanes02 A1=tie0 S=eco1_lane0_wide X=eco1_lane0_tol_0
cell spare_r07c02_lane2_mux2_1_3        A0=~u_search_core.g_lane[0].u_lane.pred_tol[1]/D>/B2 A1=eco1_tol_0_lanes02 S=eco1_lane0_wide X=eco1_lane0_tol_1
cell spare_r07c02_lane2_mux2_1_2        A0=~u_search_core.g_lane[0].u_lane.pred_tol[2]/D>/B2 A1=~u_search_core.g_lane[0].u_lane.pred_tol[1]/D>/B2 S=eco1_lane0_wide X=eco1_lane0_tol_2
cell spare_r07c02_lane2_mux2_1_4        A0=~u_search_core.g_lane[0].u_lane.pred_tol[3]/D>/B2 A1=~u_search_core.g_lane[0].u_lane.pred_tol[2]/D>/B2 S=eco1_lane0_wide X=eco1_lane0_tol_3
cell spare_r07c02_lane2_mux2_1_5        A0=~u_search_core.g_lane[0].u_lane.pred_tol[4]/D>/B2 A1=~u_search_core.g_lane[0].u_lane.pred_tol[3]/D>/B2 S=eco1_lane0_wide X=eco1_lane0_tol_4
cell spare_r07c03_lane0_mux2_1_1        A0=~u_search_core.g_lane[0].u_lane.pred_tol[5]/D>/B2 A1=~u_search_core.g_lane[0].u_lane.pred_tol[4]/D>/B2 S=eco1_lane0_wide X=eco1_lane0_tol_5
cell spare_r07c03_lane2_mux2_1_1        A0=~u_search_core.g_lane[0].u_lane.pred_tol[6]/D>/B2 A1=~u_search_core.g_lane[0].u_lane.pred_tol[5]/D>/B2 S=eco1_lane0_wide X=eco1_lane0_tol_6
cell spare_r07c02_lane0_mux2_1_0        A0=~u_search_core.g_lane[0].u_lane.pred_tol[7]/D>/B2 A1=~u_search_core.g_lane[0].u_lane.pred_tol[6]/D>/B2 S=eco1_lane0_wide X=eco1_lane0_tol_7
cell spare_r07c02_lane0_mux2_1_1        A0=~u_search_core.g_lane[0].u_lane.pred_tol[8]/D>/B2 A1=~u_search_core.g_lane[0].u_lane.pred_tol[7]/D>/B2 S=eco1_lane0_wide X=eco1_lane0_tol_8
cell spare_r07c02_lane0_mux2_1_2        A0=eco1_tol_9_lanes02 A1=~u_search_core.g_lane[0].u_lane.pred_tol[8]/D>/B2 S=eco1_lane0_wide X=eco1_lane0_tol_9
cell spare_r07c02_lane0_mux2_1_3        A0=~u_search_core.g_lane[0].u_lane.pred_tol[10]/D>/B2 A1=eco1_tol_9_lanes02 S=eco1_lane0_wide X=eco1_lane0_tol_10
cell spare_r07c02_lane0_mux2_1_4        A0=~u_search_core.g_lane[0].u_lane.pred_tol[11]/D>/B2 A1=~u_search_core.g_lane[0].u_lane.pred_tol[10]/D>/B2 S=eco1_lane0_wide X=eco1_lane0_tol_11
pin u_search_core.g_lane[0].u_lane.pred_tol[0]/D>/B2 eco1_lane0_tol_0
pin u_search_core.g_lane[0].u_lane.pred_tol[1]/D>/B2 eco1_lane0_tol_1
pin u_search_core.g_lane[0].u_lane.pred_tol[2]/D>/B2 eco1_lane0_tol_2
pin u_search_core.g_lane[0].u_lane.pred_tol[3]/D>/B2 eco1_lane0_tol_3
pin u_search_core.g_lane[0].u_lane.pred_tol[4]/D>/B2 eco1_lane0_tol_4
pin u_search_core.g_lane[0].u_lane.pred_tol[5]/D>/B2 eco1_lane0_tol_5
pin u_search_core.g_lane[0].u_lane.pred_tol[6]/D>/B2 eco1_lane0_tol_6
pin u_search_core.g_lane[0].u_lane.pred_tol[7]/D>/B2 eco1_lane0_tol_7
pin u_search_core.g_lane[0].u_lane.pred_tol[8]/D>/B2 eco1_lane0_tol_8
pin u_search_core.g_lane[0].u_lane.pred_tol[9]/D>/B2 eco1_lane0_tol_9
pin u_search_core.g_lane[0].u_lane.pred_tol[10]/D>/B2 eco1_lane0_tol_10
pin u_search_core.g_lane[0].u_lane.pred_tol[11]/D>/B2 eco1_lane0_tol_11
pin u_search_core.g_lane[0].u_lane.pred_tol[12]/D eco1_lane0_tol_12

# Lane 1: curvature above +32 (a bit of 16..6 set, or bit 5 and a bit of 4..0), or below -32 (bits 16..5 not all set)
cell spare_r03c04_lane1_nand4_1_2       A=~u_search_core.g_lane[1].u_lane.pred_c[5]/Q B=~u_search_core.g_lane[1].u_lane.pred_c[6]/Q C=~u_search_core.g_lane[1].u_lane.pred_c[7]/Q D=~u_search_core.g_lane[1].u_lane.pred_c[8]/Q Y=eco1_lane1_clear_5_8
cell spare_r03c04_lane2_nand4_1_1       A=~u_search_core.g_lane[1].u_lane.pred_c[9]/Q B=~u_search_core.g_lane[1].u_lane.pred_c[10]/Q C=~u_search_core.g_lane[1].u_lane.pred_c[11]/Q D=~u_search_core.g_lane[1].u_lane.pred_c[12]/Q Y=eco1_lane1_clear_9_12
cell spare_r03c04_lane1_nand4_1_1       A=~u_search_core.g_lane[1].u_lane.pred_c[13]/Q B=~u_search_core.g_lane[1].u_lane.pred_c[14]/Q C=~u_search_core.g_lane[1].u_lane.pred_c[15]/Q D=~u_search_core.g_lane[1].u_lane.pred_c[16]/Q Y=eco1_lane1_clear_13_16
cell spare_r03c04_lane2_or3_1_1         A=eco1_lane1_clear_5_8 B=eco1_lane1_clear_9_12 C=eco1_lane1_clear_13_16 X=eco1_lane1_below_32
cell spare_r03c04_lane1_or4_1_3         A=~u_search_core.g_lane[1].u_lane.pred_c[6]/Q B=~u_search_core.g_lane[1].u_lane.pred_c[7]/Q C=~u_search_core.g_lane[1].u_lane.pred_c[8]/Q D=~u_search_core.g_lane[1].u_lane.pred_c[9]/Q X=eco1_lane1_set_6_9
cell spare_r03c04_lane2_or4_1_3         A=~u_search_core.g_lane[1].u_lane.pred_c[10]/Q B=~u_search_core.g_lane[1].u_lane.pred_c[11]/Q C=~u_search_core.g_lane[1].u_lane.pred_c[12]/Q D=~u_search_core.g_lane[1].u_lane.pred_c[13]/Q X=eco1_lane1_set_10_13
cell spare_r03c04_lane1_or3_1_0         A=~u_search_core.g_lane[1].u_lane.pred_c[14]/Q B=~u_search_core.g_lane[1].u_lane.pred_c[15]/Q C=~u_search_core.g_lane[1].u_lane.pred_c[16]/Q X=eco1_lane1_set_14_16
cell spare_r03c04_lane1_or4_1_1         A=~u_search_core.g_lane[1].u_lane.pred_c[0]/Q B=~u_search_core.g_lane[1].u_lane.pred_c[1]/Q C=~u_search_core.g_lane[1].u_lane.pred_c[2]/Q D=~u_search_core.g_lane[1].u_lane.pred_c[3]/Q X=eco1_lane1_set_0_3
cell spare_r03c04_lane1_o21a_1_0        A1=eco1_lane1_set_0_3 A2=~u_search_core.g_lane[1].u_lane.pred_c[4]/Q B1=~u_search_core.g_lane[1].u_lane.pred_c[5]/Q X=eco1_lane1_above_32_low
cell spare_r03c04_lane1_or4_1_2         A=eco1_lane1_set_6_9 B=eco1_lane1_set_10_13 C=eco1_lane1_set_14_16 D=eco1_lane1_above_32_low X=eco1_lane1_above_32
cell spare_r03c04_mux2_1_1              A0=eco1_lane1_above_32 A1=eco1_lane1_below_32 S=~u_search_core.g_lane[1].u_lane.pred_c[17]/Q X=eco1_lane1_wide_0

# wide, buffered to the tolerance register
cell spare_r03c04_buf_4_0               A=eco1_lane1_wide_0 X=eco1_lane1_wide_1
cell spare_r04c04_lane2_buf_4_0         A=eco1_lane1_wide_1 X=eco1_lane1_wide_2
cell spare_r06c04_buf_4_0               A=eco1_lane1_wide_2 X=eco1_lane1_wide

# bit 12, which loads 0 in the base, is set while wide and tol[11] are at the load
cell spare_r07c04_lane2_and3_1_0        A=~u_search_core.g_lane[1].u_lane.pred_tol[11]/D>/B1 B=eco1_lane1_wide C=~u_search_core.g_lane[1].u_lane.pred_tol[11]/D>/B2 X=eco1_lane1_tol_12_set
cell spare_r07c04_mux2_1_0              A0=u_search_core.g_lane[1].u_lane.pred_tol[12]/D A1=tie1 S=eco1_lane1_tol_12_set X=eco1_lane1_tol_12

# twice the tolerance: each bit's load gate takes the next lower bit while wide is set
cell spare_r07c04_lane1_mux2_1_0        A0=~u_search_core.g_lane[1].u_lane.pred_tol[0]/D>/B2 A1=tie0 S=eco1_lane1_wide X=eco1_lane1_tol_0
cell spare_r07c04_lane1_mux2_1_1        A0=~u_search_core.g_lane[1].u_lane.pred_tol[1]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[0]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_1
cell spare_r06c04_lane1_mux2_1_5        A0=~u_search_core.g_lane[1].u_lane.pred_tol[2]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[1]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_2
cell spare_r07c04_mux2_1_1              A0=~u_search_core.g_lane[1].u_lane.pred_tol[3]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[2]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_3
cell spare_r06c04_lane1_mux2_1_4        A0=~u_search_core.g_lane[1].u_lane.pred_tol[4]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[3]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_4
cell spare_r07c04_lane2_mux2_1_0        A0=~u_search_core.g_lane[1].u_lane.pred_tol[5]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[4]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_5
cell spare_r07c04_lane1_mux2_1_2        A0=~u_search_core.g_lane[1].u_lane.pred_tol[6]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[5]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_6
cell spare_r07c04_lane1_mux2_1_3        A0=~u_search_core.g_lane[1].u_lane.pred_tol[7]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[6]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_7
cell spare_r07c04_lane1_mux2_1_4        A0=~u_search_core.g_lane[1].u_lane.pred_tol[8]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[7]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_8
cell spare_r07c04_lane1_mux2_1_5        A0=~u_search_core.g_lane[1].u_lane.pred_tol[9]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[8]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_9
cell spare_r07c04_lane2_mux2_1_1        A0=~u_search_core.g_lane[1].u_lane.pred_tol[10]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[9]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_10
cell spare_r07c04_lane2_mux2_1_2        A0=~u_search_core.g_lane[1].u_lane.pred_tol[11]/D>/B2 A1=~u_search_core.g_lane[1].u_lane.pred_tol[10]/D>/B2 S=eco1_lane1_wide X=eco1_lane1_tol_11
pin u_search_core.g_lane[1].u_lane.pred_tol[0]/D>/B2 eco1_lane1_tol_0
pin u_search_core.g_lane[1].u_lane.pred_tol[1]/D>/B2 eco1_lane1_tol_1
pin u_search_core.g_lane[1].u_lane.pred_tol[2]/D>/B2 eco1_lane1_tol_2
pin u_search_core.g_lane[1].u_lane.pred_tol[3]/D>/B2 eco1_lane1_tol_3
pin u_search_core.g_lane[1].u_lane.pred_tol[4]/D>/B2 eco1_lane1_tol_4
pin u_search_core.g_lane[1].u_lane.pred_tol[5]/D>/B2 eco1_lane1_tol_5
pin u_search_core.g_lane[1].u_lane.pred_tol[6]/D>/B2 eco1_lane1_tol_6
pin u_search_core.g_lane[1].u_lane.pred_tol[7]/D>/B2 eco1_lane1_tol_7
pin u_search_core.g_lane[1].u_lane.pred_tol[8]/D>/B2 eco1_lane1_tol_8
pin u_search_core.g_lane[1].u_lane.pred_tol[9]/D>/B2 eco1_lane1_tol_9
pin u_search_core.g_lane[1].u_lane.pred_tol[10]/D>/B2 eco1_lane1_tol_10
pin u_search_core.g_lane[1].u_lane.pred_tol[11]/D>/B2 eco1_lane1_tol_11
pin u_search_core.g_lane[1].u_lane.pred_tol[12]/D eco1_lane1_tol_12

# Lane 2: curvature above +32 (a bit of 16..6 set, or bit 5 and a bit of 4..0), or below -32 (bits 16..5 not all set)
cell spare_r03c04_lane0_nand4_1_2       A=~u_search_core.g_lane[2].u_lane.pred_c[5]/Q B=~u_search_core.g_lane[2].u_lane.pred_c[6]/Q C=~u_search_core.g_lane[2].u_lane.pred_c[7]/Q D=~u_search_core.g_lane[2].u_lane.pred_c[8]/Q Y=eco1_lane2_clear_5_8
cell spare_r03c04_lane2_nand4_1_2       A=~u_search_core.g_lane[2].u_lane.pred_c[9]/Q B=~u_search_core.g_lane[2].u_lane.pred_c[10]/Q C=~u_search_core.g_lane[2].u_lane.pred_c[11]/Q D=~u_search_core.g_lane[2].u_lane.pred_c[12]/Q Y=eco1_lane2_clear_9_12
cell spare_r03c04_lane1_nand4_1_0       A=~u_search_core.g_lane[2].u_lane.pred_c[13]/Q B=~u_search_core.g_lane[2].u_lane.pred_c[14]/Q C=~u_search_core.g_lane[2].u_lane.pred_c[15]/Q D=~u_search_core.g_lane[2].u_lane.pred_c[16]/Q Y=eco1_lane2_clear_13_16
cell spare_r03c04_lane0_or3_1_0         A=eco1_lane2_clear_5_8 B=eco1_lane2_clear_9_12 C=eco1_lane2_clear_13_16 X=eco1_lane2_below_32
cell spare_r03c04_lane2_or4_1_0         A=~u_search_core.g_lane[2].u_lane.pred_c[6]/Q B=~u_search_core.g_lane[2].u_lane.pred_c[7]/Q C=~u_search_core.g_lane[2].u_lane.pred_c[8]/Q D=~u_search_core.g_lane[2].u_lane.pred_c[9]/Q X=eco1_lane2_set_6_9
cell spare_r03c04_lane2_or4_1_1         A=~u_search_core.g_lane[2].u_lane.pred_c[10]/Q B=~u_search_core.g_lane[2].u_lane.pred_c[11]/Q C=~u_search_core.g_lane[2].u_lane.pred_c[12]/Q D=~u_search_core.g_lane[2].u_lane.pred_c[13]/Q X=eco1_lane2_set_10_13
cell spare_r03c04_lane1_or3_1_1         A=~u_search_core.g_lane[2].u_lane.pred_c[14]/Q B=~u_search_core.g_lane[2].u_lane.pred_c[15]/Q C=~u_search_core.g_lane[2].u_lane.pred_c[16]/Q X=eco1_lane2_set_14_16
cell spare_r02c04_lane0_or4_1_0         A=~u_search_core.g_lane[2].u_lane.pred_c[0]/Q B=~u_search_core.g_lane[2].u_lane.pred_c[1]/Q C=~u_search_core.g_lane[2].u_lane.pred_c[2]/Q D=~u_search_core.g_lane[2].u_lane.pred_c[3]/Q X=eco1_lane2_set_0_3
cell spare_r02c04_lane1_o21a_1_0        A1=eco1_lane2_set_0_3 A2=~u_search_core.g_lane[2].u_lane.pred_c[4]/Q B1=~u_search_core.g_lane[2].u_lane.pred_c[5]/Q X=eco1_lane2_above_32_low
cell spare_r03c04_lane0_or4_1_3         A=eco1_lane2_set_6_9 B=eco1_lane2_set_10_13 C=eco1_lane2_set_14_16 D=eco1_lane2_above_32_low X=eco1_lane2_above_32
cell spare_r03c04_lane2_mux2_1_5        A0=eco1_lane2_above_32 A1=eco1_lane2_below_32 S=~u_search_core.g_lane[2].u_lane.pred_c[17]/Q X=eco1_lane2_wide_0

# wide, buffered to the tolerance register
cell spare_r03c03_lane0_buf_4_0         A=eco1_lane2_wide_0 X=eco1_lane2_wide_1
cell spare_r05c03_buf_4_0               A=eco1_lane2_wide_1 X=eco1_lane2_wide_2
cell spare_r07c03_lane0_buf_4_0         A=eco1_lane2_wide_2 X=eco1_lane2_wide

# bit 12, which loads 0 in the base, is set while wide and tol[11] are at the load
cell spare_r07c02_lane0_and3_1_0        A=~u_search_core.g_lane[2].u_lane.pred_tol[11]/D>/B1 B=eco1_lane2_wide C=~u_search_core.g_lane[2].u_lane.pred_tol[11]/D>/B2 X=eco1_lane2_tol_12_set
cell spare_r07c02_lane0_mux2_1_5        A0=u_search_core.g_lane[2].u_lane.pred_tol[12]/D A1=tie1 S=eco1_lane2_tol_12_set X=eco1_lane2_tol_12

# twice the tolerance: each bit's load gate takes the next lower bit while wide is set
cell spare_r07c03_lane0_mux2_1_2        A0=eco1_tol_0_lanes02 A1=tie0 S=eco1_lane2_wide X=eco1_lane2_tol_0
cell spare_r07c03_lane0_mux2_1_4        A0=~u_search_core.g_lane[2].u_lane.pred_tol[1]/D>/B2 A1=eco1_tol_0_lanes02 S=eco1_lane2_wide X=eco1_lane2_tol_1
cell spare_r07c03_lane0_mux2_1_3        A0=~u_search_core.g_lane[2].u_lane.pred_tol[2]/D>/B2 A1=~u_search_core.g_lane[2].u_lane.pred_tol[1]/D>/B2 S=eco1_lane2_wide X=eco1_lane2_tol_2
cell spare_r07c03_lane0_mux2_1_0        A0=~u_search_core.g_lane[2].u_lane.pred_tol[3]/D>/B2 A1=~u_search_core.g_lane[2].u_lane.pred_tol[2]/D>/B2 S=eco1_lane2_wide X=eco1_lane2_tol_3
cell spare_r08c03_mux2_1_0              A0=~u_search_core.g_lane[2].u_lane.pred_tol[4]/D>/B2 A1=~u_search_core.g_lane[2].u_lane.pred_tol[3]/D>/B2 S=eco1_lane2_wide X=eco1_lane2_tol_4
cell spare_r07c03_lane2_mux2_1_4        A0=~u_search_core.g_lane[2].u_lane.pred_tol[5]/D>/B2 A1=~u_search_core.g_lane[2].u_lane.pred_tol[4]/D>/B2 S=eco1_lane2_wide X=eco1_lane2_tol_5
cell spare_r07c03_lane2_mux2_1_0        A0=~u_search_core.g_lane[2].u_lane.pred_tol[6]/D>/B2 A1=~u_search_core.g_lane[2].u_lane.pred_tol[5]/D>/B2 S=eco1_lane2_wide X=eco1_lane2_tol_6
cell spare_r07c03_lane2_mux2_1_2        A0=~u_search_core.g_lane[2].u_lane.pred_tol[7]/D>/B2 A1=~u_search_core.g_lane[2].u_lane.pred_tol[6]/D>/B2 S=eco1_lane2_wide X=eco1_lane2_tol_7
cell spare_r07c03_lane2_mux2_1_3        A0=~u_search_core.g_lane[2].u_lane.pred_tol[8]/D>/B2 A1=~u_search_core.g_lane[2].u_lane.pred_tol[7]/D>/B2 S=eco1_lane2_wide X=eco1_lane2_tol_8
cell spare_r07c03_lane0_mux2_1_5        A0=eco1_tol_9_lanes02 A1=~u_search_core.g_lane[2].u_lane.pred_tol[8]/D>/B2 S=eco1_lane2_wide X=eco1_lane2_tol_9
cell spare_r08c03_mux2_1_1              A0=~u_search_core.g_lane[2].u_lane.pred_tol[10]/D>/B2 A1=eco1_tol_9_lanes02 S=eco1_lane2_wide X=eco1_lane2_tol_10
cell spare_r07c03_lane2_mux2_1_5        A0=~u_search_core.g_lane[2].u_lane.pred_tol[11]/D>/B2 A1=~u_search_core.g_lane[2].u_lane.pred_tol[10]/D>/B2 S=eco1_lane2_wide X=eco1_lane2_tol_11
pin u_search_core.g_lane[2].u_lane.pred_tol[0]/D>/B2 eco1_lane2_tol_0
pin u_search_core.g_lane[2].u_lane.pred_tol[1]/D>/B2 eco1_lane2_tol_1
pin u_search_core.g_lane[2].u_lane.pred_tol[2]/D>/B2 eco1_lane2_tol_2
pin u_search_core.g_lane[2].u_lane.pred_tol[3]/D>/B2 eco1_lane2_tol_3
pin u_search_core.g_lane[2].u_lane.pred_tol[4]/D>/B2 eco1_lane2_tol_4
pin u_search_core.g_lane[2].u_lane.pred_tol[5]/D>/B2 eco1_lane2_tol_5
pin u_search_core.g_lane[2].u_lane.pred_tol[6]/D>/B2 eco1_lane2_tol_6
pin u_search_core.g_lane[2].u_lane.pred_tol[7]/D>/B2 eco1_lane2_tol_7
pin u_search_core.g_lane[2].u_lane.pred_tol[8]/D>/B2 eco1_lane2_tol_8
pin u_search_core.g_lane[2].u_lane.pred_tol[9]/D>/B2 eco1_lane2_tol_9
pin u_search_core.g_lane[2].u_lane.pred_tol[10]/D>/B2 eco1_lane2_tol_10
pin u_search_core.g_lane[2].u_lane.pred_tol[11]/D>/B2 eco1_lane2_tol_11
pin u_search_core.g_lane[2].u_lane.pred_tol[12]/D eco1_lane2_tol_12

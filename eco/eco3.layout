# Late change 3, metal-only on the 100 MHz grade: dead x layers. The register file gains X_DEAD at word 42 and
# its transfer copy, the core control the applied copy; six dead-bit nets cross to the lanes and the former on
# relays. The former forces the start of an empty tag-0 layer, or the launch of case 0 alone; each lane registers the
# dead bits of its decided case, accepts on two counted layers and one found hit, names a live missing layer first
# and flags the other layer without a hit in the named layer's index field; the track output drops marked layers
# from the clone filter's count and puts the marks into bits 43:42 of the track word.
#
# cell SPARE PIN=NET...   takes a spare into use; an output pin names the net it drives
# pin CELL/PIN NET        moves an input pin onto a net
# pins NET - CELL... NET  moves the logic inputs that NET feeds through buffers and pairs of inverters, but for
#                         those of the cells named
# A net is a pin of the start database (a register by its RTL name, and PIN> for the cell that drives that pin's
# net), net:NAME for a net of the start database by its name, a net that this file names, tie0 or tie1 of the spare's
# group, or port:NAME behind its input buffer. A ~ in
# front takes the copy of that net, behind buffers or pairs of inverters, whose driver reaches the spare best.
# Written by flow/eco_spares.py, which holds the logic and chose the spares on the start database.

# Register file: word 42 (paddr bits 3, 5 and 7 set, 2, 4, 6 and 8 to 11 clear) decoded for writes
# and reads; X_DEAD on presetn flops, and its transfer copy loaded with the transfer register
cell spare_r00c05_regs_or4_1_1          A=~port:apb_paddr[2] B=~port:apb_paddr[4] C=~port:apb_paddr[6] D=~port:apb_paddr[8] X=eco3_word_other_a
cell spare_r00c05_core_or4_1_0          A=~port:apb_paddr[9] B=~port:apb_paddr[10] C=~port:apb_paddr[11] D=tie0 X=eco3_word_other_b
cell spare_r00c05_regs_nand4_1_0        A=~port:apb_paddr[3] B=~port:apb_paddr[5] C=~port:apb_paddr[7] D=tie1 Y=eco3_word_42_n
cell spare_r00c05_regs_or3_1_0          A=eco3_word_other_a B=eco3_word_other_b C=eco3_word_42_n X=eco3_word_miss
cell spare_r00c06_core_buf_4_0          A=eco3_word_miss X=eco3_word_miss_relay_1
cell spare_r00c07_core_buf_4_0          A=eco3_word_miss_relay_1 X=eco3_word_miss_relay_2
cell spare_r00c08_regs_or2_1_1          A=eco3_word_miss_relay_2 B=net:_01329_ X=eco3_write_n
cell spare_r00c08_regs_or4_1_0          A=~u_apb_regs.state[0]/Q B=~u_apb_regs.state[1]/Q C=~u_apb_regs.state[2]/Q D=~port:apb_pwrite X=eco3_busy_or_write
cell spare_r00c08_regs_inv_1_1          A=~port:apb_psel Y=eco3_select_n
cell spare_r00c08_regs_or3_1_0          A=eco3_word_miss_relay_2 B=eco3_busy_or_write C=eco3_select_n X=eco3_read_n
cell spare_r00c08_regs_sdfrtp_1_pclk_0  D=eco3_x_dead_next_0 RESET_B=~u_apb_regs.state[0]/RESET_B Q=eco3_x_dead_0
cell spare_r00c08_regs_mux2_1_2         A0=~port:apb_pwdata[0] A1=eco3_x_dead_0 S=eco3_write_n X=eco3_x_dead_next_0
cell spare_r00c08_regs_sdfxtp_1_pclk_1  D=eco3_transfer_next_0 Q=eco3_transfer_0
cell spare_r00c08_core_mux2_1_1         A0=eco3_transfer_0 A1=eco3_x_dead_0 S=net:net20880 X=eco3_transfer_next_0
cell spare_r00c08_core_mux2_1_0         A0=eco3_x_dead_0 A1=u_apb_regs.apb_prdata[0]/D S=eco3_read_n X=eco3_read_data_0
pin u_apb_regs.apb_prdata[0]/D eco3_read_data_0
cell spare_r00c08_regs_sdfrtp_1_pclk_1  D=eco3_x_dead_next_1 RESET_B=~u_apb_regs.state[0]/RESET_B Q=eco3_x_dead_1
cell spare_r00c08_regs_mux2_1_0         A0=~port:apb_pwdata[1] A1=eco3_x_dead_1 S=eco3_write_n X=eco3_x_dead_next_1
cell spare_r00c08_regs_sdfxtp_1_pclk_0  D=eco3_transfer_next_1 Q=eco3_transfer_1
cell spare_r00c08_core_mux2_1_3         A0=eco3_transfer_1 A1=eco3_x_dead_1 S=net:net20880 X=eco3_transfer_next_1
cell spare_r00c08_core_mux2_1_2         A0=eco3_x_dead_1 A1=u_apb_regs.apb_prdata[1]/D S=eco3_read_n X=eco3_read_data_1
pin u_apb_regs.apb_prdata[1]/D eco3_read_data_1
cell spare_r00c09_regs_sdfrtp_1_pclk_0  D=eco3_x_dead_next_2 RESET_B=~u_apb_regs.state[0]/RESET_B Q=eco3_x_dead_2
cell spare_r00c09_core_mux2_1_3         A0=~port:apb_pwdata[2] A1=eco3_x_dead_2 S=eco3_write_n X=eco3_x_dead_next_2
cell spare_r00c07_regs_sdfxtp_1_pclk_1  D=eco3_transfer_next_2 Q=eco3_transfer_2
cell spare_r00c08_regs_mux2_1_3         A0=eco3_transfer_2 A1=eco3_x_dead_2 S=net:net20880 X=eco3_transfer_next_2
cell spare_r00c09_core_mux2_1_0         A0=eco3_x_dead_2 A1=u_apb_regs.apb_prdata[2]/D S=eco3_read_n X=eco3_read_data_2
pin u_apb_regs.apb_prdata[2]/D eco3_read_data_2
cell spare_r00c09_regs_sdfrtp_1_pclk_1  D=eco3_x_dead_next_3 RESET_B=~u_apb_regs.state[0]/RESET_B Q=eco3_x_dead_3
cell spare_r00c09_core_mux2_1_1         A0=~port:apb_pwdata[3] A1=eco3_x_dead_3 S=eco3_write_n X=eco3_x_dead_next_3
cell spare_r00c09_regs_sdfxtp_1_pclk_1  D=eco3_transfer_next_3 Q=eco3_transfer_3
cell spare_r00c08_regs_mux2_1_1         A0=eco3_transfer_3 A1=eco3_x_dead_3 S=net:net20880 X=eco3_transfer_next_3
cell spare_r00c09_core_mux2_1_2         A0=eco3_x_dead_3 A1=u_apb_regs.apb_prdata[3]/D S=eco3_read_n X=eco3_read_data_3
pin u_apb_regs.apb_prdata[3]/D eco3_read_data_3
cell spare_r00c10_regs_sdfrtp_1_pclk_1  D=eco3_x_dead_next_4 RESET_B=~u_apb_regs.state[0]/RESET_B Q=eco3_x_dead_4
cell spare_r00c09_regs_mux2_1_1         A0=~port:apb_pwdata[4] A1=eco3_x_dead_4 S=eco3_write_n X=eco3_x_dead_next_4
cell spare_r00c09_regs_sdfxtp_1_pclk_0  D=eco3_transfer_next_4 Q=eco3_transfer_4
cell spare_r00c08_mux2_1_1              A0=eco3_transfer_4 A1=eco3_x_dead_4 S=net:net20880 X=eco3_transfer_next_4
cell spare_r00c09_regs_mux2_1_0         A0=eco3_x_dead_4 A1=u_apb_regs.apb_prdata[4]/D S=eco3_read_n X=eco3_read_data_4
pin u_apb_regs.apb_prdata[4]/D eco3_read_data_4
cell spare_r00c10_regs_sdfrtp_1_pclk_0  D=eco3_x_dead_next_5 RESET_B=~u_apb_regs.state[0]/RESET_B Q=eco3_x_dead_5
cell spare_r00c09_regs_mux2_1_3         A0=~port:apb_pwdata[5] A1=eco3_x_dead_5 S=eco3_write_n X=eco3_x_dead_next_5
cell spare_r00c07_regs_sdfxtp_1_pclk_0  D=eco3_transfer_next_5 Q=eco3_transfer_5
cell spare_r00c08_mux2_1_0              A0=eco3_transfer_5 A1=eco3_x_dead_5 S=net:net20880 X=eco3_transfer_next_5
cell spare_r00c09_regs_mux2_1_2         A0=eco3_x_dead_5 A1=u_apb_regs.apb_prdata[5]/D S=eco3_read_n X=eco3_read_data_5
pin u_apb_regs.apb_prdata[5]/D eco3_read_data_5

# Core control: the applied X_DEAD, loaded with the configuration and reset with the core
cell spare_r00c08_buf_4_0               A=eco3_transfer_0 X=eco3_transfer_0_relay_1
cell spare_r01c07_buf_4_0               A=eco3_transfer_0_relay_1 X=eco3_transfer_0_relay_2
cell spare_r02c07_buf_4_0               A=eco3_transfer_0_relay_2 X=eco3_transfer_0_relay_3
cell spare_r03c04_buf_4_0               A=eco3_transfer_0_relay_3 X=eco3_transfer_0_relay_4
cell spare_r03c04_lane0_buf_4_0         A=eco3_transfer_0_relay_4 X=eco3_transfer_0_relay_5
cell spare_r00c08_buf_2_0               A=eco3_transfer_1 X=eco3_transfer_1_relay_1
cell spare_r01c07_buf_2_0               A=eco3_transfer_1_relay_1 X=eco3_transfer_1_relay_2
cell spare_r02c07_buf_2_0               A=eco3_transfer_1_relay_2 X=eco3_transfer_1_relay_3
cell spare_r02c04_buf_4_0               A=eco3_transfer_1_relay_3 X=eco3_transfer_1_relay_4
cell spare_r04c04_lane0_buf_2_0         A=eco3_transfer_1_relay_4 X=eco3_transfer_1_relay_5
cell spare_r00c08_regs_buf_4_0          A=eco3_transfer_2 X=eco3_transfer_2_relay_1
cell spare_r00c07_buf_4_0               A=eco3_transfer_2_relay_1 X=eco3_transfer_2_relay_2
cell spare_r00c06_buf_4_0               A=eco3_transfer_2_relay_2 X=eco3_transfer_2_relay_3
cell spare_r02c04_buf_2_0               A=eco3_transfer_2_relay_3 X=eco3_transfer_2_relay_4
cell spare_r04c04_lane0_buf_4_0         A=eco3_transfer_2_relay_4 X=eco3_transfer_2_relay_5
cell spare_r00c09_buf_4_0               A=eco3_transfer_3 X=eco3_transfer_3_relay_1
cell spare_r00c07_regs_buf_4_0          A=eco3_transfer_3_relay_1 X=eco3_transfer_3_relay_2
cell spare_r03c07_buf_4_0               A=eco3_transfer_3_relay_2 X=eco3_transfer_3_relay_3
cell spare_r03c04_lane2_buf_4_0         A=eco3_transfer_3_relay_3 X=eco3_transfer_3_relay_4
cell spare_r04c04_buf_4_0               A=eco3_transfer_3_relay_4 X=eco3_transfer_3_relay_5
cell spare_r00c09_buf_2_0               A=eco3_transfer_4 X=eco3_transfer_4_relay_1
cell spare_r00c08_core_buf_4_0          A=eco3_transfer_4_relay_1 X=eco3_transfer_4_relay_2
cell spare_r03c07_buf_2_0               A=eco3_transfer_4_relay_2 X=eco3_transfer_4_relay_3
cell spare_r04c07_buf_4_0               A=eco3_transfer_4_relay_3 X=eco3_transfer_4_relay_4
cell spare_r04c04_buf_2_0               A=eco3_transfer_4_relay_4 X=eco3_transfer_4_relay_5
cell spare_r00c08_regs_buf_2_0          A=eco3_transfer_5 X=eco3_transfer_5_relay_1
cell spare_r00c07_regs_buf_2_0          A=eco3_transfer_5_relay_1 X=eco3_transfer_5_relay_2
cell spare_r00c07_buf_2_0               A=eco3_transfer_5_relay_2 X=eco3_transfer_5_relay_3
cell spare_r04c07_buf_2_0               A=eco3_transfer_5_relay_3 X=eco3_transfer_5_relay_4
cell spare_r05c07_buf_4_0               A=eco3_transfer_5_relay_4 X=eco3_transfer_5_relay_5
cell spare_r04c04_sdfrtp_1_clk_0        D=eco3_applied_next_0 RESET_B=~u_core_ctrl.cfg_ack/RESET_B Q=eco3_applied_0
cell spare_r04c04_mux2_1_1              A0=eco3_transfer_0_relay_5 A1=eco3_applied_0 S=net:_03094_ X=eco3_applied_next_0
cell spare_r03c04_sdfrtp_1_clk_0        D=eco3_applied_next_1 RESET_B=~u_core_ctrl.cfg_ack/RESET_B Q=eco3_applied_1
cell spare_r04c04_lane0_mux2_1_0        A0=eco3_transfer_1_relay_5 A1=eco3_applied_1 S=net:_03094_ X=eco3_applied_next_1
cell spare_r05c04_sdfrtp_1_clk_0        D=eco3_applied_next_2 RESET_B=~u_core_ctrl.cfg_ack/RESET_B Q=eco3_applied_2
cell spare_r05c04_mux2_1_0              A0=eco3_transfer_2_relay_5 A1=eco3_applied_2 S=net:_03094_ X=eco3_applied_next_2
cell spare_r04c03_sdfrtp_1_clk_0        D=eco3_applied_next_3 RESET_B=~u_core_ctrl.cfg_ack/RESET_B Q=eco3_applied_3
cell spare_r04c04_lane1_mux2_1_0        A0=eco3_transfer_3_relay_5 A1=eco3_applied_3 S=net:_03094_ X=eco3_applied_next_3
cell spare_r05c03_sdfrtp_1_clk_0        D=eco3_applied_next_4 RESET_B=~u_core_ctrl.cfg_ack/RESET_B Q=eco3_applied_4
cell spare_r05c04_lane0_mux2_1_5        A0=eco3_transfer_4_relay_5 A1=eco3_applied_4 S=net:_03094_ X=eco3_applied_next_4
cell spare_r06c04_sdfrtp_1_clk_0        D=eco3_applied_next_5 RESET_B=~u_core_ctrl.cfg_ack/RESET_B Q=eco3_applied_5
cell spare_r05c04_mux2_1_1              A0=eco3_transfer_5_relay_5 A1=eco3_applied_5 S=net:_03094_ X=eco3_applied_next_5

# Dead bits to the lanes and the triplet former, on relays
cell spare_r05c04_lane1_buf_4_0         A=eco3_applied_0 X=eco3_dead_0_relay_1
cell spare_r06c03_buf_4_0               A=eco3_dead_0_relay_1 X=eco3_dead_0_relay_2
cell spare_r05c04_lane0_buf_4_0         A=eco3_applied_1 X=eco3_dead_1_relay_1
cell spare_r06c03_lane2_buf_4_0         A=eco3_dead_1_relay_1 X=eco3_dead_1_relay_2
cell spare_r05c04_buf_4_0               A=eco3_applied_2 X=eco3_dead_2_relay_1
cell spare_r06c04_lane1_buf_4_0         A=eco3_dead_2_relay_1 X=eco3_dead_2_relay_2
cell spare_r05c04_lane1_buf_2_0         A=eco3_applied_3 X=eco3_dead_3_relay_1
cell spare_r06c04_lane0_buf_4_0         A=eco3_dead_3_relay_1 X=eco3_dead_3_relay_2
cell spare_r05c04_lane0_buf_2_0         A=eco3_applied_4 X=eco3_dead_4_relay_1
cell spare_r07c04_buf_4_0               A=eco3_dead_4_relay_1 X=eco3_dead_4_relay_2
cell spare_r06c04_lane0_buf_2_0         A=eco3_applied_5 X=eco3_dead_5_relay_1
cell spare_r06c04_buf_4_0               A=eco3_dead_5_relay_1 X=eco3_dead_5_relay_2

# Former: dead odd layers alone make case 0 seed every tag-0 entry and case 1 none at the launch, dead
# even layers alone make the start behave as for an empty tag-0 layer
cell spare_r07c03_lane1_or3_1_0         A=eco3_dead_1_relay_2 B=eco3_dead_3_relay_2 C=eco3_dead_5_relay_2 X=eco3_dead_odd
cell spare_r07c03_lane1_or3_1_1         A=eco3_dead_0_relay_2 B=eco3_dead_2_relay_2 C=eco3_dead_4_relay_2 X=eco3_dead_even
cell spare_r08c03_lane1_mux2_1_4        A0=eco3_dead_even A1=tie0 S=eco3_dead_odd X=eco3_case0_off
cell spare_r07c02_lane2_mux2_1_0        A0=eco3_dead_odd A1=tie0 S=eco3_dead_even X=eco3_case1_off
cell spare_r08c02_lane1_mux2_1_0        A0=~u_event_ctrl.counts[0]/Q A1=~u_event_ctrl.counts[96]/Q S=~u_triplet_former.event_half/Q X=eco3_tag0_count_0
cell spare_r07c02_and2_1_0              A=net:net22483 B=eco3_case0_off X=eco3_start_west
cell spare_r07c03_and2_1_0              A=net:net22483 B=eco3_case0_off X=eco3_start_east
cell spare_r07c01_and2_1_0              A=net:_02452_ B=eco3_case1_off X=eco3_launch_west
cell spare_r07c05_and2_1_0              A=net:_02452_ B=eco3_case1_off X=eco3_launch_east
cell spare_r07c02_lane2_mux2_1_1        A0=u_triplet_former.median[0]/D A1=tie0 S=eco3_start_east X=eco3_former_median[0]
pin u_triplet_former.median[0]/D eco3_former_median[0]
cell spare_r07c02_mux2_1_1              A0=u_triplet_former.median[1]/D A1=tie0 S=eco3_start_west X=eco3_former_median[1]
pin u_triplet_former.median[1]/D eco3_former_median[1]
cell spare_r07c02_mux2_1_0              A0=u_triplet_former.median[2]/D A1=tie0 S=eco3_start_west X=eco3_former_median[2]
pin u_triplet_former.median[2]/D eco3_former_median[2]
cell spare_r07c02_lane2_mux2_1_2        A0=u_triplet_former.median[3]/D A1=tie0 S=eco3_start_east X=eco3_former_median[3]
pin u_triplet_former.median[3]/D eco3_former_median[3]
cell spare_r07c02_lane2_mux2_1_3        A0=u_triplet_former.median[4]/D A1=tie0 S=eco3_start_east X=eco3_former_median[4]
pin u_triplet_former.median[4]/D eco3_former_median[4]
cell spare_r07c01_mux2_1_1              A0=u_triplet_former.median[5]/D A1=tie0 S=eco3_start_west X=eco3_former_median[5]
pin u_triplet_former.median[5]/D eco3_former_median[5]
cell spare_r07c01_mux2_1_0              A0=u_triplet_former.median[6]/D A1=tie0 S=eco3_start_west X=eco3_former_median[6]
pin u_triplet_former.median[6]/D eco3_former_median[6]
cell spare_r07c02_lane2_mux2_1_4        A0=u_triplet_former.below_valid/D A1=tie0 S=eco3_start_west X=eco3_former_below_valid
pin u_triplet_former.below_valid/D eco3_former_below_valid
cell spare_r07c03_mux2_1_1              A0=u_triplet_former.state[0]/D A1=tie0 S=eco3_start_east X=eco3_former_state[0]
pin u_triplet_former.state[0]/D eco3_former_state[0]
cell spare_r07c03_mux2_1_0              A0=u_triplet_former.state[1]/D A1=tie1 S=eco3_start_east X=eco3_former_state[1]
pin u_triplet_former.state[1]/D eco3_former_state[1]
cell spare_r07c02_lane2_mux2_1_5        A0=u_triplet_former.rd_limit[0]/D A1=eco3_tag0_count_0 S=eco3_launch_west X=eco3_former_rd_limit[0]
pin u_triplet_former.rd_limit[0]/D eco3_former_rd_limit[0]
cell spare_r07c02_lane1_mux2_1_0        A0=u_triplet_former.rd_limit[1]/D A1=net:_18197_ S=eco3_launch_west X=eco3_former_rd_limit[1]
pin u_triplet_former.rd_limit[1]/D eco3_former_rd_limit[1]
cell spare_r07c02_lane1_mux2_1_1        A0=u_triplet_former.rd_limit[2]/D A1=net:_18204_ S=eco3_launch_west X=eco3_former_rd_limit[2]
pin u_triplet_former.rd_limit[2]/D eco3_former_rd_limit[2]
cell spare_r07c02_lane1_mux2_1_2        A0=u_triplet_former.rd_limit[3]/D A1=net:_18202_ S=eco3_launch_west X=eco3_former_rd_limit[3]
pin u_triplet_former.rd_limit[3]/D eco3_former_rd_limit[3]
cell spare_r07c02_lane1_mux2_1_3        A0=u_triplet_former.rd_limit[4]/D A1=net:_18200_ S=eco3_launch_west X=eco3_former_rd_limit[4]
pin u_triplet_former.rd_limit[4]/D eco3_former_rd_limit[4]
cell spare_r08c02_lane1_mux2_1_1        A0=u_triplet_former.rd_limit[5]/D A1=net:_18203_ S=eco3_launch_west X=eco3_former_rd_limit[5]
pin u_triplet_former.rd_limit[5]/D eco3_former_rd_limit[5]
cell spare_r07c02_lane1_mux2_1_4        A0=u_triplet_former.rd_limit[6]/D A1=net:_18198_ S=eco3_launch_west X=eco3_former_rd_limit[6]
pin u_triplet_former.rd_limit[6]/D eco3_former_rd_limit[6]
cell spare_r07c02_lane1_mux2_1_5        A0=u_triplet_former.rd_limit[7]/D A1=net:_18199_ S=eco3_launch_west X=eco3_former_rd_limit[7]
pin u_triplet_former.rd_limit[7]/D eco3_former_rd_limit[7]
cell spare_r07c05_mux2_1_1              A0=u_triplet_former.rd_limit[24]/D A1=tie0 S=eco3_launch_east X=eco3_former_rd_limit[24]
pin u_triplet_former.rd_limit[24]/D eco3_former_rd_limit[24]
cell spare_r07c05_mux2_1_0              A0=u_triplet_former.rd_limit[25]/D A1=tie0 S=eco3_launch_east X=eco3_former_rd_limit[25]
pin u_triplet_former.rd_limit[25]/D eco3_former_rd_limit[25]
cell spare_r08c05_mux2_1_1              A0=u_triplet_former.rd_limit[26]/D A1=tie0 S=eco3_launch_east X=eco3_former_rd_limit[26]
pin u_triplet_former.rd_limit[26]/D eco3_former_rd_limit[26]
cell spare_r08c05_mux2_1_0              A0=u_triplet_former.rd_limit[27]/D A1=tie0 S=eco3_launch_east X=eco3_former_rd_limit[27]
pin u_triplet_former.rd_limit[27]/D eco3_former_rd_limit[27]
cell spare_r07c05_lane0_mux2_1_5        A0=u_triplet_former.rd_limit[28]/D A1=tie0 S=eco3_launch_east X=eco3_former_rd_limit[28]
pin u_triplet_former.rd_limit[28]/D eco3_former_rd_limit[28]
cell spare_r07c05_lane0_mux2_1_4        A0=u_triplet_former.rd_limit[29]/D A1=tie0 S=eco3_launch_east X=eco3_former_rd_limit[29]
pin u_triplet_former.rd_limit[29]/D eco3_former_rd_limit[29]
cell spare_r08c06_mux2_1_0              A0=u_triplet_former.rd_limit[30]/D A1=tie0 S=eco3_launch_east X=eco3_former_rd_limit[30]
pin u_triplet_former.rd_limit[30]/D eco3_former_rd_limit[30]
cell spare_r07c05_lane0_mux2_1_2        A0=u_triplet_former.rd_limit[31]/D A1=tie0 S=eco3_launch_east X=eco3_former_rd_limit[31]
pin u_triplet_former.rd_limit[31]/D eco3_former_rd_limit[31]

# Lane 0: the dead bits of the decided case, registered beside the decision
cell spare_r07c03_lane2_mux2_1_0        A0=eco3_dead_1_relay_2 A1=eco3_dead_0_relay_2 S=~u_search_core.g_lane[0].u_lane.track_case/Q X=eco3_lane0_dead_next_0
cell spare_r07c03_lane0_sdfxtp_1_clk_0  D=eco3_lane0_dead_next_0 Q=eco3_lane0_dead_0
cell spare_r07c04_lane1_mux2_1_0        A0=eco3_dead_3_relay_2 A1=eco3_dead_2_relay_2 S=~u_search_core.g_lane[0].u_lane.track_case/Q X=eco3_lane0_dead_next_1
cell spare_r07c03_lane2_sdfxtp_1_clk_0  D=eco3_lane0_dead_next_1 Q=eco3_lane0_dead_1
cell spare_r06c04_lane1_mux2_1_5        A0=eco3_dead_5_relay_2 A1=eco3_dead_4_relay_2 S=~u_search_core.g_lane[0].u_lane.track_case/Q X=eco3_lane0_dead_next_2
cell spare_r06c04_lane1_sdfxtp_1_clk_0  D=eco3_lane0_dead_next_2 Q=eco3_lane0_dead_2

# Lane 0: accept on two counted layers and one found hit
cell spare_r07c03_lane0_or4_1_2         A=~u_search_core.g_lane[0].u_lane.g_layer[0].layer_found/Q B=eco3_lane0_dead_0 C=tie0 D=tie0 X=eco3_lane0_counted_0
cell spare_r07c04_lane0_or4_1_1         A=~u_search_core.g_lane[0].u_lane.g_layer[1].layer_found/Q B=eco3_lane0_dead_1 C=tie0 D=tie0 X=eco3_lane0_counted_1
cell spare_r07c04_lane1_or4_1_2         A=~u_search_core.g_lane[0].u_lane.g_layer[2].layer_found/Q B=eco3_lane0_dead_2 C=tie0 D=tie0 X=eco3_lane0_counted_2
cell spare_r07c03_lane2_nand4_1_1       A=eco3_lane0_counted_0 B=eco3_lane0_counted_1 C=tie1 D=tie1 Y=eco3_lane0_pair_01_n
cell spare_r07c04_lane1_nand4_1_0       A=eco3_lane0_counted_0 B=eco3_lane0_counted_2 C=tie1 D=tie1 Y=eco3_lane0_pair_02_n
cell spare_r07c04_lane1_nand4_1_1       A=eco3_lane0_counted_1 B=eco3_lane0_counted_2 C=tie1 D=tie1 Y=eco3_lane0_pair_12_n
cell spare_r07c04_lane1_nand4_1_2       A=eco3_lane0_pair_01_n B=eco3_lane0_pair_02_n C=eco3_lane0_pair_12_n D=tie1 Y=eco3_lane0_two_counted
cell spare_r07c04_lane0_or3_1_1         A=~u_search_core.g_lane[0].u_lane.g_layer[0].layer_found/Q B=~u_search_core.g_lane[0].u_lane.g_layer[1].layer_found/Q C=~u_search_core.g_lane[0].u_lane.g_layer[2].layer_found/Q X=eco3_lane0_any_found
cell spare_r07c04_lane0_and3_1_0        A=eco3_lane0_two_counted B=eco3_lane0_any_found C=tie1 X=eco3_lane0_accept
pin _33070_/A1 eco3_lane0_accept

# Lane 0: a live layer without a hit is named first
cell spare_r07c03_lane2_nand4_1_0       A=eco3_lane0_counted_0 B=eco3_lane0_counted_1 C=eco3_lane0_counted_2 D=tie1 Y=eco3_lane0_live_miss
cell spare_r07c03_lane2_mux2_1_5        A0=eco3_lane0_counted_0 A1=tie0 S=eco3_lane0_counted_1 X=eco3_lane0_live_first_1
cell spare_r07c03_lane2_inv_1_0         A=eco3_lane0_pair_01_n Y=eco3_lane0_live_first_2
cell spare_r07c03_lane2_mux2_1_2        A0=u_search_core.g_lane[0].u_lane.out_data[104]/D A1=eco3_lane0_live_first_1 S=eco3_lane0_live_miss X=eco3_lane0_missing_1
pin u_search_core.g_lane[0].u_lane.out_data[104]/D eco3_lane0_missing_1
cell spare_r07c03_lane2_mux2_1_4        A0=u_search_core.g_lane[0].u_lane.out_data[105]/D A1=eco3_lane0_live_first_2 S=eco3_lane0_live_miss X=eco3_lane0_missing_2
pin u_search_core.g_lane[0].u_lane.out_data[105]/D eco3_lane0_missing_2
cell spare_r07c03_lane0_inv_1_0         A=eco3_lane0_missing_1 Y=eco3_lane0_missing_1_n
cell spare_r07c03_lane1_inv_1_0         A=eco3_lane0_missing_2 Y=eco3_lane0_missing_2_n

# Lane 0: the named layer's index field flags the other searched layer without a hit
cell spare_r07c03_lane0_mux2_1_0        A0=eco3_lane0_dead_0 A1=tie0 S=~u_search_core.g_lane[0].u_lane.g_layer[0].layer_found/Q X=eco3_lane0_flag_0
cell spare_r07c03_lane2_mux2_1_1        A0=eco3_lane0_dead_1 A1=tie0 S=~u_search_core.g_lane[0].u_lane.g_layer[1].layer_found/Q X=eco3_lane0_flag_1
cell spare_r06c04_lane1_mux2_1_4        A0=eco3_lane0_dead_2 A1=tie0 S=~u_search_core.g_lane[0].u_lane.g_layer[2].layer_found/Q X=eco3_lane0_flag_2
cell spare_r07c04_lane1_or4_1_0         A=eco3_lane0_missing_2 B=eco3_lane0_missing_1 C=net:_02611_ D=tie0 X=eco3_lane0_named_0_n
cell spare_r07c04_lane0_mux2_1_1        A0=eco3_lane0_flag_1 A1=u_search_core.g_lane[0].u_lane.out_data[61]/D S=eco3_lane0_named_0_n X=eco3_lane0_index_0_1
pin u_search_core.g_lane[0].u_lane.out_data[61]/D eco3_lane0_index_0_1
cell spare_r07c04_lane1_mux2_1_1        A0=eco3_lane0_flag_2 A1=u_search_core.g_lane[0].u_lane.out_data[62]/D S=eco3_lane0_named_0_n X=eco3_lane0_index_0_2
pin u_search_core.g_lane[0].u_lane.out_data[62]/D eco3_lane0_index_0_2
cell spare_r07c03_lane2_or4_1_0         A=eco3_lane0_missing_2 B=eco3_lane0_missing_1 C=~u_search_core.g_lane[0].u_lane.track_case/Q D=tie0 X=eco3_lane0_named_1_n
cell spare_r07c04_lane0_mux2_1_2        A0=eco3_lane0_flag_1 A1=u_search_core.g_lane[0].u_lane.out_data[68]/D S=eco3_lane0_named_1_n X=eco3_lane0_index_1_1
pin u_search_core.g_lane[0].u_lane.out_data[68]/D eco3_lane0_index_1_1
cell spare_r07c04_lane1_mux2_1_2        A0=eco3_lane0_flag_2 A1=u_search_core.g_lane[0].u_lane.out_data[69]/D S=eco3_lane0_named_1_n X=eco3_lane0_index_1_2
pin u_search_core.g_lane[0].u_lane.out_data[69]/D eco3_lane0_index_1_2
cell spare_r07c03_lane0_or4_1_3         A=eco3_lane0_missing_2 B=eco3_lane0_missing_1_n C=net:_02611_ D=tie0 X=eco3_lane0_named_2_n
cell spare_r07c03_lane0_mux2_1_5        A0=eco3_lane0_flag_0 A1=u_search_core.g_lane[0].u_lane.out_data[74]/D S=eco3_lane0_named_2_n X=eco3_lane0_index_2_0
pin u_search_core.g_lane[0].u_lane.out_data[74]/D eco3_lane0_index_2_0
cell spare_r07c03_lane2_mux2_1_3        A0=eco3_lane0_flag_2 A1=u_search_core.g_lane[0].u_lane.out_data[76]/D S=eco3_lane0_named_2_n X=eco3_lane0_index_2_2
pin u_search_core.g_lane[0].u_lane.out_data[76]/D eco3_lane0_index_2_2
cell spare_r07c03_lane2_or4_1_1         A=eco3_lane0_missing_2 B=eco3_lane0_missing_1_n C=~u_search_core.g_lane[0].u_lane.track_case/Q D=tie0 X=eco3_lane0_named_3_n
cell spare_r07c03_lane0_mux2_1_2        A0=eco3_lane0_flag_0 A1=u_search_core.g_lane[0].u_lane.out_data[81]/D S=eco3_lane0_named_3_n X=eco3_lane0_index_3_0
pin u_search_core.g_lane[0].u_lane.out_data[81]/D eco3_lane0_index_3_0
cell spare_r07c04_lane1_mux2_1_3        A0=eco3_lane0_flag_2 A1=u_search_core.g_lane[0].u_lane.out_data[83]/D S=eco3_lane0_named_3_n X=eco3_lane0_index_3_2
pin u_search_core.g_lane[0].u_lane.out_data[83]/D eco3_lane0_index_3_2
cell spare_r07c03_lane0_or4_1_0         A=eco3_lane0_missing_2_n B=eco3_lane0_missing_1 C=net:_02611_ D=tie0 X=eco3_lane0_named_4_n
cell spare_r07c03_lane0_mux2_1_1        A0=eco3_lane0_flag_0 A1=u_search_core.g_lane[0].u_lane.out_data[88]/D S=eco3_lane0_named_4_n X=eco3_lane0_index_4_0
pin u_search_core.g_lane[0].u_lane.out_data[88]/D eco3_lane0_index_4_0
cell spare_r07c03_lane0_mux2_1_3        A0=eco3_lane0_flag_1 A1=u_search_core.g_lane[0].u_lane.out_data[89]/D S=eco3_lane0_named_4_n X=eco3_lane0_index_4_1
pin u_search_core.g_lane[0].u_lane.out_data[89]/D eco3_lane0_index_4_1
cell spare_r07c03_lane1_or4_1_2         A=eco3_lane0_missing_2_n B=eco3_lane0_missing_1 C=~u_search_core.g_lane[0].u_lane.track_case/Q D=tie0 X=eco3_lane0_named_5_n
cell spare_r07c03_lane0_mux2_1_4        A0=eco3_lane0_flag_0 A1=u_search_core.g_lane[0].u_lane.out_data[95]/D S=eco3_lane0_named_5_n X=eco3_lane0_index_5_0
pin u_search_core.g_lane[0].u_lane.out_data[95]/D eco3_lane0_index_5_0
cell spare_r07c03_lane1_mux2_1_0        A0=eco3_lane0_flag_1 A1=u_search_core.g_lane[0].u_lane.out_data[96]/D S=eco3_lane0_named_5_n X=eco3_lane0_index_5_1
pin u_search_core.g_lane[0].u_lane.out_data[96]/D eco3_lane0_index_5_1

# Lane 1: the dead bits of the decided case, registered beside the decision
cell spare_r07c04_lane1_mux2_1_4        A0=eco3_dead_1_relay_2 A1=eco3_dead_0_relay_2 S=~u_search_core.g_lane[1].u_lane.track_case/Q X=eco3_lane1_dead_next_0
cell spare_r07c04_lane1_sdfxtp_1_clk_0  D=eco3_lane1_dead_next_0 Q=eco3_lane1_dead_0
cell spare_r07c04_lane1_mux2_1_5        A0=eco3_dead_3_relay_2 A1=eco3_dead_2_relay_2 S=~u_search_core.g_lane[1].u_lane.track_case/Q X=eco3_lane1_dead_next_1
cell spare_r07c04_sdfxtp_1_clk_0        D=eco3_lane1_dead_next_1 Q=eco3_lane1_dead_1
cell spare_r07c04_lane2_mux2_1_0        A0=eco3_dead_5_relay_2 A1=eco3_dead_4_relay_2 S=~u_search_core.g_lane[1].u_lane.track_case/Q X=eco3_lane1_dead_next_2
cell spare_r07c04_lane2_sdfxtp_1_clk_0  D=eco3_lane1_dead_next_2 Q=eco3_lane1_dead_2

# Lane 1: accept on two counted layers and one found hit
cell spare_r07c04_lane0_or4_1_0         A=~u_search_core.g_lane[1].u_lane.g_layer[0].layer_found/Q B=eco3_lane1_dead_0 C=tie0 D=tie0 X=eco3_lane1_counted_0
cell spare_r07c04_lane1_or4_1_3         A=~u_search_core.g_lane[1].u_lane.g_layer[1].layer_found/Q B=eco3_lane1_dead_1 C=tie0 D=tie0 X=eco3_lane1_counted_1
cell spare_r07c04_lane2_or4_1_0         A=~u_search_core.g_lane[1].u_lane.g_layer[2].layer_found/Q B=eco3_lane1_dead_2 C=tie0 D=tie0 X=eco3_lane1_counted_2
cell spare_r07c04_lane0_nand4_1_0       A=eco3_lane1_counted_0 B=eco3_lane1_counted_1 C=tie1 D=tie1 Y=eco3_lane1_pair_01_n
cell spare_r07c04_lane0_nand4_1_1       A=eco3_lane1_counted_0 B=eco3_lane1_counted_2 C=tie1 D=tie1 Y=eco3_lane1_pair_02_n
cell spare_r07c03_lane2_nand4_1_2       A=eco3_lane1_counted_1 B=eco3_lane1_counted_2 C=tie1 D=tie1 Y=eco3_lane1_pair_12_n
cell spare_r07c04_lane0_nand4_1_2       A=eco3_lane1_pair_01_n B=eco3_lane1_pair_02_n C=eco3_lane1_pair_12_n D=tie1 Y=eco3_lane1_two_counted
cell spare_r07c04_lane0_or3_1_0         A=~u_search_core.g_lane[1].u_lane.g_layer[0].layer_found/Q B=~u_search_core.g_lane[1].u_lane.g_layer[1].layer_found/Q C=~u_search_core.g_lane[1].u_lane.g_layer[2].layer_found/Q X=eco3_lane1_any_found
cell spare_r07c04_lane1_and3_1_0        A=eco3_lane1_two_counted B=eco3_lane1_any_found C=tie1 X=eco3_lane1_accept
pin _33035_/A1 eco3_lane1_accept

# Lane 1: a live layer without a hit is named first
cell spare_r07c04_lane2_nand4_1_2       A=eco3_lane1_counted_0 B=eco3_lane1_counted_1 C=eco3_lane1_counted_2 D=tie1 Y=eco3_lane1_live_miss
cell spare_r07c04_lane0_mux2_1_0        A0=eco3_lane1_counted_0 A1=tie0 S=eco3_lane1_counted_1 X=eco3_lane1_live_first_1
cell spare_r07c04_lane0_inv_1_0         A=eco3_lane1_pair_01_n Y=eco3_lane1_live_first_2
cell spare_r07c04_lane2_mux2_1_5        A0=u_search_core.g_lane[1].u_lane.out_data[104]/D A1=eco3_lane1_live_first_1 S=eco3_lane1_live_miss X=eco3_lane1_missing_1
pin u_search_core.g_lane[1].u_lane.out_data[104]/D eco3_lane1_missing_1
cell spare_r07c04_lane2_mux2_1_4        A0=u_search_core.g_lane[1].u_lane.out_data[105]/D A1=eco3_lane1_live_first_2 S=eco3_lane1_live_miss X=eco3_lane1_missing_2
pin u_search_core.g_lane[1].u_lane.out_data[105]/D eco3_lane1_missing_2
cell spare_r07c03_inv_1_0               A=eco3_lane1_missing_1 Y=eco3_lane1_missing_1_n
cell spare_r07c04_inv_1_0               A=eco3_lane1_missing_2 Y=eco3_lane1_missing_2_n

# Lane 1: the named layer's index field flags the other searched layer without a hit
cell spare_r07c04_lane0_mux2_1_5        A0=eco3_lane1_dead_0 A1=tie0 S=~u_search_core.g_lane[1].u_lane.g_layer[0].layer_found/Q X=eco3_lane1_flag_0
cell spare_r07c04_mux2_1_1              A0=eco3_lane1_dead_1 A1=tie0 S=~u_search_core.g_lane[1].u_lane.g_layer[1].layer_found/Q X=eco3_lane1_flag_1
cell spare_r07c04_lane2_mux2_1_3        A0=eco3_lane1_dead_2 A1=tie0 S=~u_search_core.g_lane[1].u_lane.g_layer[2].layer_found/Q X=eco3_lane1_flag_2
cell spare_r07c03_lane2_or4_1_3         A=eco3_lane1_missing_2 B=eco3_lane1_missing_1 C=net:net5123 D=tie0 X=eco3_lane1_named_0_n
cell spare_r07c04_lane0_mux2_1_3        A0=eco3_lane1_flag_1 A1=u_search_core.g_lane[1].u_lane.out_data[61]/D S=eco3_lane1_named_0_n X=eco3_lane1_index_0_1
pin u_search_core.g_lane[1].u_lane.out_data[61]/D eco3_lane1_index_0_1
cell spare_r07c04_lane0_mux2_1_4        A0=eco3_lane1_flag_2 A1=u_search_core.g_lane[1].u_lane.out_data[62]/D S=eco3_lane1_named_0_n X=eco3_lane1_index_0_2
pin u_search_core.g_lane[1].u_lane.out_data[62]/D eco3_lane1_index_0_2
cell spare_r07c04_lane2_or4_1_2         A=eco3_lane1_missing_2 B=eco3_lane1_missing_1 C=~u_search_core.g_lane[1].u_lane.track_case/Q D=tie0 X=eco3_lane1_named_1_n
cell spare_r07c04_mux2_1_0              A0=eco3_lane1_flag_1 A1=u_search_core.g_lane[1].u_lane.out_data[68]/D S=eco3_lane1_named_1_n X=eco3_lane1_index_1_1
pin u_search_core.g_lane[1].u_lane.out_data[68]/D eco3_lane1_index_1_1
cell spare_r07c04_lane2_mux2_1_2        A0=eco3_lane1_flag_2 A1=u_search_core.g_lane[1].u_lane.out_data[69]/D S=eco3_lane1_named_1_n X=eco3_lane1_index_1_2
pin u_search_core.g_lane[1].u_lane.out_data[69]/D eco3_lane1_index_1_2
cell spare_r07c03_lane2_or4_1_2         A=eco3_lane1_missing_2 B=eco3_lane1_missing_1_n C=net:net5123 D=tie0 X=eco3_lane1_named_2_n
cell spare_r07c03_lane1_mux2_1_3        A0=eco3_lane1_flag_0 A1=u_search_core.g_lane[1].u_lane.out_data[74]/D S=eco3_lane1_named_2_n X=eco3_lane1_index_2_0
pin u_search_core.g_lane[1].u_lane.out_data[74]/D eco3_lane1_index_2_0
cell spare_r07c03_lane1_mux2_1_1        A0=eco3_lane1_flag_2 A1=u_search_core.g_lane[1].u_lane.out_data[76]/D S=eco3_lane1_named_2_n X=eco3_lane1_index_2_2
pin u_search_core.g_lane[1].u_lane.out_data[76]/D eco3_lane1_index_2_2
cell spare_r07c03_lane0_or4_1_1         A=eco3_lane1_missing_2 B=eco3_lane1_missing_1_n C=~u_search_core.g_lane[1].u_lane.track_case/Q D=tie0 X=eco3_lane1_named_3_n
cell spare_r08c04_mux2_1_0              A0=eco3_lane1_flag_0 A1=u_search_core.g_lane[1].u_lane.out_data[81]/D S=eco3_lane1_named_3_n X=eco3_lane1_index_3_0
pin u_search_core.g_lane[1].u_lane.out_data[81]/D eco3_lane1_index_3_0
cell spare_r07c03_lane1_mux2_1_2        A0=eco3_lane1_flag_2 A1=u_search_core.g_lane[1].u_lane.out_data[83]/D S=eco3_lane1_named_3_n X=eco3_lane1_index_3_2
pin u_search_core.g_lane[1].u_lane.out_data[83]/D eco3_lane1_index_3_2
cell spare_r07c04_lane0_or4_1_3         A=eco3_lane1_missing_2_n B=eco3_lane1_missing_1 C=net:net5123 D=tie0 X=eco3_lane1_named_4_n
cell spare_r07c03_lane1_mux2_1_4        A0=eco3_lane1_flag_0 A1=u_search_core.g_lane[1].u_lane.out_data[88]/D S=eco3_lane1_named_4_n X=eco3_lane1_index_4_0
pin u_search_core.g_lane[1].u_lane.out_data[88]/D eco3_lane1_index_4_0
cell spare_r07c03_lane1_mux2_1_5        A0=eco3_lane1_flag_1 A1=u_search_core.g_lane[1].u_lane.out_data[89]/D S=eco3_lane1_named_4_n X=eco3_lane1_index_4_1
pin u_search_core.g_lane[1].u_lane.out_data[89]/D eco3_lane1_index_4_1
cell spare_r07c04_lane2_or4_1_1         A=eco3_lane1_missing_2_n B=eco3_lane1_missing_1 C=~u_search_core.g_lane[1].u_lane.track_case/Q D=tie0 X=eco3_lane1_named_5_n
cell spare_r07c04_lane2_mux2_1_1        A0=eco3_lane1_flag_0 A1=u_search_core.g_lane[1].u_lane.out_data[95]/D S=eco3_lane1_named_5_n X=eco3_lane1_index_5_0
pin u_search_core.g_lane[1].u_lane.out_data[95]/D eco3_lane1_index_5_0
cell spare_r08c04_mux2_1_1              A0=eco3_lane1_flag_1 A1=u_search_core.g_lane[1].u_lane.out_data[96]/D S=eco3_lane1_named_5_n X=eco3_lane1_index_5_1
pin u_search_core.g_lane[1].u_lane.out_data[96]/D eco3_lane1_index_5_1

# Lane 2: the dead bits of the decided case, registered beside the decision
cell spare_r08c03_mux2_1_0              A0=eco3_dead_1_relay_2 A1=eco3_dead_0_relay_2 S=~u_search_core.g_lane[2].u_lane.track_case/Q X=eco3_lane2_dead_next_0
cell spare_r08c03_lane1_sdfxtp_1_clk_0  D=eco3_lane2_dead_next_0 Q=eco3_lane2_dead_0
cell spare_r06c03_mux2_1_1              A0=eco3_dead_3_relay_2 A1=eco3_dead_2_relay_2 S=~u_search_core.g_lane[2].u_lane.track_case/Q X=eco3_lane2_dead_next_1
cell spare_r06c03_lane2_sdfxtp_1_clk_0  D=eco3_lane2_dead_next_1 Q=eco3_lane2_dead_1
cell spare_r08c03_lane1_mux2_1_5        A0=eco3_dead_5_relay_2 A1=eco3_dead_4_relay_2 S=~u_search_core.g_lane[2].u_lane.track_case/Q X=eco3_lane2_dead_next_2
cell spare_r07c03_lane1_sdfxtp_1_clk_0  D=eco3_lane2_dead_next_2 Q=eco3_lane2_dead_2

# Lane 2: accept on two counted layers and one found hit
cell spare_r07c03_lane1_or4_1_0         A=~u_search_core.g_lane[2].u_lane.g_layer[0].layer_found/Q B=eco3_lane2_dead_0 C=tie0 D=tie0 X=eco3_lane2_counted_0
cell spare_r06c03_lane2_or4_1_1         A=~u_search_core.g_lane[2].u_lane.g_layer[1].layer_found/Q B=eco3_lane2_dead_1 C=tie0 D=tie0 X=eco3_lane2_counted_1
cell spare_r07c03_lane1_or4_1_3         A=~u_search_core.g_lane[2].u_lane.g_layer[2].layer_found/Q B=eco3_lane2_dead_2 C=tie0 D=tie0 X=eco3_lane2_counted_2
cell spare_r07c03_lane1_nand4_1_0       A=eco3_lane2_counted_0 B=eco3_lane2_counted_1 C=tie1 D=tie1 Y=eco3_lane2_pair_01_n
cell spare_r07c03_lane1_nand4_1_2       A=eco3_lane2_counted_0 B=eco3_lane2_counted_2 C=tie1 D=tie1 Y=eco3_lane2_pair_02_n
cell spare_r07c03_lane0_nand4_1_0       A=eco3_lane2_counted_1 B=eco3_lane2_counted_2 C=tie1 D=tie1 Y=eco3_lane2_pair_12_n
cell spare_r07c03_lane1_nand4_1_1       A=eco3_lane2_pair_01_n B=eco3_lane2_pair_02_n C=eco3_lane2_pair_12_n D=tie1 Y=eco3_lane2_two_counted
cell spare_r07c03_lane0_or3_1_0         A=~u_search_core.g_lane[2].u_lane.g_layer[0].layer_found/Q B=~u_search_core.g_lane[2].u_lane.g_layer[1].layer_found/Q C=~u_search_core.g_lane[2].u_lane.g_layer[2].layer_found/Q X=eco3_lane2_any_found
cell spare_r07c03_lane1_and3_1_0        A=eco3_lane2_two_counted B=eco3_lane2_any_found C=tie1 X=eco3_lane2_accept
pin _33106_/A1 eco3_lane2_accept

# Lane 2: a live layer without a hit is named first
cell spare_r07c03_lane0_nand4_1_2       A=eco3_lane2_counted_0 B=eco3_lane2_counted_1 C=eco3_lane2_counted_2 D=tie1 Y=eco3_lane2_live_miss
cell spare_r06c03_lane2_mux2_1_5        A0=eco3_lane2_counted_0 A1=tie0 S=eco3_lane2_counted_1 X=eco3_lane2_live_first_1
cell spare_r08c03_lane1_inv_1_0         A=eco3_lane2_pair_01_n Y=eco3_lane2_live_first_2
cell spare_r08c03_mux2_1_1              A0=u_search_core.g_lane[2].u_lane.out_data[104]/D A1=eco3_lane2_live_first_1 S=eco3_lane2_live_miss X=eco3_lane2_missing_1
pin u_search_core.g_lane[2].u_lane.out_data[104]/D eco3_lane2_missing_1
cell spare_r08c04_lane1_mux2_1_0        A0=u_search_core.g_lane[2].u_lane.out_data[105]/D A1=eco3_lane2_live_first_2 S=eco3_lane2_live_miss X=eco3_lane2_missing_2
pin u_search_core.g_lane[2].u_lane.out_data[105]/D eco3_lane2_missing_2
cell spare_r08c03_inv_1_1               A=eco3_lane2_missing_1 Y=eco3_lane2_missing_1_n
cell spare_r08c03_inv_1_0               A=eco3_lane2_missing_2 Y=eco3_lane2_missing_2_n

# Lane 2: the named layer's index field flags the other searched layer without a hit
cell spare_r08c03_lane1_mux2_1_0        A0=eco3_lane2_dead_0 A1=tie0 S=~u_search_core.g_lane[2].u_lane.g_layer[0].layer_found/Q X=eco3_lane2_flag_0
cell spare_r06c03_lane2_mux2_1_4        A0=eco3_lane2_dead_1 A1=tie0 S=~u_search_core.g_lane[2].u_lane.g_layer[1].layer_found/Q X=eco3_lane2_flag_1
cell spare_r08c03_lane1_mux2_1_1        A0=eco3_lane2_dead_2 A1=tie0 S=~u_search_core.g_lane[2].u_lane.g_layer[2].layer_found/Q X=eco3_lane2_flag_2
cell spare_r07c04_lane0_or4_1_2         A=eco3_lane2_missing_2 B=eco3_lane2_missing_1 C=net:_02646_ D=tie0 X=eco3_lane2_named_0_n
cell spare_r06c04_mux2_1_1              A0=eco3_lane2_flag_1 A1=u_search_core.g_lane[2].u_lane.out_data[61]/D S=eco3_lane2_named_0_n X=eco3_lane2_index_0_1
pin u_search_core.g_lane[2].u_lane.out_data[61]/D eco3_lane2_index_0_1
cell spare_r08c04_lane1_mux2_1_1        A0=eco3_lane2_flag_2 A1=u_search_core.g_lane[2].u_lane.out_data[62]/D S=eco3_lane2_named_0_n X=eco3_lane2_index_0_2
pin u_search_core.g_lane[2].u_lane.out_data[62]/D eco3_lane2_index_0_2
cell spare_r07c04_lane1_or4_1_1         A=eco3_lane2_missing_2 B=eco3_lane2_missing_1 C=~u_search_core.g_lane[2].u_lane.track_case/Q D=tie0 X=eco3_lane2_named_1_n
cell spare_r06c04_mux2_1_0              A0=eco3_lane2_flag_1 A1=u_search_core.g_lane[2].u_lane.out_data[68]/D S=eco3_lane2_named_1_n X=eco3_lane2_index_1_1
pin u_search_core.g_lane[2].u_lane.out_data[68]/D eco3_lane2_index_1_1
cell spare_r08c04_lane1_mux2_1_2        A0=eco3_lane2_flag_2 A1=u_search_core.g_lane[2].u_lane.out_data[69]/D S=eco3_lane2_named_1_n X=eco3_lane2_index_1_2
pin u_search_core.g_lane[2].u_lane.out_data[69]/D eco3_lane2_index_1_2
cell spare_r08c03_lane1_or4_1_3         A=eco3_lane2_missing_2 B=eco3_lane2_missing_1_n C=net:_02646_ D=tie0 X=eco3_lane2_named_2_n
cell spare_r08c04_lane1_mux2_1_3        A0=eco3_lane2_flag_0 A1=u_search_core.g_lane[2].u_lane.out_data[74]/D S=eco3_lane2_named_2_n X=eco3_lane2_index_2_0
pin u_search_core.g_lane[2].u_lane.out_data[74]/D eco3_lane2_index_2_0
cell spare_r06c03_mux2_1_0              A0=eco3_lane2_flag_2 A1=u_search_core.g_lane[2].u_lane.out_data[76]/D S=eco3_lane2_named_2_n X=eco3_lane2_index_2_2
pin u_search_core.g_lane[2].u_lane.out_data[76]/D eco3_lane2_index_2_2
cell spare_r08c03_lane1_or4_1_0         A=eco3_lane2_missing_2 B=eco3_lane2_missing_1_n C=~u_search_core.g_lane[2].u_lane.track_case/Q D=tie0 X=eco3_lane2_named_3_n
cell spare_r08c04_lane1_mux2_1_4        A0=eco3_lane2_flag_0 A1=u_search_core.g_lane[2].u_lane.out_data[81]/D S=eco3_lane2_named_3_n X=eco3_lane2_index_3_0
pin u_search_core.g_lane[2].u_lane.out_data[81]/D eco3_lane2_index_3_0
cell spare_r06c04_lane1_mux2_1_3        A0=eco3_lane2_flag_2 A1=u_search_core.g_lane[2].u_lane.out_data[83]/D S=eco3_lane2_named_3_n X=eco3_lane2_index_3_2
pin u_search_core.g_lane[2].u_lane.out_data[83]/D eco3_lane2_index_3_2
cell spare_r08c03_lane1_or4_1_1         A=eco3_lane2_missing_2_n B=eco3_lane2_missing_1 C=net:_02646_ D=tie0 X=eco3_lane2_named_4_n
cell spare_r08c04_lane1_mux2_1_5        A0=eco3_lane2_flag_0 A1=u_search_core.g_lane[2].u_lane.out_data[88]/D S=eco3_lane2_named_4_n X=eco3_lane2_index_4_0
pin u_search_core.g_lane[2].u_lane.out_data[88]/D eco3_lane2_index_4_0
cell spare_r08c03_lane1_mux2_1_2        A0=eco3_lane2_flag_1 A1=u_search_core.g_lane[2].u_lane.out_data[89]/D S=eco3_lane2_named_4_n X=eco3_lane2_index_4_1
pin u_search_core.g_lane[2].u_lane.out_data[89]/D eco3_lane2_index_4_1
cell spare_r07c03_lane1_or4_1_1         A=eco3_lane2_missing_2_n B=eco3_lane2_missing_1 C=~u_search_core.g_lane[2].u_lane.track_case/Q D=tie0 X=eco3_lane2_named_5_n
cell spare_r06c04_lane1_mux2_1_2        A0=eco3_lane2_flag_0 A1=u_search_core.g_lane[2].u_lane.out_data[95]/D S=eco3_lane2_named_5_n X=eco3_lane2_index_5_0
pin u_search_core.g_lane[2].u_lane.out_data[95]/D eco3_lane2_index_5_0
cell spare_r08c03_lane1_mux2_1_3        A0=eco3_lane2_flag_1 A1=u_search_core.g_lane[2].u_lane.out_data[96]/D S=eco3_lane2_named_5_n X=eco3_lane2_index_5_1
pin u_search_core.g_lane[2].u_lane.out_data[96]/D eco3_lane2_index_5_1

# Track output: a layer counts as shared only where both tracks have a hit
cell spare_r04c11_nor2_1_1              A=eco3_a_marked_0 B=eco3_b_marked_0 Y=eco3_both_hit_0
cell spare_r04c11_mux2_1_1              A0=tie0 A1=net:_01714_ S=eco3_both_hit_0 X=eco3_shared_0
pin _32488_/B eco3_shared_0
pin remap25519/B eco3_shared_0
cell spare_r04c11_nor2_1_0              A=eco3_a_marked_1 B=eco3_b_marked_1 Y=eco3_both_hit_1
cell spare_r04c11_mux2_1_0              A0=tie1 A1=net:_01867_ S=eco3_both_hit_1 X=eco3_shared_1
pin remap25519/A eco3_shared_1
pin rebuffer26113/A eco3_shared_1
cell spare_r05c12_nor2_1_0              A=eco3_a_marked_2 B=eco3_b_marked_2 Y=eco3_both_hit_2
cell spare_r05c12_mux2_1_0              A0=tie1 A1=net:_01868_ S=eco3_both_hit_2 X=eco3_shared_2
pin _32487_/A eco3_shared_2
pin _32489_/A2 eco3_shared_2
pin remap25520/A eco3_shared_2
cell spare_r05c12_nor2_1_1              A=eco3_a_marked_3 B=eco3_b_marked_3 Y=eco3_both_hit_3
cell spare_r05c12_mux2_1_1              A0=tie1 A1=net:_01950_ S=eco3_both_hit_3 X=eco3_shared_3
pin rebuffer25149/A eco3_shared_3
cell spare_r05c11_nor2_1_1              A=eco3_a_marked_4 B=eco3_b_marked_4 Y=eco3_both_hit_4
cell spare_r05c10_mux2_1_0              A0=tie0 A1=net:_01622_ S=eco3_both_hit_4 X=eco3_shared_4
pin _32490_/A2 eco3_shared_4
pin _32491_/A1 eco3_shared_4
pin remap25679/A eco3_shared_4
cell spare_r05c11_nor2_1_0              A=eco3_a_marked_5 B=eco3_b_marked_5 Y=eco3_both_hit_5
cell spare_r05c11_mux2_1_0              A0=tie1 A1=net:_02023_ S=eco3_both_hit_5 X=eco3_shared_5
pin remap25680/A eco3_shared_5

# Track output: layers marked without a hit in the new track
cell spare_r06c11_nor2_1_0              A=~u_back_core.u_stereo_proj.track_record[65]/Q B=~u_back_core.u_stereo_proj.track_record[64]/Q Y=eco3_a_position_0
cell spare_r05c11_mux2_1_1              A0=~u_back_core.u_stereo_proj.track_record[64]/Q A1=tie0 S=~u_back_core.u_stereo_proj.track_record[65]/Q X=eco3_a_position_1
cell spare_r05c10_mux2_1_1              A0=~u_back_core.u_stereo_proj.track_record[65]/Q A1=tie0 S=~u_back_core.u_stereo_proj.track_record[64]/Q X=eco3_a_position_2
cell spare_r06c12_mux2_1_0              A0=eco3_a_position_0 A1=tie0 S=~u_back_core.u_stereo_proj.track_record[63]/Q X=eco3_a_named_0
cell spare_r05c11_and2_1_0              A=eco3_a_position_0 B=~u_back_core.u_stereo_proj.track_record[63]/Q X=eco3_a_named_1
cell spare_r06c11_mux2_1_0              A0=eco3_a_position_1 A1=tie0 S=~u_back_core.u_stereo_proj.track_record[63]/Q X=eco3_a_named_2
cell spare_r05c11_a21o_1_0              A1=eco3_a_position_1 A2=~u_back_core.u_stereo_proj.track_record[63]/Q B1=tie0 X=eco3_a_named_3
cell spare_r06c10_mux2_1_0              A0=eco3_a_position_2 A1=tie0 S=~u_back_core.u_stereo_proj.track_record[63]/Q X=eco3_a_named_4
cell spare_r06c10_and2_1_0              A=eco3_a_position_2 B=~u_back_core.u_stereo_proj.track_record[63]/Q X=eco3_a_named_5
cell spare_r06c11_and2_1_0              A=eco3_a_named_4 B=~u_back_core.u_stereo_proj.track_record[48]/Q X=eco3_a_marked_0_part
cell spare_r06c11_a21o_1_0              A1=eco3_a_named_2 A2=~u_back_core.u_stereo_proj.track_record[34]/Q B1=eco3_a_marked_0_part X=eco3_a_marked_0
cell spare_r06c11_mux2_1_1              A0=tie0 A1=eco3_a_named_5 S=~u_back_core.u_stereo_proj.track_record[55]/Q X=eco3_a_marked_1_part
cell spare_r05c12_a21o_1_0              A1=eco3_a_named_3 A2=~u_back_core.u_stereo_proj.track_record[41]/Q B1=eco3_a_marked_1_part X=eco3_a_marked_1
cell spare_r05c10_and2_1_0              A=eco3_a_named_4 B=~u_back_core.u_stereo_proj.track_record[49]/Q X=eco3_a_marked_2_part
cell spare_r06c12_a21o_1_0              A1=eco3_a_named_0 A2=~u_back_core.u_stereo_proj.track_record[21]/Q B1=eco3_a_marked_2_part X=eco3_a_marked_2
cell spare_r06c10_mux2_1_1              A0=tie0 A1=eco3_a_named_5 S=~u_back_core.u_stereo_proj.track_record[56]/Q X=eco3_a_marked_3_part
cell spare_r06c12_mux2_1_1              A0=eco3_a_marked_3_part A1=~u_back_core.u_stereo_proj.track_record[28]/Q S=eco3_a_named_1 X=eco3_a_marked_3
cell spare_r06c12_and2_1_0              A=eco3_a_named_2 B=~u_back_core.u_stereo_proj.track_record[36]/Q X=eco3_a_marked_4_part
cell spare_r05c10_a21o_1_0              A1=eco3_a_named_0 A2=~u_back_core.u_stereo_proj.track_record[22]/Q B1=eco3_a_marked_4_part X=eco3_a_marked_4
cell spare_r05c12_and2_1_0              A=eco3_a_named_3 B=~u_back_core.u_stereo_proj.track_record[43]/Q X=eco3_a_marked_5_part
cell spare_r04c11_a21o_1_0              A1=eco3_a_named_1 A2=~u_back_core.u_stereo_proj.track_record[29]/Q B1=eco3_a_marked_5_part X=eco3_a_marked_5

# Track output: layers marked without a hit in the listed track
cell spare_r04c10_nor2_1_1              A=net:_01599_ B=net:_01480_ Y=eco3_b_position_0
cell spare_r04c12_mux2_1_1              A0=net:_01480_ A1=tie0 S=net:_01599_ X=eco3_b_position_1
cell spare_r04c12_mux2_1_0              A0=net:_01599_ A1=tie0 S=net:_01480_ X=eco3_b_position_2
cell spare_r04c10_mux2_1_1              A0=eco3_b_position_0 A1=tie0 S=net:_01615_ X=eco3_b_named_0
cell spare_r04c11_and2_1_0              A=eco3_b_position_0 B=net:_01615_ X=eco3_b_named_1
cell spare_r03c11_mux2_1_1              A0=eco3_b_position_1 A1=tie0 S=net:_01615_ X=eco3_b_named_2
cell spare_r04c12_and2_1_0              A=eco3_b_position_1 B=net:_01615_ X=eco3_b_named_3
cell spare_r04c10_mux2_1_0              A0=eco3_b_position_2 A1=tie0 S=net:_01615_ X=eco3_b_named_4
cell spare_r04c12_a21o_1_0              A1=eco3_b_position_2 A2=net:_01615_ B1=tie0 X=eco3_b_named_5
cell spare_r04c10_and2_1_0              A=eco3_b_named_4 B=net:_01581_ X=eco3_b_marked_0_part
cell spare_r04c10_a21o_1_0              A1=eco3_b_named_2 A2=net:_01790_ B1=eco3_b_marked_0_part X=eco3_b_marked_0
cell spare_r03c11_and2_1_0              A=eco3_b_named_5 B=net:_01962_ X=eco3_b_marked_1_part
cell spare_r03c11_a21o_1_0              A1=eco3_b_named_3 A2=net:_01887_ B1=eco3_b_marked_1_part X=eco3_b_marked_1
cell spare_r03c11_mux2_1_0              A0=eco3_b_named_4 A1=tie0 S=net:_01598_ X=eco3_b_marked_2_part
cell spare_r03c12_a21o_1_0              A1=eco3_b_named_0 A2=net:_01683_ B1=eco3_b_marked_2_part X=eco3_b_marked_2
cell spare_r03c12_mux2_1_1              A0=eco3_b_named_1 A1=tie0 S=net:_01803_ X=eco3_b_marked_3_part
cell spare_r03c12_mux2_1_0              A0=eco3_b_marked_3_part A1=net:_01972_ S=eco3_b_named_5 X=eco3_b_marked_3
cell spare_r03c10_mux2_1_1              A0=eco3_b_named_2 A1=tie0 S=net:_01734_ X=eco3_b_marked_4_part
cell spare_r03c10_a21o_1_0              A1=eco3_b_named_0 A2=net:_01664_ B1=eco3_b_marked_4_part X=eco3_b_marked_4
cell spare_r03c10_mux2_1_0              A0=eco3_b_named_3 A1=tie0 S=net:_01901_ X=eco3_b_marked_5_part
cell spare_r03c11_inv_1_0               A=net:_01837_ Y=eco3__01837__n
cell spare_r02c11_a21o_1_0              A1=eco3_b_named_1 A2=eco3__01837__n B1=eco3_b_marked_5_part X=eco3_b_marked_5

# Track output: word bits 42 and 43 mark the lower and the higher other searched layer without a hit
# (of a track record; the trailer keeps its candidate count there)
cell spare_r05c10_or2_1_0               A=eco3_a_marked_0 B=eco3_a_marked_1 X=eco3_mark_position_0
cell spare_r06c11_or2_1_0               A=eco3_a_marked_2 B=eco3_a_marked_3 X=eco3_mark_position_1
cell spare_r06c10_or2_1_0               A=eco3_a_marked_4 B=eco3_a_marked_5 X=eco3_mark_position_2
cell spare_r06c10_a21o_1_0              A1=eco3_mark_position_1 A2=eco3_a_position_0 B1=eco3_mark_position_0 X=eco3_mark_low
cell spare_r07c11_mux2_1_0              A0=eco3_mark_position_2 A1=eco3_mark_position_1 S=eco3_a_position_2 X=eco3_mark_high
cell spare_r07c11_inv_1_1               A=~u_back_core.u_stereo_proj.track_record[72]/Q Y=eco3_record_end_n
cell spare_r02c12_mux2_1_1              A0=eco3_mark_low A1=u_back_core.u_trk_out.g_queue[0].word[42]/D S=~u_back_core.u_stereo_proj.track_record[72]/Q X=eco3_word_42
pin u_back_core.u_trk_out.g_queue[0].word[42]/D eco3_word_42
pin u_back_core.u_trk_out.g_queue[1].word[42]/D eco3_word_42
cell spare_r07c11_a21o_1_0              A1=eco3_record_end_n A2=eco3_mark_high B1=u_back_core.u_trk_out.g_queue[0].word[43]/D X=eco3_word_43
pin u_back_core.u_trk_out.g_queue[0].word[43]/D eco3_word_43
pin u_back_core.u_trk_out.g_queue[1].word[43]/D eco3_word_43

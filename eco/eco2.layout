# ECO 2, metal-only on the ECO 1 revision: the sticky HITS_DROPPED bit, its clear through the command request and
# its read through a synchronizer. The core keeps the bit on a clk spare flop beside the command acknowledge. The
# register file gains command bit 1 on a pclk spare flop, the two flops of the status synchronizer, a clear request
# that is CLEAR or CLEAR_DROPPED wherever the transfer sequencing read CLEAR, and an and-or term that puts the
# synchronized bit into read data bit 0 for a read of LOAD_STATUS in the idle state.
#
# cell SPARE PIN=NET...   takes a spare into use; an output pin names the net it drives
# pin CELL/PIN NET        moves an input pin onto a net
# pins NET - CELL... NET  moves the logic inputs that NET feeds through buffers and pairs of inverters, but for
#                         those of the cells named
# A net is a pin of the start database (a register by its RTL name, and PIN> for the cell that drives that pin's
# net), a net that this file names, tie0 or tie1 of the spare's group, or port:NAME behind its input buffer. A ~ in
# front takes the copy of that net, behind buffers or pairs of inverters, whose driver reaches the spare best.
# Written by flow/eco_spares.py, which holds the logic and chose the spares on the start database.

# Core: hits_dropped is set by the overflow strobe and cleared by a command with bit 1, the set winning
cell spare_r00c10_core_sdfrtp_1_clk_0   D=eco2_dropped_next RESET_B=~u_core_ctrl.cmd_ack/RESET_B Q=eco2_hits_dropped
cell spare_r00c11_regs_nand4b_1_0       A_N=~u_core_ctrl.cmd_ack/Q B=~u_core_ctrl.u_cmd_req_sync.q/Q C=~u_core_ctrl.core_live/Q D=eco2_command_dropped Y=eco2_keep
cell spare_r00c11_regs_a21o_1_1         A1=eco2_hits_dropped A2=eco2_keep B1=~u_hit_loader.cnt_hits_overflow/Q X=eco2_dropped_next

# Register file: command bit 1, loaded with CLEAR_DROPPED when the command starts
cell spare_r00c11_regs_sdfxtp_1_pclk_1  D=eco2_command_dropped_next Q=eco2_command_dropped
cell spare_r00c11_regs_mux2_1_0         A0=eco2_command_dropped A1=~port:apb_pwdata[2] S=u_apb_regs.command/D>/B2 X=eco2_command_dropped_next

# A write with CLEAR or CLEAR_DROPPED asks for the command
cell spare_r00c10_regs_or2_1_0          A=~port:apb_pwdata[1] B=~port:apb_pwdata[2] X=eco2_clear_request
pins port:apb_pwdata[1] - u_apb_regs.command/D> eco2_clear_request

# Status synchronizer, without reset like the core state synchronizers
cell spare_r00c10_regs_sdfxtp_1_pclk_1  D=eco2_hits_dropped Q=eco2_dropped_meta
cell spare_r00c10_regs_sdfxtp_1_pclk_0  D=eco2_dropped_meta Q=eco2_dropped_sync

# Read of LOAD_STATUS (word 41: paddr bits 2, 5 and 7 set, 3, 4, 6 and 8 to 11 clear), decoded beside
# the address buffers and carried to read data bit 0, where it counts in the idle state
cell spare_r00c05_core_or4_1_0          A=~port:apb_paddr[3] B=~port:apb_paddr[4] C=~port:apb_paddr[6] D=~port:apb_paddr[8] X=eco2_word_other_a
cell spare_r00c05_regs_or4_1_0          A=~port:apb_paddr[9] B=~port:apb_paddr[10] C=~port:apb_paddr[11] D=~port:apb_pwrite X=eco2_word_other_b
cell spare_r00c05_core_nand4_1_0        A=~port:apb_paddr[2] B=~port:apb_paddr[5] C=~port:apb_paddr[7] D=~port:apb_psel Y=eco2_word_41_n
cell spare_r00c05_regs_or3_1_0          A=eco2_word_other_a B=eco2_word_other_b C=eco2_word_41_n X=eco2_word_miss_0
cell spare_r00c05_regs_buf_4_0          A=eco2_word_miss_0 X=eco2_word_miss_1
cell spare_r00c07_buf_4_0               A=eco2_word_miss_1 X=eco2_word_miss_2
cell spare_r00c08_regs_buf_4_0          A=eco2_word_miss_2 X=eco2_word_miss
cell spare_r00c10_regs_or3_1_0          A=~u_apb_regs.state[0]/Q B=~u_apb_regs.state[1]/Q C=~u_apb_regs.state[2]/Q X=eco2_busy
cell spare_r00c10_regs_nor2_1_0         A=eco2_word_miss B=eco2_busy Y=eco2_status_read
cell spare_r00c10_regs_a21o_1_0         A1=eco2_status_read A2=eco2_dropped_sync B1=u_apb_regs.apb_prdata[0]/D X=eco2_read_data_0
pin u_apb_regs.apb_prdata[0]/D eco2_read_data_0

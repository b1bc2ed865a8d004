# ==============================================================================
# fix_fbc_part.tsv
# ECO 3 rewiring of the partition's spare cells
# ==============================================================================
# Each row connects a pin to a net; a new net's name starts with eco3_, and
# a pin given "-" is left open. Pins not named keep their net, so a spare
# input that no row names stays on its tie cell. A row with "-" for the
# instance and pin releases a neighbouring net to the router.
instance	pin	net

# Clip of the ticked sample, beside the canceller (cluster c03)
spare_c03_nor2_0	A	u_canceller._157_
spare_c03_nor2_0	B	u_canceller._140_
spare_c03_nor2_0	Y	eco3_clip_i_n
spare_c03_nor2_1	A	u_canceller._319_
spare_c03_nor2_1	B	u_canceller._301_
spare_c03_nor2_1	Y	eco3_clip_q_n
spare_c03_a21oi_0	A1	eco3_clip_i_n
spare_c03_a21oi_0	A2	eco3_clip_q_n
spare_c03_a21oi_0	B1	net2477
spare_c03_a21oi_0	Y	eco3_err_sat
spare_c03_inv_0	A	eco3_err_sat
spare_c03_inv_0	Y	eco3_err_sat_n

# STATUS.ERR_SAT: set by the clip, cleared by a write of 1 to bit 5
spare_c03_nand2_0	A	eco3_flag
spare_c03_nand2_0	B	eco3_clear_n_far
spare_c03_nand2_0	Y	eco3_keep_n
spare_c03_nand2_1	A	eco3_err_sat_n
spare_c03_nand2_1	B	eco3_keep_n
spare_c03_nand2_1	Y	eco3_flag_next
spare_c03_sdfrbpq_0	D	eco3_flag_next
spare_c03_sdfrbpq_0	CLK	clknet_6_31__f_clk
spare_c03_sdfrbpq_0	RESET_B	net4307
spare_c03_sdfrbpq_0	SCE	net4507
spare_c03_sdfrbpq_0	SCD	mbist_req_q
spare_c03_sdfrbpq_0	Q	eco3_flag

# Scan chain 0: the flag's flop stands ahead of err_q[0]
u_canceller.err_q[0]$_DFFE_PP0P_	SCD	eco3_flag

# Clearing write, beside the register block (cluster c30), and its repeaters
spare_c30_nand2_0	A	u_regs._202_
spare_c30_nand2_0	B	cfg_wdata_q[5]
spare_c30_nand2_0	Y	eco3_clear_n
spare_c21_buf_0	A	eco3_clear_n
spare_c21_buf_0	X	eco3_clear_n_mid
spare_c08_buf_0	A	eco3_clear_n_mid
spare_c08_buf_0	X	eco3_clear_n_far

# Flag to the register block, through three repeaters
spare_c12_buf_0	A	eco3_flag
spare_c12_buf_0	X	eco3_flag_1
spare_c23_buf_0	A	eco3_flag_1
spare_c23_buf_0	X	eco3_flag_2
spare_c32_buf_0	A	eco3_flag_2
spare_c32_buf_0	X	eco3_flag_3

# Read data bit 5 at a STATUS read (cluster c37)
spare_c37_nand2_0	A	eco3_flag_3
spare_c37_nand2_0	B	u_regs._007_
spare_c37_nand2_0	Y	eco3_read_n
spare_c37_o21ai_0	A1	eco3_read_n
spare_c37_o21ai_0	A2	u_regs._022_
spare_c37_o21ai_0	B1	u_regs._077_
spare_c37_o21ai_0	Y	eco3_rdata5_next
u_regs.cfg_rdata[5]$_DFFE_PP0P_	D	eco3_rdata5_next
u_regs._326_	Y	-

# Neighbours released to the router. The Metal2 wires of the first two lie
# on the output pins of the repeaters in c32 and c23, and those of the last
# two hem in the flag flop's Q pin.
-	-	cfg_wdata_q[17]
-	-	u_coef_banks._02500_
-	-	net4504
-	-	rx_q_q[1]

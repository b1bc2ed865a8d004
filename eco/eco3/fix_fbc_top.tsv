# ==============================================================================
# fix_fbc_top.tsv
# ECO 3 rewiring of the top's spare cells
# ==============================================================================
# Each row connects a pin to a net; a new net's name starts with eco3_, and
# a pin given "-" is left open. Pins not named keep their net, so a spare
# input that no row names stays on its tie cell. A row with "-" for the
# instance and pin releases a neighbouring net to the router.
instance	pin	net

# ID read in the ready phase (cluster c20)
spare_c20_nand2_0	A	u_cfg_master._0080_
spare_c20_nand2_0	B	_1022_
spare_c20_nand2_0	Y	eco3_id_n
spare_c20_nor2_0	A	u_cfg_master.eco10045_
spare_c20_nor2_0	B	eco3_id_n
spare_c20_nor2_0	Y	eco3_id_read
spare_c20_inv_0	A	eco3_id_read
spare_c20_inv_0	Y	eco3_id_read_n

# REVISION[0] goes to 0 (cluster c11)
spare_c11_a21oi_0	A1	u_cfg_master.eco10212_
spare_c11_a21oi_0	A2	u_cfg_master.eco10211_
spare_c11_a21oi_0	B1	eco3_id_read
spare_c11_a21oi_0	Y	eco3_rdata8_next
u_cfg_master.access_rdata[8]$_DFFE_PP0P_	D	eco3_rdata8_next
u_cfg_master.eco11212_	Y	-

# REVISION[1] goes to 1 (cluster c10)
spare_c10_o21ai_0	A1	eco3_id_read_n
spare_c10_o21ai_0	A2	net590
spare_c10_o21ai_0	B1	u_cfg_master._0235_
spare_c10_o21ai_0	Y	eco3_rdata9_next
u_cfg_master.access_rdata[9]$_DFFE_PP0P_	D	eco3_rdata9_next
u_cfg_master._1240_	Y	-

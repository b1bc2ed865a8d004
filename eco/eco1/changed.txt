# Released registers whose next state ECO 1 changes: the read data bits of
# ID.REVISION[0] and STATUS.TX_SAT
u_cfg_master.access_rdata[8]
u_cfg_master.access_rdata[12]
u_cfg_master.access_rdata[13]
u_cfg_master.access_rdata[14]
u_cfg_master.access_rdata[15]

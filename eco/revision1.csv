# Register bank revision 1 on release 1.2's spare cells: every pin connection that the change makes.
# Nets are named as in release 1.2's routed block; eco_* nets are new. Spare flops drive QN only,
# so eco_error is ERROR itself and the flop's D takes the complement of ERROR's next state.
instance,master,pin,net,function
spare_s16_sdf0,SDFHx1_ASAP7_75t_L,D,eco_error_d,
spare_s16_sdf0,SDFHx1_ASAP7_75t_L,CLK,clknet_leaf_0__04956_,
spare_s16_sdf0,SDFHx1_ASAP7_75t_L,SE,net10477,
spare_s16_sdf0,SDFHx1_ASAP7_75t_L,SI,eco_scan_link,
spare_s16_sdf0,SDFHx1_ASAP7_75t_L,QN,eco_error,u_apb_regs.error (STATUS bit 4 ERROR)
spare_s16_buf0,BUFx2_ASAP7_75t_L,A,_00001_,
spare_s16_buf0,BUFx2_ASAP7_75t_L,Y,eco_scan_link,scan link from u_apb_regs.prdata[0]
hold11354,BUFx2_ASAP7_75t_R,A,eco_error,moved
spare_s16_nand0,NAND2x1_ASAP7_75t_L,A,_05353_,
spare_s16_nand0,NAND2x1_ASAP7_75t_L,B,net3245,
spare_s16_nand0,NAND2x1_ASAP7_75t_L,Y,eco_clear_n,not (write_accept and pwdata[4])
spare_s16_nor0,NOR2x1_ASAP7_75t_L,A,eco_clear_n,
spare_s16_nor0,NOR2x1_ASAP7_75t_L,B,_05390_,
spare_s16_nor0,NOR2x1_ASAP7_75t_L,Y,eco_clear,clear: write_accept and select_status and pwdata[4]
spare_s16_inv0,INVx2_ASAP7_75t_L,A,eco_error,
spare_s16_inv0,INVx2_ASAP7_75t_L,Y,eco_error_n,not ERROR
spare_s16_nand1,NAND2x1_ASAP7_75t_L,A,net3218,
spare_s16_nand1,NAND2x1_ASAP7_75t_L,B,net3216,
spare_s16_nand1,NAND2x1_ASAP7_75t_L,Y,eco_access_n,not (psel and penable)
spare_s17_nand0,NAND2x1_ASAP7_75t_L,A,net7304,
spare_s17_nand0,NAND2x1_ASAP7_75t_L,B,net7305,
spare_s17_nand0,NAND2x1_ASAP7_75t_L,Y,eco_ready_error_n,not (pready and pslverr)
spare_s16_oai0,OAI22x1_ASAP7_75t_L,A1,eco_access_n,
spare_s16_oai0,OAI22x1_ASAP7_75t_L,A2,eco_ready_error_n,
spare_s16_oai0,OAI22x1_ASAP7_75t_L,B1,eco_error_n,
spare_s16_oai0,OAI22x1_ASAP7_75t_L,B2,eco_clear,
spare_s16_oai0,OAI22x1_ASAP7_75t_L,Y,eco_error_next,set or (ERROR and not clear)
spare_s17_nand1,NAND2x1_ASAP7_75t_L,A,net9357,
spare_s17_nand1,NAND2x1_ASAP7_75t_L,B,eco_error_next,
spare_s17_nand1,NAND2x1_ASAP7_75t_L,Y,eco_error_d,bank_reset or not next state (flop stores not ERROR)
spare_s17_nor0,NOR2x1_ASAP7_75t_L,A,_05354_,
spare_s17_nor0,NOR2x1_ASAP7_75t_L,B,_05356_,
spare_s17_nor0,NOR2x1_ASAP7_75t_L,Y,eco_revision_high,paddr[11:6] all 0
spare_s17_nor1,NOR2x1_ASAP7_75t_L,A,_05401_,
spare_s17_nor1,NOR2x1_ASAP7_75t_L,B,net3211,
spare_s17_nor1,NOR2x1_ASAP7_75t_L,Y,eco_revision_low,paddr[5:2] = 0101
spare_s07_nand1,NAND2x1_ASAP7_75t_L,A,eco_revision_high,
spare_s07_nand1,NAND2x1_ASAP7_75t_L,B,eco_revision_low,
spare_s07_nand1,NAND2x1_ASAP7_75t_L,Y,eco_revision_n,not select_revision
spare_s17_oai0,OAI22x1_ASAP7_75t_L,A1,eco_revision_n,
spare_s17_oai0,OAI22x1_ASAP7_75t_L,A2,net9344,
spare_s17_oai0,OAI22x1_ASAP7_75t_L,B1,_05506_,
spare_s17_oai0,OAI22x1_ASAP7_75t_L,B2,_05506_,
spare_s17_oai0,OAI22x1_ASAP7_75t_L,Y,eco_prdata0_d,prdata[0] next: old value or (select_revision and not bank_reset)
u_apb_regs.prdata[0]$_SDFF_PP0_,SDFHx1_ASAP7_75t_L,D,eco_prdata0_d,moved
spare_s17_aoi0,AOI22x1_ASAP7_75t_L,A1,eco_revision_high,
spare_s17_aoi0,AOI22x1_ASAP7_75t_L,A2,eco_revision_low,
spare_s17_aoi0,AOI22x1_ASAP7_75t_L,B1,_05415_,
spare_s17_aoi0,AOI22x1_ASAP7_75t_L,B2,_05415_,
spare_s17_aoi0,AOI22x1_ASAP7_75t_L,Y,eco_unmapped,old unmapped term and not select_revision
_23976_,OA211x2_ASAP7_75t_R,B,eco_unmapped,moved
spare_s16_nor1,NOR2x1_ASAP7_75t_L,A,_05390_,
spare_s16_nor1,NOR2x1_ASAP7_75t_L,B,net9344,
spare_s16_nor1,NOR2x1_ASAP7_75t_L,Y,eco_status_read,select_status and not bank_reset
spare_s16_inv1,INVx2_ASAP7_75t_L,A,_05539_,
spare_s16_inv1,INVx2_ASAP7_75t_L,Y,eco_prdata4_a_n,
spare_s16_aoi0,AOI22x1_ASAP7_75t_L,A1,eco_status_read,
spare_s16_aoi0,AOI22x1_ASAP7_75t_L,A2,eco_error,
spare_s16_aoi0,AOI22x1_ASAP7_75t_L,B1,eco_prdata4_a_n,
spare_s16_aoi0,AOI22x1_ASAP7_75t_L,B2,eco_prdata4_a_n,
spare_s16_aoi0,AOI22x1_ASAP7_75t_L,Y,eco_prdata4_a,old term and not (select_status and ERROR and not bank_reset)
_15792_,NAND2x1_ASAP7_75t_R,A,eco_prdata4_a,moved

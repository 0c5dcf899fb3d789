# Trial of the metal-only stage on a scratch copy: an inverter pair into u_apb_regs.prdata[2]'s
# output net ahead of its read-back inverter, and a spare flop's clock joined to the read-data
# clock's leaf. No part of any release.
instance,master,pin,net,function
spare_s16_inv0,INVx2_ASAP7_75t_L,A,_00003_,
spare_s16_inv0,INVx2_ASAP7_75t_L,Y,eco_trial_middle,
spare_s16_inv1,INVx2_ASAP7_75t_L,A,eco_trial_middle,
spare_s16_inv1,INVx2_ASAP7_75t_L,Y,eco_trial_out,u_apb_regs.prdata[2] output behind the pair
_15102_,INVx1_ASAP7_75t_R,A,eco_trial_out,moved
spare_s16_sdf1,SDFHx1_ASAP7_75t_L,CLK,clknet_leaf_0__04956_,clock joined to the leaf

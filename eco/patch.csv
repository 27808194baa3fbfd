# the metal patch of release 1.3 on release 1.2's final layout, written from eco/rtl.patch; a net is a base
# net by name, the base net on a pin (instance/pin), or new:NAME for a net that the patch creates
instance,cell,pin,net,serves
spare21_buf4_0,sg13g2_buf_4,A,net4524,spec_data[1] to u_ingress.correction_bypass
spare21_buf4_0,sg13g2_buf_4,X,new:bypass_data,spec_data[1] to u_ingress.correction_bypass
spare18_mux2_0,sg13g2_mux2_1,A0,spare18_flop_0/Q,u_ingress.correction_bypass
spare18_mux2_0,sg13g2_mux2_1,A1,new:bypass_data,u_ingress.correction_bypass
spare18_mux2_0,sg13g2_mux2_1,S,_18882_,u_ingress.correction_bypass
spare18_mux2_0,sg13g2_mux2_1,X,new:bypass_request_d,u_ingress.correction_bypass
spare18_flop_0,sg13g2_sdfrbpq_1,D,new:bypass_request_d,u_ingress.correction_bypass
spare18_flop_0,sg13g2_sdfrbpq_1,RESET_B,net7380,u_ingress.correction_bypass
spare19_nand2_0,sg13g2_nand2_1,A,_00784_,u_corrector.next_bypass
spare19_nand2_0,sg13g2_nand2_1,B,spare18_flop_0/Q,u_corrector.next_bypass
spare19_nand2_0,sg13g2_nand2_1,Y,new:next_bypass_load_n,u_corrector.next_bypass
spare19_inv_0,sg13g2_inv_1,A,spare19_flop_0/Q,u_corrector.next_bypass
spare19_inv_0,sg13g2_inv_1,Y,new:next_bypass_n,u_corrector.next_bypass
spare19_oai21_0,sg13g2_o21ai_1,A1,_00784_,u_corrector.next_bypass
spare19_oai21_0,sg13g2_o21ai_1,A2,new:next_bypass_n,u_corrector.next_bypass
spare19_oai21_0,sg13g2_o21ai_1,B1,new:next_bypass_load_n,u_corrector.next_bypass
spare19_oai21_0,sg13g2_o21ai_1,Y,new:next_bypass_d,u_corrector.next_bypass
spare19_flop_0,sg13g2_sdfrbpq_1,D,new:next_bypass_d,u_corrector.next_bypass
spare19_flop_0,sg13g2_sdfrbpq_1,RESET_B,net7417,u_corrector.next_bypass
spare20_mux2_0,sg13g2_mux2_1,A0,spare20_flop_0/Q,u_corrector.active_bypass
spare20_mux2_0,sg13g2_mux2_1,A1,spare19_flop_0/Q,u_corrector.active_bypass
spare20_mux2_0,sg13g2_mux2_1,S,_00763_,u_corrector.active_bypass
spare20_mux2_0,sg13g2_mux2_1,X,new:active_bypass_d,u_corrector.active_bypass
spare20_flop_0,sg13g2_sdfrbpq_1,D,new:active_bypass_d,u_corrector.active_bypass
spare20_flop_0,sg13g2_sdfrbpq_1,RESET_B,net7431,u_corrector.active_bypass
spare20_inv_0,sg13g2_inv_1,A,_00697_,u_corrector.u_phase_acc.u_phase_gate enable
spare20_inv_0,sg13g2_inv_1,Y,new:phase_enable_n,u_corrector.u_phase_acc.u_phase_gate enable
spare20_nor2_0,sg13g2_nor2_1,A,new:phase_enable_n,u_corrector.u_phase_acc.u_phase_gate enable
spare20_nor2_0,sg13g2_nor2_1,B,spare20_flop_0/Q,u_corrector.u_phase_acc.u_phase_gate enable
spare20_nor2_0,sg13g2_nor2_1,Y,new:phase_enable,u_corrector.u_phase_acc.u_phase_gate enable
u_corrector.u_phase_acc.u_phase_gate.u_gate,sg13g2_slgcp_1,GATE,new:phase_enable,u_corrector.u_phase_acc.u_phase_gate enable

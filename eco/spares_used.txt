spare_x00_y01_e_inv_l	order clear shown, inverted: enters u_seq.info_valid$_SDFF_PP0_'s clear term at _21907_/A1
spare_x00_y01_e_inv_r	sequence clear shown, inverted: enters u_seq.sequence_q$_SDFF_PP0_'s clear term at _26194_/A1
spare_x00_y01_e_nor_a	order clear shown: clear and shown (NOR of both QN)
spare_x00_y01_e_nor_b	sequence clear shown: clear and shown (NOR of both QN)
spare_x00_y02_e_flop	order shown: u_seq.info_valid$_SDFF_PP0_ one clk cycle earlier (QN low when set)
spare_x00_y02_w_flop	sequence shown: u_seq.sequence_q$_SDFF_PP0_ one clk cycle earlier (QN low when set)
spare_x01_y01_w_flop	break shown: u_seq.break_q$_SDFF_PP0_ one clk cycle earlier (QN low when set)
spare_x01_y01_w_inv_l	break clear shown, inverted: enters u_seq.break_q$_SDFF_PP0_'s clear term at _26236_/B3
spare_x01_y01_w_nor_a	break clear shown: clear and shown (NOR of both QN)

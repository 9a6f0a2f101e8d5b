# Change list of the hit quality check, written by scripts/eco_changes.py
# from the released top's netlist: instance pin net_after  # net_before (- for an open pin), reason
spare_14_nand2x1_r_0 A _14443_  # spare_14_tie_net, address bits 34, 35, 38, 39 not all zero
spare_14_nand2x1_r_0 B _14429_  # spare_14_tie_net, address bits 34, 35, 38, 39 not all zero
spare_14_nand2x1_r_0 Y eco_check_address_a  # -, address bits 34, 35, 38, 39 not all zero
spare_14_nor2x1_r_0 A eco_check_address_a  # spare_14_tie_net, bits 34, 35, 38, 39 zero and bit 33 one
spare_14_nor2x1_r_0 B _01660_  # spare_14_tie_net, bits 34, 35, 38, 39 zero and bit 33 one
spare_14_nor2x1_r_0 Y eco_check_address_b  # -, bits 34, 35, 38, 39 zero and bit 33 one
spare_14_nor2x1_r_1 A _14428_  # spare_14_tie_net, bits 36 and 37 zero
spare_14_nor2x1_r_1 B _14452_  # spare_14_tie_net, bits 36 and 37 zero
spare_14_nor2x1_r_1 Y eco_check_address_c  # -, bits 36 and 37 zero
spare_14_nand2x1_r_1 A eco_check_address_b  # spare_14_tie_net, not (bits 39 to 33 at 0x002)
spare_14_nand2x1_r_1 B eco_check_address_c  # spare_14_tie_net, not (bits 39 to 33 at 0x002)
spare_14_nand2x1_r_1 Y eco_check_address_f  # -, not (bits 39 to 33 at 0x002)
spare_17_nor2x1_r_0 A _14940_  # spare_17_tie_net, bits 40 and 32 zero
spare_17_nor2x1_r_0 B _14432_  # spare_17_tie_net, bits 40 and 32 zero
spare_17_nor2x1_r_0 Y eco_check_address_d  # -, bits 40 and 32 zero
spare_17_nand2x1_r_0 A eco_check_address_d  # spare_17_tie_net, not (node 0's word with bits 40 and 32 zero)
spare_17_nand2x1_r_0 B _14425_  # spare_17_tie_net, not (node 0's word with bits 40 and 32 zero)
spare_17_nand2x1_r_0 Y eco_check_address_e  # -, not (node 0's word with bits 40 and 32 zero)
spare_0_nor2x1_r_0 A eco_check_address_f  # spare_0_tie_net, node 0's word at 0x002
spare_0_nor2x1_r_0 B eco_check_address_e  # spare_0_tie_net, node 0's word at 0x002
spare_0_nor2x1_r_0 Y eco_check_hit  # -, node 0's word at 0x002
spare_0_nor2x1_r_1 A u_ring_node.u_quality_register/_051_  # spare_0_tie_net, status 0 at 0x002
spare_0_nor2x1_r_1 B eco_check_hit  # spare_0_tie_net, status 0 at 0x002
spare_0_nor2x1_r_1 Y eco_check_status  # -, status 0 at 0x002
u_ring_node.u_quality_register/_295_ C eco_check_status  # u_ring_node.u_quality_register/_052_, status 0 at 0x002
spare_0_nand2x1_r_0 A eco_check_hit  # spare_0_tie_net, read of 0x002, inverted
spare_0_nand2x1_r_0 B _14420_  # spare_0_tie_net, read of 0x002, inverted
spare_0_nand2x1_r_0 Y eco_check_read_n  # -, read of 0x002, inverted
spare_0_nand2x1_r_1 A eco_check_read_n  # spare_0_tie_net, data bit 0 as before unless 0x002 is read
spare_0_nand2x1_r_1 B _14510_  # spare_0_tie_net, data bit 0 as before unless 0x002 is read
spare_0_nand2x1_r_1 Y eco_check_data_keep_n  # -, data bit 0 as before unless 0x002 is read
spare_0_oai21x1_r_0 A1 eco_check_read_n  # spare_0_tie_net, data bit 0: the enable on a read of 0x002
spare_0_oai21x1_r_0 A2 eco_check_enable_n  # spare_0_tie_net, data bit 0: the enable on a read of 0x002
spare_0_oai21x1_r_0 B eco_check_data_keep_n  # spare_0_tie_net, data bit 0: the enable on a read of 0x002
spare_0_oai21x1_r_0 Y eco_check_data_0  # -, data bit 0: the enable on a read of 0x002
u_ring_node.ring_out_data[0]$_DFF_P_ D eco_check_data_0  # _14510_, data bit 0 of the answer
spare_1_nand2x1_r_0 A eco_check_hit  # spare_1_tie_net, write of 0x002, inverted
spare_1_nand2x1_r_0 B _01674_  # spare_1_tie_net, write of 0x002, inverted
spare_1_nand2x1_r_0 Y eco_check_write_n  # -, write of 0x002, inverted
spare_1_nand2x1_r_1 A eco_check_write_n  # spare_1_tie_net, hold the enable unless written
spare_1_nand2x1_r_1 B spare_1_sdfhx1_r_0_scan_out  # spare_1_tie_net, hold the enable unless written
spare_1_nand2x1_r_1 Y eco_check_hold_n  # -, hold the enable unless written
spare_1_oai21x1_r_0 A1 eco_check_write_n  # spare_1_tie_net, next enable, inverted
spare_1_oai21x1_r_0 A2 _14507_  # spare_1_tie_net, next enable, inverted
spare_1_oai21x1_r_0 B eco_check_hold_n  # spare_1_tie_net, next enable, inverted
spare_1_oai21x1_r_0 Y eco_check_next_n  # -, next enable, inverted
spare_1_nor2x1_r_0 A eco_check_next_n  # spare_1_tie_net, synchronous reset from node 0's registered reset
spare_1_nor2x1_r_0 B net2028  # spare_1_tie_net, synchronous reset from node 0's registered reset
spare_1_nor2x1_r_0 Y eco_check_next  # -, synchronous reset from node 0's registered reset
spare_1_sdfhx1_r_0 D eco_check_next  # spare_1_tie_net, the enable register, QN the enable inverted
spare_1_invx1_r_0 A spare_1_sdfhx1_r_0_scan_out  # spare_1_tie_net, the enable
spare_1_invx1_r_0 Y eco_check_enable  # -, the enable
spare_1_invx1_r_1 A eco_check_enable  # spare_1_tie_net, the enable inverted, for the answer at island 0
spare_1_invx1_r_1 Y eco_check_enable_n  # -, the enable inverted, for the answer at island 0
spare_1_bufx12f_r_0 A eco_check_enable  # spare_1_tie_net, repeater of the enable
spare_1_bufx12f_r_0 Y eco_check_enable_east  # -, repeater of the enable
spare_21_bufx12f_r_0 A eco_check_enable_east  # spare_21_tie_net, repeater of the enable
spare_21_bufx12f_r_0 Y eco_check_enable_notch  # -, repeater of the enable
spare_33_nand2x1_r_0 A _04628_  # spare_33_tie_net, stream 0 quality bits 1:0 not both zero
spare_33_nand2x1_r_0 B _04629_  # spare_33_tie_net, stream 0 quality bits 1:0 not both zero
spare_33_nand2x1_r_0 Y eco_quality_0_low  # -, stream 0 quality bits 1:0 not both zero
spare_33_nand2x1_r_1 A _04630_  # spare_33_tie_net, stream 0 quality bits 3:2 not both zero
spare_33_nand2x1_r_1 B _04631_  # spare_33_tie_net, stream 0 quality bits 3:2 not both zero
spare_33_nand2x1_r_1 Y eco_quality_0_high  # -, stream 0 quality bits 3:2 not both zero
spare_33_nor2x1_r_0 A eco_quality_0_low  # spare_33_tie_net, stream 0 quality 0
spare_33_nor2x1_r_0 B eco_quality_0_high  # spare_33_tie_net, stream 0 quality 0
spare_33_nor2x1_r_0 Y eco_quality_0_zero  # -, stream 0 quality 0
spare_33_aoi21x1_r_0 A1 eco_check_enable_notch  # spare_33_tie_net, stream 0 valid and passing the check
spare_33_aoi21x1_r_0 A2 eco_quality_0_zero  # spare_33_tie_net, stream 0 valid and passing the check
spare_33_aoi21x1_r_0 B _07324_  # spare_33_tie_net, stream 0 valid and passing the check
spare_33_aoi21x1_r_0 Y eco_valid_0  # -, stream 0 valid and passing the check
spare_33_invx1_r_0 A eco_valid_0  # spare_33_tie_net, stream 0 valid and passing, inverted
spare_33_invx1_r_0 Y eco_valid_0_n  # -, stream 0 valid and passing, inverted
_30478_ A eco_valid_0_n  # _07324_, stream 0 take condition
spare_22_nand2x1_r_0 A _04660_  # spare_22_tie_net, stream 1 quality bits 1:0 not both zero
spare_22_nand2x1_r_0 B _04661_  # spare_22_tie_net, stream 1 quality bits 1:0 not both zero
spare_22_nand2x1_r_0 Y eco_quality_1_low  # -, stream 1 quality bits 1:0 not both zero
spare_22_nand2x1_r_1 A _04662_  # spare_22_tie_net, stream 1 quality bits 3:2 not both zero
spare_22_nand2x1_r_1 B _04663_  # spare_22_tie_net, stream 1 quality bits 3:2 not both zero
spare_22_nand2x1_r_1 Y eco_quality_1_high  # -, stream 1 quality bits 3:2 not both zero
spare_22_nor2x1_r_0 A eco_quality_1_low  # spare_22_tie_net, stream 1 quality 0
spare_22_nor2x1_r_0 B eco_quality_1_high  # spare_22_tie_net, stream 1 quality 0
spare_22_nor2x1_r_0 Y eco_quality_1_zero  # -, stream 1 quality 0
spare_22_aoi21x1_r_0 A1 eco_check_enable_notch  # spare_22_tie_net, stream 1 valid and passing the check
spare_22_aoi21x1_r_0 A2 eco_quality_1_zero  # spare_22_tie_net, stream 1 valid and passing the check
spare_22_aoi21x1_r_0 B _06386_  # spare_22_tie_net, stream 1 valid and passing the check
spare_22_aoi21x1_r_0 Y eco_valid_1  # -, stream 1 valid and passing the check
_31432_ C eco_valid_1  # net1895, stream 1 take condition
spare_34_nand2x1_r_0 A _04692_  # spare_34_tie_net, stream 2 quality bits 1:0 not both zero
spare_34_nand2x1_r_0 B _04693_  # spare_34_tie_net, stream 2 quality bits 1:0 not both zero
spare_34_nand2x1_r_0 Y eco_quality_2_low  # -, stream 2 quality bits 1:0 not both zero
spare_34_nand2x1_r_1 A _04694_  # spare_34_tie_net, stream 2 quality bits 3:2 not both zero
spare_34_nand2x1_r_1 B _04695_  # spare_34_tie_net, stream 2 quality bits 3:2 not both zero
spare_34_nand2x1_r_1 Y eco_quality_2_high  # -, stream 2 quality bits 3:2 not both zero
spare_34_nor2x1_r_0 A eco_quality_2_low  # spare_34_tie_net, stream 2 quality 0
spare_34_nor2x1_r_0 B eco_quality_2_high  # spare_34_tie_net, stream 2 quality 0
spare_34_nor2x1_r_0 Y eco_quality_2_zero  # -, stream 2 quality 0
spare_23_aoi21x1_r_0 A1 eco_check_enable_notch  # spare_23_tie_net, stream 2 valid and passing the check
spare_23_aoi21x1_r_0 A2 eco_quality_2_zero  # spare_23_tie_net, stream 2 valid and passing the check
spare_23_aoi21x1_r_0 B _06387_  # spare_23_tie_net, stream 2 valid and passing the check
spare_23_aoi21x1_r_0 Y eco_valid_2  # -, stream 2 valid and passing the check
spare_23_invx1_r_0 A eco_valid_2  # spare_23_tie_net, stream 2 valid and passing, inverted
spare_23_invx1_r_0 Y eco_valid_2_n  # -, stream 2 valid and passing, inverted
_32384_ C eco_valid_2_n  # _06387_, stream 2 take condition
spare_24_nand2x1_r_0 A _04724_  # spare_24_tie_net, stream 3 quality bits 1:0 not both zero
spare_24_nand2x1_r_0 B _04725_  # spare_24_tie_net, stream 3 quality bits 1:0 not both zero
spare_24_nand2x1_r_0 Y eco_quality_3_low  # -, stream 3 quality bits 1:0 not both zero
spare_24_nand2x1_r_1 A _04726_  # spare_24_tie_net, stream 3 quality bits 3:2 not both zero
spare_24_nand2x1_r_1 B _04727_  # spare_24_tie_net, stream 3 quality bits 3:2 not both zero
spare_24_nand2x1_r_1 Y eco_quality_3_high  # -, stream 3 quality bits 3:2 not both zero
spare_24_nor2x1_r_0 A eco_quality_3_low  # spare_24_tie_net, stream 3 quality 0
spare_24_nor2x1_r_0 B eco_quality_3_high  # spare_24_tie_net, stream 3 quality 0
spare_24_nor2x1_r_0 Y eco_quality_3_zero  # -, stream 3 quality 0
spare_24_bufx12f_r_0 A eco_quality_3_zero  # spare_24_tie_net, stream 3 quality 0 to the take gate
spare_24_bufx12f_r_0 Y eco_quality_3_zero_far  # -, stream 3 quality 0 to the take gate
spare_5_aoi21x1_r_0 A1 eco_check_enable_notch  # spare_5_tie_net, stream 3 valid and passing the check
spare_5_aoi21x1_r_0 A2 eco_quality_3_zero_far  # spare_5_tie_net, stream 3 valid and passing the check
spare_5_aoi21x1_r_0 B _06388_  # spare_5_tie_net, stream 3 valid and passing the check
spare_5_aoi21x1_r_0 Y eco_valid_3  # -, stream 3 valid and passing the check
_30953_ C eco_valid_3  # _17558_, stream 3 take condition
spare_25_nand2x1_r_0 A _04756_  # spare_25_tie_net, stream 4 quality bits 1:0 not both zero
spare_25_nand2x1_r_0 B _04757_  # spare_25_tie_net, stream 4 quality bits 1:0 not both zero
spare_25_nand2x1_r_0 Y eco_quality_4_low  # -, stream 4 quality bits 1:0 not both zero
spare_25_nand2x1_r_1 A _04758_  # spare_25_tie_net, stream 4 quality bits 3:2 not both zero
spare_25_nand2x1_r_1 B _04759_  # spare_25_tie_net, stream 4 quality bits 3:2 not both zero
spare_25_nand2x1_r_1 Y eco_quality_4_high  # -, stream 4 quality bits 3:2 not both zero
spare_25_nor2x1_r_0 A eco_quality_4_low  # spare_25_tie_net, stream 4 quality 0
spare_25_nor2x1_r_0 B eco_quality_4_high  # spare_25_tie_net, stream 4 quality 0
spare_25_nor2x1_r_0 Y eco_quality_4_zero  # -, stream 4 quality 0
spare_25_bufx12f_r_0 A eco_quality_4_zero  # spare_25_tie_net, stream 4 quality 0 to the take gate
spare_25_bufx12f_r_0 Y eco_quality_4_zero_far  # -, stream 4 quality 0 to the take gate
spare_4_aoi21x1_r_0 A1 eco_check_enable_notch  # spare_4_tie_net, stream 4 valid and passing the check
spare_4_aoi21x1_r_0 A2 eco_quality_4_zero_far  # spare_4_tie_net, stream 4 valid and passing the check
spare_4_aoi21x1_r_0 B _06389_  # spare_4_tie_net, stream 4 valid and passing the check
spare_4_aoi21x1_r_0 Y eco_valid_4  # -, stream 4 valid and passing the check
_31904_ C eco_valid_4  # _18509_, stream 4 take condition
spare_37_nand2x1_r_0 A _04788_  # spare_37_tie_net, stream 5 quality bits 1:0 not both zero
spare_37_nand2x1_r_0 B _04789_  # spare_37_tie_net, stream 5 quality bits 1:0 not both zero
spare_37_nand2x1_r_0 Y eco_quality_5_low  # -, stream 5 quality bits 1:0 not both zero
spare_37_nand2x1_r_1 A _04790_  # spare_37_tie_net, stream 5 quality bits 3:2 not both zero
spare_37_nand2x1_r_1 B _04791_  # spare_37_tie_net, stream 5 quality bits 3:2 not both zero
spare_37_nand2x1_r_1 Y eco_quality_5_high  # -, stream 5 quality bits 3:2 not both zero
spare_37_nor2x1_r_0 A eco_quality_5_low  # spare_37_tie_net, stream 5 quality 0
spare_37_nor2x1_r_0 B eco_quality_5_high  # spare_37_tie_net, stream 5 quality 0
spare_37_nor2x1_r_0 Y eco_quality_5_zero  # -, stream 5 quality 0
spare_37_bufx12f_r_0 A eco_quality_5_zero  # spare_37_tie_net, stream 5 quality 0 to the take gate
spare_37_bufx12f_r_0 Y eco_quality_5_zero_far  # -, stream 5 quality 0 to the take gate
spare_34_aoi21x1_r_0 A1 eco_check_enable_notch  # spare_34_tie_net, stream 5 valid and passing the check
spare_34_aoi21x1_r_0 A2 eco_quality_5_zero_far  # spare_34_tie_net, stream 5 valid and passing the check
spare_34_aoi21x1_r_0 B _06390_  # spare_34_tie_net, stream 5 valid and passing the check
spare_34_aoi21x1_r_0 Y eco_valid_5  # -, stream 5 valid and passing the check
spare_34_invx1_r_0 A eco_valid_5  # spare_34_tie_net, stream 5 valid and passing, inverted
spare_34_invx1_r_0 Y eco_valid_5_n  # -, stream 5 valid and passing, inverted
_32857_ C eco_valid_5_n  # _06390_, stream 5 take condition

# Spares used, by master and island
# AOI21x1_ASAP7_75t_R: 6 (4, 5, 22, 23, 33, 34)
# BUFx12f_ASAP7_75t_R: 5 (1, 21, 24, 25, 37)
# INVx1_ASAP7_75t_R: 5 (1, 1, 23, 33, 34)
# NAND2x1_ASAP7_75t_R: 19 (0, 0, 1, 1, 14, 14, 17, 22, 22, 24, 24, 25, 25, 33, 33, 34, 34, 37, 37)
# NOR2x1_ASAP7_75t_R: 12 (0, 0, 1, 14, 14, 17, 22, 24, 25, 33, 34, 37)
# OAI21x1_ASAP7_75t_R: 2 (0, 1)
# SDFHx1_ASAP7_75t_R: 1 (1)
# 50 spare cells

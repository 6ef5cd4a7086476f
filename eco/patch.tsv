instance	pin	net
spare_46_ao22	A1	net10949
spare_46_ao22	A2	net10950
spare_46_ao22	B1	net10948
spare_46_ao22	B2	net10948
spare_46_ao22	Y	subframe_in_range
spare_46_nand2	A	net10952
spare_46_nand2	B	net10953
spare_46_nand2	Y	slot_5_4_any
spare_46_nor2	A	net10937
spare_46_nor2	B	net10938
spare_46_nor2	Y	symbol_3_2_set
spare_46_inv0	A	net10943
spare_46_inv0	Y	symbol_1
spare_46_inv1	A	_07836_
spare_46_inv1	Y	type_0
spare_45_nand2	A	net10932
spare_45_nand2	B	net10933
spare_45_nand2	Y	slot_3_2_any
spare_45_nor2	A	slot_5_4_any
spare_45_nor2	B	slot_3_2_any
spare_45_nor2	Y	slot_5_2_clear
spare_45_ao22	A1	symbol_3_2_set
spare_45_ao22	A2	symbol_1
spare_45_ao22	Y	symbol_3_1_set
spare_45_inv0	A	_07787_
spare_45_inv0	Y	slot_1
spare_44_nand2	A	subframe_in_range
spare_44_nand2	B	type_0
spare_44_nand2	Y	type_subframe_fail
spare_44_nor2	A	symbol_5_4_any
spare_44_nor2	B	slot_1
spare_44_nor2	Y	slot_1_symbol_5_4_clear
spare_44_ao22	A1	slot_5_2_clear
spare_44_ao22	A2	slot_1_symbol_5_4_clear
spare_44_ao22	Y	slot_symbol_high_clear
spare_43_nand2	A	net10935
spare_43_nand2	B	net10936
spare_43_nand2	Y	symbol_5_4_any
spare_43_nor2	A	symbol_3_1_set
spare_43_nor2	B	type_subframe_fail
spare_43_nor2	Y	type_subframe_symbol_ok
spare_43_ao22	A1	type_subframe_symbol_ok
spare_43_ao22	A2	slot_symbol_high_clear
spare_43_ao22	Y	timing_in_range
_22571_	A	timing_in_range

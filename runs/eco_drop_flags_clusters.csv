# written by flow/eco_tables.py from build/lnk_top_eco/spares_used.json and build/lnk_top_eco/6_final.def
cluster,spares,used,left,used_cells,left_cells
spare_0_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_0_1,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_0_2,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_0_3,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_0_4,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_0_5,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_0_6,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_0_7,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_0_8,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_1_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_2_0,21,2,19,buf=eco_repeater_9 nand3=eco_address_high_a,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_3_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_4_0,21,1,20,buf=eco_repeater_3,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_4_1,21,4,17,aoi21=eco_next_0 buf=eco_repeater_4 nand2a=eco_set_0 oai21=eco_hold_0,and2 ao21 ao22 inva invb invc invd nand2b nand3 nor2a nor2b nor3 or2 sffa sffb tielo xor2
spare_4_2,21,3,18,buf=eco_repeater_12 inva=eco_flag_0 sffa=u_top_regs.drop_instances[0]$_SDFF_PP0_,and2 ao21 ao22 aoi21 invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffb tielo xor2
spare_4_3,21,8,13,aoi21=eco_next_4 buf=eco_repeater_15 invb=eco_flag_4 invd=eco_flag_7 nand2a=eco_set_4 oai21=eco_hold_4 sffa=u_top_regs.drop_instances[7]$_SDFF_PP0_ sffb=u_top_regs.drop_instances[4]$_SDFF_PP0_,and2 ao21 ao22 inva invc nand2b nand3 nor2a nor2b nor3 or2 tielo xor2
spare_4_4,21,1,20,buf=eco_repeater_16,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_5_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_6_0,21,2,19,buf=eco_repeater_10 nor3=eco_address_low,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b oai21 or2 sffa sffb tielo xor2
spare_6_1,21,13,8,and2=eco_read_term_7 ao21=eco_read_5 ao22=eco_read_4 aoi21=eco_next_5 buf=eco_repeater_1 invb=eco_flag_5 nand2b=eco_set_5 nand3=eco_address_high_b nor2a=eco_address_high nor3=eco_write_access oai21=eco_hold_5 or2=eco_read_7 sffb=u_top_regs.drop_instances[5]$_SDFF_PP0_,inva invc invd nand2a nor2b sffa tielo xor2
spare_7_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_7_1,21,1,20,buf=eco_repeater_7,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_7_2,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_7_3,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_7_4,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_7_5,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_7_6,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_7_7,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_7_8,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_8_0,21,13,8,and2=eco_read_term_1 ao21=eco_read_2 ao22=eco_read_6 aoi21=eco_next_1 buf=eco_read_buffer inva=eco_write_access_n invb=eco_flag_1 nand2b=eco_set_1 nand3=eco_select nor3=eco_read_access oai21=eco_hold_1 or2=eco_read_1 sffb=u_top_regs.drop_instances[1]$_SDFF_PP0_,invc invd nand2a nor2a nor2b sffa tielo xor2
spare_8_1,21,6,15,and2=eco_pair_0 aoi21=eco_next_6 buf=eco_repeater_8 invb=eco_flag_6 oai21=eco_hold_6 sffb=u_top_regs.drop_instances[6]$_SDFF_PP0_,ao21 ao22 inva invc invd nand2a nand2b nand3 nor2a nor2b nor3 or2 sffa tielo xor2
spare_8_2,21,6,15,aoi21=eco_next_7 buf=eco_repeater_13 nand2a=eco_set_6 nand2b=eco_set_7 nor2a=eco_pair_3 oai21=eco_hold_7,and2 ao21 ao22 inva invb invc invd nand3 nor2b nor3 or2 sffa sffb tielo xor2
spare_8_3,21,1,20,buf=eco_repeater_21,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_9_0,21,7,14,ao21=eco_read_3 aoi21=eco_next_3 buf=eco_repeater_2 inva=eco_flag_3 nand2a=eco_set_3 oai21=eco_hold_3 sffa=u_top_regs.drop_instances[3]$_SDFF_PP0_,and2 ao22 invb invc invd nand2b nand3 nor2a nor2b nor3 or2 sffb tielo xor2
spare_9_1,21,11,10,aoi21=eco_next_2 buf=eco_repeater_11 inva=eco_flag_2 invb=eco_hold_1_second invc=eco_hold_1_first invd=eco_queue_2 nand2a=eco_set_2 nor2a=eco_drop_odd nor2b=eco_drop_even oai21=eco_hold_2 sffa=u_top_regs.drop_instances[2]$_SDFF_PP0_,and2 ao21 ao22 nand2b nand3 nor3 or2 sffb tielo xor2
spare_9_2,21,3,18,buf=eco_repeater_17 invd=eco_queue_4 nor2b=eco_pair_1,and2 ao21 ao22 aoi21 inva invb invc nand2a nand2b nand3 nor2a nor3 oai21 or2 sffa sffb tielo xor2
spare_10_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_11_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_12_0,21,1,20,ao21=eco_read_0,and2 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_13_0,21,1,20,buf=eco_repeater_19,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_13_1,21,1,20,buf=eco_repeater_14,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_13_2,21,3,18,buf=eco_repeater_18 invd=eco_queue_3 nor2b=eco_pair_2,and2 ao21 ao22 aoi21 inva invb invc nand2a nand2b nand3 nor2a nor3 oai21 or2 sffa sffb tielo xor2
spare_13_3,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_13_4,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_13_5,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_13_6,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_13_7,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_13_8,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_13_9,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_14_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_14_1,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_14_2,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_15_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_16_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_1,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_2,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_3,21,1,20,buf=eco_repeater_5,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_4,21,2,19,invb=eco_hold_2_second invd=eco_hold_2_first,and2 ao21 ao22 aoi21 buf inva invc nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_5,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_6,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_7,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_8,21,2,19,inva=eco_hold_3_first invc=eco_hold_3_second,and2 ao21 ao22 aoi21 buf invb invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_17_9,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_18_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_18_1,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_18_2,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_1,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_2,21,1,20,buf=eco_repeater_20,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_3,21,1,20,buf=eco_repeater_6,and2 ao21 ao22 aoi21 inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_4,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_5,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_6,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_7,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_8,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_9,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_10,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_19_11,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2
spare_20_0,21,0,21,,and2 ao21 ao22 aoi21 buf inva invb invc invd nand2a nand2b nand3 nor2a nor2b nor3 oai21 or2 sffa sffb tielo xor2

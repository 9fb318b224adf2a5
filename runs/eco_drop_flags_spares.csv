# written by flow/eco_tables.py from build/lnk_top_eco/spares_used.json and build/lnk_top_eco/6_final.def
spare,cluster,cell,master,function,x_um,y_um,farthest_pin_um
spare_12_0_ao21,spare_12_0,ao21,AO21x1_ASAP7_75t_R,eco_read_0,94.0,141.6,122.9
spare_13_0_buf,spare_13_0,buf,BUFx4_ASAP7_75t_R,eco_repeater_19,118.2,140.5,111.4
spare_13_1_buf,spare_13_1,buf,BUFx4_ASAP7_75t_R,eco_repeater_14,142.9,145.9,56.1
spare_13_2_buf,spare_13_2,buf,BUFx4_ASAP7_75t_R,eco_repeater_18,185.5,145.9,106.1
spare_13_2_invd,spare_13_2,invd,INVx1_ASAP7_75t_R,eco_queue_3,183.4,145.9,109.3
spare_13_2_nor2b,spare_13_2,nor2b,NOR2xp33_ASAP7_75t_R,eco_pair_2,183.8,145.9,132.0
spare_17_3_buf,spare_17_3,buf,BUFx4_ASAP7_75t_R,eco_repeater_5,257.0,188.6,151.2
spare_17_4_invb,spare_17_4,invb,INVx1_ASAP7_75t_R,eco_hold_2_second,297.3,188.6,21.2
spare_17_4_invd,spare_17_4,invd,INVx1_ASAP7_75t_R,eco_hold_2_first,297.5,188.6,21.9
spare_17_8_inva,spare_17_8,inva,INVx1_ASAP7_75t_R,eco_hold_3_first,528.8,188.9,4.3
spare_17_8_invc,spare_17_8,invc,INVx1_ASAP7_75t_R,eco_hold_3_second,529.0,188.9,5.6
spare_19_2_buf,spare_19_2,buf,BUFx4_ASAP7_75t_R,eco_repeater_20,219.1,219.6,170.5
spare_19_3_buf,spare_19_3,buf,BUFx4_ASAP7_75t_R,eco_repeater_6,257.2,219.6,38.1
spare_2_0_buf,spare_2_0,buf,BUFx4_ASAP7_75t_R,eco_repeater_9,94.7,78.2,60.3
spare_2_0_nand3,spare_2_0,nand3,NAND3xp33_ASAP7_75t_R,eco_address_high_a,93.3,78.4,52.3
spare_4_0_buf,spare_4_0,buf,BUFx4_ASAP7_75t_R,eco_repeater_3,136.3,105.2,57.9
spare_4_1_aoi21,spare_4_1,aoi21,AOI21xp5_ASAP7_75t_R,eco_next_0,149.7,105.4,49.6
spare_4_1_buf,spare_4_1,buf,BUFx4_ASAP7_75t_R,eco_repeater_4,150.3,105.2,49.4
spare_4_1_nand2a,spare_4_1,nand2a,NAND2xp5_ASAP7_75t_R,eco_set_0,148.3,105.4,49.6
spare_4_1_oai21,spare_4_1,oai21,OAI21xp5_ASAP7_75t_R,eco_hold_0,149.9,105.2,92.4
spare_4_2_buf,spare_4_2,buf,BUFx4_ASAP7_75t_R,eco_repeater_12,172.2,105.2,64.0
spare_4_2_inva,spare_4_2,inva,INVx1_ASAP7_75t_R,eco_flag_0,170.0,105.4,29.5
spare_4_2_sffa,spare_4_2,sffa,SDFHx1_ASAP7_75t_R,u_top_regs.drop_instances[0]$_SDFF_PP0_,169.2,105.4,152.8
spare_4_3_aoi21,spare_4_3,aoi21,AOI21xp5_ASAP7_75t_R,eco_next_4,194.0,105.4,85.9
spare_4_3_buf,spare_4_3,buf,BUFx4_ASAP7_75t_R,eco_repeater_15,194.5,105.2,82.6
spare_4_3_invb,spare_4_3,invb,INVx1_ASAP7_75t_R,eco_flag_4,192.3,105.2,11.9
spare_4_3_invd,spare_4_3,invd,INVx1_ASAP7_75t_R,eco_flag_7,192.5,105.2,15.5
spare_4_3_nand2a,spare_4_3,nand2a,NAND2xp5_ASAP7_75t_R,eco_set_4,192.7,105.4,81.5
spare_4_3_oai21,spare_4_3,oai21,OAI21xp5_ASAP7_75t_R,eco_hold_4,194.2,105.2,111.4
spare_4_3_sffa,spare_4_3,sffa,SDFHx1_ASAP7_75t_R,u_top_regs.drop_instances[7]$_SDFF_PP0_,191.6,105.4,17.2
spare_4_3_sffb,spare_4_3,sffb,SDFHx1_ASAP7_75t_R,u_top_regs.drop_instances[4]$_SDFF_PP0_,191.6,105.2,17.4
spare_4_4_buf,spare_4_4,buf,BUFx4_ASAP7_75t_R,eco_repeater_16,208.1,105.2,98.4
spare_6_0_buf,spare_6_0,buf,BUFx4_ASAP7_75t_R,eco_repeater_10,69.8,109.8,52.6
spare_6_0_nor3,spare_6_0,nor3,NOR3xp33_ASAP7_75t_R,eco_address_low,68.4,109.8,29.6
spare_6_1_and2,spare_6_1,and2,AND2x2_ASAP7_75t_R,eco_read_term_7,114.5,110.0,98.4
spare_6_1_ao21,spare_6_1,ao21,AO21x1_ASAP7_75t_R,eco_read_5,114.9,110.0,52.5
spare_6_1_ao22,spare_6_1,ao22,AO22x1_ASAP7_75t_R,eco_read_4,116.6,109.8,82.6
spare_6_1_aoi21,spare_6_1,aoi21,AOI21xp5_ASAP7_75t_R,eco_next_5,115.2,110.0,83.5
spare_6_1_buf,spare_6_1,buf,BUFx4_ASAP7_75t_R,eco_repeater_1,117.3,109.8,37.3
spare_6_1_invb,spare_6_1,invb,INVx1_ASAP7_75t_R,eco_flag_5,115.1,109.8,2.8
spare_6_1_nand2b,spare_6_1,nand2b,NAND2xp5_ASAP7_75t_R,eco_set_5,115.5,109.8,106.1
spare_6_1_nand3,spare_6_1,nand3,NAND3xp33_ASAP7_75t_R,eco_address_high_b,114.2,110.0,33.1
spare_6_1_nor2a,spare_6_1,nor2a,NOR2xp33_ASAP7_75t_R,eco_address_high,114.0,110.0,52.3
spare_6_1_nor3,spare_6_1,nor3,NOR3xp33_ASAP7_75t_R,eco_write_access,115.9,109.8,52.8
spare_6_1_oai21,spare_6_1,oai21,OAI21xp5_ASAP7_75t_R,eco_hold_5,117.0,109.8,81.8
spare_6_1_or2,spare_6_1,or2,OR2x2_ASAP7_75t_R,eco_read_7,116.2,109.8,25.0
spare_6_1_sffb,spare_6_1,sffb,SDFHx1_ASAP7_75t_R,u_top_regs.drop_instances[5]$_SDFF_PP0_,114.3,109.8,12.9
spare_7_1_buf,spare_7_1,buf,BUFx4_ASAP7_75t_R,eco_repeater_7,284.3,114.3,132.0
spare_8_0_and2,spare_8_0,and2,AND2x2_ASAP7_75t_R,eco_read_term_1,117.2,115.2,49.7
spare_8_0_ao21,spare_8_0,ao21,AO21x1_ASAP7_75t_R,eco_read_2,117.6,115.2,63.3
spare_8_0_ao22,spare_8_0,ao22,AO22x1_ASAP7_75t_R,eco_read_6,119.0,114.9,51.7
spare_8_0_aoi21,spare_8_0,aoi21,AOI21xp5_ASAP7_75t_R,eco_next_1,117.9,115.2,85.9
spare_8_0_buf,spare_8_0,buf,BUFx4_ASAP7_75t_R,eco_read_buffer,119.7,114.9,52.4
spare_8_0_inva,spare_8_0,inva,INVx1_ASAP7_75t_R,eco_write_access_n,116.1,115.2,27.4
spare_8_0_invb,spare_8_0,invb,INVx1_ASAP7_75t_R,eco_flag_1,117.5,114.9,10.7
spare_8_0_nand2b,spare_8_0,nand2b,NAND2xp5_ASAP7_75t_R,eco_set_1,117.8,114.9,70.5
spare_8_0_nand3,spare_8_0,nand3,NAND3xp33_ASAP7_75t_R,eco_select,116.9,115.2,52.6
spare_8_0_nor3,spare_8_0,nor3,NOR3xp33_ASAP7_75t_R,eco_read_access,118.3,114.9,85.2
spare_8_0_oai21,spare_8_0,oai21,OAI21xp5_ASAP7_75t_R,eco_hold_1,119.4,114.9,84.6
spare_8_0_or2,spare_8_0,or2,OR2x2_ASAP7_75t_R,eco_read_1,118.6,114.9,19.3
spare_8_0_sffb,spare_8_0,sffb,SDFHx1_ASAP7_75t_R,u_top_regs.drop_instances[1]$_SDFF_PP0_,116.7,114.9,15.7
spare_8_1_and2,spare_8_1,and2,AND2x2_ASAP7_75t_R,eco_pair_0,153.1,115.2,170.5
spare_8_1_aoi21,spare_8_1,aoi21,AOI21xp5_ASAP7_75t_R,eco_next_6,153.7,115.2,72.6
spare_8_1_buf,spare_8_1,buf,BUFx4_ASAP7_75t_R,eco_repeater_8,154.3,114.9,49.3
spare_8_1_invb,spare_8_1,invb,INVx1_ASAP7_75t_R,eco_flag_6,152.0,114.9,33.2
spare_8_1_oai21,spare_8_1,oai21,OAI21xp5_ASAP7_75t_R,eco_hold_6,153.9,114.9,61.4
spare_8_1_sffb,spare_8_1,sffb,SDFHx1_ASAP7_75t_R,u_top_regs.drop_instances[6]$_SDFF_PP0_,151.3,114.9,9.8
spare_8_2_aoi21,spare_8_2,aoi21,AOI21xp5_ASAP7_75t_R,eco_next_7,189.6,115.2,79.6
spare_8_2_buf,spare_8_2,buf,BUFx4_ASAP7_75t_R,eco_repeater_13,190.2,114.9,122.9
spare_8_2_nand2a,spare_8_2,nand2a,NAND2xp5_ASAP7_75t_R,eco_set_6,188.2,115.2,49.6
spare_8_2_nand2b,spare_8_2,nand2b,NAND2xp5_ASAP7_75t_R,eco_set_7,188.3,114.9,78.0
spare_8_2_nor2a,spare_8_2,nor2a,NOR2xp33_ASAP7_75t_R,eco_pair_3,188.5,115.2,135.1
spare_8_2_oai21,spare_8_2,oai21,OAI21xp5_ASAP7_75t_R,eco_hold_7,189.8,114.9,97.3
spare_8_3_buf,spare_8_3,buf,BUFx4_ASAP7_75t_R,eco_repeater_21,226.1,114.9,72.6
spare_9_0_ao21,spare_9_0,ao21,AO21x1_ASAP7_75t_R,eco_read_3,135.5,123.8,59.3
spare_9_0_aoi21,spare_9_0,aoi21,AOI21xp5_ASAP7_75t_R,eco_next_3,135.8,123.8,76.6
spare_9_0_buf,spare_9_0,buf,BUFx4_ASAP7_75t_R,eco_repeater_2,136.3,124.1,45.1
spare_9_0_inva,spare_9_0,inva,INVx1_ASAP7_75t_R,eco_flag_3,134.1,123.8,2.2
spare_9_0_nand2a,spare_9_0,nand2a,NAND2xp5_ASAP7_75t_R,eco_set_3,134.4,123.8,73.9
spare_9_0_oai21,spare_9_0,oai21,OAI21xp5_ASAP7_75t_R,eco_hold_3,136.0,124.1,77.1
spare_9_0_sffa,spare_9_0,sffa,SDFHx1_ASAP7_75t_R,u_top_regs.drop_instances[3]$_SDFF_PP0_,133.3,123.8,43.5
spare_9_1_aoi21,spare_9_1,aoi21,AOI21xp5_ASAP7_75t_R,eco_next_2,171.7,123.8,70.3
spare_9_1_buf,spare_9_1,buf,BUFx4_ASAP7_75t_R,eco_repeater_11,172.2,124.1,42.4
spare_9_1_inva,spare_9_1,inva,INVx1_ASAP7_75t_R,eco_flag_2,170.0,123.8,49.3
spare_9_1_invb,spare_9_1,invb,INVx1_ASAP7_75t_R,eco_hold_1_second,170.0,124.1,11.3
spare_9_1_invc,spare_9_1,invc,INVx1_ASAP7_75t_R,eco_hold_1_first,170.1,123.8,10.3
spare_9_1_invd,spare_9_1,invd,INVx1_ASAP7_75t_R,eco_queue_2,170.2,124.1,151.2
spare_9_1_nand2a,spare_9_1,nand2a,NAND2xp5_ASAP7_75t_R,eco_set_2,170.3,123.8,40.7
spare_9_1_nor2a,spare_9_1,nor2a,NOR2xp33_ASAP7_75t_R,eco_drop_odd,170.5,123.8,151.1
spare_9_1_nor2b,spare_9_1,nor2b,NOR2xp33_ASAP7_75t_R,eco_drop_even,170.6,124.1,20.0
spare_9_1_oai21,spare_9_1,oai21,OAI21xp5_ASAP7_75t_R,eco_hold_2,171.9,124.1,70.2
spare_9_1_sffa,spare_9_1,sffa,SDFHx1_ASAP7_75t_R,u_top_regs.drop_instances[2]$_SDFF_PP0_,169.2,123.8,18.4
spare_9_2_buf,spare_9_2,buf,BUFx4_ASAP7_75t_R,eco_repeater_17,208.1,124.1,73.9
spare_9_2_invd,spare_9_2,invd,INVx1_ASAP7_75t_R,eco_queue_4,206.0,124.1,87.9
spare_9_2_nor2b,spare_9_2,nor2b,NOR2xp33_ASAP7_75t_R,eco_pair_1,206.4,124.1,108.2

# ADDR_DROP_INSTANCES terms on the frozen top
#
# Each line adds a register or a cell, or moves one pin of a frozen cell, in the masters of the
# spare clusters alone. A signal is qn:REG (the inverted output of a frozen or new register), d:REG
# (the net on a register's D pin), clock:REG (its clock net) or net:NAME (a new net).

# Decode an access at address 0x00B (bits 9:4 and 2 low, bits 3, 1 and 0 high)
cell eco_address_high_a NAND3xp33_ASAP7_75t_R A=qn:u_ring_node.reg_addr[9]$_DFFE_PP_ B=qn:u_ring_node.reg_addr[8]$_DFFE_PP_ C=qn:u_ring_node.reg_addr[7]$_DFFE_PP_ Y=net:address_high_a_n
cell eco_address_high_b NAND3xp33_ASAP7_75t_R A=qn:u_ring_node.reg_addr[6]$_DFFE_PP_ B=qn:u_ring_node.reg_addr[5]$_DFFE_PP_ C=qn:u_ring_node.reg_addr[4]$_DFFE_PP_ Y=net:address_high_b_n
cell eco_address_high NOR2xp33_ASAP7_75t_R A=net:address_high_a_n B=net:address_high_b_n Y=net:address_high
cell eco_address_low NOR3xp33_ASAP7_75t_R A=qn:u_ring_node.reg_addr[3]$_DFFE_PP_ B=qn:u_ring_node.reg_addr[1]$_DFFE_PP_ C=qn:u_ring_node.reg_addr[0]$_DFFE_PP_ Y=net:address_low
cell eco_select NAND3xp33_ASAP7_75t_R A=net:address_high B=net:address_low C=qn:u_ring_node.reg_addr[2]$_DFFE_PP_ Y=net:select_n
cell eco_read_access NOR3xp33_ASAP7_75t_R A=net:select_n B=qn:u_ring_node.reg_req$_DFF_P_ C=qn:regs_rst_n$_DFF_P_ Y=net:read_access_raw
cell eco_read_buffer BUFx4_ASAP7_75t_R A=net:read_access_raw Y=net:read_access
cell eco_write_access NOR3xp33_ASAP7_75t_R A=net:select_n B=qn:u_ring_node.reg_req$_DFF_P_ C=qn:u_ring_node.reg_write$_DFFE_PP_ Y=net:write_access
cell eco_write_access_n INVx1_ASAP7_75t_R A=net:write_access Y=net:write_access_n

# Decode the instance of the registered drop, bits 4:2 of its queue
cell eco_queue_2 INVx1_ASAP7_75t_R A=qn:u_rx_check.rx_addr_drop_queue[2]$_DFF_P_ Y=net:queue_2
cell eco_queue_3 INVx1_ASAP7_75t_R A=qn:u_rx_check.rx_addr_drop_queue[3]$_DFF_P_ Y=net:queue_3
cell eco_queue_4 INVx1_ASAP7_75t_R A=qn:u_rx_check.rx_addr_drop_queue[4]$_DFF_P_ Y=net:queue_4
cell eco_pair_0 AND2x2_ASAP7_75t_R A=qn:u_rx_check.rx_addr_drop_queue[4]$_DFF_P_ B=qn:u_rx_check.rx_addr_drop_queue[3]$_DFF_P_ Y=net:pair_0
cell eco_pair_1 NOR2xp33_ASAP7_75t_R A=net:queue_4 B=qn:u_rx_check.rx_addr_drop_queue[3]$_DFF_P_ Y=net:pair_1
cell eco_pair_2 NOR2xp33_ASAP7_75t_R A=qn:u_rx_check.rx_addr_drop_queue[4]$_DFF_P_ B=net:queue_3 Y=net:pair_2
cell eco_pair_3 NOR2xp33_ASAP7_75t_R A=qn:u_rx_check.rx_addr_drop_queue[4]$_DFF_P_ B=qn:u_rx_check.rx_addr_drop_queue[3]$_DFF_P_ Y=net:pair_3
cell eco_drop_even NOR2xp33_ASAP7_75t_R A=qn:u_rx_check.rx_addr_drop$_DFF_P_ B=net:queue_2 Y=net:drop_even
cell eco_drop_odd NOR2xp33_ASAP7_75t_R A=qn:u_rx_check.rx_addr_drop$_DFF_P_ B=qn:u_rx_check.rx_addr_drop_queue[2]$_DFF_P_ Y=net:drop_odd

# Set, hold or clear each flag; a drop wins over a clearing write on the same edge
cell eco_set_0 NAND2xp5_ASAP7_75t_R A=net:pair_0 B=net:drop_even Y=net:set_n_0
cell eco_flag_0 INVx1_ASAP7_75t_R A=net:flag_n_0 Y=net:flag_0
cell eco_hold_0 OAI21xp5_ASAP7_75t_R A1=net:write_access_n A2=qn:u_ring_node.reg_wdata[0]$_DFFE_PP_ B=net:flag_0 Y=net:hold_n_0
cell eco_next_0 AOI21xp5_ASAP7_75t_R A1=net:set_n_0 A2=net:hold_n_0 B=qn:regs_rst_n$_DFF_P_ Y=net:flag_next_0
register u_top_regs.drop_instances[0]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R D=net:flag_next_0 QN=net:flag_n_0 CLK=clock:u_rx_check.rx_addr_drop$_DFF_P_
cell eco_set_1 NAND2xp5_ASAP7_75t_R A=net:pair_0 B=net:drop_odd Y=net:set_n_1
cell eco_flag_1 INVx1_ASAP7_75t_R A=net:flag_n_1 Y=net:flag_1
cell eco_hold_1 OAI21xp5_ASAP7_75t_R A1=net:write_access_n A2=qn:u_ring_node.reg_wdata[1]$_DFFE_PP_ B=net:flag_1 Y=net:hold_n_1
cell eco_next_1 AOI21xp5_ASAP7_75t_R A1=net:set_n_1 A2=net:hold_n_1 B=qn:regs_rst_n$_DFF_P_ Y=net:flag_next_1
register u_top_regs.drop_instances[1]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R D=net:flag_next_1 QN=net:flag_n_1 CLK=clock:u_rx_check.rx_addr_drop$_DFF_P_
cell eco_set_2 NAND2xp5_ASAP7_75t_R A=net:pair_1 B=net:drop_even Y=net:set_n_2
cell eco_flag_2 INVx1_ASAP7_75t_R A=net:flag_n_2 Y=net:flag_2
cell eco_hold_2 OAI21xp5_ASAP7_75t_R A1=net:write_access_n A2=qn:u_ring_node.reg_wdata[2]$_DFFE_PP_ B=net:flag_2 Y=net:hold_n_2
cell eco_next_2 AOI21xp5_ASAP7_75t_R A1=net:set_n_2 A2=net:hold_n_2 B=qn:regs_rst_n$_DFF_P_ Y=net:flag_next_2
register u_top_regs.drop_instances[2]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R D=net:flag_next_2 QN=net:flag_n_2 CLK=clock:u_rx_check.rx_addr_drop$_DFF_P_
cell eco_set_3 NAND2xp5_ASAP7_75t_R A=net:pair_1 B=net:drop_odd Y=net:set_n_3
cell eco_flag_3 INVx1_ASAP7_75t_R A=net:flag_n_3 Y=net:flag_3
cell eco_hold_3 OAI21xp5_ASAP7_75t_R A1=net:write_access_n A2=qn:u_ring_node.reg_wdata[3]$_DFFE_PP_ B=net:flag_3 Y=net:hold_n_3
cell eco_next_3 AOI21xp5_ASAP7_75t_R A1=net:set_n_3 A2=net:hold_n_3 B=qn:regs_rst_n$_DFF_P_ Y=net:flag_next_3
register u_top_regs.drop_instances[3]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R D=net:flag_next_3 QN=net:flag_n_3 CLK=clock:u_rx_check.rx_addr_drop$_DFF_P_
cell eco_set_4 NAND2xp5_ASAP7_75t_R A=net:pair_2 B=net:drop_even Y=net:set_n_4
cell eco_flag_4 INVx1_ASAP7_75t_R A=net:flag_n_4 Y=net:flag_4
cell eco_hold_4 OAI21xp5_ASAP7_75t_R A1=net:write_access_n A2=qn:u_ring_node.reg_wdata[4]$_DFFE_PP_ B=net:flag_4 Y=net:hold_n_4
cell eco_next_4 AOI21xp5_ASAP7_75t_R A1=net:set_n_4 A2=net:hold_n_4 B=qn:regs_rst_n$_DFF_P_ Y=net:flag_next_4
register u_top_regs.drop_instances[4]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R D=net:flag_next_4 QN=net:flag_n_4 CLK=clock:u_rx_check.rx_addr_drop$_DFF_P_
cell eco_set_5 NAND2xp5_ASAP7_75t_R A=net:pair_2 B=net:drop_odd Y=net:set_n_5
cell eco_flag_5 INVx1_ASAP7_75t_R A=net:flag_n_5 Y=net:flag_5
cell eco_hold_5 OAI21xp5_ASAP7_75t_R A1=net:write_access_n A2=qn:u_ring_node.reg_wdata[5]$_DFFE_PP_ B=net:flag_5 Y=net:hold_n_5
cell eco_next_5 AOI21xp5_ASAP7_75t_R A1=net:set_n_5 A2=net:hold_n_5 B=qn:regs_rst_n$_DFF_P_ Y=net:flag_next_5
register u_top_regs.drop_instances[5]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R D=net:flag_next_5 QN=net:flag_n_5 CLK=clock:u_rx_check.rx_addr_drop$_DFF_P_
cell eco_set_6 NAND2xp5_ASAP7_75t_R A=net:pair_3 B=net:drop_even Y=net:set_n_6
cell eco_flag_6 INVx1_ASAP7_75t_R A=net:flag_n_6 Y=net:flag_6
cell eco_hold_6 OAI21xp5_ASAP7_75t_R A1=net:write_access_n A2=qn:u_ring_node.reg_wdata[6]$_DFFE_PP_ B=net:flag_6 Y=net:hold_n_6
cell eco_next_6 AOI21xp5_ASAP7_75t_R A1=net:set_n_6 A2=net:hold_n_6 B=qn:regs_rst_n$_DFF_P_ Y=net:flag_next_6
register u_top_regs.drop_instances[6]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R D=net:flag_next_6 QN=net:flag_n_6 CLK=clock:u_rx_check.rx_addr_drop$_DFF_P_
cell eco_set_7 NAND2xp5_ASAP7_75t_R A=net:pair_3 B=net:drop_odd Y=net:set_n_7
cell eco_flag_7 INVx1_ASAP7_75t_R A=net:flag_n_7 Y=net:flag_7
cell eco_hold_7 OAI21xp5_ASAP7_75t_R A1=net:write_access_n A2=qn:u_ring_node.reg_wdata[7]$_DFFE_PP_ B=net:flag_7 Y=net:hold_n_7
cell eco_next_7 AOI21xp5_ASAP7_75t_R A1=net:set_n_7 A2=net:hold_n_7 B=qn:regs_rst_n$_DFF_P_ Y=net:flag_next_7
register u_top_regs.drop_instances[7]$_SDFF_PP0_ DFFHQNx1_ASAP7_75t_R D=net:flag_next_7 QN=net:flag_n_7 CLK=clock:u_rx_check.rx_addr_drop$_DFF_P_

# Add each flag to the read data of its bit, after the frozen read multiplexer
# The gate stands in that multiplexer's path, so it must lie next to its read data register, and
# only two clusters lie within 20 um of them: those clusters' AO21, AO22 and OR2 gates take the six
# bits with the least slack, and the two with the most take AO21 gates further out. An AO22 takes
# the multiplexer's output on both inputs of its second term, and an OR2 takes an AND2's term.
cell eco_read_0 AO21x1_ASAP7_75t_R A1=net:read_access A2=net:flag_0 B=d:u_top_regs.reg_rdata[0]$_SDFFE_PP0P_ Y=net:read_next_0
cell eco_read_term_1 AND2x2_ASAP7_75t_R A=net:read_access B=net:flag_1 Y=net:read_term_1
cell eco_read_1 OR2x2_ASAP7_75t_R A=net:read_term_1 B=d:u_top_regs.reg_rdata[1]$_SDFFE_PP0P_ Y=net:read_next_1
cell eco_read_2 AO21x1_ASAP7_75t_R A1=net:read_access A2=net:flag_2 B=d:u_top_regs.reg_rdata[2]$_SDFFE_PP0P_ Y=net:read_next_2
cell eco_read_3 AO21x1_ASAP7_75t_R A1=net:read_access A2=net:flag_3 B=d:u_top_regs.reg_rdata[3]$_SDFFE_PP0P_ Y=net:read_next_3
cell eco_read_4 AO22x1_ASAP7_75t_R A1=net:read_access A2=net:flag_4 B1=d:u_top_regs.reg_rdata[4]$_SDFFE_PP0P_ B2=d:u_top_regs.reg_rdata[4]$_SDFFE_PP0P_ Y=net:read_next_4
cell eco_read_5 AO21x1_ASAP7_75t_R A1=net:read_access A2=net:flag_5 B=d:u_top_regs.reg_rdata[5]$_SDFFE_PP0P_ Y=net:read_next_5
cell eco_read_6 AO22x1_ASAP7_75t_R A1=net:read_access A2=net:flag_6 B1=d:u_top_regs.reg_rdata[6]$_SDFFE_PP0P_ B2=d:u_top_regs.reg_rdata[6]$_SDFFE_PP0P_ Y=net:read_next_6
cell eco_read_term_7 AND2x2_ASAP7_75t_R A=net:read_access B=net:flag_7 Y=net:read_term_7
cell eco_read_7 OR2x2_ASAP7_75t_R A=net:read_term_7 B=d:u_top_regs.reg_rdata[7]$_SDFFE_PP0P_ Y=net:read_next_7

# Move each read data bit behind its term
rewire u_top_regs.reg_rdata[0]$_SDFFE_PP0P_ D net:read_next_0
rewire u_top_regs.reg_rdata[1]$_SDFFE_PP0P_ D net:read_next_1
rewire u_top_regs.reg_rdata[2]$_SDFFE_PP0P_ D net:read_next_2
rewire u_top_regs.reg_rdata[3]$_SDFFE_PP0P_ D net:read_next_3
rewire u_top_regs.reg_rdata[4]$_SDFFE_PP0P_ D net:read_next_4
rewire u_top_regs.reg_rdata[5]$_SDFFE_PP0P_ D net:read_next_5
rewire u_top_regs.reg_rdata[6]$_SDFFE_PP0P_ D net:read_next_6
rewire u_top_regs.reg_rdata[7]$_SDFFE_PP0P_ D net:read_next_7

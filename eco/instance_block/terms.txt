# INSTANCE_BLOCK terms on the frozen top
#
# Each line adds a register or a cell, or moves one pin of a frozen cell. A signal is qn:REG (the
# inverted output of a frozen or new register), d:REG (the net on a register's D pin), net:NAME (a new
# net) or old:NAME (a frozen net).

# Registers, cleared by the core reset
register u_top_regs.instance_block[0]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_R D=net:block_next_0 QN=net:block_n_0 CLK=clock:u_top_regs.reg_rdata[0]$_SDFFE_PP0P_
register u_top_regs.instance_block[1]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_R D=net:block_next_1 QN=net:block_n_1 CLK=clock:u_top_regs.reg_rdata[1]$_SDFFE_PP0P_
register u_top_regs.instance_block[2]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_R D=net:block_next_2 QN=net:block_n_2 CLK=clock:u_top_regs.reg_rdata[2]$_SDFFE_PP0P_
register u_top_regs.instance_block[3]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_R D=net:block_next_3 QN=net:block_n_3 CLK=clock:u_top_regs.reg_rdata[3]$_SDFFE_PP0P_
register u_top_regs.instance_block[4]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_R D=net:block_next_4 QN=net:block_n_4 CLK=clock:u_top_regs.reg_rdata[4]$_SDFFE_PP0P_
register u_top_regs.instance_block[5]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_R D=net:block_next_5 QN=net:block_n_5 CLK=clock:u_top_regs.reg_rdata[5]$_SDFFE_PP0P_
register u_top_regs.instance_block[6]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_R D=net:block_next_6 QN=net:block_n_6 CLK=clock:u_top_regs.reg_rdata[6]$_SDFFE_PP0P_
register u_top_regs.instance_block[7]$_SDFFE_PP0P_ DFFHQNx1_ASAP7_75t_R D=net:block_next_7 QN=net:block_n_7 CLK=clock:u_top_regs.reg_rdata[7]$_SDFFE_PP0P_

# Decode a request at address 0x00A
cell eco_address_bit_1 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_addr[1]$_DFFE_PP_ Y=net:address_1
cell eco_address_bit_3 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_addr[3]$_DFFE_PP_ Y=net:address_3
cell eco_reset_high INVx1_ASAP7_75t_R A=qn:regs_rst_n$_DFF_P_ Y=net:regs_running
cell eco_request_high INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_req$_DFF_P_ Y=net:request
cell eco_write_high INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_write$_DFFE_PP_ Y=net:write
cell eco_address_high AND5x1_ASAP7_75t_R A=qn:u_ring_node.reg_addr[9]$_DFFE_PP_ B=qn:u_ring_node.reg_addr[8]$_DFFE_PP_ C=qn:u_ring_node.reg_addr[7]$_DFFE_PP_ D=qn:u_ring_node.reg_addr[6]$_DFFE_PP_ E=qn:u_ring_node.reg_addr[5]$_DFFE_PP_ Y=net:address_high
cell eco_address_low AND5x1_ASAP7_75t_R A=qn:u_ring_node.reg_addr[4]$_DFFE_PP_ B=net:address_3 C=qn:u_ring_node.reg_addr[2]$_DFFE_PP_ D=net:address_1 E=qn:u_ring_node.reg_addr[0]$_DFFE_PP_ Y=net:address_low
cell eco_block_access AND4x1_ASAP7_75t_R A=net:address_high B=net:address_low C=net:regs_running D=net:request Y=net:block_access
cell eco_block_load AND2x2_ASAP7_75t_R A=net:block_access B=net:write Y=net:block_load
cell eco_block_hold INVx1_ASAP7_75t_R A=net:block_load Y=net:block_hold

# Load, hold or clear each bit, and add it to the read data
cell eco_block_value_0 INVx1_ASAP7_75t_R A=net:block_n_0 Y=net:block_0
cell eco_write_data_0 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_wdata[0]$_DFFE_PP_ Y=net:write_data_0
cell eco_block_next_0 AO32x1_ASAP7_75t_R A1=net:block_hold A2=net:regs_running A3=net:block_0 B1=net:block_load B2=net:write_data_0 Y=net:block_next_0
cell eco_read_data_0 AO21x1_ASAP7_75t_R A1=net:block_access A2=net:block_0 B=d:u_top_regs.reg_rdata[0]$_SDFFE_PP0P_ Y=net:read_next_0
cell eco_block_value_1 INVx1_ASAP7_75t_R A=net:block_n_1 Y=net:block_1
cell eco_write_data_1 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_wdata[1]$_DFFE_PP_ Y=net:write_data_1
cell eco_block_next_1 AO32x1_ASAP7_75t_R A1=net:block_hold A2=net:regs_running A3=net:block_1 B1=net:block_load B2=net:write_data_1 Y=net:block_next_1
cell eco_read_data_1 AO21x1_ASAP7_75t_R A1=net:block_access A2=net:block_1 B=d:u_top_regs.reg_rdata[1]$_SDFFE_PP0P_ Y=net:read_next_1
cell eco_block_value_2 INVx1_ASAP7_75t_R A=net:block_n_2 Y=net:block_2
cell eco_write_data_2 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_wdata[2]$_DFFE_PP_ Y=net:write_data_2
cell eco_block_next_2 AO32x1_ASAP7_75t_R A1=net:block_hold A2=net:regs_running A3=net:block_2 B1=net:block_load B2=net:write_data_2 Y=net:block_next_2
cell eco_read_data_2 AO21x1_ASAP7_75t_R A1=net:block_access A2=net:block_2 B=d:u_top_regs.reg_rdata[2]$_SDFFE_PP0P_ Y=net:read_next_2
cell eco_block_value_3 INVx1_ASAP7_75t_R A=net:block_n_3 Y=net:block_3
cell eco_write_data_3 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_wdata[3]$_DFFE_PP_ Y=net:write_data_3
cell eco_block_next_3 AO32x1_ASAP7_75t_R A1=net:block_hold A2=net:regs_running A3=net:block_3 B1=net:block_load B2=net:write_data_3 Y=net:block_next_3
cell eco_read_data_3 AO21x1_ASAP7_75t_R A1=net:block_access A2=net:block_3 B=d:u_top_regs.reg_rdata[3]$_SDFFE_PP0P_ Y=net:read_next_3
cell eco_block_value_4 INVx1_ASAP7_75t_R A=net:block_n_4 Y=net:block_4
cell eco_write_data_4 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_wdata[4]$_DFFE_PP_ Y=net:write_data_4
cell eco_block_next_4 AO32x1_ASAP7_75t_R A1=net:block_hold A2=net:regs_running A3=net:block_4 B1=net:block_load B2=net:write_data_4 Y=net:block_next_4
cell eco_read_data_4 AO21x1_ASAP7_75t_R A1=net:block_access A2=net:block_4 B=d:u_top_regs.reg_rdata[4]$_SDFFE_PP0P_ Y=net:read_next_4
cell eco_block_value_5 INVx1_ASAP7_75t_R A=net:block_n_5 Y=net:block_5
cell eco_write_data_5 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_wdata[5]$_DFFE_PP_ Y=net:write_data_5
cell eco_block_next_5 AO32x1_ASAP7_75t_R A1=net:block_hold A2=net:regs_running A3=net:block_5 B1=net:block_load B2=net:write_data_5 Y=net:block_next_5
cell eco_read_data_5 AO21x1_ASAP7_75t_R A1=net:block_access A2=net:block_5 B=d:u_top_regs.reg_rdata[5]$_SDFFE_PP0P_ Y=net:read_next_5
cell eco_block_value_6 INVx1_ASAP7_75t_R A=net:block_n_6 Y=net:block_6
cell eco_write_data_6 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_wdata[6]$_DFFE_PP_ Y=net:write_data_6
cell eco_block_next_6 AO32x1_ASAP7_75t_R A1=net:block_hold A2=net:regs_running A3=net:block_6 B1=net:block_load B2=net:write_data_6 Y=net:block_next_6
cell eco_read_data_6 AO21x1_ASAP7_75t_R A1=net:block_access A2=net:block_6 B=d:u_top_regs.reg_rdata[6]$_SDFFE_PP0P_ Y=net:read_next_6
cell eco_block_value_7 INVx1_ASAP7_75t_R A=net:block_n_7 Y=net:block_7
cell eco_write_data_7 INVx1_ASAP7_75t_R A=qn:u_ring_node.reg_wdata[7]$_DFFE_PP_ Y=net:write_data_7
cell eco_block_next_7 AO32x1_ASAP7_75t_R A1=net:block_hold A2=net:regs_running A3=net:block_7 B1=net:block_load B2=net:write_data_7 Y=net:block_next_7
cell eco_read_data_7 AO21x1_ASAP7_75t_R A1=net:block_access A2=net:block_7 B=d:u_top_regs.reg_rdata[7]$_SDFFE_PP0P_ Y=net:read_next_7

# Move each read data bit behind its term
rewire u_top_regs.reg_rdata[0]$_SDFFE_PP0P_ D net:read_next_0
rewire u_top_regs.reg_rdata[1]$_SDFFE_PP0P_ D net:read_next_1
rewire u_top_regs.reg_rdata[2]$_SDFFE_PP0P_ D net:read_next_2
rewire u_top_regs.reg_rdata[3]$_SDFFE_PP0P_ D net:read_next_3
rewire u_top_regs.reg_rdata[4]$_SDFFE_PP0P_ D net:read_next_4
rewire u_top_regs.reg_rdata[5]$_SDFFE_PP0P_ D net:read_next_5
rewire u_top_regs.reg_rdata[6]$_SDFFE_PP0P_ D net:read_next_6
rewire u_top_regs.reg_rdata[7]$_SDFFE_PP0P_ D net:read_next_7

# Select the block bit of the E3 flit's instance, inverted
cell eco_instance_bit_0 INVx1_ASAP7_75t_R A=qn:u_rx_check.check_flit[3]$_DFF_P_ Y=net:instance_0
cell eco_instance_bit_1 INVx1_ASAP7_75t_R A=qn:u_rx_check.check_flit[4]$_DFF_P_ Y=net:instance_1
cell eco_instance_bit_2 INVx1_ASAP7_75t_R A=qn:u_rx_check.check_flit[5]$_DFF_P_ Y=net:instance_2
cell eco_block_pair_0 AO22x1_ASAP7_75t_R A1=net:block_n_0 A2=qn:u_rx_check.check_flit[3]$_DFF_P_ B1=net:block_n_1 B2=net:instance_0 Y=net:block_pair_0
cell eco_block_pair_1 AO22x1_ASAP7_75t_R A1=net:block_n_2 A2=qn:u_rx_check.check_flit[3]$_DFF_P_ B1=net:block_n_3 B2=net:instance_0 Y=net:block_pair_1
cell eco_block_pair_2 AO22x1_ASAP7_75t_R A1=net:block_n_4 A2=qn:u_rx_check.check_flit[3]$_DFF_P_ B1=net:block_n_5 B2=net:instance_0 Y=net:block_pair_2
cell eco_block_pair_3 AO22x1_ASAP7_75t_R A1=net:block_n_6 A2=qn:u_rx_check.check_flit[3]$_DFF_P_ B1=net:block_n_7 B2=net:instance_0 Y=net:block_pair_3
cell eco_block_quad_0 AO22x1_ASAP7_75t_R A1=net:block_pair_0 A2=qn:u_rx_check.check_flit[4]$_DFF_P_ B1=net:block_pair_1 B2=net:instance_1 Y=net:block_quad_0
cell eco_block_quad_1 AO22x1_ASAP7_75t_R A1=net:block_pair_2 A2=qn:u_rx_check.check_flit[4]$_DFF_P_ B1=net:block_pair_3 B2=net:instance_1 Y=net:block_quad_1
cell eco_block_select AO22x1_ASAP7_75t_R A1=net:block_quad_0 A2=qn:u_rx_check.check_flit[5]$_DFF_P_ B1=net:block_quad_1 B2=net:instance_2 Y=net:unblocked

# Keep a blocked request out of the queues, on the queued flag's early pin
cell eco_request_unblocked OR2x2_ASAP7_75t_R A=qn:u_rx_check.check_request$_DFF_P_ B=net:unblocked Y=net:request_unblocked
cell eco_queue_unblocked AND2x2_ASAP7_75t_R A=old:_051017_ B=net:request_unblocked Y=net:queue_unblocked
rewire _083167_ C net:queue_unblocked

# Drop it instead: the drop's last two stages become one gate, with the window result on its fast pin
cell eco_drop_refused OR2x2_ASAP7_75t_R A=old:_021821_ B=qn:u_rx_check.check_request$_DFF_P_ Y=net:drop_refused
cell eco_drop AOI21x1_ASAP7_75t_R A1=old:_022583_ A2=net:unblocked B=net:drop_refused Y=net:drop_next
rewire u_rx_check.rx_addr_drop$_DFF_P_ D net:drop_next

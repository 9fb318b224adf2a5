// A spare buffer with both pins on nets and two spare inverters in a pair, none of them a repeater
// expect accepted: PASS, 7 repeaters
// expect accepted: fabric ports +2 +2 +1 +1 +5
// expect accepted: 4 spare cells, [0-9.]+ um2, 3 of them buffers, delay cells or inverters, left out
module spare_cells (core_clk,
    scan_en,
    scan_in,
    fab_rx_valid,
    fab_tx_valid);
 input core_clk;
 input scan_en;
 input scan_in;
 input fab_rx_valid;
 output fab_tx_valid;

 wire clock_leaf;
 wire port_in;
 wire held_in;
 wire enable;
 wire state_n;
 wire inverted;
 wire restored;
 wire spare_0_0_tie;
 wire spare_0_0_out;
 wire spare_0_0_pair;

 BUFx2_ASAP7_75t_R clkbuf_0_core_clk (.A(core_clk),
    .Y(clock_leaf));
 BUFx2_ASAP7_75t_R input1 (.A(fab_rx_valid),
    .Y(port_in));
 HB1xp67_ASAP7_75t_R hold2 (.A(port_in),
    .Y(held_in));
 BUFx2_ASAP7_75t_R scan_en_buffer_0_0 (.A(scan_en),
    .Y(enable));
 SDFHx1_ASAP7_75t_R \state_reg$_DFF_P_  (.CLK(clock_leaf),
    .QN(state_n),
    .D(held_in),
    .SE(enable),
    .SI(scan_in));
 INVx1_ASAP7_75t_R _000001_ (.A(state_n),
    .Y(inverted));
 INVx1_ASAP7_75t_R _000002_ (.A(inverted),
    .Y(restored));
 BUFx2_ASAP7_75t_R output3 (.A(restored),
    .Y(fab_tx_valid));
 TIELOx1_ASAP7_75t_R spare_0_0_tie (.L(spare_0_0_tie));
 BUFx4_ASAP7_75t_R spare_0_0_buf (.A(spare_0_0_tie),
    .Y(spare_0_0_out));
 INVx1_ASAP7_75t_R spare_0_0_inva (.A(spare_0_0_tie),
    .Y(spare_0_0_pair));
 INVx1_ASAP7_75t_R spare_0_0_invb (.A(spare_0_0_pair),
    .Y());
endmodule

// expect refused: no buffer, delay cell or inverter pair found
module no_repeater (core_clk,
    scan_en,
    scan_in,
    fab_rx_valid,
    fab_tx_valid);
 input core_clk;
 input scan_en;
 input scan_in;
 input fab_rx_valid;
 output fab_tx_valid;

 SDFHx1_ASAP7_75t_R \state_reg$_DFF_P_  (.CLK(core_clk),
    .QN(fab_tx_valid),
    .D(fab_rx_valid),
    .SE(scan_en),
    .SI(scan_in));
endmodule

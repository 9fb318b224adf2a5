// level: lane
// expect refused: port rx_valid is in no lane port class
module lane_unknown_port (rx_fclk,
    rx_data,
    tx_clk,
    tx_data,
    core_clk,
    rx_word,
    tx_word,
    ring_clk,
    ring_in_valid,
    ring_out_valid,
    scan_en,
    scan_in,
    scan_out,
    rx_valid);
 input rx_fclk;
 input [1:0] rx_data;
 input tx_clk;
 output tx_data;
 input core_clk;
 output rx_word;
 input tx_word;
 input ring_clk;
 input ring_in_valid;
 output ring_out_valid;
 input scan_en;
 input scan_in;
 output scan_out;
 output rx_valid;

 wire capture_clock;
 wire data_in;
 wire held_in;
 wire enable;
 wire captured_n;
 wire word_n;
 wire launch_n;
 wire ring_n;
 wire ring_restored;

 BUFx2_ASAP7_75t_R clkbuf_0_rx_fclk (.A(rx_fclk),
    .Y(capture_clock));
 BUFx2_ASAP7_75t_R input1 (.A(rx_data[0]),
    .Y(data_in));
 HB1xp67_ASAP7_75t_R hold2 (.A(data_in),
    .Y(held_in));
 BUFx2_ASAP7_75t_R scan_en_buffer_0_0 (.A(scan_en),
    .Y(enable));
 SDFHx1_ASAP7_75t_R \capture_reg[0]$_DFF_P_  (.CLK(capture_clock),
    .QN(captured_n),
    .D(held_in),
    .SE(enable),
    .SI(scan_in));
 SDFHx1_ASAP7_75t_R \capture_reg[1]$_DFF_P_  (.CLK(capture_clock),
    .QN(scan_out),
    .D(rx_data[1]),
    .SE(enable),
    .SI(captured_n));
 DFFHQNx1_ASAP7_75t_R \word_reg$_DFF_P_  (.CLK(core_clk),
    .D(captured_n),
    .QN(word_n));
 BUFx2_ASAP7_75t_R output5 (.A(word_n),
    .Y(rx_valid));
 BUFx2_ASAP7_75t_R output3 (.A(word_n),
    .Y(rx_word));
 DFFHQNx1_ASAP7_75t_R \launch_reg$_DFF_P_  (.CLK(tx_clk),
    .D(tx_word),
    .QN(launch_n));
 BUFx2_ASAP7_75t_R rebuffer4 (.A(launch_n),
    .Y(tx_data));
 INVx1_ASAP7_75t_R _000001_ (.A(ring_in_valid),
    .Y(ring_n));
 INVx1_ASAP7_75t_R _000002_ (.A(ring_n),
    .Y(ring_restored));
 DFFHQNx1_ASAP7_75t_R \ring_reg$_DFF_P_  (.CLK(ring_clk),
    .D(ring_restored),
    .QN(ring_out_valid));
endmodule

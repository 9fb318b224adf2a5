module lnk_lane (core_clk,
    rx_fclk,
    rx_take,
    scan_en,
    scan_mode,
    rx_count,
    scan_in,
    scan_out);
 input core_clk;
 input rx_fclk;
 input rx_take;
 input scan_en;
 input scan_mode;
 output rx_count;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire core_clock;
 wire fifo_clock;
 wire rx_clock;
 wire select_n;
 wire scan_enable;
 wire tie_low;
 wire sync_q;
 wire chain0_in;
 wire chain0_0;
 wire chain0_1;
 wire chain0_1_lockup;
 wire chain0_2;
 wire chain0_3;
 wire chain0_3_lockup;
 wire chain0_4;
 wire chain1_in;
 wire chain1_0;
 wire chain1_0_lockup;
 wire chain1_1;
 wire chain1_2;
 wire chain1_2_hold;
 wire chain1_2_lockup;
 wire chain1_3;
 wire chain1_3_inverted;
 wire chain1_3_restored;
 wire chain1_4;
 wire take_count;
 wire spare_0_0_tie;

 BUFx4_ASAP7_75t_R core_root (.A(core_clk),
    .Y(core_clock));
 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));
 BUFx2_ASAP7_75t_R scan_en_buffer (.A(scan_en),
    .Y(scan_enable));
 ICGx1_ASAP7_75t_R \u_fifo_gate/u_icg  (.CLK(core_clock),
    .ENA(tie_low),
    .SE(scan_enable),
    .GCLK(fifo_clock));
 INVx2_ASAP7_75t_R \u_rx_clock_mux/u_sel_invert  (.A(scan_mode),
    .Y(select_n));
 AO22x2_ASAP7_75t_R \u_rx_clock_mux/u_mux  (.A1(core_clock),
    .A2(scan_mode),
    .B1(rx_fclk),
    .B2(select_n),
    .Y(rx_clock));
 DFFHQNx1_ASAP7_75t_R \u_sync/stage1$_DFF_P_  (.CLK(core_clock),
    .D(rx_take),
    .QN(sync_q));

 BUFx2_ASAP7_75t_R input0 (.A(scan_in[0]),
    .Y(chain0_in));
 SDFHx1_ASAP7_75t_R \chain0_flop0$_DFF_P_  (.CLK(core_clock),
    .D(sync_q),
    .SE(scan_enable),
    .SI(chain0_in),
    .QN(chain0_0));
 SDFHx1_ASAP7_75t_R \chain0_flop1$_DFF_P_  (.CLK(core_clock),
    .D(chain0_0),
    .SE(scan_enable),
    .SI(chain0_0),
    .QN(chain0_1));
 DLLx1_ASAP7_75t_R scan_lockup_0 (.CLK(core_clock),
    .D(chain0_1),
    .Q(chain0_1_lockup));
 SDFHx1_ASAP7_75t_R \chain0_flop2$_DFF_P_  (.CLK(fifo_clock),
    .D(sync_q),
    .SE(scan_enable),
    .SI(chain0_1_lockup),
    .QN(chain0_2));
 SDFHx2_ASAP7_75t_L \chain0_flop3$_DFF_P_  (.CLK(fifo_clock),
    .D(chain0_2),
    .SE(scan_enable),
    .SI(chain0_2),
    .QN(chain0_3));
 DLLx1_ASAP7_75t_R scan_lockup_1 (.CLK(fifo_clock),
    .D(chain0_3),
    .Q(chain0_3_lockup));
 SDFHx1_ASAP7_75t_R \chain0_flop4$_DFF_P_  (.CLK(core_clock),
    .D(chain0_3),
    .SE(scan_enable),
    .SI(chain0_3_lockup),
    .QN(chain0_4));
 BUFx4_ASAP7_75t_R output0 (.A(chain0_4),
    .Y(scan_out[0]));

 BUFx2_ASAP7_75t_R input1 (.A(scan_in[1]),
    .Y(chain1_in));
 SDFHx1_ASAP7_75t_R \chain1_flop0$_DFF_P_  (.CLK(core_clock),
    .D(rx_take),
    .SE(scan_enable),
    .SI(chain1_in),
    .QN(chain1_0));
 DLLx1_ASAP7_75t_R scan_lockup_2 (.CLK(core_clock),
    .D(chain1_0),
    .Q(chain1_0_lockup));
 SDFHx1_ASAP7_75t_R \chain1_flop1$_DFF_P_  (.CLK(rx_clock),
    .D(chain1_0),
    .SE(scan_enable),
    .SI(chain1_0_lockup),
    .QN(chain1_1));
 SDFHx1_ASAP7_75t_R \chain1_flop2$_DFF_P_  (.CLK(rx_clock),
    .D(chain1_1),
    .SE(scan_enable),
    .SI(chain1_1),
    .QN(chain1_2));
 HB1xp67_ASAP7_75t_R hold_0 (.A(chain1_2),
    .Y(chain1_2_hold));
 DLLx1_ASAP7_75t_R scan_lockup_3 (.CLK(rx_clock),
    .D(chain1_2_hold),
    .Q(chain1_2_lockup));
 SDFHx1_ASAP7_75t_R \chain1_flop3$_DFF_P_  (.CLK(core_clock),
    .D(chain1_2),
    .SE(scan_enable),
    .SI(chain1_2_lockup),
    .QN(chain1_3));
 INVx1_ASAP7_75t_R hold_1 (.A(chain1_3),
    .Y(chain1_3_inverted));
 INVx1_ASAP7_75t_R hold_2 (.A(chain1_3_inverted),
    .Y(chain1_3_restored));
 SDFHx1_ASAP7_75t_R \chain1_flop4$_DFF_P_  (.CLK(core_clock),
    .D(chain1_3),
    .SE(scan_enable),
    .SI(chain1_3_restored),
    .QN(chain1_4));
 INVx1_ASAP7_75t_R output1 (.A(chain1_4),
    .Y(scan_out[1]));

 AND2x2_ASAP7_75t_R count_0 (.A(chain1_4),
    .B(chain0_4),
    .Y(take_count));
 BUFx2_ASAP7_75t_R output2 (.A(take_count),
    .Y(rx_count));

 TIELOx1_ASAP7_75t_R spare_0_0_tie (.L(spare_0_0_tie));
 SDFHx1_ASAP7_75t_R spare_0_0_sffa (.CLK(spare_0_0_tie),
    .D(spare_0_0_tie),
    .SE(spare_0_0_tie),
    .SI(spare_0_0_tie),
    .QN());
endmodule

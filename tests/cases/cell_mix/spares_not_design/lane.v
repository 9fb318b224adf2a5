module lnk_lane (clock, data, result);
  input clock;
  input data;
  output result;
  wire first;
  wire second;
  wire third;
  wire spare_0_0_tie;

  DFFHQNx1_ASAP7_75t_R \u_rx.stage1_data[0]$_DFF_P_  (.CLK(clock), .D(data), .QN(first));
  INVx1_ASAP7_75t_SL _0001_ (.A(first), .Y(second));
  BUFx2_ASAP7_75t_L _0002_ (.A(second), .Y(third));
  NAND2x1_ASAP7_75t_R _0003_ (.A(third), .B(data), .Y(result));
  INVx1_ASAP7_75t_SL _0004_ (.A(third), .Y());
  TIELOx1_ASAP7_75t_R spare_0_0_tie (.L(spare_0_0_tie));
  INVx1_ASAP7_75t_R spare_0_0_inva (.A(spare_0_0_tie));
  NAND2x1_ASAP7_75t_R spare_0_0_nand2a (.A(spare_0_0_tie), .B(spare_0_0_tie));
  BUFx4_ASAP7_75t_R spare_0_0_buf (.A(spare_0_0_tie));
  TAPCELL_ASAP7_75t_R PHY_TAPCELL_ROW_0_0 ();
endmodule

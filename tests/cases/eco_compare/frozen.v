// Frozen netlist for the terms check
module eco_case (clk, a, y);
  input clk;
  input a;
  output y;
  wire a_n;
  wire state_n;
  INVx1_ASAP7_75t_R u_in (.A(a), .Y(a_n));
  DFFHQNx1_ASAP7_75t_R \state_reg$_DFF_P_  (.CLK(clk), .D(a_n), .QN(state_n));
  DFFHQNx1_ASAP7_75t_R \out_reg$_DFF_P_  (.CLK(clk), .D(state_n), .QN(y));
endmodule

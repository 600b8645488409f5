// ================================================================
// bfc_part.v - partition with late port registers
// ================================================================

module bfc_part (clk, in_data, hist_data);
  input clk;
  input in_data;
  output hist_data;

  wire clk_1;
  wire clk_2;
  wire clk_3;
  wire clk_4;
  wire clk_5;
  wire clk_late;
  wire in_q;
  wire middle;

  BUFx2_ASAP7_75t_R clock_1 (.A(clk), .Y(clk_1));
  BUFx2_ASAP7_75t_R clock_2 (.A(clk_1), .Y(clk_2));
  BUFx2_ASAP7_75t_R clock_3 (.A(clk_2), .Y(clk_3));
  BUFx2_ASAP7_75t_R clock_4 (.A(clk_3), .Y(clk_4));
  BUFx2_ASAP7_75t_R clock_5 (.A(clk_4), .Y(clk_5));
  BUFx2_ASAP7_75t_R clock_6 (.A(clk_5), .Y(clk_late));
  DFFHQNx1_ASAP7_75t_R in_reg (.D(in_data), .CLK(clk_late), .QN(in_q));
  INVx1_ASAP7_75t_R logic (.A(in_q), .Y(middle));
  DFFHQNx1_ASAP7_75t_R out_reg (.D(middle), .CLK(clk_late), .QN(hist_data));
endmodule

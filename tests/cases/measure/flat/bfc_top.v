// ================================================================
// bfc_top.v - top of four late-clocked partitions
// ================================================================

module bfc_top (clk, in_data, out_data);
  input clk;
  input [3:0] in_data;
  output [3:0] out_data;

  wire [3:0] to_part;
  wire [3:0] from_part;

  DFFHQNx1_ASAP7_75t_R src_0 (.D(in_data[0]), .CLK(clk), .QN(to_part[0]));
  DFFHQNx1_ASAP7_75t_R src_1 (.D(in_data[1]), .CLK(clk), .QN(to_part[1]));
  DFFHQNx1_ASAP7_75t_R src_2 (.D(in_data[2]), .CLK(clk), .QN(to_part[2]));
  DFFHQNx1_ASAP7_75t_R src_3 (.D(in_data[3]), .CLK(clk), .QN(to_part[3]));
  bfc_part u_part0 (.clk(clk), .in_data(to_part[0]), .hist_data(from_part[0]));
  bfc_part u_part1 (.clk(clk), .in_data(to_part[1]), .hist_data(from_part[1]));
  bfc_part u_part2 (.clk(clk), .in_data(to_part[2]), .hist_data(from_part[2]));
  bfc_part u_part3 (.clk(clk), .in_data(to_part[3]), .hist_data(from_part[3]));
  DFFHQNx1_ASAP7_75t_R dst_0 (.D(from_part[0]), .CLK(clk), .QN(out_data[0]));
  DFFHQNx1_ASAP7_75t_R dst_1 (.D(from_part[1]), .CLK(clk), .QN(out_data[1]));
  DFFHQNx1_ASAP7_75t_R dst_2 (.D(from_part[2]), .CLK(clk), .QN(out_data[2]));
  DFFHQNx1_ASAP7_75t_R dst_3 (.D(from_part[3]), .CLK(clk), .QN(out_data[3]));
endmodule

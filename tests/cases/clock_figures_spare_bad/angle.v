module cfar_angle (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire clk_root;
  wire clk_late_1;
  wire clk_late_2;
  wire clk_late_3;
  wire clk_late_4;
  wire clk_early;
  wire q0;
  wire q1;
  wire spare_q;

  // early leaf one buffer below the root, late leaf four
  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_L clkbuf_1_0_clk (.A(clk_root), .Y(clk_early));
  BUFx2_ASAP7_75t_L clkbuf_1_1_clk (.A(clk_root), .Y(clk_late_1));
  BUFx2_ASAP7_75t_L clkbuf_2_1_clk (.A(clk_late_1), .Y(clk_late_2));
  BUFx2_ASAP7_75t_L clkbuf_3_1_clk (.A(clk_late_2), .Y(clk_late_3));
  BUFx2_ASAP7_75t_L clkbuf_4_1_clk (.A(clk_late_3), .Y(clk_late_4));

  DFFHQNx1_ASAP7_75t_R register_0 (.CLK(clk_early), .D(data_in), .QN(q0));
  DFFHQNx1_ASAP7_75t_R register_1 (.CLK(clk_late_4), .D(q0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R register_2 (.CLK(clk_late_4), .D(q1), .QN(data_out));

  // a spare flop on the port's net, ahead of every register at both corners
  DFFHQNx1_ASAP7_75t_R spare_g01_dff_1 (.CLK(clk), .D(data_in), .QN(spare_q));
endmodule

module cfar_angle (clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;

  wire clk_root;
  wire clk_leaf_0;
  wire clk_copy;
  wire q0;
  wire q1;
  wire held_0;

  // register tree of one level below the root
  BUFx4_ASAP7_75t_L clkbuf_0_clk (.A(clk), .Y(clk_root));
  BUFx4_ASAP7_75t_L clkbuf_1_0_clk (.A(clk_root), .Y(clk_leaf_0));

  // a copy of the leaf buffer on the leaf's input net, named as the tree stage names it
  BUFx4_ASAP7_75t_L clkbuf_macro_0 (.A(clk_root), .Y(clk_copy));

  DFFHQNx1_ASAP7_75t_R register_0 (.CLK(clk_leaf_0), .D(data_in), .QN(q0));
  DFFHQNx1_ASAP7_75t_R register_1 (.CLK(clk_copy), .D(held_0), .QN(q1));
  DFFHQNx1_ASAP7_75t_R register_2 (.CLK(clk_leaf_0), .D(q1), .QN(data_out));

  BUFx2_ASAP7_75t_R hold1 (.A(q0), .Y(held_0));
endmodule

module checks_flat_top (clk, d, q);
  input clk;
  input d;
  output q;

  wire first_qn;
  wire middle;
  wire last;
  wire final_qn;

  DFFHQNx1_ASAP7_75t_R first (.CLK(clk), .D(d), .QN(first_qn));
  checks_flat_block u_block_0 (.clk(clk), .d(first_qn), .q(middle));
  checks_flat_block u_block_1 (.clk(clk), .d(middle), .q(last));
  DFFHQNx1_ASAP7_75t_R final (.CLK(clk), .D(last), .QN(final_qn));
  INVx1_ASAP7_75t_R restore (.A(final_qn), .Y(q));
endmodule

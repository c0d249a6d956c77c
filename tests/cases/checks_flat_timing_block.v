module checks_flat_block (clk, d, q);
  input clk;
  input d;
  output q;

  wire launch_qn;
  wire inner;
  wire capture_qn;

  DFFHQNx1_ASAP7_75t_R launch (.CLK(clk), .D(d), .QN(launch_qn));
  INVx1_ASAP7_75t_R drive (.A(launch_qn), .Y(inner));
  DFFHQNx1_ASAP7_75t_R capture (.CLK(clk), .D(inner), .QN(capture_qn));
  INVx1_ASAP7_75t_R restore (.A(capture_qn), .Y(q));
endmodule

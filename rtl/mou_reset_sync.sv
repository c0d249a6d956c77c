module mou_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // the only flops with an asynchronous clear in the design
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // An OR rather than a select, so that with test_mode low the reset pin reaches the output only
  // through the asynchronous clear. The two agree, because stage2 is low while rst_in_n is low.
  assign rst_out_n = stage2 | (test_mode & rst_in_n);

endmodule

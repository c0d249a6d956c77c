module mou_time (
  input  logic              clk_core,
  input  logic              rst_n,
  input  logic              any_ready,
  input  logic [15:0][20:0] oldest_first,
  input  logic [15:0][20:0] oldest_second,
  output logic [5:0][15:0]  time_stamp,
  output logic              age_hold
);

  // stamp counter
  logic [15:0] counter_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      counter_q <= 16'd0;
    end else if (any_ready) begin
      counter_q <= counter_q + 16'd1;
    end
  end

  // one copy per slice, so each can be placed beside its slice
  logic [5:0][15:0] time_stamp_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      time_stamp_q <= '0;
    end else begin
      for (int s = 0; s < 6; s++) begin
        time_stamp_q[s] <= counter_q;
      end
    end
  end

  assign time_stamp = time_stamp_q;

  // age guard
  // The oldest watermarks of the two halves of the row together hold the oldest of every
  // class, and while the guard works every watermark lies within 2^15 behind the counter,
  // so checking those two is the same as checking all six.
  logic [15:0] late;
  logic        age_hold_q;

  for (genvar c = 0; c < 16; c++) begin : g_class
    logic [15:0] behind_first;
    logic [15:0] behind_second;

    assign behind_first  = counter_q - oldest_first[c][20:5];
    assign behind_second = counter_q - oldest_second[c][20:5];
    assign late[c] = (behind_first[15:14] != 2'b00) | (behind_second[15:14] != 2'b00);
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      age_hold_q <= 1'b0;
    end else begin
      age_hold_q <= |late;
    end
  end

  assign age_hold = age_hold_q;

endmodule

module mou_token_merge (
  input  logic                   clk_core,
  input  logic [5:0][15:0][20:0] watermark,
  output logic [5:0][15:0][20:0] merged
);

  // Stamps are {time, lane}. Within the window that the age guard keeps, a is older than
  // or equal to b exactly when b - a, taken as a signed 21-bit number, is not negative.
  function automatic logic not_later(input logic [20:0] a, input logic [20:0] b);
    logic [20:0] difference;
    difference = b - a;
    return ~difference[20];
  endfunction

  logic [5:0][15:0][20:0] merged_q;

  for (genvar c = 0; c < 16; c++) begin : g_class
    logic [5:0][5:0] beats;

    // every pair compared once, equal stamps going to the lower slice
    for (genvar j = 0; j < 6; j++) begin : g_row
      for (genvar k = 0; k < 6; k++) begin : g_column
        if (j < k) begin : g_compare
          assign beats[j][k] = not_later(watermark[j][c], watermark[k][c]);
        end else if (j > k) begin : g_mirror
          assign beats[j][k] = ~beats[k][j];
        end else begin : g_self
          assign beats[j][k] = 1'b1;
        end
      end
    end

    // oldest of the other five, as a one-hot pick
    for (genvar s = 0; s < 6; s++) begin : g_slice
      logic [5:0]  pick;
      logic [20:0] oldest;

      always_comb begin
        oldest = '0;
        for (int j = 0; j < 6; j++) begin
          pick[j] = j != s;
          for (int k = 0; k < 6; k++) begin
            if (k != s) begin
              pick[j] = pick[j] & beats[j][k];
            end
          end
          oldest = oldest | ({21{pick[j]}} & watermark[j][c]);
        end
      end

      always_ff @(posedge clk_core) begin
        merged_q[s][c] <= oldest;
      end
    end
  end

  assign merged = merged_q;

endmodule

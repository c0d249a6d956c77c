module mou_token_half (
  input  logic                   clk_core,
  input  logic [2:0][15:0][20:0] watermark,
  output logic [2:0][15:0][20:0] others,
  output logic [15:0][20:0]      oldest
);

  // Stamps are {time, lane}. Within the window that the age guard keeps, a is older than
  // or equal to b exactly when b - a, taken as a signed 21-bit number, is not negative.
  function automatic logic not_later(input logic [20:0] a, input logic [20:0] b);
    logic [20:0] difference;
    difference = b - a;
    return ~difference[20];
  endfunction

  logic [2:0][15:0][20:0] others_q;
  logic [15:0][20:0]      oldest_q;

  for (genvar c = 0; c < 16; c++) begin : g_class
    logic first_second;
    logic first_third;
    logic second_third;

    assign first_second = not_later(watermark[0][c], watermark[1][c]);
    assign first_third  = not_later(watermark[0][c], watermark[2][c]);
    assign second_third = not_later(watermark[1][c], watermark[2][c]);

    always_ff @(posedge clk_core) begin
      others_q[0][c] <= second_third ? watermark[1][c] : watermark[2][c];
      others_q[1][c] <= first_third ? watermark[0][c] : watermark[2][c];
      others_q[2][c] <= first_second ? watermark[0][c] : watermark[1][c];
      if (first_second & first_third) begin
        oldest_q[c] <= watermark[0][c];
      end else if (second_third) begin
        oldest_q[c] <= watermark[1][c];
      end else begin
        oldest_q[c] <= watermark[2][c];
      end
    end
  end

  assign others = others_q;
  assign oldest = oldest_q;

endmodule

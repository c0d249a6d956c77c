module mou_token_pick (
  input  logic              clk_core,
  input  logic [15:0][20:0] near,
  input  logic [15:0][20:0] far,
  output logic [15:0][20:0] merged
);

  function automatic logic not_later(input logic [20:0] a, input logic [20:0] b);
    logic [20:0] difference;
    difference = b - a;
    return ~difference[20];
  endfunction

  logic [15:0][20:0] merged_q;

  always_ff @(posedge clk_core) begin
    for (int c = 0; c < 16; c++) begin
      merged_q[c] <= not_later(near[c], far[c]) ? near[c] : far[c];
    end
  end

  assign merged = merged_q;

endmodule

module mou_token_merge (
  input  logic                   clk_core,
  input  logic [5:0][15:0][20:0] watermark,
  output logic [5:0][15:0][20:0] merged,
  output logic [1:0][15:0][20:0] half_oldest
);

  // Each half of the row (slices 0 to 2 and 3 to 5) first takes, per class, the oldest of its
  // own other two slices and its own oldest. Every slice then takes the older of its own result
  // and the other half's oldest, beside its own pins. Only the two half results cross the row.
  logic [1:0][2:0][15:0][20:0] others;

  mou_token_half u_half_west (
    .clk_core  (clk_core),
    .watermark (watermark[2:0]),
    .others    (others[0]),
    .oldest    (half_oldest[0])
  );

  mou_token_half u_half_east (
    .clk_core  (clk_core),
    .watermark (watermark[5:3]),
    .others    (others[1]),
    .oldest    (half_oldest[1])
  );

  for (genvar s = 0; s < 6; s++) begin : g_slice
    mou_token_pick u_pick (
      .clk_core (clk_core),
      .near     (others[s / 3][s % 3]),
      .far      (half_oldest[1 - s / 3]),
      .merged   (merged[s])
    );
  end

endmodule

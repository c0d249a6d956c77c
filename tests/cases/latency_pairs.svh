// source slice, destination slice, source lane within the slice, store
localparam int LATENCY_PAIRS [10][4] = '{
  '{0, 5, 0, 0},
  '{5, 0, 3, 1},
  '{1, 4, 1, 0},
  '{4, 1, 2, 0},
  '{2, 3, 0, 1},
  '{3, 2, 3, 0},
  '{0, 1, 2, 0},
  '{5, 4, 1, 1},
  '{2, 0, 0, 0},
  '{3, 5, 2, 1}
};

// non-fatal corruptions of load and store returns: code * 100 + bit, link
localparam int DATA_ERROR_COUNT = 12;
localparam int DATA_ERRORS [DATA_ERROR_COUNT][2] = '{
  '{100 + 0, 0},
  '{100 + 13, 3},
  '{100 + 26, 4},
  '{100 + 35, 7},
  '{100 + 44, 8},
  '{100 + 53, 11},
  '{100 + 63, 1},
  '{200 + 0, 2},
  '{200 + 6, 5},
  '{300, 6},
  '{300, 9},
  '{200 + 3, 10}
};

// one fatal return per slice, on the link given; slot bit 99 picks a flip onto an outstanding slot
localparam int FATAL_ERRORS [6][2] = '{
  '{400 + 99, 0},
  '{500, 3},
  '{600, 4},
  '{0, 7},
  '{700, 8},
  '{800, 11}
};

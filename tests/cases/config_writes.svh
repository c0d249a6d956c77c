// register offset and value, written in order during full-table traffic
localparam int CONFIG_WRITE_COUNT = 10;
localparam bit [39:0] CONFIG_WRITES [CONFIG_WRITE_COUNT] = '{
  {8'h40, 32'h0000_0080},
  {8'h14, 32'h0000_00a0},
  {8'h0c, 32'h0000_ffff},
  {8'h14, 32'h0000_0020},
  {8'h40, 32'h0000_0000},
  {8'h1c, 32'h0000_00ff},
  {8'h40, 32'h0000_0088},
  {8'h0c, 32'h0000_0008},
  {8'h1c, 32'h0000_0080},
  {8'h14, 32'h0000_a0a0}
};

package mou_pkg;

  // sizing
  // The ordering table's size is chosen per configuration by a define, since a hardened slice is
  // instantiated without a parameter override.
`ifdef MOU_OT_ENTRIES
  localparam int OT_ENTRIES = `MOU_OT_ENTRIES;
`else
  localparam int OT_ENTRIES = 24;
`endif
  localparam int LANES = 4;
  localparam int LINKS = 2;
  localparam int CLASSES = 16;
  localparam int SLOTS = 64;
  localparam int CREDITS = 24;
  localparam int LANE_DEPTH = 4;
  localparam int STAGE_DEPTH = 4;

  // operation fields
  localparam int ADDR_W = 40;
  localparam int DATA_W = 64;
  localparam int STRB_W = 8;
  localparam int CLASS_W = 4;
  localparam int TAG_W = 8;
  localparam int TIME_W = 16;
  localparam int LANE_W = 5;
  localparam int STAMP_W = TIME_W + LANE_W;
  localparam int SLOT_W = 6;
  localparam int LINK_BIT = 6;

  // request payload
  localparam int REQ_W = 128;
  localparam int REQ_ADDR = 0;
  localparam int REQ_APAR = 40;
  localparam int REQ_DATA = 41;
  localparam int REQ_DPAR = 105;
  localparam int REQ_STRB = 113;
  localparam int REQ_STORE = 121;
  localparam int REQ_SLOT = 122;

  // return payload
  localparam int RSP_W = 80;
  localparam int RSP_DATA = 0;
  localparam int RSP_DPAR = 64;
  localparam int RSP_CPAR = 71;
  localparam int RSP_SLOT = 72;
  localparam int RSP_ERROR = 78;
  localparam int RSP_KIND = 79;

  // address and control word of the request queue
  localparam int AC_ADDR = 0;
  localparam int AC_STRB = 40;
  localparam int AC_STORE = 48;

  // ERROR register bits
  localparam int ERR_UNKNOWN_SLOT = 0;
  localparam int ERR_KIND = 1;
  localparam int ERR_CONTROL_PARITY = 2;
  localparam int ERR_DATA_PARITY = 3;
  localparam int ERR_CREDIT_OVERFLOW = 4;
  localparam int ERR_W = 5;

  // a is older than b: time difference in 1..2^15-1, equal times by lane
  function automatic logic stamp_older(input logic [STAMP_W-1:0] a, input logic [STAMP_W-1:0] b);
    logic [TIME_W-1:0] diff;
    diff = b[STAMP_W-1:LANE_W] - a[STAMP_W-1:LANE_W];
    if (diff == '0)
      return a[LANE_W-1:0] < b[LANE_W-1:0];
    return !diff[TIME_W-1];
  endfunction

  // return data parity group i covers data bits 9i..9i+8, the last group bits 54..63
  function automatic logic [6:0] return_data_parity(input logic [DATA_W-1:0] data);
    logic [6:0] parity;
    for (int i = 0; i < 6; i++)
      parity[i] = ^data[9*i +: 9];
    parity[6] = ^data[63:54];
    return parity;
  endfunction

  function automatic logic [7:0] byte_parity(input logic [DATA_W-1:0] data);
    logic [7:0] parity;
    for (int i = 0; i < 8; i++)
      parity[i] = ^data[8*i +: 8];
    return parity;
  endfunction

endpackage

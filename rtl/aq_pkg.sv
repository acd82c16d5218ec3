package aq_pkg;

  localparam int ROW_LANES = 2;
  localparam int MAX_BATCH = 512;
  localparam int MAX_FACETS = 64;

  // cycles from the last fill beat to the pass's first record read
  localparam int N_FILL = 16;

  // cycles from the batch's last record to its first read
  localparam int N_RECORD = 2;

  localparam int LATENCY = 44;

  localparam logic [31:0] ID_VALUE = {16'hA9D0, 8'd2, 8'(ROW_LANES)};

  localparam int SCAN_CHAINS = 18;

endpackage

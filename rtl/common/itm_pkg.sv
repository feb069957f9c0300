package itm_pkg;

  // buffer and queue sizes
  localparam int CELL_DEPTH = 512;
  localparam int CELL_W = $clog2(CELL_DEPTH);
  localparam int LEN_W = $clog2(CELL_DEPTH + 1);
  localparam int QUEUES = 128;
  localparam int QUEUE_W = $clog2(QUEUES);
  localparam int DESC_W = 24;

  // frames and fabric
  localparam int FRAME_CELLS = 8;
  localparam int FRAME_CYCLES = 16;
  localparam int FRAME_LATENCY = 20;
  localparam int SLICES = 4;
  localparam int PLANES = 8;
  localparam int BEAT_W = 256;
  localparam int LINK_W = 128;
  localparam int STATUS_W = 32;

  // scan chains
  localparam int SLICE_CHAINS = 10;
  localparam int DIST_CHAINS = 7;
  localparam int TOP_CHAINS = 2;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + DIST_CHAINS + TOP_CHAINS;

endpackage

package dtb_pkg;

  // buffer size
  localparam int ROWS = 64;
  localparam int ROW_BITS = 6;
  localparam int OCC_BITS = 7;

  // group format
  localparam int SLOTS = 4;
  localparam int UOP_BITS = 128;
  localparam int GROUP_BITS = SLOTS * UOP_BITS;
  localparam int TAG_BITS = 12;
  localparam int THREADS = 8;

  // smallest watermark at which a decoder that obeys dec_stall never overruns a thread
  localparam int MIN_WATERMARK = 2;

endpackage

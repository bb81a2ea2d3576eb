package smrf_pkg;

  // thread and lane layout
  localparam int LANES = 8;
  localparam int GROUPS = 4;
  localparam int THREADS = 32;
  localparam int WORD_BITS = 128;
  localparam int BEAT_BITS = 256;

  // register addressing
  localparam int WARP_BITS = 4;
  localparam int REG_BITS = 5;
  localparam int ROW_BITS = 8;
  localparam int OPCODE_BITS = 8;

  // operand beat control {opcode, warp, dst, group, mask}
  localparam int CTRL_BITS = 27;

  // result tag {quadrant, warp, dst, group, mask}
  localparam int TAG_BITS = 21;

  // SFU request control {quadrant, opcode, warp, dst, group, mask}
  localparam int REQ_CTRL_BITS = 29;

  // credits
  localparam int SFU_FIFO_OPS = 16;
  localparam int STAGING_WORDS = 2;

  // register ring packet
  localparam int RING_BITS = 48;

endpackage

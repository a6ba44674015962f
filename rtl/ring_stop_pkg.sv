// Ring stop constants

package ring_stop_pkg;

  // flit format
  localparam int FLIT_BITS = 540;
  localparam int HEADER_BITS = 28;
  localparam int DATA_BITS = 512;

  localparam int DEST_LSB = 0;
  localparam int DEST_BITS = 6;
  localparam int CLASS_LSB = 6;
  localparam int CLASS_BITS = 2;
  localparam int LOOP_LSB = 8;
  localparam int LOOP_BITS = 4;
  localparam int SOURCE_LSB = 12;
  localparam int SOURCE_BITS = 6;
  localparam int TAG_LSB = 18;
  localparam int TAG_BITS = 10;

  // ring and stop
  localparam int LANES = 4;
  localparam int STOP_BITS = 6;
  localparam int HOP_BITS = 6;

  // memories
  localparam int BUFFER_DEPTH = 64;
  localparam int BUFFER_HEAD_ENTRIES = 2;
  localparam int QUEUE_DEPTH = 128;

  // inject classes, 1 to 3
  localparam int INJECT_CLASSES = 2;

  // livelock control
  localparam int RESERVATION_LAPSE = 320;
  localparam int STARVATION_BITS = 16;

  // scan chains
  localparam int LANE_CHAINS = 1;
  localparam int QUEUE_CHAINS = 7;
  localparam int REG_CHAINS = 1;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + QUEUE_CHAINS + REG_CHAINS;

endpackage

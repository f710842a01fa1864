// Sizes, port numbers and header fields shared by every crosspoint unit.
package xp_pkg;

  // FLIT AND CHANNELS
  localparam int FLIT_W = 320;
  localparam int VC_N = 4;
  localparam int VC_W = 2;

  localparam int DST_X_LSB = 256;
  localparam int DST_Y_LSB = 259;
  localparam int DST_Z_BIT = 262;
  localparam int PARITY_BIT = 319;
  localparam int HDR_LSB = 256;
  localparam int HDR_W = 64;

  // PORTS
  localparam int PORT_N = 6;
  localparam int PORT_W = 3;
  localparam logic [2:0] PORT_NORTH = 3'd0;
  localparam logic [2:0] PORT_EAST = 3'd1;
  localparam logic [2:0] PORT_SOUTH = 3'd2;
  localparam logic [2:0] PORT_WEST = 3'd3;
  localparam logic [2:0] PORT_VERT = 3'd4;
  localparam logic [2:0] PORT_LOCAL = 3'd5;

  // BUFFERS
  localparam int HOL_DEPTH = 2;            // head-of-line entries per channel, 1 to 3
  localparam int RING_WORDS = 16;          // macro words per channel
  localparam int BUF_WORDS = VC_N * RING_WORDS;
  localparam int BUF_AW = 6;
  localparam int LOC_DEPTH = 4;            // local input entries per channel
  localparam int LOC_DEV_DEPTH = 4;        // local device buffer per channel
  localparam int LINK_CAPACITY = RING_WORDS + HOL_DEPTH;
  localparam int COUNT_W = 5;

  // SCAN CHAINS
  localparam int PORT_CHAINS = 4;
  localparam int VPORT_CHAINS = 5;
  localparam int TOP_CHAINS = 10;
  localparam int SCAN_CHAINS = 4 * PORT_CHAINS + VPORT_CHAINS + TOP_CHAINS;

endpackage

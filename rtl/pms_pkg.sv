// sizing parameter: mapper lanes per bank (1, 2 or 4), set by a define for simulation only
`ifndef PMS_LANES
`define PMS_LANES 4
`endif

package pms_pkg;

  localparam int LANES = `PMS_LANES;

  // lines, banks and slots
  localparam int LINES = 16;
  localparam int BANKS = 4;
  localparam int SLOTS = 4;
  localparam int TONES = 4096;

  // cycles per tone vector and per lane line group
  localparam int PHASES = SLOTS / LANES;

  // crossbar initiators: framing ports 0 to 3, engine 4
  localparam int PORTS = 5;
  localparam int ENGINE_PORT = 4;
  localparam int TAG_W = 3;
  localparam int ADDR_W = 14;
  localparam int DATA_W = 128;

  // crossbar regions, address bits 13:12
  localparam logic [1:0] REGION_PAGE = 2'd0;
  localparam logic [1:0] REGION_FRAME = 2'd1;
  localparam logic [1:0] REGION_DESC = 2'd2;

  // credits per initiator at a slice, and per slice at a bank
  localparam int SLICE_CREDITS = 2;
  localparam int BANK_CREDITS = 4;

  // symbol timing in clk cycles
  localparam int LANE_START_DELAY = 64;
  localparam int MIN_STROBE_GAP = 128;
  localparam int SYNC_INDEX = 256;

  // longest data frame in bits (one 256x128 frame buffer)
  localparam int MAX_FRAME_BITS = 32768;

  // scan chains per level
  localparam int BANK_CHAINS = 20;
  localparam int CORE_CHAINS = 24;
  localparam int TOP_CHAINS = 32;
  localparam int SCAN_CHAINS = BANKS * BANK_CHAINS + CORE_CHAINS + TOP_CHAINS;

  // status read port address width (core)
  localparam int STAT_ADDR_W = 7;

endpackage

package pms_tb_pkg;

  // register offsets
  localparam logic [11:0] REG_ID             = 12'h000;
  localparam logic [11:0] REG_CONFIG         = 12'h004;
  localparam logic [11:0] REG_LAST_TONE      = 12'h008;
  localparam logic [11:0] REG_LINE_ACTIVE    = 12'h00C;
  localparam logic [11:0] REG_LINE_PENDING   = 12'h010;
  localparam logic [11:0] REG_IRQ_STATUS     = 12'h014;
  localparam logic [11:0] REG_IRQ_ENABLE     = 12'h018;
  localparam logic [11:0] REG_SYMBOL         = 12'h01C;
  localparam logic [11:0] REG_READ_LATENCY   = 12'h020;
  localparam logic [11:0] REG_CMD_STATUS     = 12'h024;
  localparam logic [11:0] REG_READ_DATA      = 12'h030;
  localparam logic [11:0] REG_PILOT_SEQ      = 12'h040;
  localparam logic [11:0] REG_LINE_BITS      = 12'h080;
  localparam logic [11:0] REG_DROP_COUNT     = 12'h0C0;
  localparam logic [11:0] REG_UNDERRUN_COUNT = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h504D5301;

  // interrupt events
  localparam int EV_COMMIT    = 0;
  localparam int EV_REJECT    = 1;
  localparam int EV_READ_DONE = 2;
  localparam int EV_UNDERRUN  = 3;
  localparam int EV_OVERRUN   = 4;

  // opcodes and crossbar regions
  localparam int OP_BITSWAP = 1;
  localparam int OP_SRA     = 2;
  localparam int OP_READ    = 3;
  localparam int REGION_PAGE  = 0;
  localparam int REGION_FRAME = 1;
  localparam int REGION_DESC  = 2;
  localparam int REGION_NONE  = 3;

  // symbol timing
  localparam int FIRST_VECTOR = 100;
  localparam int CUT_DELAY    = 64;
  localparam int STROBE_GAP   = 128;
  localparam int SYNC_INDEX   = 256;
  localparam int MAX_L        = 32768;
  localparam int READ_CYCLES  = 8;
  localparam int BEAT_CLEAR   = 20;

  // longest page build the bench waits for: 512 page words at 2 cycles and 256 patches at 3, with margin
  localparam int ONE_BUILD    = 2500;

  function automatic logic [63:0] mix64(logic [63:0] x);
    x = x + 64'h9E3779B97F4A7C15;
    x = (x ^ (x >> 30)) * 64'hBF58476D1CE4E5B9;
    x = (x ^ (x >> 27)) * 64'h94D049BB133111EB;
    return x ^ (x >> 31);
  endfunction

  function automatic logic [63:0] xorshift64(logic [63:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // beat k of a frame of a line, for the bench's own traffic
  function automatic logic [63:0] beat_word(int unsigned seed, int line, int frame_id, int k);
    return mix64(mix64({seed, 32'(frame_id)}) ^ {32'(line), 32'(k)});
  endfunction

  // ethernet crc-32, one 32-bit word least significant bit first
  function automatic logic [31:0] crc32_word(logic [31:0] crc, logic [31:0] word);
    for (int i = 0; i < 32; i++) begin
      if ((crc[0] ^ word[i]) == 1'b1)
        crc = (crc >> 1) ^ 32'hEDB88320;
      else
        crc = crc >> 1;
    end
    return crc;
  endfunction

  function automatic int bits_taken(int b);
    return (b == 0) ? 0 : (b == 1) ? 1 : b - 1;
  endfunction

  function automatic int axis_level(int n, int k);
    if (n == 0)
      return 0;
    return (2 * k + 1 - (1 << n)) * (1 << (8 - n));
  endfunction

  // floor of level * g / 32
  function automatic int scale(int level, int g);
    return (level * g) >>> 5;
  endfunction

  function automatic logic [31:0] iq_word(int i_value, int q_value);
    return {q_value[15:0], i_value[15:0]};
  endfunction

  function automatic logic [63:0] patch_beat(int first, int last, int b, int g);
    return {24'd0, g[11:0], b[3:0], last[11:0], first[11:0]};
  endfunction

  function automatic logic [63:0] cmd_header(int opcode, int line, int commit, int patches);
    return {opcode[3:0], line[3:0], commit[8:0], patches[8:0], 38'd0};
  endfunction

  function automatic logic [63:0] read_header(int line, int port, int bank, int address);
    return {4'(OP_READ), line[3:0], port[2:0], bank[1:0], address[13:0], 37'd0};
  endfunction

  function automatic int xbar_address(int region, int slot, int page, int word);
    return (region << 12) | (slot << 10) | (page << 9) | word;
  endfunction

endpackage

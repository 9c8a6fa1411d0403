module pms_bank
  import pms_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    strobe,
  input  logic [11:0]             cfg_last_tone,

  // crossbar target
  input  logic                    treq_valid,
  input  logic                    treq_write,
  input  logic [ADDR_W-1:0]       treq_addr,
  input  logic [DATA_W-1:0]       treq_wdata,
  input  logic [TAG_W-1:0]        treq_tag,
  output logic                    treq_credit,
  output logic                    trsp_valid,
  output logic [TAG_W-1:0]        trsp_tag,
  output logic [DATA_W-1:0]       trsp_data,

  // mapped tones towards the aligner
  output logic                    map_valid,
  output logic                    map_sync,
  output logic [1:0]              map_phase,
  output logic [11:0]             map_tone,
  output logic [LANES*32-1:0]     map_data,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [BANK_CHAINS-1:0]  scan_in,
  output logic [BANK_CHAINS-1:0]  scan_out
);

  localparam int RAMS = 24;
  localparam int CHANNELS = RAMS / 4;
  localparam int DESC_W = 20;

  logic                      local_reset;
  logic [LANES-1:0]          lane_reset;
  logic                      target_reset;
  logic                      strobe_in;
  logic [11:0]               last_tone_in;

  logic                      start;
  logic                      symbol_sync;
  logic                      symbol_buffer;
  logic [8:0]                last_page_word;
  logic [LANES-1:0]          tone_valid;
  logic [LANES*3-1:0]        tone_entry;
  logic [LANES*2-1:0]        phase;

  logic                      desc_write;
  logic [1:0]                desc_slot;
  logic                      desc_buffer;
  logic [DESC_W-1:0]         desc_wdata;
  logic [DESC_W-1:0]         desc_read_data;
  logic [SLOTS*2*DESC_W-1:0] descriptors;

  logic [RAMS-1:0]           lane_request;
  logic [RAMS*8-1:0]         lane_address;
  logic [RAMS-1:0]           ram_request;
  logic                      ram_write;
  logic [7:0]                ram_address;
  logic [DATA_W-1:0]         ram_wdata;
  logic [RAMS-1:0]           ram_lane_read;
  logic [RAMS-1:0]           ram_crossbar_read;
  logic [RAMS*DATA_W-1:0]    ram_read_data;
  logic [CHANNELS*DATA_W-1:0] channel_read_data;
  logic [CHANNELS*DATA_W-1:0] channel_write_data;
  logic [CHANNELS-1:0]       channel_read_held;
  logic [SLOTS-1:0]          page_read_valid;
  logic [SLOTS*DATA_W-1:0]   page_read_data;
  logic [SLOTS-1:0]          frame_read_valid;
  logic [SLOTS*DATA_W-1:0]   frame_read_data;

  // lanes must divide the four slots of a bank
  if (SLOTS % LANES != 0) begin : g_lanes_check
    $error("pms_bank: LANES = %0d does not divide the %0d slots of a bank", LANES, SLOTS);
  end

  // port input registers, with copies of the reset for the target and each lane
  always_ff @(posedge clk) begin
    local_reset <= rst;
    lane_reset <= {LANES{rst}};
    target_reset <= rst;
    strobe_in <= strobe;
    last_tone_in <= cfg_last_tone;
  end

  pms_bank_sequencer u_sequencer (
    .clk               (clk),
    .rst               (local_reset),
    .strobe            (strobe_in),
    .last_tone_setting (last_tone_in),
    .start             (start),
    .symbol_sync       (symbol_sync),
    .symbol_buffer     (symbol_buffer),
    .last_page_word    (last_page_word),
    .lane_tone_valid   (tone_valid),
    .lane_tone_entry   (tone_entry),
    .lane_phase        (phase),
    .map_valid         (map_valid),
    .map_sync          (map_sync),
    .map_phase         (map_phase),
    .map_tone          (map_tone)
  );

  pms_bank_desc #(
    .DESC_W (DESC_W)
  ) u_desc (
    .clk         (clk),
    .rst         (local_reset),
    .write       (desc_write),
    .slot        (desc_slot),
    .buffer      (desc_buffer),
    .write_data  (desc_wdata),
    .read_data   (desc_read_data),
    .descriptors (descriptors)
  );

  pms_bank_target #(
    .RAMS     (RAMS),
    .CHANNELS (CHANNELS),
    .DESC_W   (DESC_W)
  ) u_target (
    .clk            (clk),
    .rst            (target_reset),
    .treq_valid     (treq_valid),
    .treq_write     (treq_write),
    .treq_addr      (treq_addr),
    .treq_wdata     (treq_wdata),
    .treq_tag       (treq_tag),
    .treq_credit    (treq_credit),
    .trsp_valid     (trsp_valid),
    .trsp_tag       (trsp_tag),
    .trsp_data      (trsp_data),
    .lane_busy      (lane_request),
    .ram_request    (ram_request),
    .ram_write      (ram_write),
    .ram_address    (ram_address),
    .ram_wdata      (ram_wdata),
    .channel_read_data (channel_read_data),
    .desc_write     (desc_write),
    .desc_slot      (desc_slot),
    .desc_buffer    (desc_buffer),
    .desc_wdata     (desc_wdata),
    .desc_read_data (desc_read_data)
  );

  // memory channels: page p half h of slot s is memory 4s+2p+h, frame buffer k is 16+2s+k
  for (genvar s = 0; s < SLOTS; s++) begin : g_line
    for (genvar i = 0; i < 6; i++) begin : g_ram
      if (i < 4) begin : g_page
        localparam int RAM = 4 * s + i;

        pms_bank_channel u_channel (
          .clk              (clk),
          .rst              (local_reset),
          .scan_en          (scan_en),
          .lane_request     (lane_request[RAM]),
          .lane_address     (lane_address[RAM*8 +: 8]),
          .crossbar_request (ram_request[RAM]),
          .crossbar_write   (ram_write),
          .crossbar_address (ram_address),
          .write_data       (channel_write_data[(RAM/4)*DATA_W +: DATA_W]),
          .lane_read        (ram_lane_read[RAM]),
          .crossbar_read    (ram_crossbar_read[RAM]),
          .read_data        (ram_read_data[RAM*DATA_W +: DATA_W])
        );
      end else begin : g_frame
        localparam int RAM = 16 + 2 * s + i - 4;

        pms_bank_channel u_channel (
          .clk              (clk),
          .rst              (local_reset),
          .scan_en          (scan_en),
          .lane_request     (lane_request[RAM]),
          .lane_address     (lane_address[RAM*8 +: 8]),
          .crossbar_request (ram_request[RAM]),
          .crossbar_write   (ram_write),
          .crossbar_address (ram_address),
          .write_data       (channel_write_data[(RAM/4)*DATA_W +: DATA_W]),
          .lane_read        (ram_lane_read[RAM]),
          .crossbar_read    (ram_crossbar_read[RAM]),
          .read_data        (ram_read_data[RAM*DATA_W +: DATA_W])
        );
      end
    end
  end

  // lane read registers beside each line's memories
  // A lane reads at most one page memory and one frame buffer of its line a cycle,
  // so each channel selects the line's memory before its register.
  for (genvar s = 0; s < SLOTS; s++) begin : g_lane_read
    logic [3:0]        page_select;
    logic [1:0]        frame_select;
    logic [DATA_W-1:0] page_word;
    logic [DATA_W-1:0] frame_word;
    logic              page_clock;
    logic              frame_clock;

    assign page_select = ram_lane_read[4*s +: 4];
    assign frame_select = ram_lane_read[16 + 2*s +: 2];

    always_comb begin
      page_word = '0;
      for (int i = 0; i < 4; i++) begin
        page_word = page_word | (ram_read_data[(4*s + i)*DATA_W +: DATA_W] & {DATA_W{page_select[i]}});
      end
      frame_word = '0;
      for (int i = 0; i < 2; i++) begin
        frame_word = frame_word | (ram_read_data[(16 + 2*s + i)*DATA_W +: DATA_W] & {DATA_W{frame_select[i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (local_reset) begin
        page_read_valid[s] <= 1'b0;
        frame_read_valid[s] <= 1'b0;
      end else begin
        page_read_valid[s] <= |page_select;
        frame_read_valid[s] <= |frame_select;
      end
    end

    pms_clock_gate u_page_gate (
      .clk         (clk),
      .enable      ((|page_select) | local_reset),
      .test_enable (scan_en),
      .gclk        (page_clock)
    );

    always_ff @(posedge page_clock) begin
      page_read_data[s*DATA_W +: DATA_W] <= page_word;
    end

    pms_clock_gate u_frame_gate (
      .clk         (clk),
      .enable      ((|frame_select) | local_reset),
      .test_enable (scan_en),
      .gclk        (frame_clock)
    );

    always_ff @(posedge frame_clock) begin
      frame_read_data[s*DATA_W +: DATA_W] <= frame_word;
    end
  end

  // crossbar registers of each channel, memories 4c to 4c+3
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [3:0]        write_select;
    logic              write_clock;
    logic [3:0]        read_select;
    logic [DATA_W-1:0] read_word;
    logic              read_clock;

    // write data: one register for the channel, loaded for a crossbar write to any of its memories
    assign write_select = ram_request[4*c +: 4] & ~lane_request[4*c +: 4] & {4{ram_write}};

    pms_clock_gate u_write_gate (
      .clk         (clk),
      .enable      ((|write_select) | local_reset),
      .test_enable (scan_en),
      .gclk        (write_clock)
    );

    always_ff @(posedge write_clock) begin
      channel_write_data[c*DATA_W +: DATA_W] <= ram_wdata;
    end

    // read data: the memory is selected before the register, and the register clears in the cycle
    // after its read, so the port output register only ORs the six channels
    assign read_select = ram_crossbar_read[4*c +: 4];

    always_comb begin
      read_word = '0;
      for (int i = 0; i < 4; i++) begin
        read_word = read_word | (ram_read_data[(4*c + i)*DATA_W +: DATA_W] & {DATA_W{read_select[i]}});
      end
    end

    always_ff @(posedge clk) begin
      if (local_reset) begin
        channel_read_held[c] <= 1'b0;
      end else begin
        channel_read_held[c] <= |read_select;
      end
    end

    pms_clock_gate u_read_gate (
      .clk         (clk),
      .enable      ((|read_select) | channel_read_held[c] | local_reset),
      .test_enable (scan_en),
      .gclk        (read_clock)
    );

    always_ff @(posedge read_clock) begin
      channel_read_data[c*DATA_W +: DATA_W] <= read_word;
    end
  end

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (local_reset === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  // the crossbar has at most one read in the channel read registers
  one_read_held: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || local_reset !== 1'b0) $onehot0(channel_read_held));

  // mapper lanes: lane k maps slot j*LANES+k in phase j
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [PHASES*4-1:0]        page_request;
    logic [PHASES*8-1:0]        page_address;
    logic [PHASES*2-1:0]        frame_request;
    logic [PHASES*8-1:0]        frame_address;
    logic [PHASES-1:0]          page_data_valid;
    logic [PHASES*DATA_W-1:0]   page_data;
    logic [PHASES-1:0]          frame_data_valid;
    logic [PHASES*DATA_W-1:0]   frame_data;

    for (genvar j = 0; j < PHASES; j++) begin : g_slot
      localparam int SLOT = j * LANES + k;

      for (genvar i = 0; i < 4; i++) begin : g_page
        assign lane_request[4*SLOT + i] = page_request[j*4 + i];
        assign lane_address[(4*SLOT + i)*8 +: 8] = page_address[j*8 +: 8];
      end

      for (genvar i = 0; i < 2; i++) begin : g_frame
        assign lane_request[16 + 2*SLOT + i] = frame_request[j*2 + i];
        assign lane_address[(16 + 2*SLOT + i)*8 +: 8] = frame_address[j*8 +: 8];
      end

      assign page_data_valid[j] = page_read_valid[SLOT];
      assign page_data[j*DATA_W +: DATA_W] = page_read_data[SLOT*DATA_W +: DATA_W];
      assign frame_data_valid[j] = frame_read_valid[SLOT];
      assign frame_data[j*DATA_W +: DATA_W] = frame_read_data[SLOT*DATA_W +: DATA_W];
    end

    pms_lane #(
      .LANE   (k),
      .DESC_W (DESC_W)
    ) u_lane (
      .clk              (clk),
      .rst              (lane_reset[k]),
      .scan_en          (scan_en),
      .start            (start),
      .symbol_sync      (symbol_sync),
      .symbol_buffer    (symbol_buffer),
      .last_page_word   (last_page_word),
      .tone_valid       (tone_valid[k]),
      .tone_entry       (tone_entry[k*3 +: 3]),
      .phase            (phase[k*2 +: 2]),
      .descriptors      (descriptors),
      .page_request     (page_request),
      .page_address     (page_address),
      .frame_request    (frame_request),
      .frame_address    (frame_address),
      .page_data_valid  (page_data_valid),
      .page_data        (page_data),
      .frame_data_valid (frame_data_valid),
      .frame_data       (frame_data),
      .lane_data        (map_data[k*32 +: 32])
    );
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule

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
  localparam int DESC_W = 20;

  logic                      local_reset;
  logic                      strobe_in;
  logic [11:0]               last_tone_in;

  logic                      start;
  logic                      symbol_sync;
  logic                      symbol_buffer;
  logic [8:0]                last_page_word;
  logic                      tone_valid;
  logic [2:0]                tone_entry;
  logic [1:0]                phase;

  logic                      desc_write;
  logic [1:0]                desc_slot;
  logic                      desc_buffer;
  logic [DESC_W-1:0]         desc_wdata;
  logic [DESC_W-1:0]         desc_read_data;
  logic [SLOTS*2*DESC_W-1:0] descriptors;

  logic [RAMS-1:0]           lane_request;
  logic [RAMS*8-1:0]         lane_address;
  logic [RAMS-1:0]           lane_data_valid;
  logic [RAMS-1:0]           ram_request;
  logic                      ram_write;
  logic [7:0]                ram_address;
  logic [DATA_W-1:0]         ram_wdata;
  logic [RAMS*DATA_W-1:0]    ram_read_data;

  // lanes must divide the four slots of a bank
  if (SLOTS % LANES != 0) begin : g_lanes_check
    $error("pms_bank: LANES = %0d does not divide the %0d slots of a bank", LANES, SLOTS);
  end

  // port input registers
  always_ff @(posedge clk) begin
    local_reset <= rst;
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
    .tone_valid        (tone_valid),
    .tone_entry        (tone_entry),
    .phase             (phase),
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
    .RAMS   (RAMS),
    .DESC_W (DESC_W)
  ) u_target (
    .clk            (clk),
    .rst            (local_reset),
    .scan_en        (scan_en),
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
    .ram_read_data  (ram_read_data),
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
          .crossbar_wdata   (ram_wdata),
          .lane_data_valid  (lane_data_valid[RAM]),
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
          .crossbar_wdata   (ram_wdata),
          .lane_data_valid  (lane_data_valid[RAM]),
          .read_data        (ram_read_data[RAM*DATA_W +: DATA_W])
        );
      end
    end
  end

  // mapper lanes: lane k maps slot j*LANES+k in phase j
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [PHASES*4-1:0]        page_request;
    logic [PHASES*8-1:0]        page_address;
    logic [PHASES*2-1:0]        frame_request;
    logic [PHASES*8-1:0]        frame_address;
    logic [PHASES*4-1:0]        page_data_valid;
    logic [PHASES*4*DATA_W-1:0] page_data;
    logic [PHASES*2-1:0]        frame_data_valid;
    logic [PHASES*2*DATA_W-1:0] frame_data;

    for (genvar j = 0; j < PHASES; j++) begin : g_slot
      localparam int SLOT = j * LANES + k;

      for (genvar i = 0; i < 4; i++) begin : g_page
        assign lane_request[4*SLOT + i] = page_request[j*4 + i];
        assign lane_address[(4*SLOT + i)*8 +: 8] = page_address[j*8 +: 8];
        assign page_data_valid[j*4 + i] = lane_data_valid[4*SLOT + i];
        assign page_data[(j*4 + i)*DATA_W +: DATA_W] = ram_read_data[(4*SLOT + i)*DATA_W +: DATA_W];
      end

      for (genvar i = 0; i < 2; i++) begin : g_frame
        assign lane_request[16 + 2*SLOT + i] = frame_request[j*2 + i];
        assign lane_address[(16 + 2*SLOT + i)*8 +: 8] = frame_address[j*8 +: 8];
        assign frame_data_valid[j*2 + i] = lane_data_valid[16 + 2*SLOT + i];
        assign frame_data[(j*2 + i)*DATA_W +: DATA_W] = ram_read_data[(16 + 2*SLOT + i)*DATA_W +: DATA_W];
      end
    end

    pms_lane #(
      .LANE   (k),
      .DESC_W (DESC_W)
    ) u_lane (
      .clk              (clk),
      .rst              (local_reset),
      .scan_en          (scan_en),
      .start            (start),
      .symbol_sync      (symbol_sync),
      .symbol_buffer    (symbol_buffer),
      .last_page_word   (last_page_word),
      .tone_valid       (tone_valid),
      .tone_entry       (tone_entry),
      .phase            (phase),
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

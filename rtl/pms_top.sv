module pms_top
  import pms_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // bearer link
  input  logic                    bearer_valid,
  output logic                    bearer_ready,
  input  logic [3:0]              bearer_line,
  input  logic [63:0]             bearer_data,

  // command link
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic                    cmd_last,
  input  logic [63:0]             cmd_data,

  // precoder port
  output logic                    pre_valid,
  output logic                    pre_sync,
  output logic [11:0]             pre_tone,
  output logic [511:0]            pre_data,

  // symbol timer
  input  logic                    sym_strobe,

  // register interface
  input  logic                    pclk,
  input  logic                    presetn,
  input  logic                    apb_psel,
  input  logic                    apb_penable,
  input  logic                    apb_pwrite,
  input  logic [11:0]             apb_paddr,
  input  logic [31:0]             apb_pwdata,
  output logic [31:0]             apb_prdata,
  output logic                    apb_pready,
  output logic                    apb_pslverr,
  output logic                    apb_irq,

  // scan
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int LANE_W = LANES * 32;
  localparam int CORE_CHAIN0 = BANKS * BANK_CHAINS;
  localparam int TOP_CHAIN0 = CORE_CHAIN0 + CORE_CHAINS;

  // resets and strobes
  logic             core_rst;
  logic [BANKS-1:0] bank_rst;
  logic [BANKS-1:0] slice_rst;
  logic             regfile_rst;
  logic             aligner_rst;
  logic             prst;
  logic             core_strobe;
  logic [BANKS-1:0] bank_strobe;

  // crossbar, core side
  logic [PORTS*BANKS-1:0]        xreq_valid;
  logic [PORTS*BANKS-1:0]        xreq_write;
  logic [PORTS*BANKS*ADDR_W-1:0] xreq_addr;
  logic [PORTS*BANKS*DATA_W-1:0] xreq_wdata;
  logic [PORTS*BANKS-1:0]        xreq_credit;
  logic [BANKS-1:0]              xrsp_valid;
  logic [BANKS*TAG_W-1:0]        xrsp_tag;
  logic [BANKS*DATA_W-1:0]       xrsp_data;

  // crossbar, regrouped by slice
  logic [PORTS-1:0]        slice_valid  [BANKS];
  logic [PORTS-1:0]        slice_write  [BANKS];
  logic [PORTS*ADDR_W-1:0] slice_addr   [BANKS];
  logic [PORTS*DATA_W-1:0] slice_wdata  [BANKS];
  logic [PORTS-1:0]        slice_credit [BANKS];

  // crossbar, bank side
  logic [BANKS-1:0]        treq_valid;
  logic [BANKS-1:0]        treq_write;
  logic [BANKS*ADDR_W-1:0] treq_addr;
  logic [BANKS*DATA_W-1:0] treq_wdata;
  logic [BANKS*TAG_W-1:0]  treq_tag;
  logic [BANKS-1:0]        treq_credit;
  logic [BANKS-1:0]        trsp_valid;
  logic [BANKS*TAG_W-1:0]  trsp_tag;
  logic [BANKS*DATA_W-1:0] trsp_data;

  // mapped tones
  logic [BANKS-1:0]        map_valid;
  logic [BANKS-1:0]        map_sync;
  logic [BANKS*2-1:0]      map_phase;
  logic [BANKS*12-1:0]     map_tone;
  logic [BANKS*LANE_W-1:0] map_data;

  // registers
  logic [11:0]            cfg_last_tone_core;
  logic [BANKS*12-1:0]    cfg_last_tone_bank;
  logic [LINES*16-1:0]    cfg_pilot_seq;
  logic                   cfg_busy;
  logic [STAT_ADDR_W-1:0] stat_addr;
  logic [31:0]            stat_data;
  logic [4:0]             event_pulse;
  logic                   reg_req;
  logic [9:0]             reg_addr;
  logic                   reg_write;
  logic [15:0]            reg_wdata;
  logic                   reg_ack;
  logic [31:0]            reg_rdata;
  logic                   reg_error;
  logic                   clk_ready;
  logic                   irq;

  pms_reset_dist u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .pclk        (pclk),
    .presetn     (presetn),
    .test_mode   (test_mode),
    .core_rst    (core_rst),
    .bank_rst    (bank_rst),
    .slice_rst   (slice_rst),
    .regfile_rst (regfile_rst),
    .aligner_rst (aligner_rst),
    .prst        (prst)
  );

  pms_strobe_dist u_strobe (
    .clk         (clk),
    .sym_strobe  (sym_strobe),
    .core_strobe (core_strobe),
    .bank_strobe (bank_strobe)
  );

  // framer core
  pms_core u_core (
    .clk           (clk),
    .rst           (core_rst),
    .strobe        (core_strobe),
    .bearer_valid  (bearer_valid),
    .bearer_ready  (bearer_ready),
    .bearer_line   (bearer_line),
    .bearer_data   (bearer_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_last      (cmd_last),
    .cmd_data      (cmd_data),
    .xreq_valid    (xreq_valid),
    .xreq_write    (xreq_write),
    .xreq_addr     (xreq_addr),
    .xreq_wdata    (xreq_wdata),
    .xreq_credit   (xreq_credit),
    .xrsp_valid    (xrsp_valid),
    .xrsp_tag      (xrsp_tag),
    .xrsp_data     (xrsp_data),
    .cfg_last_tone (cfg_last_tone_core),
    .cfg_pilot_seq (cfg_pilot_seq),
    .cfg_busy      (cfg_busy),
    .stat_addr     (stat_addr),
    .stat_data     (stat_data),
    .event_pulse   (event_pulse),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[CORE_CHAIN0 +: CORE_CHAINS]),
    .scan_out      (scan_out[CORE_CHAIN0 +: CORE_CHAINS])
  );

  // request bus p*BANKS+b goes to slice b
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int p = 0; p < PORTS; p++) begin
        slice_valid[b][p] = xreq_valid[p*BANKS+b];
        slice_write[b][p] = xreq_write[p*BANKS+b];
        slice_addr[b][p*ADDR_W +: ADDR_W] = xreq_addr[(p*BANKS+b)*ADDR_W +: ADDR_W];
        slice_wdata[b][p*DATA_W +: DATA_W] = xreq_wdata[(p*BANKS+b)*DATA_W +: DATA_W];
        xreq_credit[p*BANKS+b] = slice_credit[b][p];
      end
    end
  end

  // crossbar slices, each beside its bank
  pms_xbar_slice u_slice0 (
    .clk            (clk),
    .rst            (slice_rst[0]),
    .in_valid       (slice_valid[0]),
    .in_write       (slice_write[0]),
    .in_addr        (slice_addr[0]),
    .in_wdata       (slice_wdata[0]),
    .in_credit      (slice_credit[0]),
    .treq_valid     (treq_valid[0]),
    .treq_write     (treq_write[0]),
    .treq_addr      (treq_addr[0*ADDR_W +: ADDR_W]),
    .treq_wdata     (treq_wdata[0*DATA_W +: DATA_W]),
    .treq_tag       (treq_tag[0*TAG_W +: TAG_W]),
    .treq_credit    (treq_credit[0]),
    .trsp_valid     (trsp_valid[0]),
    .trsp_tag       (trsp_tag[0*TAG_W +: TAG_W]),
    .trsp_data      (trsp_data[0*DATA_W +: DATA_W]),
    .rsp_valid      (xrsp_valid[0]),
    .rsp_tag        (xrsp_tag[0*TAG_W +: TAG_W]),
    .rsp_data       (xrsp_data[0*DATA_W +: DATA_W]),
    .bank_strobe    (bank_strobe[0]),
    .bank_map_valid (map_valid[0])
  );

  pms_xbar_slice u_slice1 (
    .clk            (clk),
    .rst            (slice_rst[1]),
    .in_valid       (slice_valid[1]),
    .in_write       (slice_write[1]),
    .in_addr        (slice_addr[1]),
    .in_wdata       (slice_wdata[1]),
    .in_credit      (slice_credit[1]),
    .treq_valid     (treq_valid[1]),
    .treq_write     (treq_write[1]),
    .treq_addr      (treq_addr[1*ADDR_W +: ADDR_W]),
    .treq_wdata     (treq_wdata[1*DATA_W +: DATA_W]),
    .treq_tag       (treq_tag[1*TAG_W +: TAG_W]),
    .treq_credit    (treq_credit[1]),
    .trsp_valid     (trsp_valid[1]),
    .trsp_tag       (trsp_tag[1*TAG_W +: TAG_W]),
    .trsp_data      (trsp_data[1*DATA_W +: DATA_W]),
    .rsp_valid      (xrsp_valid[1]),
    .rsp_tag        (xrsp_tag[1*TAG_W +: TAG_W]),
    .rsp_data       (xrsp_data[1*DATA_W +: DATA_W]),
    .bank_strobe    (bank_strobe[1]),
    .bank_map_valid (map_valid[1])
  );

  pms_xbar_slice u_slice2 (
    .clk            (clk),
    .rst            (slice_rst[2]),
    .in_valid       (slice_valid[2]),
    .in_write       (slice_write[2]),
    .in_addr        (slice_addr[2]),
    .in_wdata       (slice_wdata[2]),
    .in_credit      (slice_credit[2]),
    .treq_valid     (treq_valid[2]),
    .treq_write     (treq_write[2]),
    .treq_addr      (treq_addr[2*ADDR_W +: ADDR_W]),
    .treq_wdata     (treq_wdata[2*DATA_W +: DATA_W]),
    .treq_tag       (treq_tag[2*TAG_W +: TAG_W]),
    .treq_credit    (treq_credit[2]),
    .trsp_valid     (trsp_valid[2]),
    .trsp_tag       (trsp_tag[2*TAG_W +: TAG_W]),
    .trsp_data      (trsp_data[2*DATA_W +: DATA_W]),
    .rsp_valid      (xrsp_valid[2]),
    .rsp_tag        (xrsp_tag[2*TAG_W +: TAG_W]),
    .rsp_data       (xrsp_data[2*DATA_W +: DATA_W]),
    .bank_strobe    (bank_strobe[2]),
    .bank_map_valid (map_valid[2])
  );

  pms_xbar_slice u_slice3 (
    .clk            (clk),
    .rst            (slice_rst[3]),
    .in_valid       (slice_valid[3]),
    .in_write       (slice_write[3]),
    .in_addr        (slice_addr[3]),
    .in_wdata       (slice_wdata[3]),
    .in_credit      (slice_credit[3]),
    .treq_valid     (treq_valid[3]),
    .treq_write     (treq_write[3]),
    .treq_addr      (treq_addr[3*ADDR_W +: ADDR_W]),
    .treq_wdata     (treq_wdata[3*DATA_W +: DATA_W]),
    .treq_tag       (treq_tag[3*TAG_W +: TAG_W]),
    .treq_credit    (treq_credit[3]),
    .trsp_valid     (trsp_valid[3]),
    .trsp_tag       (trsp_tag[3*TAG_W +: TAG_W]),
    .trsp_data      (trsp_data[3*DATA_W +: DATA_W]),
    .rsp_valid      (xrsp_valid[3]),
    .rsp_tag        (xrsp_tag[3*TAG_W +: TAG_W]),
    .rsp_data       (xrsp_data[3*DATA_W +: DATA_W]),
    .bank_strobe    (bank_strobe[3]),
    .bank_map_valid (map_valid[3])
  );

  // table banks
  pms_bank u_bank0 (
    .clk           (clk),
    .rst           (bank_rst[0]),
    .strobe        (bank_strobe[0]),
    .cfg_last_tone (cfg_last_tone_bank[0*12 +: 12]),
    .treq_valid    (treq_valid[0]),
    .treq_write    (treq_write[0]),
    .treq_addr     (treq_addr[0*ADDR_W +: ADDR_W]),
    .treq_wdata    (treq_wdata[0*DATA_W +: DATA_W]),
    .treq_tag      (treq_tag[0*TAG_W +: TAG_W]),
    .treq_credit   (treq_credit[0]),
    .trsp_valid    (trsp_valid[0]),
    .trsp_tag      (trsp_tag[0*TAG_W +: TAG_W]),
    .trsp_data     (trsp_data[0*DATA_W +: DATA_W]),
    .map_valid     (map_valid[0]),
    .map_sync      (map_sync[0]),
    .map_phase     (map_phase[0*2 +: 2]),
    .map_tone      (map_tone[0*12 +: 12]),
    .map_data      (map_data[0*LANE_W +: LANE_W]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[0*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[0*BANK_CHAINS +: BANK_CHAINS])
  );

  pms_bank u_bank1 (
    .clk           (clk),
    .rst           (bank_rst[1]),
    .strobe        (bank_strobe[1]),
    .cfg_last_tone (cfg_last_tone_bank[1*12 +: 12]),
    .treq_valid    (treq_valid[1]),
    .treq_write    (treq_write[1]),
    .treq_addr     (treq_addr[1*ADDR_W +: ADDR_W]),
    .treq_wdata    (treq_wdata[1*DATA_W +: DATA_W]),
    .treq_tag      (treq_tag[1*TAG_W +: TAG_W]),
    .treq_credit   (treq_credit[1]),
    .trsp_valid    (trsp_valid[1]),
    .trsp_tag      (trsp_tag[1*TAG_W +: TAG_W]),
    .trsp_data     (trsp_data[1*DATA_W +: DATA_W]),
    .map_valid     (map_valid[1]),
    .map_sync      (map_sync[1]),
    .map_phase     (map_phase[1*2 +: 2]),
    .map_tone      (map_tone[1*12 +: 12]),
    .map_data      (map_data[1*LANE_W +: LANE_W]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[1*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[1*BANK_CHAINS +: BANK_CHAINS])
  );

  pms_bank u_bank2 (
    .clk           (clk),
    .rst           (bank_rst[2]),
    .strobe        (bank_strobe[2]),
    .cfg_last_tone (cfg_last_tone_bank[2*12 +: 12]),
    .treq_valid    (treq_valid[2]),
    .treq_write    (treq_write[2]),
    .treq_addr     (treq_addr[2*ADDR_W +: ADDR_W]),
    .treq_wdata    (treq_wdata[2*DATA_W +: DATA_W]),
    .treq_tag      (treq_tag[2*TAG_W +: TAG_W]),
    .treq_credit   (treq_credit[2]),
    .trsp_valid    (trsp_valid[2]),
    .trsp_tag      (trsp_tag[2*TAG_W +: TAG_W]),
    .trsp_data     (trsp_data[2*DATA_W +: DATA_W]),
    .map_valid     (map_valid[2]),
    .map_sync      (map_sync[2]),
    .map_phase     (map_phase[2*2 +: 2]),
    .map_tone      (map_tone[2*12 +: 12]),
    .map_data      (map_data[2*LANE_W +: LANE_W]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[2*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[2*BANK_CHAINS +: BANK_CHAINS])
  );

  pms_bank u_bank3 (
    .clk           (clk),
    .rst           (bank_rst[3]),
    .strobe        (bank_strobe[3]),
    .cfg_last_tone (cfg_last_tone_bank[3*12 +: 12]),
    .treq_valid    (treq_valid[3]),
    .treq_write    (treq_write[3]),
    .treq_addr     (treq_addr[3*ADDR_W +: ADDR_W]),
    .treq_wdata    (treq_wdata[3*DATA_W +: DATA_W]),
    .treq_tag      (treq_tag[3*TAG_W +: TAG_W]),
    .treq_credit   (treq_credit[3]),
    .trsp_valid    (trsp_valid[3]),
    .trsp_tag      (trsp_tag[3*TAG_W +: TAG_W]),
    .trsp_data     (trsp_data[3*DATA_W +: DATA_W]),
    .map_valid     (map_valid[3]),
    .map_sync      (map_sync[3]),
    .map_phase     (map_phase[3*2 +: 2]),
    .map_tone      (map_tone[3*12 +: 12]),
    .map_data      (map_data[3*LANE_W +: LANE_W]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[3*BANK_CHAINS +: BANK_CHAINS]),
    .scan_out      (scan_out[3*BANK_CHAINS +: BANK_CHAINS])
  );

  // precoder port
  pms_aligner u_aligner (
    .clk       (clk),
    .rst       (aligner_rst),
    .scan_en   (scan_en),
    .map_valid (map_valid),
    .map_sync  (map_sync),
    .map_phase (map_phase),
    .map_tone  (map_tone),
    .map_data  (map_data),
    .pre_valid (pre_valid),
    .pre_sync  (pre_sync),
    .pre_tone  (pre_tone),
    .pre_data  (pre_data)
  );

  // APB registers
  pms_apb_bridge u_apb (
    .pclk      (pclk),
    .prst      (prst),
    .psel      (apb_psel),
    .penable   (apb_penable),
    .pwrite    (apb_pwrite),
    .paddr     (apb_paddr),
    .pwdata    (apb_pwdata),
    .prdata    (apb_prdata),
    .pready    (apb_pready),
    .pslverr   (apb_pslverr),
    .irq_out   (apb_irq),
    .req       (reg_req),
    .req_addr  (reg_addr),
    .req_write (reg_write),
    .req_wdata (reg_wdata),
    .ack       (reg_ack),
    .ack_rdata (reg_rdata),
    .ack_error (reg_error),
    .clk_ready (clk_ready),
    .irq       (irq)
  );

  pms_regfile u_regfile (
    .clk                (clk),
    .rst                (regfile_rst),
    .req                (reg_req),
    .req_addr           (reg_addr),
    .req_write          (reg_write),
    .req_wdata          (reg_wdata),
    .ack                (reg_ack),
    .ack_rdata          (reg_rdata),
    .ack_error          (reg_error),
    .clk_ready          (clk_ready),
    .irq                (irq),
    .stat_addr          (stat_addr),
    .stat_data          (stat_data),
    .event_pulse        (event_pulse),
    .cfg_busy           (cfg_busy),
    .cfg_last_tone_core (cfg_last_tone_core),
    .cfg_last_tone_bank (cfg_last_tone_bank),
    .cfg_pilot_seq      (cfg_pilot_seq)
  );

  // the flow stitches the top's own chains, with the pclk registers alone on the last
  assign scan_out[TOP_CHAIN0 +: TOP_CHAINS] = '0;

endmodule

module pms_core
  import pms_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          strobe,

  // bearer link
  input  logic                          bearer_valid,
  output logic                          bearer_ready,
  input  logic [3:0]                    bearer_line,
  input  logic [63:0]                   bearer_data,

  // command link
  input  logic                          cmd_valid,
  output logic                          cmd_ready,
  input  logic                          cmd_last,
  input  logic [63:0]                   cmd_data,

  // crossbar requests, bus p*BANKS+b from initiator p to slice b
  output logic [PORTS*BANKS-1:0]        xreq_valid,
  output logic [PORTS*BANKS-1:0]        xreq_write,
  output logic [PORTS*BANKS*ADDR_W-1:0] xreq_addr,
  output logic [PORTS*BANKS*DATA_W-1:0] xreq_wdata,
  input  logic [PORTS*BANKS-1:0]        xreq_credit,

  // crossbar responses, one bus per slice
  input  logic [BANKS-1:0]              xrsp_valid,
  input  logic [BANKS*TAG_W-1:0]        xrsp_tag,
  input  logic [BANKS*DATA_W-1:0]       xrsp_data,

  // settings from the register file
  input  logic [11:0]                   cfg_last_tone,
  input  logic [LINES*16-1:0]           cfg_pilot_seq,
  output logic                          cfg_busy,

  // status read port and events
  input  logic [STAT_ADDR_W-1:0]        stat_addr,
  output logic [31:0]                   stat_data,
  output logic [4:0]                    event_pulse,

  // scan
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [CORE_CHAINS-1:0]        scan_in,
  output logic [CORE_CHAINS-1:0]        scan_out
);

  // entry registers
  logic rst_q;
  logic strobe_q;

  always_ff @(posedge clk) begin
    rst_q    <= rst;
    strobe_q <= strobe;
  end

  // superframe counter
  logic [LINES-1:0] close_event;
  logic [LINES-1:0] close_last;
  logic [LINES-1:0] fill_last;
  logic [7:0]  close_frame;
  logic [7:0]  fill_frame;
  logic [8:0]  symbol_index;
  logic [15:0] superframe;

  pms_superframe u_superframe (
    .clk          (clk),
    .rst          (rst_q),
    .strobe       (strobe_q),
    .close_event  (close_event),
    .close_last   (close_last),
    .fill_last    (fill_last),
    .close_frame  (close_frame),
    .fill_frame   (fill_frame),
    .symbol_index (symbol_index),
    .superframe   (superframe)
  );

  // ingress
  logic [SLOTS-1:0]    port_space;
  logic [SLOTS-1:0]    beat_valid;
  logic [SLOTS*2-1:0]  beat_slot;
  logic [SLOTS*64-1:0] beat_data;

  pms_ingress u_ingress (
    .clk          (clk),
    .rst          (rst_q),
    .rst_in       (rst),
    .scan_en      (scan_en),
    .bearer_valid (bearer_valid),
    .bearer_ready (bearer_ready),
    .bearer_line  (bearer_line),
    .bearer_data  (bearer_data),
    .port_space   (port_space),
    .beat_valid   (beat_valid),
    .beat_slot    (beat_slot),
    .beat_data    (beat_data)
  );

  // line state gathered by line
  logic [LINES*16-1:0] line_bits;
  logic [LINES-1:0]    line_page;
  logic [LINES-1:0]    line_has_page;
  logic [LINES-1:0]    line_commit;
  logic [LINES-1:0]    line_pending;
  logic [LINES*16-1:0] drop_count;
  logic [LINES*16-1:0] underrun_count;
  logic [SLOTS-1:0]    port_underrun;
  logic [SLOTS-1:0]    port_overrun;

  // arm
  logic        arm_valid;
  logic [3:0]  arm_line;
  logic [15:0] arm_bits;
  logic        arm_page;
  logic [8:0]  arm_count;

  // initiator ports: client side
  logic [PORTS-1:0][BANKS-1:0]        client_valid;
  logic [PORTS-1:0][BANKS-1:0]        client_ready;
  logic [PORTS-1:0][BANKS-1:0]        client_write;
  logic [PORTS-1:0][BANKS*ADDR_W-1:0] client_addr;
  logic [PORTS-1:0][BANKS*DATA_W-1:0] client_wdata;
  logic [PORTS-1:0]                   client_rsp_valid;
  logic [PORTS-1:0][DATA_W-1:0]       client_rsp_data;
  logic [PORTS-1:0]                   probe_valid;
  logic [PORTS*2-1:0]                 probe_bank;
  logic [PORTS*ADDR_W-1:0]            probe_addr;
  logic [PORTS-1:0]                   probe_done;
  logic [PORTS*8-1:0]                 probe_latency;

  // framing ports
  for (genvar p = 0; p < SLOTS; p++) begin : g_port
    logic [SLOTS*16-1:0] pilot_seq;
    logic [SLOTS*16-1:0] port_bits;
    logic [SLOTS-1:0]    port_page;
    logic [SLOTS-1:0]    port_has_page;
    logic [SLOTS-1:0]    port_commit;
    logic [SLOTS*16-1:0] port_drops;
    logic [SLOTS*16-1:0] port_underruns;
    logic [SLOTS-1:0]    port_close;
    logic [SLOTS-1:0]    port_close_last;
    logic [SLOTS-1:0]    port_fill_last;

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign pilot_seq[s*16 +: 16]               = cfg_pilot_seq[(4*s+p)*16 +: 16];
      assign port_close[s]                       = close_event[4*s+p];
      assign port_close_last[s]                  = close_last[4*s+p];
      assign port_fill_last[s]                   = fill_last[4*s+p];
      assign line_bits[(4*s+p)*16 +: 16]         = port_bits[s*16 +: 16];
      assign line_page[4*s+p]                    = port_page[s];
      assign line_has_page[4*s+p]                = port_has_page[s];
      assign line_commit[4*s+p]                  = port_commit[s];
      assign drop_count[(4*s+p)*16 +: 16]        = port_drops[s*16 +: 16];
      assign underrun_count[(4*s+p)*16 +: 16]    = port_underruns[s*16 +: 16];
    end

    pms_framing_port #(
      .PORT (p)
    ) u_framing (
      .clk            (clk),
      .rst            (rst_q),
      .scan_en        (scan_en),
      .beat_valid     (beat_valid[p]),
      .beat_slot      (beat_slot[p*2 +: 2]),
      .beat_data      (beat_data[p*64 +: 64]),
      .space_ok       (port_space[p]),
      .close_event    (port_close),
      .close_last     (port_close_last),
      .fill_last      (port_fill_last),
      .close_buffer   (close_frame[0]),
      .fill_buffer    (fill_frame[0]),
      .pilot_index    (superframe[3:0]),
      .pilot_seq      (pilot_seq),
      .arm_valid      (arm_valid),
      .arm_line       (arm_line),
      .arm_bits       (arm_bits),
      .arm_page       (arm_page),
      .arm_count      (arm_count),
      .line_bits      (port_bits),
      .line_page      (port_page),
      .line_has_page  (port_has_page),
      .line_commit    (port_commit),
      .drop_count     (port_drops),
      .underrun_count (port_underruns),
      .underrun_event (port_underrun[p]),
      .overrun_event  (port_overrun[p]),
      .req_valid      (client_valid[p]),
      .req_ready      (client_ready[p]),
      .req_write      (client_write[p]),
      .req_addr       (client_addr[p]),
      .req_wdata      (client_wdata[p])
    );
  end

  // crossbar initiator ports, bus p*BANKS+b to slice b
  for (genvar p = 0; p < PORTS; p++) begin : g_xbar
    pms_xbar_port #(
      .PORT (p)
    ) u_xbar (
      .clk           (clk),
      .rst           (rst_q),
      .req_valid     (client_valid[p]),
      .req_ready     (client_ready[p]),
      .req_write     (client_write[p]),
      .req_addr      (client_addr[p]),
      .req_wdata     (client_wdata[p]),
      .rsp_valid     (client_rsp_valid[p]),
      .rsp_data      (client_rsp_data[p]),
      .probe_valid   (probe_valid[p]),
      .probe_bank    (probe_bank[p*2 +: 2]),
      .probe_addr    (probe_addr[p*ADDR_W +: ADDR_W]),
      .probe_done    (probe_done[p]),
      .probe_latency (probe_latency[p*8 +: 8]),
      .xreq_valid    (xreq_valid[p*BANKS +: BANKS]),
      .xreq_write    (xreq_write[p*BANKS +: BANKS]),
      .xreq_addr     (xreq_addr[p*BANKS*ADDR_W +: BANKS*ADDR_W]),
      .xreq_wdata    (xreq_wdata[p*BANKS*DATA_W +: BANKS*DATA_W]),
      .xreq_credit   (xreq_credit[p*BANKS +: BANKS]),
      .xrsp_valid    (xrsp_valid),
      .xrsp_tag      (xrsp_tag),
      .xrsp_data     (xrsp_data)
    );
  end

  // engine
  logic [15:0]       read_latency;
  logic [7:0]        cmd_status;
  logic [DATA_W-1:0] read_data;
  logic              reject_event;
  logic              read_done_event;

  pms_engine u_engine (
    .clk             (clk),
    .rst             (rst_q),
    .rst_in          (rst),
    .scan_en         (scan_en),
    .cmd_valid       (cmd_valid),
    .cmd_ready       (cmd_ready),
    .cmd_last        (cmd_last),
    .cmd_data        (cmd_data),
    .cfg_last_tone   (cfg_last_tone),
    .line_bits       (line_bits),
    .line_page       (line_page),
    .line_has_page   (line_has_page),
    .line_commit     (line_commit),
    .arm_valid       (arm_valid),
    .arm_line        (arm_line),
    .arm_bits        (arm_bits),
    .arm_page        (arm_page),
    .arm_count       (arm_count),
    .req_valid       (client_valid[ENGINE_PORT]),
    .req_ready       (client_ready[ENGINE_PORT]),
    .req_write       (client_write[ENGINE_PORT]),
    .req_addr        (client_addr[ENGINE_PORT]),
    .req_wdata       (client_wdata[ENGINE_PORT]),
    .rsp_valid       (client_rsp_valid[ENGINE_PORT]),
    .rsp_data        (client_rsp_data[ENGINE_PORT]),
    .probe_valid     (probe_valid),
    .probe_bank      (probe_bank),
    .probe_addr      (probe_addr),
    .probe_done      (probe_done),
    .probe_latency   (probe_latency),
    .probe_data      (client_rsp_data),
    .line_pending    (line_pending),
    .read_latency    (read_latency),
    .cmd_status      (cmd_status),
    .read_data       (read_data),
    .reject_event    (reject_event),
    .read_done_event (read_done_event)
  );

  // status read port
  pms_core_status u_status (
    .clk             (clk),
    .rst             (rst_q),
    .stat_addr       (stat_addr),
    .stat_data       (stat_data),
    .event_pulse     (event_pulse),
    .cfg_busy        (cfg_busy),
    .line_active     (line_has_page),
    .line_pending    (line_pending),
    .symbol_index    (symbol_index),
    .superframe      (superframe),
    .read_latency    (read_latency),
    .cmd_status      (cmd_status),
    .read_data       (read_data),
    .line_bits       (line_bits),
    .line_page       (line_page),
    .drop_count      (drop_count),
    .underrun_count  (underrun_count),
    .commit_event    (line_commit != '0),
    .reject_event    (reject_event),
    .read_done_event (read_done_event),
    .underrun_event  (port_underrun != '0),
    .overrun_event   (port_overrun != '0)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic unused_inputs;
  assign unused_inputs = test_mode ^ (^scan_in) ^ (^close_frame[7:1]) ^ (^fill_frame[7:1]) ^ (^superframe[15:4]) ^ (^client_rsp_valid[SLOTS-1:0]);
  /* verilator lint_on UNUSEDSIGNAL */

endmodule

module pms_xbar_port
  import pms_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                    clk,
  input  logic                    rst,

  // client requests, one stream per bank
  input  logic [BANKS-1:0]        req_valid,
  output logic [BANKS-1:0]        req_ready,
  input  logic [BANKS-1:0]        req_write,
  input  logic [BANKS*ADDR_W-1:0] req_addr,
  input  logic [BANKS*DATA_W-1:0] req_wdata,
  output logic                    rsp_valid,
  output logic [DATA_W-1:0]       rsp_data,

  // read command, held until done
  input  logic                    probe_valid,
  input  logic [1:0]              probe_bank,
  input  logic [ADDR_W-1:0]       probe_addr,
  output logic                    probe_done,
  output logic [7:0]              probe_latency,

  // crossbar buses of this initiator
  output logic [BANKS-1:0]        xreq_valid,
  output logic [BANKS-1:0]        xreq_write,
  output logic [BANKS*ADDR_W-1:0] xreq_addr,
  output logic [BANKS*DATA_W-1:0] xreq_wdata,
  input  logic [BANKS-1:0]        xreq_credit,
  input  logic [BANKS-1:0]        xrsp_valid,
  input  logic [BANKS*TAG_W-1:0]  xrsp_tag,
  input  logic [BANKS*DATA_W-1:0] xrsp_data
);

  localparam int CREDIT_W = $clog2(SLICE_CREDITS + 1);

  logic [BANKS-1:0][CREDIT_W-1:0] credit;
  logic [BANKS-1:0]               has_credit;
  logic [BANKS-1:0]               read_ok;
  logic [BANKS-1:0]               probe_go;
  logic [BANKS-1:0]               client_go;
  logic [BANKS-1:0]               issue;
  logic [BANKS-1:0]               issue_read;
  logic [3:0]                     outstanding;
  logic [1:0]                     outstanding_bank;
  logic                           probe_sent;
  logic [7:0]                     round_trip;
  logic [BANKS-1:0]               rsp_hit;
  logic [DATA_W-1:0]              rsp_mux;
  logic                           response;

  // issue rules
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      has_credit[b] = credit[b] != '0;
      read_ok[b]    = outstanding == '0 || outstanding_bank == 2'(b);
      probe_go[b]   = probe_valid && !probe_sent && probe_bank == 2'(b) && has_credit[b] && read_ok[b];
      req_ready[b]  = has_credit[b] && !probe_go[b] && (req_write[b] || (read_ok[b] && !probe_valid));
      client_go[b]  = req_valid[b] && req_ready[b];
      issue[b]      = probe_go[b] || client_go[b];
      issue_read[b] = probe_go[b] || (client_go[b] && !req_write[b]);
    end
  end

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  // request registers, edge 0. They take the tree's clock, not a gate's, so that as port registers they
  // stay near its mean arrival.
  for (genvar b = 0; b < BANKS; b++) begin : g_bus
    logic              write_q;
    logic [ADDR_W-1:0] addr_q;
    logic [DATA_W-1:0] wdata_q;

    always_ff @(posedge clk) begin
      if (issue[b] || rst) begin
        write_q <= !probe_go[b] && req_write[b];
        addr_q  <= probe_go[b] ? probe_addr : req_addr[b*ADDR_W +: ADDR_W];
        wdata_q <= req_wdata[b*DATA_W +: DATA_W];
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        xreq_valid[b] <= 1'b0;
      else
        xreq_valid[b] <= issue[b];
    end

    // credit count, with the late issue as the last select
    logic [CREDIT_W-1:0] credit_less;
    logic [CREDIT_W-1:0] credit_more;

    assign credit_less = credit[b] - 1'b1;
    assign credit_more = credit[b] + 1'b1;

    always_ff @(posedge clk) begin
      if (rst)
        credit[b] <= CREDIT_W'(SLICE_CREDITS);
      else if (issue[b] && !xreq_credit[b])
        credit[b] <= credit_less;
      else if (xreq_credit[b] && !issue[b])
        credit[b] <= credit_more;
    end

    credit_bound: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(xreq_credit[b] && !issue[b] && credit[b] == CREDIT_W'(SLICE_CREDITS)));

    assign xreq_write[b]                    = write_q;
    assign xreq_addr[b*ADDR_W +: ADDR_W]    = addr_q;
    assign xreq_wdata[b*DATA_W +: DATA_W]   = wdata_q;
  end

  // responses tagged for this port
  always_comb begin
    rsp_mux = '0;
    for (int b = 0; b < BANKS; b++) begin
      rsp_hit[b] = xrsp_valid[b] && xrsp_tag[b*TAG_W +: TAG_W] == TAG_W'(PORT);
      if (rsp_hit[b])
        rsp_mux = rsp_mux | xrsp_data[b*DATA_W +: DATA_W];
    end
  end

  assign response = rsp_hit != '0;

  // reads in flight, all at one bank
  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding      <= '0;
      outstanding_bank <= '0;
    end else begin
      outstanding <= outstanding + 4'(issue_read != '0) - 4'(response);
      for (int b = 0; b < BANKS; b++) begin
        if (issue_read[b])
          outstanding_bank <= 2'(b);
      end
    end
  end

  // response register, edge 8
  always_ff @(posedge clk) begin
    if (rst)
      rsp_valid <= 1'b0;
    else
      rsp_valid <= response;
  end

  always_ff @(posedge clk) begin
    if (response)
      rsp_data <= rsp_mux;
  end

  // round trip of the read command, counted from the request register
  always_ff @(posedge clk) begin
    if (rst) begin
      probe_sent <= 1'b0;
      round_trip <= '0;
    end else begin
      if (probe_go != '0)
        probe_sent <= 1'b1;
      else if (probe_done)
        probe_sent <= 1'b0;
      if (probe_go != '0)
        round_trip <= '0;
      else if (round_trip != 8'hff)
        round_trip <= round_trip + 1'b1;
    end
  end

  assign probe_done    = probe_sent && rsp_valid;
  assign probe_latency = round_trip;

  one_answer: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) (rsp_hit & (rsp_hit - 1'b1)) == '0);
  one_read_bank: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) (issue_read & (issue_read - 1'b1)) == '0);
  read_rule: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !((issue_read != '0) && outstanding != '0 && !issue_read[outstanding_bank]));
  expected_answer: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(response && outstanding == '0));

endmodule

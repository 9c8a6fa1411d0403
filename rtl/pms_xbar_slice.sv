module pms_xbar_slice
  import pms_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  // request buses of the five initiators
  input  logic [PORTS-1:0]        in_valid,
  input  logic [PORTS-1:0]        in_write,
  input  logic [PORTS*ADDR_W-1:0] in_addr,
  input  logic [PORTS*DATA_W-1:0] in_wdata,
  output logic [PORTS-1:0]        in_credit,

  // bank target
  output logic                    treq_valid,
  output logic                    treq_write,
  output logic [ADDR_W-1:0]       treq_addr,
  output logic [DATA_W-1:0]       treq_wdata,
  output logic [TAG_W-1:0]        treq_tag,
  input  logic                    treq_credit,
  input  logic                    trsp_valid,
  input  logic [TAG_W-1:0]        trsp_tag,
  input  logic [DATA_W-1:0]       trsp_data,

  // response bus to the core
  output logic                    rsp_valid,
  output logic [TAG_W-1:0]        rsp_tag,
  output logic [DATA_W-1:0]       rsp_data,

  // lane activity of the bank, read by the latency check alone
  input  logic                    bank_strobe,
  input  logic                    bank_map_valid
);

  localparam int REQ_W = 1 + ADDR_W + DATA_W;
  localparam int ENTRIES = SLICE_CREDITS;
  localparam int CREDIT_W = 3;

  logic [REQ_W-1:0] incoming [PORTS];
  logic [REQ_W-1:0] entry    [PORTS][ENTRIES];
  logic [REQ_W-1:0] head     [PORTS];

  logic [PORTS-1:0] write_ptr;
  logic [PORTS-1:0] read_ptr;
  logic [1:0]       count [PORTS];
  logic [PORTS-1:0] from_buffer;
  logic [PORTS-1:0] push;
  logic [PORTS-1:0] pop;

  logic [PORTS-1:0] request;
  logic [PORTS-1:0] masked;
  logic [PORTS-1:0] candidates;
  logic [PORTS-1:0] grant;
  logic [PORTS-1:0] priority_mask;
  logic [PORTS-1:0] mask_next;
  logic             send;

  logic [CREDIT_W-1:0] bank_credits;
  logic                credit_available;

  logic [REQ_W-1:0] winner;
  logic [TAG_W-1:0] winner_tag;

  // input buffers
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      incoming[p] = {in_write[p], in_addr[p*ADDR_W +: ADDR_W], in_wdata[p*DATA_W +: DATA_W]};
      from_buffer[p] = count[p] != 2'd0;
      head[p] = from_buffer[p] ? entry[p][read_ptr[p]] : incoming[p];
    end
  end

  // every arriving request is written at the tail, which advances only if the request was not taken at once.
  // The entries and the response register take the tree's clock, not a gate's, because their enables
  // come from a partition's port late in the cycle.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic [REQ_W-1:0] stored;

      always_ff @(posedge clk) begin
        if ((in_valid[p] && write_ptr[p] == 1'(e)) || rst) begin
          stored <= incoming[p];
        end
      end

      assign entry[p][e] = stored;
    end
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      pop[p] = grant[p] & from_buffer[p];
      push[p] = in_valid[p] & ~(grant[p] & ~from_buffer[p]);
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (rst) begin
        count[p] <= 2'd0;
        write_ptr[p] <= 1'b0;
        read_ptr[p] <= 1'b0;
      end else begin
        count[p] <= count[p] + {1'b0, push[p]} - {1'b0, pop[p]};
        write_ptr[p] <= write_ptr[p] ^ push[p];
        read_ptr[p] <= read_ptr[p] ^ pop[p];
      end
    end
  end

  // credit back to the initiator for every request that leaves its buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      in_credit <= '0;
    end else begin
      in_credit <= grant;
    end
  end

  // framing ports first, round robin among them, and the engine port in the slots they leave,
  // because a framing port at the full link rate can give up none. The engine port is never in the
  // priority mask, so the unmasked pass reaches it last.
  assign credit_available = bank_credits != '0;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      request[p] = (from_buffer[p] | in_valid[p]) & credit_available;
    end
  end

  assign masked = request & priority_mask;
  assign candidates = (masked != '0) ? masked : request;
  assign grant = candidates & (~candidates + PORTS'(1));
  assign send = grant != '0;

  always_comb begin
    mask_next = '0;
    for (int p = 1; p < PORTS; p++) begin
      mask_next[p] = mask_next[p-1] | grant[p-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      priority_mask <= '0;
    end else if (send) begin
      priority_mask <= mask_next & ~(PORTS'(1) << ENGINE_PORT);
    end
  end

  // bank credits
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_credits <= CREDIT_W'(BANK_CREDITS);
    end else begin
      bank_credits <= bank_credits - CREDIT_W'(send) + CREDIT_W'(treq_credit);
    end
  end

  // slice request register
  always_comb begin
    winner = '0;
    winner_tag = '0;
    for (int p = 0; p < PORTS; p++) begin
      winner = winner | (head[p] & {REQ_W{grant[p]}});
      winner_tag = winner_tag | (TAG_W'(p) & {TAG_W{grant[p]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      treq_valid <= 1'b0;
    end else begin
      treq_valid <= send;
    end
  end

  always_ff @(posedge clk) begin
    {treq_write, treq_addr, treq_wdata} <= winner;
    treq_tag <= winner_tag;
  end

  // slice response register
  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= trsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (trsp_valid || rst) begin
      rsp_tag <= trsp_tag;
      rsp_data <= trsp_data;
    end
  end

  // checks
  // a read is timed only if it went straight through the slice and the bank's lanes had been
  // idle for 100 cycles, because lanes take the SRAMs from 65 cycles after the strobe port to the last tone
  localparam int QUIET_CYCLES = 100;
  localparam int SLICE_TO_SLICE = 6;
  localparam int READ_TIMEOUT = 128;
  localparam int TRACK = 16;

  logic [7:0]      check_cycle;
  logic [6:0]      quiet_count;
  logic            sent_clean;
  logic [TAG_W-1:0] track_tag   [TRACK];
  logic [7:0]       track_sent  [TRACK];
  logic             track_clean [TRACK];
  logic [3:0]       track_head;
  logic [3:0]       track_tail;
  logic [4:0]       track_count;
  logic             track_push;
  logic             track_pop;
  logic [7:0]       read_age;
  logic [TAG_W-1:0] oldest_tag;
  logic             oldest_clean;
  logic [PORTS-1:0] buffer_full;

  assign track_push = treq_valid & ~treq_write;
  assign track_pop = rsp_valid;
  assign read_age = check_cycle - track_sent[track_head];
  assign oldest_tag = track_tag[track_head];
  assign oldest_clean = track_clean[track_head];

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      buffer_full[p] = count[p] == 2'(ENTRIES);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      check_cycle <= '0;
      quiet_count <= '1;
      sent_clean <= 1'b0;
      track_head <= '0;
      track_tail <= '0;
      track_count <= '0;
    end else begin
      check_cycle <= check_cycle + 8'd1;
      if (bank_strobe | bank_map_valid) begin
        quiet_count <= '0;
      end else if (quiet_count != '1) begin
        quiet_count <= quiet_count + 7'd1;
      end
      sent_clean <= (quiet_count >= 7'(QUIET_CYCLES)) & ((grant & from_buffer) == '0);
      if (track_push) begin
        track_tag[track_tail] <= treq_tag;
        track_sent[track_tail] <= check_cycle;
        track_clean[track_tail] <= sent_clean;
        track_tail <= track_tail + 4'd1;
      end
      if (track_pop) begin
        track_head <= track_head + 4'd1;
      end
      track_count <= track_count + 5'(track_push) - 5'(track_pop);
    end
  end

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  for (genvar p = 0; p < PORTS; p++) begin : g_check
    input_kept: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(in_valid[p] && buffer_full[p]))
      else $error("request lost: initiator %0d sent to a full buffer", p);
  end

  bank_credits_kept: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0)
    !(treq_credit && !send && bank_credits == CREDIT_W'(BANK_CREDITS)))
    else $error("bank returned a credit that the slice did not spend");

  response_expected: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(track_pop && track_count == '0))
    else $error("response without an outstanding read");

  response_in_order: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0)
    !(track_pop && track_count != '0 && rsp_tag != oldest_tag))
    else $error("response tag %0d, oldest read was from initiator %0d", $sampled(rsp_tag), $sampled(oldest_tag));

  response_not_early: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0)
    !(track_pop && track_count != '0 && read_age < 8'(SLICE_TO_SLICE)))
    else $error("read answered after %0d cycles at the slice", $sampled(read_age));

  uncontended_read_latency: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0)
    !(track_pop && track_count != '0 && oldest_clean && read_age != 8'(SLICE_TO_SLICE)))
    else $error("uncontended read took %0d cycles from the core's request register", $sampled(read_age) + 8'd2);

  read_returns: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0)
    !(track_count != '0 && read_age >= 8'(READ_TIMEOUT)))
    else $error("read from initiator %0d not answered", $sampled(oldest_tag));

  tracker_kept: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(track_push && track_count == 5'(TRACK)))
    else $error("more reads outstanding than the check tracks");

endmodule

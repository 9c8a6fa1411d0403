module pms_framing_port
  import pms_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // beats for lines 4s + PORT, slot s = bearer_line[3:2]
  input  logic                    beat_valid,
  input  logic [1:0]              beat_slot,
  input  logic [63:0]             beat_data,
  output logic                    space_ok,

  // symbol events, one copy per line
  input  logic [SLOTS-1:0]        close_event,
  input  logic [SLOTS-1:0]        close_last,
  input  logic [SLOTS-1:0]        fill_last,
  input  logic                    close_buffer,
  input  logic                    fill_buffer,
  input  logic [3:0]              pilot_index,
  input  logic [SLOTS*16-1:0]     pilot_seq,

  // arm from the engine
  input  logic                    arm_valid,
  input  logic [3:0]              arm_line,
  input  logic [15:0]             arm_bits,
  input  logic                    arm_page,
  input  logic [8:0]              arm_count,

  // line state, by slot
  output logic [SLOTS*16-1:0]     line_bits,
  output logic [SLOTS-1:0]        line_page,
  output logic [SLOTS-1:0]        line_has_page,
  output logic [SLOTS-1:0]        line_commit,
  output logic [SLOTS*16-1:0]     drop_count,
  output logic [SLOTS*16-1:0]     underrun_count,
  output logic                    underrun_event,
  output logic                    overrun_event,

  // frame and descriptor writes, line 4s + PORT on the bus to bank s
  output logic [BANKS-1:0]        req_valid,
  input  logic [BANKS-1:0]        req_ready,
  output logic [BANKS-1:0]        req_write,
  output logic [BANKS*ADDR_W-1:0] req_addr,
  output logic [BANKS*DATA_W-1:0] req_wdata
);

  localparam int WORD_W = DATA_W + 9;
  localparam int DESC_W = 21;
  localparam int WORD_DEPTH = 4;

  logic [SLOTS-1:0] line_space;
  logic [SLOTS-1:0] line_underrun;
  logic [SLOTS-1:0] line_overrun;

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_line

    // line registers
    logic [15:0] bits_q;
    logic        page_q;
    logic        has_page_q;
    logic [9:0]  chunk_q;
    logic [9:0]  chunk_next_q;
    logic [9:0]  chunks_left_q;
    logic        done_q;
    logic [63:0] low_q;
    logic        armed_q;
    logic        flagged_q;
    logic        commit_due_q;
    logic        commit_close_q;
    logic [8:0]  remaining_q;
    logic [8:0]  count_q;
    logic [8:0]  count_less_q;
    logic        count_one_q;
    logic        count_two_q;
    logic [15:0] new_bits_q;
    logic        new_page_q;
    logic [15:0] drops_q;
    logic [15:0] underruns_q;
    logic        pilot_q;

    // frame state seen by this cycle's beat
    logic        closing;
    logic        closing_last;
    logic        filling_last;
    logic        beat_here;
    logic        arm_here;
    logic        underrun;
    logic        settle_close;
    logic        apply;
    logic [15:0] cur_bits;
    logic        cur_page;
    logic        cur_has_page;
    logic        cur_done;
    logic        cur_zero;
    logic        cur_wide;
    logic        cur_exact;
    logic [9:0]  cur_chunks;
    logic        bits_zero;
    logic        new_zero;
    logic [9:0]  cur_chunk;
    logic        take;
    logic        drop;
    logic        full64;
    logic        complete;
    logic        start_empty;
    logic        settle;
    logic        flag_now;
    logic [63:0] tail_mask;
    logic [63:0] beat_masked;
    logic        flagged_next;
    logic [8:0]  remaining_next;

    assign closing      = close_event[s];
    assign closing_last = close_last[s];
    assign filling_last = fill_last[s];

    assign beat_here = beat_valid && beat_slot == 2'(s);
    assign arm_here  = arm_valid && arm_line == 4'(4 * s + PORT);

    // strobe: close the frame, then start the next one
    assign underrun     = closing && !done_q;
    assign settle_close = underrun && closing_last;
    assign apply        = closing && (commit_due_q || (closing_last && !done_q && armed_q && count_one_q));

    // the length tests of both candidates are made ahead of the late apply select
    assign bits_zero = bits_q == '0;
    assign new_zero  = new_bits_q == '0;

    assign cur_bits     = apply ? new_bits_q : bits_q;
    assign cur_page     = apply ? new_page_q : page_q;
    assign cur_has_page = apply || has_page_q;
    assign cur_zero     = apply ? new_zero : bits_zero;
    assign cur_wide     = apply ? new_bits_q[15:6] != '0 : bits_q[15:6] != '0;
    assign cur_exact    = apply ? new_bits_q == 16'd64 : bits_q == 16'd64;
    assign cur_chunks   = apply ? new_bits_q[15:6] - 1'b1 : bits_q[15:6] - 1'b1;
    assign cur_done     = closing ? cur_zero : done_q;
    assign cur_chunk    = closing ? '0 : chunk_q;
    assign start_empty  = closing && cur_zero;

    // beat: take up to 64 bits, cut at L
    assign take   = beat_here && !cur_done;
    assign drop   = beat_here && cur_done;
    assign full64 = closing ? cur_wide : chunks_left_q != '0;

    always_comb begin
      if (!take)
        complete = 1'b0;
      else if (!full64)
        complete = 1'b1;
      else if (closing)
        complete = cur_exact;
      else
        complete = chunks_left_q == 10'd1 && bits_q[5:0] == '0;
    end

    always_comb begin
      for (int i = 0; i < 64; i++)
        tail_mask[i] = 6'(i) < cur_bits[5:0];
    end

    assign beat_masked = full64 ? beat_data : beat_data & tail_mask;

    // sync control settles with frame 255
    assign settle   = settle_close || (filling_last && (start_empty || complete));
    assign flag_now = settle && armed_q;

    // frame words and the partial word left at an underrun
    logic               word_push;
    logic [WORD_W-1:0]  word_in;
    logic               word_pop;
    logic               word_valid;
    logic [WORD_W-1:0]  word_head;
    logic [2:0]         word_count;
    logic [WORD_DEPTH-1:0]        word_entry_valid;
    logic [WORD_DEPTH*WORD_W-1:0] word_entry_data;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [2:0]         word_count_next;
    /* verilator lint_on UNUSEDSIGNAL */

    assign word_push = take && (cur_chunk[0] || complete);
    assign word_in   = cur_chunk[0] ? {fill_buffer, cur_chunk[8:1], beat_masked, low_q}
                                    : {fill_buffer, cur_chunk[8:1], 64'd0, beat_masked};

    pms_fifo #(
      .WIDTH (WORD_W),
      .DEPTH (WORD_DEPTH)
    ) u_words (
      .clk         (clk),
      .rst         (rst),
      .scan_en     (scan_en),
      .push        (word_push),
      .push_data   (word_in),
      .pop         (word_pop),
      .valid       (word_valid),
      .head        (word_head),
      .count       (word_count),
      .count_next  (word_count_next),
      .entry_valid (word_entry_valid),
      .entry_data  (word_entry_data)
    );

    logic        close_valid_q;
    logic        close_buffer_q;
    logic [7:0]  close_word_q;
    logic [63:0] close_data_q;
    logic        close_pop;

    always_ff @(posedge clk) begin
      if (rst)
        close_valid_q <= 1'b0;
      else if (underrun && chunk_q[0])
        close_valid_q <= 1'b1;
      else if (close_pop)
        close_valid_q <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (underrun && chunk_q[0]) begin
        close_buffer_q <= close_buffer;
        close_word_q   <= chunk_q[8:1];
        close_data_q   <= low_q;
      end
    end

    // descriptors: the closed frame first, then a frame that completes in this cycle
    logic [DESC_W-1:0] desc_close;
    logic [DESC_W-1:0] desc_done;
    logic              desc_push_close;
    logic              desc_push_done;
    logic [DESC_W-1:0] desc_q [2];
    logic [1:0]        desc_count;
    logic [1:0]        desc_left;
    logic              desc_pop;
    logic [DESC_W-1:0] desc_kept;
    logic [DESC_W-1:0] desc_first;

    assign desc_close = {close_buffer, closing_last && pilot_q, closing_last && armed_q,
                         has_page_q, page_q, chunk_q, 6'd0};
    assign desc_done  = {fill_buffer, filling_last && pilot_q, filling_last && armed_q,
                         cur_has_page, cur_page, cur_bits};
    assign desc_push_close = underrun;
    assign desc_push_done  = start_empty || complete;
    assign desc_left  = desc_count - 2'(desc_pop);
    assign desc_kept  = desc_pop ? desc_q[1] : desc_q[0];
    assign desc_first = desc_push_close ? desc_close : desc_done;

    // count update with the late push and pop as the last select
    logic [1:0] desc_base;

    assign desc_base = desc_count + 2'(desc_push_close);

    always_ff @(posedge clk) begin
      if (rst)
        desc_count <= '0;
      else if (desc_push_done && !desc_pop)
        desc_count <= desc_base + 1'b1;
      else if (desc_pop && !desc_push_done)
        desc_count <= desc_base - 1'b1;
      else
        desc_count <= desc_base;
    end

    always_ff @(posedge clk) begin
      if (desc_left != '0)
        desc_q[0] <= desc_kept;
      else
        desc_q[0] <= desc_first;
      if (desc_left == 2'd2)
        desc_q[1] <= desc_q[1];
      else if (desc_left == 2'd1)
        desc_q[1] <= desc_first;
      else
        desc_q[1] <= desc_done;
    end

    // bus source: a descriptor once its frame's words have left, else words
    logic desc_blocked;
    logic sel_desc;
    logic sel_close;
    logic sel_word;

    always_comb begin
      desc_blocked = close_valid_q && close_buffer_q == desc_q[0][DESC_W-1];
      for (int i = 0; i < WORD_DEPTH; i++) begin
        if (word_entry_valid[i] && word_entry_data[i*WORD_W + WORD_W - 1] == desc_q[0][DESC_W-1])
          desc_blocked = 1'b1;
      end
    end

    assign sel_desc  = desc_count != '0 && !desc_blocked;
    assign sel_close = !sel_desc && close_valid_q;
    assign sel_word  = !sel_desc && !close_valid_q && word_valid;

    assign req_valid[s] = sel_desc || sel_close || sel_word;
    assign req_write[s] = 1'b1;

    always_comb begin
      if (sel_desc) begin
        req_addr[s*ADDR_W +: ADDR_W]  = {REGION_DESC, 2'(PORT), desc_q[0][DESC_W-1], 9'd0};
        req_wdata[s*DATA_W +: DATA_W] = {{(DATA_W-DESC_W+1){1'b0}}, desc_q[0][DESC_W-2:0]};
      end else if (sel_close) begin
        req_addr[s*ADDR_W +: ADDR_W]  = {REGION_FRAME, 2'(PORT), close_buffer_q, 1'b0, close_word_q};
        req_wdata[s*DATA_W +: DATA_W] = {64'd0, close_data_q};
      end else begin
        req_addr[s*ADDR_W +: ADDR_W]  = {REGION_FRAME, 2'(PORT), word_head[WORD_W-1], 1'b0, word_head[DATA_W +: 8]};
        req_wdata[s*DATA_W +: DATA_W] = word_head[DATA_W-1:0];
      end
    end

    assign desc_pop  = sel_desc && req_ready[s];
    assign close_pop = sel_close && req_ready[s];
    assign word_pop  = sel_word && req_ready[s];

    // commit state
    always_comb begin
      flagged_next   = flagged_q;
      remaining_next = remaining_q;
      if (apply)
        flagged_next = 1'b0;
      else if (flag_now)
        flagged_next = 1'b1;
      if (flag_now && settle_close)
        remaining_next = count_less_q;
      else if (flag_now)
        remaining_next = count_q;
      else if (closing && flagged_q)
        remaining_next = remaining_q - 1'b1;
    end

    // commit_due_q is flagged_next && remaining_next == 1, with each compare made ahead of the late flag_now
    logic due_next;

    always_comb begin
      if (apply)
        due_next = 1'b0;
      else if (flag_now)
        due_next = settle_close ? count_two_q : count_one_q;
      else if (closing && flagged_q)
        due_next = flagged_q && remaining_q == 9'd2;
      else
        due_next = flagged_q && remaining_q == 9'd1;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        armed_q        <= 1'b0;
        flagged_q      <= 1'b0;
        commit_due_q   <= 1'b0;
        commit_close_q <= 1'b0;
        remaining_q    <= '0;
      end else begin
        if (arm_here)
          armed_q <= 1'b1;
        else if (flag_now)
          armed_q <= 1'b0;
        flagged_q    <= flagged_next;
        remaining_q  <= remaining_next;
        commit_due_q <= due_next;
        if (closing)
          commit_close_q <= apply;
      end
    end

    always_ff @(posedge clk) begin
      if (arm_here) begin
        new_bits_q   <= arm_bits;
        new_page_q   <= arm_page;
        count_q      <= arm_count;
        count_less_q <= arm_count - 1'b1;
        count_one_q  <= arm_count == 9'd1;
        count_two_q  <= arm_count == 9'd2;
      end
    end

    // frame state
    always_ff @(posedge clk) begin
      if (rst) begin
        bits_q       <= '0;
        page_q       <= 1'b0;
        has_page_q   <= 1'b0;
        chunk_q      <= '0;
        chunk_next_q <= 10'd1;
        chunks_left_q <= '0;
        done_q       <= 1'b1;
      end else begin
        if (closing) begin
          bits_q     <= cur_bits;
          page_q     <= cur_page;
          has_page_q <= cur_has_page;
        end
        if (take && full64) begin
          chunk_q      <= cur_chunk + 1'b1;
          chunk_next_q <= cur_chunk + 10'd2;
        end else if (closing) begin
          chunk_q      <= '0;
          chunk_next_q <= 10'd1;
        end
        if (closing && take && full64)
          chunks_left_q <= cur_chunks;
        else if (closing)
          chunks_left_q <= cur_bits[15:6];
        else if (take && full64)
          chunks_left_q <= chunks_left_q - 1'b1;
        done_q <= cur_done || complete;
      end
    end

    always_ff @(posedge clk) begin
      if (take && !cur_chunk[0])
        low_q <= beat_data;
    end

    // counters, saturating
    always_ff @(posedge clk) begin
      if (rst) begin
        drops_q     <= '0;
        underruns_q <= '0;
      end else begin
        if (drop && drops_q != 16'hffff)
          drops_q <= drops_q + 1'b1;
        if (underrun && underruns_q != 16'hffff)
          underruns_q <= underruns_q + 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      pilot_q <= pilot_seq[s*16 + int'(pilot_index)];
    end

    // space for two more words, with the late push and pop as the last select
    always_ff @(posedge clk) begin
      if (rst)
        line_space[s] <= 1'b1;
      else if (word_push && !word_pop)
        line_space[s] <= word_count <= 3'(WORD_DEPTH - 3);
      else if (word_pop && !word_push)
        line_space[s] <= word_count <= 3'(WORD_DEPTH - 1);
      else
        line_space[s] <= word_count <= 3'(WORD_DEPTH - 2);
    end

    assign line_bits[s*16 +: 16]      = bits_q;
    assign line_page[s]               = page_q;
    assign line_has_page[s]           = has_page_q;
    assign line_commit[s]             = closing && commit_close_q;
    assign drop_count[s*16 +: 16]     = drops_q;
    assign underrun_count[s*16 +: 16] = underruns_q;
    assign line_underrun[s]           = underrun;
    assign line_overrun[s]            = beat_here && !closing && done_q && !bits_zero;

    desc_room: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) desc_left + 2'(desc_push_close) + 2'(desc_push_done) <= 2'd2);
    close_room: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(underrun && chunk_q[0] && close_valid_q));
    chunks_left: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) chunks_left_q == bits_q[15:6] - chunk_q);
    arm_idle: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(arm_here && (armed_q || flagged_q || commit_close_q)));
  end

  assign space_ok       = &line_space;
  assign underrun_event = |line_underrun;
  assign overrun_event  = |line_overrun;

endmodule

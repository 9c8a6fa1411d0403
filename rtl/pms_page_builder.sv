module pms_page_builder
  import pms_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  // command taken from the staged queue
  input  logic                    start,
  input  logic [3:0]              start_line,
  input  logic                    start_bitswap,
  input  logic [8:0]              start_count,
  input  logic [8:0]              start_patches,
  input  logic                    start_fault,
  input  logic [15:0]             start_bits,
  input  logic                    start_page,
  input  logic                    start_has_page,
  input  logic [11:0]             last_tone,
  output logic                    busy,

  // patch reads from the staging memory
  output logic                    fetch_valid,
  output logic [7:0]              fetch_addr,
  input  logic [39:0]             fetch_data,

  // page reads and writes through the engine port
  output logic [BANKS-1:0]        req_valid,
  input  logic [BANKS-1:0]        req_ready,
  output logic [BANKS-1:0]        req_write,
  output logic [BANKS*ADDR_W-1:0] req_addr,
  output logic [BANKS*DATA_W-1:0] req_wdata,
  input  logic                    rsp_valid,
  input  logic [DATA_W-1:0]       rsp_data,

  // result
  output logic                    done,
  output logic                    reject,
  output logic [3:0]              reject_code,
  output logic [3:0]              done_line,
  output logic [15:0]             new_bits,
  output logic                    new_page,
  output logic [8:0]              commit_count
);

  localparam int WORDS = 512;
  localparam int WINDOW = 4;

  // command held for the build
  logic [3:0]  line_q;
  logic        bitswap_q;
  logic [8:0]  count_q;
  logic [8:0]  patches_q;
  logic        fault_q;
  logic [15:0] old_bits_q;
  logic        src_page_q;
  logic        has_page_q;
  logic [11:0] last_tone_q;
  logic [1:0]  bank;

  always_ff @(posedge clk) begin
    if (start) begin
      line_q      <= start_line;
      bitswap_q   <= start_bitswap;
      count_q     <= start_count;
      patches_q   <= start_patches;
      fault_q     <= start_fault;
      old_bits_q  <= start_bits;
      src_page_q  <= start_page;
      has_page_q  <= start_has_page;
      last_tone_q <= last_tone;
    end
  end

  assign bank = line_q[3:2];

  // page word reads, pipelined to one bank
  logic [9:0] read_word;
  logic [2:0] window;
  logic       read_want;
  logic       read_go;
  logic       word_pop;
  logic       fifo_valid;
  logic [DATA_W-1:0] fifo_head;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]              fifo_count;
  logic [2:0]              fifo_count_next;
  logic [WINDOW-1:0]        fifo_entry_valid;
  logic [WINDOW*DATA_W-1:0] fifo_entry_data;
  /* verilator lint_on UNUSEDSIGNAL */

  assign read_want = busy && has_page_q && !read_word[9] && window < 3'(WINDOW);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= '0;
      window    <= '0;
    end else begin
      if (start)
        read_word <= '0;
      else if (read_go)
        read_word <= read_word + 1'b1;
      window <= window + 3'(read_go) - 3'(word_pop && has_page_q);
    end
  end

  pms_fifo #(
    .WIDTH (DATA_W),
    .DEPTH (WINDOW)
  ) u_response (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (rsp_valid && busy),
    .push_data   (rsp_data),
    .pop         (word_pop && has_page_q),
    .valid       (fifo_valid),
    .head        (fifo_head),
    .count       (fifo_count),
    .count_next  (fifo_count_next),
    .entry_valid (fifo_entry_valid),
    .entry_data  (fifo_entry_data)
  );

  // patch fetch, one patch at a time; the memory output is registered straight into the patch
  logic        patch_valid;
  logic        read_wait;
  logic [8:0]  patch_index;
  logic        patches_done;
  logic [11:0] patch_first;
  logic [11:0] patch_last;
  logic [15:0] patch_entry;
  logic        advance;

  assign patches_done = patch_index == patches_q && !patch_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      read_wait   <= 1'b0;
      patch_valid <= 1'b0;
      patch_index <= '0;
    end else begin
      fetch_valid <= busy && !start && !patches_done && !patch_valid && !fetch_valid && !read_wait;
      read_wait   <= fetch_valid;
      if (start)
        patch_index <= '0;
      else if (advance)
        patch_index <= patch_index + 1'b1;
      if (start || advance)
        patch_valid <= 1'b0;
      else if (read_wait)
        patch_valid <= 1'b1;
    end
  end

  assign fetch_addr = patch_index[7:0];

  always_ff @(posedge clk) begin
    if (read_wait) begin
      patch_first <= fetch_data[11:0];
      patch_last  <= fetch_data[23:12];
      patch_entry <= {fetch_data[27:24], fetch_data[39:28]};
    end
  end

  // copy and patch, one page word at a time
  logic [9:0]        word;
  logic              word_valid;
  logic [DATA_W-1:0] word_q;
  logic              word_load;
  logic              applicable;
  logic [7:0]        in_range;
  logic [DATA_W-1:0] patched;
  logic              patch_ready;
  logic              passed;
  logic              word_done;
  logic              out_valid;
  logic              out_take;
  logic [8:0]        out_word;
  logic [DATA_W-1:0] out_data;
  logic              out_new;

  assign word_load = busy && !word_valid && !word[9] && (fifo_valid || !has_page_q);
  assign word_pop  = word_load;

  assign applicable = patch_valid && patch_first[11:3] <= word[8:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      in_range[i] = applicable
                 && (patch_first[11:3] < word[8:0] || patch_first[2:0] <= 3'(i))
                 && (patch_last[11:3] > word[8:0] || (patch_last[11:3] == word[8:0] && patch_last[2:0] >= 3'(i)));
      patched[i*16 +: 16] = in_range[i] ? patch_entry : word_q[i*16 +: 16];
    end
  end

  assign patch_ready = word_valid && (patch_valid || patches_done);
  assign passed      = applicable && patch_last[11:3] <= word[8:0];
  assign advance     = patch_ready && passed;
  assign word_done   = patch_ready && !passed && (!out_valid || out_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      word       <= '0;
      word_valid <= 1'b0;
    end else begin
      if (start)
        word <= '0;
      else if (word_done)
        word <= word + 1'b1;
      if (word_load)
        word_valid <= 1'b1;
      else if (word_done)
        word_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_load)
      word_q <= has_page_q ? fifo_head : '0;
    else if (advance)
      word_q <= patched;
  end

  // write of the finished word to the other page
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_new   <= 1'b0;
    end else begin
      if (word_done)
        out_valid <= 1'b1;
      else if (out_take)
        out_valid <= 1'b0;
      out_new <= word_done;
    end
  end

  always_ff @(posedge clk) begin
    if (word_done) begin
      out_word <= word[8:0];
      out_data <= patched;
    end
  end

  // writes first, reads fill the gaps
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      req_valid[b] = bank == 2'(b) && (out_valid || read_want);
      req_write[b] = out_valid;
      req_addr[b*ADDR_W +: ADDR_W] = out_valid ? {REGION_PAGE, line_q[1:0], !src_page_q, out_word}
                                               : {REGION_PAGE, line_q[1:0], src_page_q, read_word[8:0]};
      req_wdata[b*DATA_W +: DATA_W] = out_data;
    end
  end

  assign out_take = out_valid && req_ready[bank];
  assign read_go  = !out_valid && read_want && req_ready[bank];

  // new L over tones up to the last tone, in four stages
  logic [7:0][3:0] taken;
  logic [3:0][4:0] pair_sum;
  logic [1:0][5:0] quad_sum;
  logic [6:0]      word_sum;
  logic [3:0]      sum_valid;
  logic [15:0]     bits_sum;
  logic [9:0]      words_summed;
  logic [9:0]      words_written;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      logic [3:0] b;
      logic       counted;
      b = out_data[i*16 + 12 +: 4];
      counted = out_word < last_tone_q[11:3] || (out_word == last_tone_q[11:3] && 3'(i) <= last_tone_q[2:0]);
      if (!counted || b == 4'd0)
        taken[i] <= 4'd0;
      else if (b == 4'd1)
        taken[i] <= 4'd1;
      else
        taken[i] <= b - 1'b1;
    end
    for (int i = 0; i < 4; i++)
      pair_sum[i] <= 5'(taken[2*i]) + 5'(taken[2*i+1]);
    for (int i = 0; i < 2; i++)
      quad_sum[i] <= 6'(pair_sum[2*i]) + 6'(pair_sum[2*i+1]);
    word_sum <= 7'(quad_sum[0]) + 7'(quad_sum[1]);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sum_valid     <= '0;
      bits_sum      <= '0;
      words_summed  <= '0;
      words_written <= '0;
    end else begin
      sum_valid <= {sum_valid[2:0], out_new};
      if (start) begin
        bits_sum      <= '0;
        words_summed  <= '0;
        words_written <= '0;
      end else begin
        if (sum_valid[3]) begin
          bits_sum     <= bits_sum + 16'(word_sum);
          words_summed <= words_summed + 1'b1;
        end
        if (out_take)
          words_written <= words_written + 1'b1;
      end
    end
  end

  // checks, then reject or arm
  logic finish;

  assign finish = busy && words_summed == 10'(WORDS) && words_written == 10'(WORDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      if (start)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;
      done <= finish;
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      done_line    <= line_q;
      new_bits     <= bits_sum;
      new_page     <= !src_page_q;
      commit_count <= count_q;
      reject       <= 1'b1;
      if (fault_q)
        reject_code <= 4'd3;
      else if (bits_sum > 16'(MAX_FRAME_BITS))
        reject_code <= 4'd5;
      else if (bitswap_q && bits_sum != old_bits_q)
        reject_code <= 4'd6;
      else begin
        reject_code <= 4'd0;
        reject      <= 1'b0;
      end
    end
  end

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  start_idle: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(start && busy));
  window_room: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(rsp_valid && busy && window == '0));

endmodule

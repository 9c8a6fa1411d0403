module pms_lane_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // symbol settings, held from the cycle after start
  input  logic         start,
  input  logic         has_page,
  input  logic         page,
  input  logic         frame_enable,
  input  logic         frame_buffer,
  input  logic [15:0]  valid_bits,
  input  logic [8:0]   last_page_word,

  // consumption by the lane
  input  logic         page_advance,
  input  logic         frame_slide,

  // reads of the line's four page and two frame buffer memories
  output logic [3:0]   page_request,
  output logic [7:0]   page_address,
  output logic [1:0]   frame_request,
  output logic [7:0]   frame_address,
  input  logic         page_data_valid,
  input  logic [127:0] page_data,
  input  logic         frame_data_valid,
  input  logic [127:0] frame_data,

  // current page word, and the frame word holding the pointer with the start of the next
  output logic [127:0] page_word,
  output logic [140:0] frame_window,
  output logic         page_ready
);

  logic [9:0]   page_fetch_word;
  logic [1:0]   page_pending;
  logic [1:0]   page_count;
  logic         page_more;
  logic         page_issue;
  logic [255:0] page_words;

  logic [8:0]   frame_fetch_word;
  logic [1:0]   frame_pending;
  logic [1:0]   frame_count;
  logic         frame_more;
  logic         frame_issue;
  logic [383:0] frame_words;

  // page words up to the symbol's last tone
  assign page_more = (page_fetch_word <= {1'b0, last_page_word});
  assign page_issue = !start & has_page & page_more & ({1'b0, page_count} + {1'b0, page_pending} < 3'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      page_request <= '0;
      page_fetch_word <= '0;
      page_pending <= '0;
    end else begin
      page_request <= '0;
      if (page_issue) begin
        page_request[{page, page_fetch_word[8]}] <= 1'b1;
      end
      if (start) begin
        page_fetch_word <= '0;
      end else begin
        page_fetch_word <= page_fetch_word + {9'd0, page_issue};
      end
      page_pending <= page_pending + {1'b0, page_issue} - {1'b0, page_data_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (page_issue) begin
      page_address <= page_fetch_word[7:0];
    end
  end

  pms_word_queue #(
    .DEPTH (2),
    .WIDTH (128)
  ) u_page_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (start),
    .push      (page_data_valid),
    .push_data (page_data),
    .pop       (page_advance),
    .words     (page_words),
    .count     (page_count)
  );

  assign page_word = page_words[127:0];
  assign page_ready = (page_count != 2'd0);

  // frame words up to the descriptor's valid bits
  assign frame_more = !frame_fetch_word[8] & ({1'b0, frame_fetch_word[7:0], 7'd0} < valid_bits);
  assign frame_issue = !start & frame_enable & frame_more & ({1'b0, frame_count} + {1'b0, frame_pending} < 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_request <= '0;
      frame_fetch_word <= '0;
      frame_pending <= '0;
    end else begin
      frame_request <= '0;
      if (frame_issue) begin
        frame_request[frame_buffer] <= 1'b1;
      end
      if (start) begin
        frame_fetch_word <= '0;
      end else begin
        frame_fetch_word <= frame_fetch_word + {8'd0, frame_issue};
      end
      frame_pending <= frame_pending + {1'b0, frame_issue} - {1'b0, frame_data_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (frame_issue) begin
      frame_address <= frame_fetch_word[7:0];
    end
  end

  pms_word_queue #(
    .DEPTH (3),
    .WIDTH (128)
  ) u_frame_queue (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .flush     (start),
    .push      (frame_data_valid),
    .push_data (frame_data),
    .pop       (frame_slide),
    .words     (frame_words),
    .count     (frame_count)
  );

  assign frame_window = frame_words[140:0];

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  // prefetch keeps ahead of the lane, which never waits
  start_quiet: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !start || (page_pending == 2'd0 && frame_pending == 2'd0));
  page_ahead: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !page_advance || (page_count == 2'd2 || (page_count != 2'd0 && page_pending == 2'd0 && !page_more)));
  frame_ahead: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !frame_slide || (frame_count == 2'd3 || (frame_pending == 2'd0 && !frame_more)));

endmodule

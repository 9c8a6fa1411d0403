module pms_superframe
  import pms_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              strobe,

  // frame events, one copy per line
  output logic [LINES-1:0]  close_event,
  output logic [LINES-1:0]  close_last,
  output logic [LINES-1:0]  fill_last,
  output logic [7:0]        close_frame,
  output logic [7:0]        fill_frame,
  output logic [8:0]        symbol_index,
  output logic [15:0]       superframe
);

  logic [7:0] gap;
  logic       accept;
  logic       at_sync;
  logic       at_last;
  logic [8:0] index_next;

  // strobe acceptance, 128-cycle rule
  assign accept = strobe && gap[7];

  always_ff @(posedge clk) begin
    if (rst)
      gap <= 8'(MIN_STROBE_GAP);
    else if (accept)
      gap <= 8'd1;
    else if (!gap[7])
      gap <= gap + 1'b1;
  end

  // symbol index and superframe count
  assign at_last    = symbol_index == 9'd255;
  assign index_next = at_sync ? 9'd0 : symbol_index + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_index <= 9'(SYNC_INDEX);
      superframe   <= '0;
      at_sync      <= 1'b1;
    end else if (accept) begin
      symbol_index <= index_next;
      at_sync      <= at_last;
      if (at_sync)
        superframe <= superframe + 1'b1;
    end
  end

  // frame events: every strobe but the one into the sync symbol closes frame i and starts frame i + 1
  always_ff @(posedge clk) begin
    if (rst) begin
      close_frame <= '0;
      fill_frame  <= '0;
    end else if (accept && !at_last) begin
      close_frame <= index_next[7:0];
      fill_frame  <= index_next[7:0] + 1'b1;
    end
  end

  // the close event fans out to every line, so each line gets its own copy of these registers
  for (genvar l = 0; l < LINES; l++) begin : g_copy
    always_ff @(posedge clk) begin
      if (rst) begin
        close_event[l] <= 1'b0;
        close_last[l]  <= 1'b0;
        fill_last[l]   <= 1'b0;
      end else begin
        close_event[l] <= accept && !at_last;
        if (accept && !at_last) begin
          close_last[l] <= index_next[7:0] == 8'd255;
          fill_last[l]  <= index_next[7:0] == 8'd254;
        end
      end
    end
  end

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  sync_flag: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) at_sync == (symbol_index == 9'(SYNC_INDEX)));

endmodule

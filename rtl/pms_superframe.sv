module pms_superframe
  import pms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        strobe,

  output logic        close_event,
  output logic [7:0]  close_frame,
  output logic        close_last,
  output logic [7:0]  fill_frame,
  output logic [8:0]  symbol_index,
  output logic [15:0] superframe
);

  logic [7:0] gap;
  logic       accept;
  logic       at_sync;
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
  assign at_sync    = symbol_index == 9'(SYNC_INDEX);
  assign index_next = at_sync ? 9'd0 : symbol_index + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_index <= 9'(SYNC_INDEX);
      superframe   <= '0;
    end else if (accept) begin
      symbol_index <= index_next;
      if (at_sync)
        superframe <= superframe + 1'b1;
    end
  end

  // frame events: every strobe but the one into the sync symbol closes frame i and starts frame i + 1
  always_ff @(posedge clk) begin
    if (rst) begin
      close_event <= 1'b0;
      close_frame <= '0;
      close_last  <= 1'b0;
      fill_frame  <= '0;
    end else begin
      close_event <= accept && !index_next[8];
      if (accept && !index_next[8]) begin
        close_frame <= index_next[7:0];
        close_last  <= index_next[7:0] == 8'd255;
        fill_frame  <= index_next[7:0] + 1'b1;
      end
    end
  end

endmodule

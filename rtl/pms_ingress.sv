module pms_ingress
  import pms_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              rst_in,
  input  logic              scan_en,

  input  logic              bearer_valid,
  output logic              bearer_ready,
  input  logic [3:0]        bearer_line,
  input  logic [63:0]       bearer_data,

  input  logic [SLOTS-1:0]  port_space,
  output logic [SLOTS-1:0]  beat_valid,
  output logic [SLOTS*2-1:0]  beat_slot,
  output logic [SLOTS*64-1:0] beat_data
);

  localparam int DEPTH = 4;

  logic        push;
  logic        pop;
  logic        head_valid;
  logic [67:0] head;
  logic [2:0]  count_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]          count;
  logic [DEPTH-1:0]    entry_valid;
  logic [DEPTH*68-1:0] entry_data;
  /* verilator lint_on UNUSEDSIGNAL */

  // skid buffer
  assign push = bearer_valid && bearer_ready;
  assign pop  = head_valid && &port_space;

  pms_fifo #(
    .WIDTH (68),
    .DEPTH (DEPTH),
    .GATED (1'b0)
  ) u_skid (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (push),
    .push_data   ({bearer_line, bearer_data}),
    .pop         (pop),
    .valid       (head_valid),
    .head        (head),
    .count       (count),
    .count_next  (count_next),
    .entry_valid (entry_valid),
    .entry_data  (entry_data)
  );

  // ready falls with the reset pin, a cycle ahead of the logic
  always_ff @(posedge clk) begin
    bearer_ready <= !rst_in && !rst && count_next < 3'(DEPTH);
  end

  // route to framing port line % 4
  for (genvar p = 0; p < SLOTS; p++) begin : g_route
    logic        load;
    logic        gclk;
    logic [1:0]  slot_q;
    logic [63:0] data_q;

    assign load = pop && head[65:64] == 2'(p);

    pms_clock_gate u_gate (
      .clk         (clk),
      .enable      (load || rst),
      .test_enable (scan_en),
      .gclk        (gclk)
    );

    always_ff @(posedge gclk) begin
      slot_q <= head[67:66];
      data_q <= head[63:0];
    end

    always_ff @(posedge clk) begin
      if (rst)
        beat_valid[p] <= 1'b0;
      else
        beat_valid[p] <= load;
    end

    assign beat_slot[p*2 +: 2]  = slot_q;
    assign beat_data[p*64 +: 64] = data_q;
  end

endmodule

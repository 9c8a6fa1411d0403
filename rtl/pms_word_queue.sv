module pms_word_queue #(
  parameter int DEPTH = 2,
  parameter int WIDTH = 128
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   flush,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  input  logic                   pop,
  output logic [DEPTH*WIDTH-1:0] words,
  output logic [1:0]             count
);

  logic [DEPTH-1:0] entry_clock;
  logic [DEPTH-1:0] entry_load;
  logic [DEPTH-1:0] entry_new;
  logic             shift;

  // a pop on an empty queue is ignored: a short frame runs out of words
  assign shift = pop & (count != 2'd0);

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      count <= 2'd0;
    end else begin
      count <= count - {1'b0, shift} + {1'b0, push};
    end
  end

  // Every entry loads on a shift, and the entry at the count on a push. An entry from the last
  // valid one on takes the pushed word in either case, so the data select waits for neither.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_new[i] = ({1'b0, count} <= 3'(i + 1));
    assign entry_load[i] = shift | (push & (count == 2'(i)));

    pms_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i] | rst),
      .test_enable (scan_en),
      .gclk        (entry_clock[i])
    );

    logic [WIDTH-1:0] data;

    if (i < DEPTH - 1) begin : g_shift_data
      always_ff @(posedge entry_clock[i]) begin
        data <= entry_new[i] ? push_data : words[(i+1)*WIDTH +: WIDTH];
      end
    end else begin : g_last_data
      always_ff @(posedge entry_clock[i]) begin
        data <= push_data;
      end
    end

    assign words[i*WIDTH +: WIDTH] = data;
  end

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  queue_kept: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(push && !shift && count == 2'(DEPTH)));

endmodule

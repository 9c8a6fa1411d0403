module pms_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 4,
  parameter bit GATED = 1'b1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,
  input  logic                     push,
  input  logic [WIDTH-1:0]         push_data,
  input  logic                     pop,
  output logic                     valid,
  output logic [WIDTH-1:0]         head,
  output logic [$clog2(DEPTH):0]   count,
  output logic [$clog2(DEPTH):0]   count_next,
  output logic [DEPTH-1:0]         entry_valid,
  output logic [DEPTH*WIDTH-1:0]   entry_data
);

  localparam int PTR_W = $clog2(DEPTH);

  logic [PTR_W-1:0]            write_ptr;
  logic [PTR_W-1:0]            read_ptr;
  logic [DEPTH-1:0][WIDTH-1:0] entry;
  logic [DEPTH-1:0]            occupied;

  // storage, one bank per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             load;
    logic [WIDTH-1:0] data;

    assign load = push && write_ptr == PTR_W'(i);

    if (GATED) begin : g_gated
      logic gclk;

      pms_clock_gate u_gate (
        .clk         (clk),
        .enable      (load || rst),
        .test_enable (scan_en),
        .gclk        (gclk)
      );

      always_ff @(posedge gclk) begin
        data <= push_data;
      end
    end else begin : g_enabled
      // a buffer that takes a top-level input is clocked by clk with an enable, because behind
      // a clock gate a flattened netlist in simulation can capture the input's value after the edge
      always_ff @(posedge clk) begin
        if (load || rst)
          data <= push_data;
      end
    end

    assign entry[i] = data;
  end

  // pointers and count
  always_comb begin
    count_next = count;
    if (push && !pop)
      count_next = count + 1'b1;
    else if (pop && !push)
      count_next = count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      read_ptr  <= '0;
      count     <= '0;
      occupied  <= '0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 1'b1;
      if (pop)
        read_ptr <= read_ptr + 1'b1;
      count <= count_next;
      for (int i = 0; i < DEPTH; i++) begin
        if (push && write_ptr == PTR_W'(i))
          occupied[i] <= 1'b1;
        else if (pop && read_ptr == PTR_W'(i))
          occupied[i] <= 1'b0;
      end
    end
  end

  assign valid       = count != '0;
  assign head        = entry[read_ptr];
  assign entry_valid = occupied;
  assign entry_data  = entry;

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  overflow: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(push && !pop && count == ($clog2(DEPTH)+1)'(DEPTH)));
  underflow: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(pop && !valid));

endmodule

module pms_reset_dist
  import pms_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             pclk,
  input  logic             presetn,
  input  logic             test_mode,

  output logic             core_rst,
  output logic [BANKS-1:0] bank_rst,
  output logic [BANKS-1:0] slice_rst,
  output logic             regfile_rst,
  output logic             aligner_rst,
  output logic             prst
);

  localparam int PART_DEPTH = 3;
  localparam int TOP_DEPTH = PART_DEPTH + 1;
  localparam int PARTS = 1 + BANKS;
  localparam int TOP_UNITS = BANKS + 2;

  logic rst_n_sync;
  logic presetn_sync;
  logic clk_rst;

  logic [PART_DEPTH-1:0] part_pipe [PARTS];
  logic [TOP_DEPTH-1:0]  top_pipe  [TOP_UNITS];

  // synchronizers, bypassed by test_mode
  pms_sync #(
    .WIDTH (1)
  ) u_rst_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (rst_n),
    .sync_out (rst_n_sync)
  );

  pms_sync #(
    .WIDTH (1)
  ) u_preset_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (presetn),
    .sync_out (presetn_sync)
  );

  assign clk_rst = test_mode ? ~rst_n : ~rst_n_sync;
  assign prst = test_mode ? ~presetn : ~presetn_sync;

  // partition rst ports, core first
  always_ff @(posedge clk) begin
    for (int d = 0; d < PARTS; d++) begin
      part_pipe[d] <= {part_pipe[d][PART_DEPTH-2:0], clk_rst};
    end
  end

  // the top's own units take one more stage, as each partition does inside
  always_ff @(posedge clk) begin
    for (int d = 0; d < TOP_UNITS; d++) begin
      top_pipe[d] <= {top_pipe[d][TOP_DEPTH-2:0], clk_rst};
    end
  end

  assign core_rst = part_pipe[0][PART_DEPTH-1];
  assign regfile_rst = top_pipe[BANKS][TOP_DEPTH-1];
  assign aligner_rst = top_pipe[BANKS+1][TOP_DEPTH-1];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_rst[b] = part_pipe[b+1][PART_DEPTH-1];
      slice_rst[b] = top_pipe[b][TOP_DEPTH-1];
    end
  end

endmodule

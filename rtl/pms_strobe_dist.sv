module pms_strobe_dist
  import pms_pkg::*;
(
  input  logic             clk,
  input  logic             sym_strobe,
  output logic             core_strobe,
  output logic [BANKS-1:0] bank_strobe
);

  localparam int DEPTH = 3;
  localparam int PARTS = 1 + BANKS;

  logic             port_strobe;
  logic [DEPTH-1:0] pipe [PARTS];

  // no reset, so a strobe in cycle t is on every partition port in cycle t + 4
  always_ff @(posedge clk) begin
    port_strobe <= sym_strobe;
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < PARTS; d++) begin
      pipe[d] <= {pipe[d][DEPTH-2:0], port_strobe};
    end
  end

  assign core_strobe = pipe[0][DEPTH-1];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_strobe[b] = pipe[b+1][DEPTH-1];
    end
  end

endmodule

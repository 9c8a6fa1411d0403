module pms_aligner
  import pms_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,

  // mapped tones of banks 0 to 3
  input  logic [BANKS-1:0]              map_valid,
  input  logic [BANKS-1:0]              map_sync,
  input  logic [BANKS*2-1:0]            map_phase,
  input  logic [BANKS*12-1:0]           map_tone,
  input  logic [BANKS*LANES*32-1:0]     map_data,

  // precoder port
  output logic                          pre_valid,
  output logic                          pre_sync,
  output logic [11:0]                   pre_tone,
  output logic [LINES*32-1:0]           pre_data
);

  localparam int LANE_W = LANES * 32;
  localparam int BANK_W = SLOTS * 32;

  logic              in_valid [BANKS];
  logic [1:0]        in_phase [BANKS];
  logic              in_clk   [BANKS];
  logic              in_sync;
  logic [11:0]       in_tone;

  logic [BANK_W-1:0] vector     [BANKS];
  logic              vector_clk [BANKS][PHASES];
  logic              last;
  logic              last_sync;
  logic [11:0]       last_tone;
  logic              tone_clk;

  logic out_clk;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [1:0]        phase_q;
    logic [LANE_W-1:0] data_q;
    logic [BANK_W-1:0] vector_q;

    // input register beside the bank
    pms_clock_gate u_in_gate (
      .clk         (clk),
      .enable      (map_valid[b] | rst),
      .test_enable (scan_en),
      .gclk        (in_clk[b])
    );

    always_ff @(posedge clk) begin
      if (rst) begin
        in_valid[b] <= 1'b0;
      end else begin
        in_valid[b] <= map_valid[b];
      end
    end

    always_ff @(posedge in_clk[b]) begin
      phase_q <= map_phase[b*2 +: 2];
      data_q <= map_data[b*LANE_W +: LANE_W];
    end

    assign in_phase[b] = phase_q;
    assign vector[b] = vector_q;

    // assembly register: lane k of phase j carries slot j * LANES + k
    for (genvar j = 0; j < PHASES; j++) begin : g_phase
      logic [LANE_W-1:0] slot_q;

      pms_clock_gate u_vector_gate (
        .clk         (clk),
        .enable      ((in_valid[b] & (phase_q == 2'(j))) | rst),
        .test_enable (scan_en),
        .gclk        (vector_clk[b][j])
      );

      always_ff @(posedge vector_clk[b][j]) begin
        slot_q <= data_q;
      end

      assign vector_q[j*LANE_W +: LANE_W] = slot_q;
    end
  end

  // tone and sync travel with bank 0, which the others must match
  always_ff @(posedge in_clk[0]) begin
    in_sync <= map_sync[0];
    in_tone <= map_tone[11:0];
  end

  pms_clock_gate u_tone_gate (
    .clk         (clk),
    .enable      (in_valid[0] | rst),
    .test_enable (scan_en),
    .gclk        (tone_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      last <= 1'b0;
    end else begin
      last <= in_valid[0] & (in_phase[0] == 2'(PHASES - 1));
    end
  end

  always_ff @(posedge tone_clk) begin
    last_sync <= in_sync;
    last_tone <= in_tone;
  end

  // output register, three cycles after the last phase of a tone
  pms_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (last | rst),
    .test_enable (scan_en),
    .gclk        (out_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pre_valid <= 1'b0;
    end else begin
      pre_valid <= last;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst) begin
      pre_sync <= 1'b0;
      pre_tone <= '0;
      pre_data <= '0;
    end else begin
      pre_sync <= last_sync;
      pre_tone <= last_tone;
      for (int b = 0; b < BANKS; b++) begin
        pre_data[b*BANK_W +: BANK_W] <= vector[b];
      end
    end
  end

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  // checks
  for (genvar b = 1; b < BANKS; b++) begin : g_check
    banks_agree: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0)
      map_valid[b] == map_valid[0] &&
      (!map_valid[0] ||
       (map_tone[b*12 +: 12] == map_tone[11:0] &&
        map_phase[b*2 +: 2] == map_phase[1:0] &&
        map_sync[b] == map_sync[0])))
      else $error("bank %0d out of step with bank 0: valid %b tone %0d phase %0d sync %b", b,
                  map_valid[b], map_tone[b*12 +: 12], map_phase[b*2 +: 2], map_sync[b]);
  end

  phase_in_range: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0)
    !(map_valid[0] && map_phase[1:0] > 2'(PHASES - 1)))
    else $error("phase %0d with %0d lanes", map_phase[1:0], LANES);

endmodule

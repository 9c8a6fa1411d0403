module pms_bank_sequencer
  import pms_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // port input registers
  input  logic        strobe,
  input  logic [11:0] last_tone_setting,

  // symbol control for the lanes
  output logic        start,
  output logic        symbol_sync,
  output logic        symbol_buffer,
  output logic [8:0]  last_page_word,
  output logic [LANES-1:0]   lane_tone_valid,
  output logic [LANES*3-1:0] lane_tone_entry,
  output logic [LANES*2-1:0] lane_phase,

  // tone marks of the lane outputs
  output logic        map_valid,
  output logic        map_sync,
  output logic [1:0]  map_phase,
  output logic [11:0] map_tone
);

  // timer is 0 two cycles after the strobe port. A cut symbol takes the last phase of its last tone
  // at 45 at the latest, so that tone leaves 56 cycles after the new strobe and the precoder port is
  // quiet from t' + 64. A tone is started only if its last phase comes by then.
  // Tone 0 is taken at 82 and leaves through the nine lane stages 93 cycles after the strobe port.
  localparam logic [6:0] STOP_TIME = 7'd45;
  localparam logic [6:0] HALT_TIME = STOP_TIME - 7'(PHASES) + 7'd1;
  localparam logic [6:0] START_TIME = 7'd63;
  localparam logic [6:0] FIRST_TONE_TIME = 7'd82;
  localparam logic [6:0] TIMER_IDLE = 7'd127;
  localparam int MAP_DELAY = 9;

  typedef struct packed {
    logic        valid;
    logic        sync;
    logic [1:0]  phase;
    logic [11:0] tone;
  } mark_t;

  logic [7:0]  strobe_gap;
  logic        accept;
  logic [8:0]  symbol_index;
  logic [11:0] next_last_tone;
  logic [11:0] last_tone;
  logic [6:0]  timer;
  logic        tone_valid;
  logic [11:0] tone;
  logic [1:0]  phase;
  logic        tone_valid_next;
  logic [11:0] tone_next;
  logic [1:0]  phase_next;
  logic        halt;
  logic        tone_end;
  mark_t       mark [MAP_DELAY];

  // strobe rule: the first after reset, then at least 128 cycles apart
  assign accept = strobe & strobe_gap[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      strobe_gap <= 8'd128;
    end else if (accept) begin
      strobe_gap <= 8'd1;
    end else if (!strobe_gap[7]) begin
      strobe_gap <= strobe_gap + 8'd1;
    end
  end

  // symbol index, 256 is the sync symbol
  always_ff @(posedge clk) begin
    if (rst) begin
      symbol_index <= 9'd256;
    end else if (accept) begin
      symbol_index <= symbol_index[8] ? 9'd0 : symbol_index + 9'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      next_last_tone <= 12'd4095;
    end else if (accept) begin
      next_last_tone <= last_tone_setting;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= TIMER_IDLE;
    end else if (accept) begin
      timer <= '0;
    end else if (timer != TIMER_IDLE) begin
      timer <= timer + 7'd1;
    end
  end

  // settings of the new symbol, held from the lane start to the next one
  always_ff @(posedge clk) begin
    if (rst) begin
      start <= 1'b0;
      symbol_sync <= 1'b0;
      symbol_buffer <= 1'b0;
      last_tone <= 12'd4095;
    end else begin
      start <= (timer == START_TIME - 7'd1);
      if (timer == START_TIME - 7'd1) begin
        symbol_sync <= symbol_index[8];
        symbol_buffer <= symbol_index[8] | symbol_index[0];
        last_tone <= next_last_tone;
      end
    end
  end

  assign last_page_word = last_tone[11:3];

  // tone counter; a new strobe stops the running symbol at a tone boundary
  assign halt = (timer >= HALT_TIME) & (timer < FIRST_TONE_TIME);
  assign tone_end = (phase == 2'(PHASES - 1));

  always_comb begin
    tone_valid_next = tone_valid;
    tone_next = tone;
    phase_next = phase;
    if (timer == FIRST_TONE_TIME - 7'd1) begin
      tone_valid_next = 1'b1;
      tone_next = '0;
      phase_next = '0;
    end else if (tone_valid) begin
      if (tone_end) begin
        phase_next = '0;
        tone_next = tone + 12'd1;
        if (tone == last_tone || halt) begin
          tone_valid_next = 1'b0;
        end
      end else begin
        phase_next = phase + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= 1'b0;
      tone <= '0;
      phase <= '0;
    end else begin
      tone_valid <= tone_valid_next;
      tone <= tone_next;
      phase <= phase_next;
    end
  end

  // a copy of the tone position for each lane, whose page entry select loads it heavily
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (rst) begin
        lane_tone_valid[k] <= 1'b0;
        lane_tone_entry[k*3 +: 3] <= '0;
        lane_phase[k*2 +: 2] <= '0;
      end else begin
        lane_tone_valid[k] <= tone_valid_next;
        lane_tone_entry[k*3 +: 3] <= tone_next[2:0];
        lane_phase[k*2 +: 2] <= phase_next;
      end
    end
  end

  // tone marks travel beside the lane pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < MAP_DELAY; i++) begin
        mark[i] <= '0;
      end
    end else begin
      mark[0].valid <= tone_valid;
      mark[0].sync <= tone_valid & symbol_sync;
      mark[0].phase <= tone_valid ? phase : 2'd0;
      mark[0].tone <= tone_valid ? tone : 12'd0;
      for (int i = 1; i < MAP_DELAY; i++) begin
        mark[i] <= mark[i-1];
      end
    end
  end

  assign map_valid = mark[MAP_DELAY-1].valid;
  assign map_sync = mark[MAP_DELAY-1].sync;
  assign map_phase = mark[MAP_DELAY-1].phase;
  assign map_tone = mark[MAP_DELAY-1].tone;

endmodule

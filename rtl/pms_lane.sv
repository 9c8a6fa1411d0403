module pms_lane
  import pms_pkg::*;
#(
  parameter int LANE = 0,
  parameter int DESC_W = 20
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,

  // symbol control from the sequencer
  input  logic                           start,
  input  logic                           symbol_sync,
  input  logic                           symbol_buffer,
  input  logic [8:0]                     last_page_word,
  input  logic                           tone_valid,
  input  logic [2:0]                     tone_entry,
  input  logic [1:0]                     phase,
  input  logic [SLOTS*2*DESC_W-1:0]      descriptors,

  // memories of the lane's lines, line j is slot j*LANES+LANE
  output logic [PHASES*4-1:0]            page_request,
  output logic [PHASES*8-1:0]            page_address,
  output logic [PHASES*2-1:0]            frame_request,
  output logic [PHASES*8-1:0]            frame_address,
  input  logic [PHASES*4-1:0]            page_data_valid,
  input  logic [PHASES*4*DATA_W-1:0]     page_data,
  input  logic [PHASES*2-1:0]            frame_data_valid,
  input  logic [PHASES*2*DATA_W-1:0]     frame_data,

  // I in the lower half, Q in the upper
  output logic [31:0]                    lane_data
);

  localparam int SLOT_W = (PHASES == 4) ? 2 : 1;

  // line settings latched at the lane start
  logic [15:0]        valid_bits [PHASES];
  logic               page_select [PHASES];
  logic               has_page [PHASES];
  logic               pilot_negative [PHASES];

  // per-line state
  logic [15:0]        pointer [PHASES];
  logic [3:0]         trellis [PHASES];

  logic [127:0]       page_word [PHASES];
  logic [140:0]       frame_window [PHASES];
  logic [PHASES-1:0]  page_ready;
  logic [PHASES-1:0]  page_advance;
  logic [PHASES-1:0]  frame_slide;

  // stage 1
  logic [SLOT_W-1:0]  slot;
  logic [15:0]        entry;
  logic               take;
  logic [SLOT_W-1:0]  s1_slot;
  logic [3:0]         s1_b;
  logic [11:0]        s1_g;

  // stage 2
  logic [3:0]         taken;
  logic [15:0]        pointer_now;
  logic [16:0]        remaining;
  logic [3:0]         available;
  logic               word_cross;
  logic [SLOT_W-1:0]  s2_slot;
  logic [3:0]         s2_b;
  logic [11:0]        s2_g;
  logic [6:0]         s2_offset;
  logic               s2_cross;
  logic [3:0]         s2_available;
  logic [3:0]         s2_taken;

  // stage 3
  logic [13:0]        frame_bits;
  logic [13:0]        bit_mask;
  logic [SLOT_W-1:0]  s3_slot;
  logic [3:0]         s3_b;
  logic [11:0]        s3_g;
  logic [13:0]        s3_data;

  // stage 4
  logic [3:0]         state;
  logic               feedback;
  logic [SLOT_W-1:0]  s4_slot;
  logic [3:0]         s4_b;
  logic [11:0]        s4_g;
  logic [14:0]        s4_word;

  // stage 5
  logic [3:0]         bits_i;
  logic [3:0]         bits_q;
  logic [7:0]         word_q;
  logic signed [8:0]  level_i;
  logic signed [8:0]  level_q;
  logic signed [8:0]  s5_level_i;
  logic signed [8:0]  s5_level_q;
  logic [11:0]        s5_g;

  // stages 6 to 8
  logic signed [14:0] product_low_i;
  logic signed [14:0] product_low_q;
  logic [9:0]         s6_low_i;
  logic [14:0]        s6_high_i;
  logic [9:0]         s6_low_q;
  logic [14:0]        s6_high_q;
  logic [15:0]        s7_product_i;
  logic [15:0]        s7_product_q;

  // level of an axis with width bits of value: (2k + 1 - 2^n) * 2^(8-n)
  function automatic logic signed [8:0] axis_level(input logic [7:0] value, input logic [3:0] width);
    logic [8:0] point;
    point = 9'({value, 1'b1}) << (4'd8 - width);
    if (width == 4'd0) begin
      return 9'sd0;
    end
    return signed'({~point[8], point[7:0]});
  endfunction

  // frame bits a tone takes
  function automatic logic [3:0] bits_taken(input logic [3:0] b);
    if (b <= 4'd1) begin
      return b;
    end
    return b - 4'd1;
  endfunction

  // line settings
  for (genvar j = 0; j < PHASES; j++) begin : g_slot
    localparam int SLOT = j * LANES + LANE;
    logic [DESC_W-1:0] descriptor;

    assign descriptor = descriptors[(SLOT * 2 + int'(symbol_buffer)) * DESC_W +: DESC_W];

    always_ff @(posedge clk) begin
      if (rst) begin
        valid_bits[j] <= '0;
        page_select[j] <= 1'b0;
        has_page[j] <= 1'b0;
        pilot_negative[j] <= 1'b0;
      end else if (start) begin
        valid_bits[j] <= descriptor[15:0];
        page_select[j] <= descriptor[16];
        has_page[j] <= descriptor[17];
        pilot_negative[j] <= descriptor[18] ^ descriptor[19];
      end
    end

    pms_lane_fetch u_fetch (
      .clk              (clk),
      .rst              (rst),
      .scan_en          (scan_en),
      .start            (start),
      .has_page         (has_page[j]),
      .page             (page_select[j]),
      .frame_enable     (has_page[j] & !symbol_sync),
      .frame_buffer     (symbol_buffer),
      .valid_bits       (valid_bits[j]),
      .last_page_word   (last_page_word),
      .page_advance     (page_advance[j]),
      .frame_slide      (frame_slide[j]),
      .page_request     (page_request[j*4 +: 4]),
      .page_address     (page_address[j*8 +: 8]),
      .frame_request    (frame_request[j*2 +: 2]),
      .frame_address    (frame_address[j*8 +: 8]),
      .page_data_valid  (page_data_valid[j*4 +: 4]),
      .page_data        (page_data[j*4*DATA_W +: 4*DATA_W]),
      .frame_data_valid (frame_data_valid[j*2 +: 2]),
      .frame_data       (frame_data[j*2*DATA_W +: 2*DATA_W]),
      .page_word        (page_word[j]),
      .frame_window     (frame_window[j]),
      .page_ready       (page_ready[j])
    );

    assign page_advance[j] = take & (slot == SLOT_W'(j)) & (tone_entry == 3'd7);
    assign frame_slide[j] = s2_cross & (s2_slot == SLOT_W'(j));
  end

  // stage 1: page entry of the tone
  assign slot = SLOT_W'(phase);
  assign entry = page_word[slot][{tone_entry, 4'd0} +: 16];
  assign take = tone_valid & has_page[slot];

  always_ff @(posedge clk) begin
    s1_slot <= slot;
    s1_b <= take ? entry[15:12] : 4'd0;
    s1_g <= take ? entry[11:0] : 12'd0;
  end

  // stage 2: frame bit pointer
  assign taken = symbol_sync ? 4'd0 : bits_taken(s1_b);
  assign pointer_now = pointer[s1_slot];
  assign remaining = {1'b0, valid_bits[s1_slot]} - {1'b0, pointer_now};
  assign available = remaining[16] ? 4'd0 : ((remaining[15:4] != 12'd0) ? 4'd15 : remaining[3:0]);
  assign word_cross = ({1'b0, pointer_now[6:0]} + {4'd0, taken}) >= 8'd128;

  always_ff @(posedge clk) begin
    for (int j = 0; j < PHASES; j++) begin
      if (rst || start) begin
        pointer[j] <= '0;
      end else if (s1_slot == SLOT_W'(j)) begin
        pointer[j] <= pointer_now + {12'd0, taken};
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
    s2_b <= s1_b;
    s2_g <= s1_g;
    s2_offset <= pointer_now[6:0];
    s2_cross <= word_cross;
    s2_available <= available;
    s2_taken <= taken;
  end

  // stage 3: bits from the window, zeros beyond the frame's valid bits
  assign frame_bits = 14'(frame_window[s2_slot] >> s2_offset);

  always_comb begin
    for (int i = 0; i < 14; i++) begin
      bit_mask[i] = (4'(i) < s2_available) & (4'(i) < s2_taken);
    end
  end

  always_ff @(posedge clk) begin
    s3_slot <= s2_slot;
    s3_b <= s2_b;
    s3_g <= s2_g;
    s3_data <= frame_bits & bit_mask;
  end

  // stage 4: trellis parity and state
  assign state = trellis[s3_slot];
  assign feedback = s3_data[0] ^ state[0];

  always_ff @(posedge clk) begin
    for (int j = 0; j < PHASES; j++) begin
      if (rst || start) begin
        trellis[j] <= '0;
      end else if (s3_slot == SLOT_W'(j) && !symbol_sync && s3_b >= 4'd2) begin
        trellis[j] <= {feedback, state[3], state[2] ^ feedback, state[1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
    s4_b <= s3_b;
    s4_g <= s3_g;
    s4_word <= (s3_b >= 4'd2) ? {s3_data, state[0]} : {1'b0, s3_data};
  end

  // stage 5: I and Q levels, or the pilot point on the sync symbol
  assign bits_i = (s4_b >> 1) + {3'd0, s4_b[0]};
  assign bits_q = s4_b >> 1;
  assign word_q = 8'(s4_word >> bits_i);

  always_comb begin
    if (symbol_sync) begin
      if (s4_b == 4'd0) begin
        level_i = 9'sd0;
      end else if (pilot_negative[s4_slot]) begin
        level_i = -9'sd128;
      end else begin
        level_i = 9'sd128;
      end
      level_q = level_i;
    end else begin
      level_i = axis_level(s4_word[7:0], bits_i);
      level_q = axis_level(word_q, bits_q);
    end
  end

  always_ff @(posedge clk) begin
    s5_level_i <= level_i;
    s5_level_q <= level_q;
    s5_g <= s4_g;
  end

  // stages 6 and 7: level times gain in two halves of the gain
  // the high half of the gain weighs 64, so the floor division by 32 drops only bits of the low product
  assign product_low_i = s5_level_i * signed'({1'b0, s5_g[5:0]});
  assign product_low_q = s5_level_q * signed'({1'b0, s5_g[5:0]});

  always_ff @(posedge clk) begin
    s6_low_i <= product_low_i[14:5];
    s6_high_i <= s5_level_i * signed'({1'b0, s5_g[11:6]});
    s6_low_q <= product_low_q[14:5];
    s6_high_q <= s5_level_q * signed'({1'b0, s5_g[11:6]});
  end

  always_ff @(posedge clk) begin
    s7_product_i <= {{6{s6_low_i[9]}}, s6_low_i} + {s6_high_i, 1'b0};
    s7_product_q <= {{6{s6_low_q[9]}}, s6_low_q} + {s6_high_q, 1'b0};
  end

  // stage 8: output register
  always_ff @(posedge clk) begin
    lane_data <= {s7_product_q, s7_product_i};
  end

  // a line with a page always has its current page word when its tone is taken
  page_word_ready: assert property (@(posedge clk) disable iff (rst) !take || (page_ready[slot]));

endmodule

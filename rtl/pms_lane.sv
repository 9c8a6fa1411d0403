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
  input  logic [PHASES-1:0]              page_data_valid,
  input  logic [PHASES*DATA_W-1:0]       page_data,
  input  logic [PHASES-1:0]              frame_data_valid,
  input  logic [PHASES*DATA_W-1:0]       frame_data,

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
  logic [6:0]         offset [PHASES];
  logic [16:0]        remaining [PHASES];
  logic [3:0]         trellis [PHASES];

  logic [127:0]       page_word [PHASES];
  logic [140:0]       frame_window [PHASES];
  logic [PHASES-1:0]  page_ready;
  logic [PHASES-1:0]  page_advance;
  logic [PHASES-1:0]  frame_slide;

  // stage 1
  logic [SLOT_W-1:0]  slot;
  logic [15:0]        entry;
  logic [31:0]        entry_taken;
  logic               take;
  logic [SLOT_W-1:0]  s1_slot;
  logic [3:0]         s1_b;
  logic [11:0]        s1_g;
  logic [3:0]         s1_taken;

  // stage 2
  logic [6:0]         offset_now;
  logic [7:0]         offset_next;
  logic [16:0]        remaining_now;
  logic [5:0]         remaining_low;
  logic [11:0]        remaining_high_less;
  logic [16:0]        remaining_next;
  logic [3:0]         available;
  logic               word_cross;
  logic [SLOT_W-1:0]  s2_slot;
  logic [3:0]         s2_b;
  logic [11:0]        s2_g;
  logic [15:0]        s2_byte;
  logic [2:0]         s2_bit;
  logic               s2_cross;
  logic [3:0]         s2_available;
  logic [3:0]         s2_taken;

  // stage 3
  logic [140:0]       window;
  logic [20:0]        window_bytes;
  logic [13:0]        frame_bits;
  logic [13:0]        bit_mask;
  logic [SLOT_W-1:0]  s3_slot;
  logic [3:0]         s3_b;
  logic [11:0]        s3_g;
  logic [13:0]        s3_data;

  // stage 4
  logic [3:0]         state;
  logic               feedback;
  logic [14:0]        coded_word;
  logic [3:0]         coded_bits_i;
  logic [3:0]         coded_bits_q;
  logic [SLOT_W-1:0]  s4_slot;
  logic [11:0]        s4_g;
  logic [7:0]         s4_word_i;
  logic [7:0]         s4_word_q;
  logic [3:0]         s4_shift_i;
  logic [3:0]         s4_shift_q;
  logic               s4_zero_i;
  logic               s4_zero_q;

  // stage 5
  logic signed [8:0]  level_i;
  logic signed [8:0]  level_q;
  logic signed [8:0]  s5_level_i;
  logic signed [8:0]  s5_level_q;
  logic [11:0]        s5_g;

  // stages 6 to 9
  logic signed [8:0]  s6_level_i;
  logic signed [8:0]  s6_level_q;
  logic [11:0]        s6_g_i;
  logic [11:0]        s6_g_q;
  logic [41:0]        rows_i;
  logic [41:0]        rows_q;
  logic [20:0]        s7_sum_i;
  logic [20:0]        s7_carry_i;
  logic [20:0]        s7_sum_q;
  logic [20:0]        s7_carry_q;
  logic [11:0]        low_i;
  logic [11:0]        low_q;
  logic [5:0]         s8_low_i;
  logic [5:0]         s8_low_q;
  logic               s8_low_carry_i;
  logic               s8_low_carry_q;
  logic [9:0]         s8_sum_i;
  logic [9:0]         s8_carry_i;
  logic [9:0]         s8_sum_q;
  logic [9:0]         s8_carry_q;
  logic [10:0]        high_i;
  logic [10:0]        high_q;

  // level of an axis with n bits of value k, shifted by 8 - n: (2k + 1 - 2^n) * 2^(8-n)
  function automatic logic signed [8:0] axis_level(input logic [7:0] value, input logic [3:0] shift, input logic zero);
    logic [8:0] point;
    point = 9'({value, 1'b1}) << shift;
    if (zero) begin
      return 9'sd0;
    end
    return signed'({~point[8], point[7:0]});
  endfunction

  // three rows to two of the same sum, modulo 2^21
  function automatic logic [41:0] compress(input logic [20:0] a, input logic [20:0] b, input logic [20:0] c);
    return {21'((a & b) | (a & c) | (b & c)) << 1, a ^ b ^ c};
  endfunction

  // level times gain as two rows, carry in the upper half: a 3:2 tree over the twelve gain bits
  function automatic logic [41:0] product_rows(input logic signed [8:0] level, input logic [11:0] gain);
    logic [20:0] row [12];
    logic [41:0] first [4];
    logic [41:0] second [2];
    logic [41:0] third [2];
    logic [41:0] fourth;
    for (int k = 0; k < 12; k++) begin
      row[k] = gain[k] ? ({{12{level[8]}}, level} << k) : 21'd0;
    end
    for (int i = 0; i < 4; i++) begin
      first[i] = compress(row[3*i], row[3*i + 1], row[3*i + 2]);
    end
    second[0] = compress(first[0][20:0], first[0][41:21], first[1][20:0]);
    second[1] = compress(first[1][41:21], first[2][20:0], first[2][41:21]);
    third[0] = compress(second[0][20:0], second[0][41:21], second[1][20:0]);
    third[1] = compress(second[1][41:21], first[3][20:0], first[3][41:21]);
    fourth = compress(third[0][20:0], third[0][41:21], third[1][20:0]);
    return compress(fourth[20:0], fourth[41:21], third[1][41:21]);
  endfunction

  // ten-bit sum with carry in, by parallel prefix, because a ripple adder of this width does not
  // leave room in its stage for the wire to the bank's east edge
  function automatic logic [10:0] prefix_add(input logic [9:0] a, input logic [9:0] b, input logic carry_in);
    logic [10:0] generate_bits;
    logic [10:0] propagate_bits;
    logic [10:0] next_generate;
    logic [10:0] next_propagate;
    generate_bits = {a & b, carry_in};
    propagate_bits = {a ^ b, 1'b0};
    for (int distance = 1; distance < 11; distance = distance * 2) begin
      next_generate = generate_bits;
      next_propagate = propagate_bits;
      for (int i = distance; i < 11; i++) begin
        next_generate[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i - distance]);
        next_propagate[i] = propagate_bits[i] & propagate_bits[i - distance];
      end
      generate_bits = next_generate;
      propagate_bits = next_propagate;
    end
    return {generate_bits[10], (a ^ b) ^ generate_bits[9:0]};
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

    // frame bits left after the pointer, negative past the valid bits
    always_ff @(posedge clk) begin
      if (rst) begin
        remaining[j] <= '0;
      end else if (start) begin
        remaining[j] <= {1'b0, descriptor[15:0]};
      end else if (s1_slot == SLOT_W'(j)) begin
        remaining[j] <= remaining_next;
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
      .page_data_valid  (page_data_valid[j]),
      .page_data        (page_data[j*DATA_W +: DATA_W]),
      .frame_data_valid (frame_data_valid[j]),
      .frame_data       (frame_data[j*DATA_W +: DATA_W]),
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

  // bits taken by each of the word's eight entries, ahead of the entry select
  for (genvar i = 0; i < 8; i++) begin : g_entry_taken
    assign entry_taken[4*i +: 4] = bits_taken(page_word[slot][16*i + 12 +: 4]);
  end

  always_ff @(posedge clk) begin
    s1_slot <= slot;
    s1_b <= take ? entry[15:12] : 4'd0;
    s1_g <= take ? entry[11:0] : 12'd0;
    s1_taken <= (take && !symbol_sync) ? entry_taken[{tone_entry, 2'd0} +: 4] : 4'd0;
  end

  // stage 2: bit offset in the frame word and frame bits left
  // the upper part of the bits left takes the borrow of the lower part last, which keeps the carry chain short
  assign offset_now = offset[s1_slot];
  assign offset_next = {1'b0, offset_now} + {4'd0, s1_taken};
  assign word_cross = offset_next[7];
  assign remaining_now = remaining[s1_slot];
  assign remaining_low = {1'b0, remaining_now[4:0]} - {2'd0, s1_taken};
  assign remaining_high_less = remaining_now[16:5] - 12'd1;
  assign remaining_next = {remaining_low[5] ? remaining_high_less : remaining_now[16:5], remaining_low[4:0]};
  assign available = remaining_now[16] ? 4'd0 : ((remaining_now[15:4] != 12'd0) ? 4'd15 : remaining_now[3:0]);

  always_ff @(posedge clk) begin
    for (int j = 0; j < PHASES; j++) begin
      if (rst || start) begin
        offset[j] <= '0;
      end else if (s1_slot == SLOT_W'(j)) begin
        offset[j] <= offset_next[6:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    s2_slot <= s1_slot;
    s2_b <= s1_b;
    s2_g <= s1_g;
    s2_byte <= 16'd1 << offset_now[6:3];
    s2_bit <= offset_now[2:0];
    s2_cross <= word_cross;
    s2_available <= available;
    s2_taken <= s1_taken;
  end

  // stage 3: bits from the window, zeros beyond the frame's valid bits
  // The byte of the offset comes decoded from stage 2, which keeps the load on each select line small.
  assign window = frame_window[s2_slot];

  always_comb begin
    window_bytes = '0;
    for (int i = 0; i < 16; i++) begin
      window_bytes = window_bytes | (21'(window >> (8 * i)) & {21{s2_byte[i]}});
    end
  end

  assign frame_bits = 14'(window_bytes >> s2_bit);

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

  // the Q bits and both level shifts are set up here, ahead of the level stage
  assign coded_word = (s3_b >= 4'd2) ? {s3_data, state[0]} : {1'b0, s3_data};
  assign coded_bits_i = (s3_b >> 1) + {3'd0, s3_b[0]};
  assign coded_bits_q = s3_b >> 1;

  always_ff @(posedge clk) begin
    s4_slot <= s3_slot;
    s4_g <= s3_g;
    s4_word_i <= coded_word[7:0];
    s4_word_q <= 8'(coded_word >> coded_bits_i);
    s4_shift_i <= 4'd8 - coded_bits_i;
    s4_shift_q <= 4'd8 - coded_bits_q;
    s4_zero_i <= (coded_bits_i == 4'd0);
    s4_zero_q <= (coded_bits_q == 4'd0);
  end

  // stage 5: I and Q levels, or the pilot point on the sync symbol
  always_comb begin
    if (symbol_sync) begin
      if (s4_zero_i) begin
        level_i = 9'sd0;
      end else if (pilot_negative[s4_slot]) begin
        level_i = -9'sd128;
      end else begin
        level_i = 9'sd128;
      end
      level_q = level_i;
    end else begin
      level_i = axis_level(s4_word_i, s4_shift_i, s4_zero_i);
      level_q = axis_level(s4_word_q, s4_shift_q, s4_zero_q);
    end
  end

  always_ff @(posedge clk) begin
    s5_level_i <= level_i;
    s5_level_q <= level_q;
    s5_g <= s4_g;
  end

  // stage 6: levels and gain on their way to the output edge, with no logic, and the gain once for each axis
  always_ff @(posedge clk) begin
    s6_level_i <= s5_level_i;
    s6_level_q <= s5_level_q;
    s6_g_i <= s5_g;
    s6_g_q <= s5_g;
  end

  // stages 7 to 9: level times gain, a 21-bit product of which bits 20 to 5 are the floor division by 32
  // stage 7 keeps the product as two rows, and stages 8 and 9 add the lower and the upper part
  assign rows_i = product_rows(s6_level_i, s6_g_i);
  assign rows_q = product_rows(s6_level_q, s6_g_q);

  always_ff @(posedge clk) begin
    s7_sum_i <= rows_i[20:0];
    s7_carry_i <= rows_i[41:21];
    s7_sum_q <= rows_q[20:0];
    s7_carry_q <= rows_q[41:21];
  end

  assign low_i = {1'b0, s7_sum_i[10:0]} + {1'b0, s7_carry_i[10:0]};
  assign low_q = {1'b0, s7_sum_q[10:0]} + {1'b0, s7_carry_q[10:0]};
  assign high_i = prefix_add(s8_sum_i, s8_carry_i, s8_low_carry_i);
  assign high_q = prefix_add(s8_sum_q, s8_carry_q, s8_low_carry_q);

  always_ff @(posedge clk) begin
    s8_low_i <= low_i[10:5];
    s8_low_carry_i <= low_i[11];
    s8_sum_i <= s7_sum_i[20:11];
    s8_carry_i <= s7_carry_i[20:11];
    s8_low_q <= low_q[10:5];
    s8_low_carry_q <= low_q[11];
    s8_sum_q <= s7_sum_q[20:11];
    s8_carry_q <= s7_carry_q[20:11];
  end

  // stage 9: output register
  always_ff @(posedge clk) begin
    lane_data[15:0] <= {high_i[9:0], s8_low_i};
    lane_data[31:16] <= {high_q[9:0], s8_low_q};
  end

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  // a line with a page always has its current page word when its tone is taken
  page_word_ready: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !take || (page_ready[slot]));

endmodule

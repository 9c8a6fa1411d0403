module pms_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import pms_tb_pkg::*;

  localparam int LINES = 16;
  localparam int TONES = 4096;
  localparam int CHAINS = pms_pkg::SCAN_CHAINS;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               bearer_valid = 1'b0;
  wire                bearer_ready;
  logic [3:0]         bearer_line = '0;
  logic [63:0]        bearer_data = '0;
  logic               cmd_valid = 1'b0;
  wire                cmd_ready;
  logic               cmd_last = 1'b0;
  logic [63:0]        cmd_data = '0;
  wire                pre_valid;
  wire                pre_sync;
  wire [11:0]         pre_tone;
  wire [511:0]        pre_data;
  logic               sym_strobe = 1'b0;
  logic               pclk = 1'b0;
  logic               presetn = 1'b0;
  logic               apb_psel = 1'b0;
  logic               apb_penable = 1'b0;
  logic               apb_pwrite = 1'b0;
  logic [11:0]        apb_paddr = '0;
  logic [31:0]        apb_pwdata = '0;
  wire  [31:0]        apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;
  wire                apb_irq;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  // the design's pins follow the bench's inputs one time step later, so that no input changes in the time
  // step of a clock edge, and a value set at an edge is taken at the next one in any simulator and behind
  // a netlist's clock tree. The delay stays at one step because processes resumed by pclk also set clk
  // inputs, some of them 57 ps ahead of a clk edge. The monitors read the pins, as the design does.
  localparam realtime DRIVE_DELAY = 1ps;

  wire                pin_rst_n;
  wire                pin_bearer_valid;
  wire  [3:0]         pin_bearer_line;
  wire  [63:0]        pin_bearer_data;
  wire                pin_cmd_valid;
  wire                pin_cmd_last;
  wire  [63:0]        pin_cmd_data;
  wire                pin_sym_strobe;
  wire                pin_presetn;
  wire                pin_apb_psel;
  wire                pin_apb_penable;
  wire                pin_apb_pwrite;
  wire  [11:0]        pin_apb_paddr;
  wire  [31:0]        pin_apb_pwdata;

  assign #(DRIVE_DELAY) pin_rst_n        = rst_n;
  assign #(DRIVE_DELAY) pin_bearer_valid = bearer_valid;
  assign #(DRIVE_DELAY) pin_bearer_line  = bearer_line;
  assign #(DRIVE_DELAY) pin_bearer_data  = bearer_data;
  assign #(DRIVE_DELAY) pin_cmd_valid    = cmd_valid;
  assign #(DRIVE_DELAY) pin_cmd_last     = cmd_last;
  assign #(DRIVE_DELAY) pin_cmd_data     = cmd_data;
  assign #(DRIVE_DELAY) pin_sym_strobe   = sym_strobe;
  assign #(DRIVE_DELAY) pin_presetn      = presetn;
  assign #(DRIVE_DELAY) pin_apb_psel     = apb_psel;
  assign #(DRIVE_DELAY) pin_apb_penable  = apb_penable;
  assign #(DRIVE_DELAY) pin_apb_pwrite   = apb_pwrite;
  assign #(DRIVE_DELAY) pin_apb_paddr    = apb_paddr;
  assign #(DRIVE_DELAY) pin_apb_pwdata   = apb_pwdata;

  pms_top dut (
    .clk          (clk),
    .rst_n        (pin_rst_n),
    .bearer_valid (pin_bearer_valid),
    .bearer_ready (bearer_ready),
    .bearer_line  (pin_bearer_line),
    .bearer_data  (pin_bearer_data),
    .cmd_valid    (pin_cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_last     (pin_cmd_last),
    .cmd_data     (pin_cmd_data),
    .pre_valid    (pre_valid),
    .pre_sync     (pre_sync),
    .pre_tone     (pre_tone),
    .pre_data     (pre_data),
    .sym_strobe   (pin_sym_strobe),
    .pclk         (pclk),
    .presetn      (pin_presetn),
    .apb_psel     (pin_apb_psel),
    .apb_penable  (pin_apb_penable),
    .apb_pwrite   (pin_apb_pwrite),
    .apb_paddr    (pin_apb_paddr),
    .apb_pwdata   (pin_apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string       test_name = "workload";
  int unsigned seed = 1;
  real         period_ns = 0.7076;
  longint      watchdog_cycles = 2_000_000;

  longint      cyc = 0;
  int          errors = 0;
  int          both_count = 0;
  int          mid_stalls = 0;
  int          lanes = pms_pkg::LANES;
  int          phases = 4 / pms_pkg::LANES;

  function automatic void fail(string what);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, what);
    if (errors >= 40)
      finish_run();
  endfunction

  function automatic void finish_run();
    if (both_count > 3 || mid_stalls > 3)
      $display("info: cmd_ready high with both staging memories in use %0d times, and low in the middle of a command %0d times",
               both_count, mid_stalls);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d check(s) failed in run %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endfunction

  // clocks; the cycle count and the monitors move on in the time step of each rising edge of clk but
  // ahead of it, so they see the outputs that the design holds up to that edge, and every process resumed
  // by the edge sees their state after it
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      if (!clk) begin
        cyc = cyc + 1;
        if (cyc > watchdog_cycles) begin
          fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_cycles));
          finish_run();
        end
        watch_ports();
        watch_cmd_ready();
        watch_staging();
      end
      clk = ~clk;
    end
  end

  initial begin
    #(1.0 + real'(seed % 97) * 0.0731);
    forever #5.0 pclk = ~pclk;
  end

  task automatic wait_cycles(longint n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_until(longint target);
    while (cyc < target)
      @(posedge clk);
  endtask

  function automatic int rand_range(int low, int high);
    return $urandom_range(high, low);
  endfunction

  // symbol monitor state

  // reset tracking in clk cycles
  bit          in_reset = 1'b1;
  longint      rst_fall = 0;
  longint      rst_rise = 0;
  bit          judge = 1'b0;
  bit          first_strobe = 1'b1;
  longint      last_accept = 0;
  int          strobe_count = 0;
  int          sym_index = SYNC_INDEX;
  int          superframe = 0;
  int          last_tone_reg = 4095;
  longint      strobe_at [0:SYNC_INDEX];

  // frame being filled
  int          fill_frame = 0;
  int          fill_id = 0;
  int          fill_sent [LINES];
  int          fill_plan [LINES];
  int          frame_seq = 0;
  longint      last_beat = 0;
  int          beats_total [LINES];

  // scoreboard modes
  localparam int SB_TIMING = 0;
  localparam int SB_CASE   = 1;
  localparam int SB_MODEL  = 2;
  int          sb_mode = SB_TIMING;

  // symbol in delivery and the one waiting behind it
  bit          sy_on = 1'b0;
  bit          sy_done = 1'b1;
  bit          sy_cut_seen = 1'b0;
  longint      sy_t;
  longint      sy_cut;
  int          sy_lt;
  int          sy_next;
  int          sy_index;
  int          sy_sf;
  int          sy_no;
  longint      sy_first;
  longint      sy_last;
  int          sy_frame_id;
  int          sy_sent [LINES];

  bit          pn_on = 1'b0;
  longint      pn_t;
  int          pn_lt;
  int          pn_index;
  int          pn_sf;
  int          pn_no;
  int          pn_frame_id;
  int          pn_sent [LINES];

  bit          link_watch = 1'b0;
  int          link_low = 0;
  longint      link_first_low = -1;
  longint      cut_strobe = -1;
  int          cut_index;
  int          cut_tones;
  bit          zero_vectors = 1'b0;
  longint      full_symbol_cycles = 0;
  int          vectors_seen = 0;
  int          symbols_complete = 0;
  int          symbols_cut = 0;

  // case scoreboard
  logic [31:0] case_params [0:127];
  logic [31:0] case_schedule [0:65535];
  logic [63:0] case_commands [0:4095];
  logic [31:0] case_table [0:2047];
  logic [31:0] case_line_bits [0:32767];
  logic [31:0] case_crc [0:32767];
  logic [511:0] case_vectors [0:8191];
  int          case_vector_base = 0;
  logic [31:0] sy_crc [LINES];
  logic [31:0] crc_table [256];
  bit          sy_check_crc;
  bit          sy_check_vec;
  int          crc_checked = 0;

  // bench model: pages with b of 0 or 1 only, so each used tone maps one frame bit to +-4g
  bit          m_has [LINES];
  int          m_len [LINES];
  bit          m_phys [LINES];
  bit          m_b [LINES][TONES];
  logic [11:0] m_g [LINES][TONES];
  bit          h_b [LINES][TONES];
  logic [11:0] h_g [LINES][TONES];
  int          hd_id [LINES];
  int          hd_state [LINES];
  int          hd_sf [LINES];
  longint      hd_since [LINES];
  int          line_queue [LINES][$];
  int          m_drop [LINES];
  int          m_under [LINES];
  int          m_commits = 0;
  logic [15:0] pilot_reg [LINES];
  logic [15:0] pilot_settle [LINES];
  int          inject [LINES];
  bit          sy_cand [LINES][2];
  bit          sy_bad [LINES][2];
  int          sy_ptr [LINES][2];
  logic [63:0] sy_beats [LINES][0:7];
  int          sy_q [LINES];
  bit          sy_flag_seen [LINES];
  int          commit_seen_sf [LINES];
  int          commit_seen_index [LINES];

  localparam int HD_NONE = 0;
  localparam int HD_ARMABLE = 1;
  localparam int HD_FLAGGED = 2;
  localparam int HD_UNKNOWN = 3;
  localparam int HD_UNFLAGGED = 4;

  // command table of the bench model
  localparam int CMDS = 256;
  int          cmd_total = 0;
  int          c_op [CMDS];
  int          c_line [CMDS];
  int          c_commit [CMDS];
  int          c_len [CMDS];
  int          c_code [CMDS];
  longint      c_sent [CMDS];
  int          c_np [CMDS];
  int          c_pf [CMDS][0:15];
  int          c_pl [CMDS][0:15];
  int          c_pb [CMDS][0:15];
  int          c_pg [CMDS][0:15];
  int          c_done_sf [CMDS];
  int          c_flag_sf [CMDS];

  function automatic bit line_has_pending(int line);
    return hd_id[line] >= 0 || line_queue[line].size() > 0;
  endfunction

  function automatic void model_reset();
    for (int l = 0; l < LINES; l++) begin
      m_has[l] = 0;
      m_len[l] = 0;
      m_phys[l] = 0;
      hd_id[l] = -1;
      hd_state[l] = HD_NONE;
      line_queue[l].delete();
      hold_beat[l] = 0;
      m_drop[l] = 0;
      m_under[l] = 0;
      pilot_reg[l] = '0;
      pilot_settle[l] = '0;
      inject[l] = 0;
      fill_sent[l] = 0;
      fill_plan[l] = 0;
      beats_total[l] = 0;
      commit_seen_sf[l] = -1;
      for (int t = 0; t < TONES; t++) begin
        m_b[l][t] = 0;
        m_g[l][t] = '0;
      end
    end
    sym_index = SYNC_INDEX;
    superframe = 0;
    last_tone_reg = 4095;
    fill_frame = 0;
    fill_id++;
    first_strobe = 1;
    sy_on = 0;
    sy_done = 1;
    pn_on = 0;
  endfunction

  function automatic int beats_for(int bits);
    return (bits + 63) / 64;
  endfunction

  // head command's page from the active page and its patches
  function automatic void make_head(int line, int id, longint since);
    hd_id[line] = id;
    hd_state[line] = HD_ARMABLE;
    hd_since[line] = since;
    for (int t = 0; t < TONES; t++) begin
      h_b[line][t] = m_b[line][t];
      h_g[line][t] = m_g[line][t];
    end
    for (int p = 0; p < c_np[id]; p++)
      for (int t = c_pf[id][p]; t <= c_pl[id][p]; t++) begin
        h_b[line][t] = c_pb[id][p][0];
        h_g[line][t] = 12'(c_pg[id][p]);
      end
  endfunction

  function automatic void model_commit(int line, int sf, int index);
    int id = hd_id[line];
    for (int t = 0; t < TONES; t++) begin
      m_b[line][t] = h_b[line][t];
      m_g[line][t] = h_g[line][t];
    end
    m_len[line] = c_len[id];
    m_has[line] = 1;
    m_phys[line] = ~m_phys[line];
    m_commits++;
    c_done_sf[id] = sf;
    commit_seen_sf[line] = sf;
    commit_seen_index[line] = index;
    hd_id[line] = -1;
    hd_state[line] = HD_NONE;
    if (line_queue[line].size() > 0)
      make_head(line, line_queue[line].pop_front(), cyc);
  endfunction

  // frame that starts filling: beats planned for each line
  function automatic void plan_frame(int frame);
    for (int l = 0; l < LINES; l++) begin
      int bits = m_len[l];
      if (hd_id[l] >= 0) begin
        int c = c_commit[hd_id[l]];
        if (frame == c - 1 || frame == c % 256)
          bits = (c_len[hd_id[l]] > bits) ? c_len[hd_id[l]] : bits;
      end
      fill_plan[l] = beats_for(bits) + inject[l];
      if (fill_plan[l] < 0)
        fill_plan[l] = 0;
      if (fill_plan[l] > 8)
        fill_plan[l] = 8;
    end
  endfunction

  // strobe accepted by the rule of the interface
  function automatic void strobe_accepted(longint c);
    int next;
    if (sy_on && !sy_done)
      sy_cut = c;
    next = (sym_index == SYNC_INDEX) ? 0 : sym_index + 1;
    if (next == 0)
      superframe = (superframe + 1) % 65536;
    strobe_at[next] = c;
    strobe_count++;
    staged_strobe(c, next);
    if (next == 254 || next == 255)
      for (int l = 0; l < LINES; l++)
        if (next == 254)
          pilot_settle[l] = pilot_reg[l];
        else if (pilot_settle[l] !== pilot_reg[l])
          $display("note: PILOT_SEQ[%0d] changed while frame 255 settled", l);
    pn_on = 1;
    pn_t = c;
    pn_lt = last_tone_reg;
    pn_index = next;
    pn_sf = superframe;
    pn_no = strobe_count;
    pn_frame_id = fill_id;
    for (int l = 0; l < LINES; l++)
      pn_sent[l] = fill_sent[l];
    if (next != SYNC_INDEX) begin
      if (fill_frame != next)
        $display("note: bench frame count %0d at symbol %0d", fill_frame, next);
      fill_frame = (next + 1) % 256;
      fill_id++;
      for (int l = 0; l < LINES; l++)
        fill_sent[l] = 0;
      if (sb_mode == SB_MODEL)
        plan_frame(fill_frame);
      frame_seq++;
    end
    sym_index = next;
    last_accept = c;
    first_strobe = 0;
  endfunction

  // data symbol: frame bit j of line l
  function automatic bit frame_bit(int l, int j, int valid);
    if (j >= valid)
      return 0;
    return sy_beats[l][j / 64][j % 64];
  endfunction

  function automatic void activate_symbol();
    sy_on = 1;
    sy_done = 0;
    sy_cut_seen = 0;
    sy_t = pn_t;
    sy_cut = -1;
    sy_lt = pn_lt;
    sy_next = 0;
    sy_index = pn_index;
    sy_sf = pn_sf;
    sy_no = pn_no;
    sy_frame_id = pn_frame_id;
    for (int l = 0; l < LINES; l++)
      sy_sent[l] = pn_sent[l];
    pn_on = 0;
    if (sb_mode == SB_CASE) begin
      logic [31:0] flags = case_schedule[sy_no * 20 + 2];
      sy_check_crc = flags[0];
      sy_check_vec = flags[1];
      if (flags[2] != (sy_index == SYNC_INDEX))
        fail($sformatf("case schedule marks strobe %0d sync=%0d, bench counts symbol %0d", sy_no, flags[2], sy_index));
      for (int l = 0; l < LINES; l++)
        sy_crc[l] = 32'hFFFFFFFF;
    end else if (sb_mode == SB_MODEL) begin
      for (int l = 0; l < LINES; l++) begin
        sy_cand[l][0] = 1;
        sy_cand[l][1] = 0;
        sy_bad[l][0] = 0;
        sy_bad[l][1] = 0;
        sy_ptr[l][0] = 0;
        sy_ptr[l][1] = 0;
        sy_flag_seen[l] = 0;
        if (sy_index == SYNC_INDEX) begin
          sy_q[l] = pilot_settle[l][sy_sf % 16];
          if (hd_id[l] >= 0 && hd_state[l] == HD_ARMABLE && hd_since[l] < strobe_at[255] + CUT_DELAY)
            sy_cand[l][1] = 1;
        end else begin
          for (int k = 0; k < 8; k++)
            sy_beats[l][k] = beat_word(seed, l, sy_frame_id, k);
          if (hd_id[l] >= 0 && hd_sf[l] == (sy_sf + 65535) % 65536 &&
              sy_index == c_commit[hd_id[l]] - 1) begin
            if (hd_state[l] == HD_FLAGGED) begin
              sy_cand[l][0] = 0;
              sy_cand[l][1] = 1;
            end else if (hd_state[l] == HD_UNKNOWN) begin
              sy_cand[l][1] = 1;
            end
          end
        end
      end
    end
  endfunction

  // byte-wise crc, checked against the bit-serial one at start
  function automatic void crc_setup();
    for (int b = 0; b < 256; b++) begin
      logic [31:0] value = 32'(b);
      for (int i = 0; i < 8; i++)
        value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
      crc_table[b] = value;
    end
  endfunction

  function automatic logic [31:0] crc32_fast(logic [31:0] crc, logic [31:0] word);
    for (int i = 0; i < 4; i++)
      crc = (crc >> 8) ^ crc_table[crc[7:0] ^ word[8*i +: 8]];
    return crc;
  endfunction

  // expected word of line l, candidate k, tone t
  function automatic logic [31:0] model_word(int l, int k, int t);
    bit b;
    int g;
    int valid;
    if (sy_index == SYNC_INDEX) begin
      b = m_b[l][t];
      g = m_g[l][t];
      if (!m_has[l] || !b)
        return '0;
      return ((sy_q[l] ^ k) != 0) ? iq_word(-4 * g, -4 * g) : iq_word(4 * g, 4 * g);
    end
    b = (k == 0) ? m_b[l][t] : h_b[l][t];
    g = (k == 0) ? m_g[l][t] : h_g[l][t];
    if ((k == 0 && !m_has[l]) || !b)
      return '0;
    valid = (k == 0) ? m_len[l] : c_len[hd_id[l]];
    if (valid > 64 * sy_sent[l])
      valid = 64 * sy_sent[l];
    return frame_bit(l, sy_ptr[l][k], valid) ? iq_word(4 * g, 0) : iq_word(-4 * g, 0);
  endfunction

  function automatic void check_vector(longint c);
    if (pre_tone !== 12'(sy_next))
      fail($sformatf("pre_tone %0d, expected %0d (symbol %0d)", pre_tone, sy_next, sy_index));
    if (pre_sync !== (sy_index == SYNC_INDEX))
      fail($sformatf("pre_sync %b on symbol %0d tone %0d", pre_sync, sy_index, sy_next));
    if (zero_vectors && pre_data !== '0)
      fail($sformatf("symbol %0d tone %0d: pre_data not 0 with no line holding a page", sy_index, sy_next));
    if (sb_mode == SB_CASE) begin
      for (int l = 0; l < LINES; l++)
        sy_crc[l] = crc32_fast(sy_crc[l], pre_data[32*l +: 32]);
      if (sy_check_vec) begin
        logic [511:0] expect_vector = case_vectors[case_vector_base + sy_next];
        if (pre_data !== expect_vector)
          for (int l = 0; l < LINES; l++)
            if (pre_data[32*l +: 32] !== expect_vector[32*l +: 32])
              fail($sformatf("strobe %0d tone %0d line %0d: pre_data %h, model %h",
                             sy_no, sy_next, l, pre_data[32*l +: 32], expect_vector[32*l +: 32]));
      end
    end else if (sb_mode == SB_MODEL) begin
      for (int l = 0; l < LINES; l++) begin
        bit any = 0;
        for (int k = 0; k < 2; k++)
          if (sy_cand[l][k] && !sy_bad[l][k]) begin
            logic [31:0] expect_word = model_word(l, k, sy_next);
            if (pre_data[32*l +: 32] !== expect_word)
              sy_bad[l][k] = 1;
            else
              any = 1;
            if (sy_index != SYNC_INDEX && ((k == 0) ? m_b[l][sy_next] : h_b[l][sy_next]))
              sy_ptr[l][k]++;
          end
        if (!any) begin
          bit reported = 0;
          for (int k = 0; k < 2; k++)
            if (sy_cand[l][k] && !reported && sy_bad[l][k] && !sy_flag_seen[l]) begin
              fail($sformatf("symbol %0d (superframe %0d) tone %0d line %0d: pre_data %h, no candidate matches (old page %0d, new page %0d)",
                             sy_index, sy_sf, sy_next, l, pre_data[32*l +: 32], sy_cand[l][0], sy_cand[l][1]));
              reported = 1;
              sy_flag_seen[l] = 1;
            end
        end
      end
    end
  endfunction

  // symbol ends: delivered whole or cut by the next strobe
  function automatic void close_symbol(bit whole);
    sy_done = 1;
    if (whole) begin
      symbols_complete++;
      if (sy_lt == 4095 && full_symbol_cycles == 0)
        full_symbol_cycles = sy_last - sy_first + 1;
    end else begin
      symbols_cut++;
    end
    if (sb_mode == SB_CASE) begin
      if (sy_check_crc) begin
        if (!whole)
          fail($sformatf("strobe %0d: checked symbol cut after %0d tones", sy_no, sy_next));
        for (int l = 0; l < LINES; l++) begin
          logic [31:0] expect_crc = case_crc[(sy_no - 1) * 16 + l];
          if ((sy_crc[l] ^ 32'hFFFFFFFF) !== expect_crc)
            fail($sformatf("strobe %0d symbol %0d line %0d: crc %h, model %h",
                           sy_no, sy_index, l, sy_crc[l] ^ 32'hFFFFFFFF, expect_crc));
        end
        crc_checked++;
      end
      if (sy_check_vec)
        case_vector_base += case_params[0] + 1;
    end else if (sb_mode == SB_MODEL) begin
      for (int l = 0; l < LINES; l++)
        resolve_line(l);
    end
  endfunction

  function automatic void resolve_line(int l);
    bit old_ok = sy_cand[l][0] && !sy_bad[l][0];
    bit new_ok = sy_cand[l][1] && !sy_bad[l][1];
    if (!old_ok && !new_ok)
      return;
    if (sy_index == SYNC_INDEX) begin
      if (hd_id[l] < 0 || hd_state[l] != HD_ARMABLE)
        return;
      if (!m_has[l]) begin
        hd_state[l] = HD_UNKNOWN;
        hd_sf[l] = sy_sf;
      end else if (old_ok && new_ok) begin
        fail($sformatf("line %0d: sync symbol of superframe %0d does not tell the flag", l, sy_sf));
      end else begin
        hd_state[l] = new_ok ? HD_FLAGGED : HD_ARMABLE;
        hd_sf[l] = sy_sf;
        if (new_ok) begin
          c_flag_sf[hd_id[l]] = sy_sf;
          $display("info: line %0d flagged in superframe %0d (command %0d sent at cycle %0d, symbol 255 strobe at %0d)",
                   l, sy_sf, hd_id[l], c_sent[hd_id[l]], strobe_at[255]);
        end
      end
      return;
    end
    // data symbol
    if (old_ok && new_ok) begin
      fail($sformatf("line %0d symbol %0d: old and new page give the same output", l, sy_index));
      return;
    end
    begin
      bit used_new = new_ok;
      int used_len = used_new ? c_len[hd_id[l]] : m_len[l];
      int need = beats_for(used_len);
      if (sy_sent[l] > need)
        m_drop[l] = (m_drop[l] + sy_sent[l] - need > 65535) ? 65535 : m_drop[l] + sy_sent[l] - need;
      if (used_len > 64 * sy_sent[l] && m_under[l] < 65535)
        m_under[l]++;
      if (used_new)
        model_commit(l, sy_sf, sy_index);
      else if (hd_id[l] >= 0 && hd_sf[l] == (sy_sf + 65535) % 65536 && sy_index == c_commit[hd_id[l]] - 1 &&
               hd_state[l] == HD_UNKNOWN)
        hd_state[l] = HD_ARMABLE;
    end
  endfunction

  // per-cycle monitor of the precoder port, strobes and beats
  longint c;
  longint sched;

  longint strobe_rise = 0;
  bit     strobe_high = 1'b0;

  function automatic void watch_ports();
    c = cyc;
    if (pin_sym_strobe === 1'b1 && !strobe_high)
      strobe_rise = c;
    strobe_high = (pin_sym_strobe === 1'b1);
    if (!pin_rst_n) begin
      if (!in_reset)
        rst_fall = c;
      in_reset = 1;
    end else if (in_reset) begin
      in_reset = 0;
      rst_rise = c;
    end

    if (judge) begin
      // strobes by the 128-cycle rule
      if (pin_sym_strobe && (first_strobe || c - last_accept >= STROBE_GAP))
        strobe_accepted(c);

      if (link_watch && bearer_ready !== 1'b1) begin
        if (link_low == 0)
          link_first_low = c;
        link_low++;
      end

      // beats fill the frame
      if (pin_bearer_valid && bearer_ready) begin
        fill_sent[pin_bearer_line]++;
        beats_total[pin_bearer_line]++;
        last_beat = c;
      end

      // the old symbol is cut 64 cycles after a new strobe
      if (sy_on && !sy_done && sy_cut >= 0 && c >= sy_cut + CUT_DELAY) begin
        cut_strobe = sy_cut;
        cut_index = sy_index;
        cut_tones = sy_next;
        close_symbol(0);
      end
      if (pn_on && (!sy_on || sy_done))
        activate_symbol();

      if (sy_on && !sy_done) begin
        sched = sy_t + FIRST_VECTOR - 1 + longint'(sy_next + 1) * phases;
        if (pre_valid === 1'b1) begin
          if (c != sched && sy_next == 0 && sy_t == cut_strobe) begin
            fail($sformatf("pre_valid at cycle %0d (pre_tone %0d), %0d cycles after the strobe at %0d that cut symbol %0d after %0d tones: pre_valid must stay low from t' + 64 until the new symbol's first vector at %0d",
                           c, pre_tone, c - cut_strobe, cut_strobe, cut_index, cut_tones, sched));
          end else if (c != sched) begin
            fail($sformatf("pre_valid at cycle %0d, tone %0d of symbol %0d is due at %0d (strobe at %0d)",
                           c, sy_next, sy_index, sched, sy_t));
          end else begin
            if (sy_next == 0)
              sy_first = c;
            sy_last = c;
            check_vector(c);
            vectors_seen++;
            sy_next++;
            if (sy_next > sy_lt)
              close_symbol(1);
          end
        end else if (c == sched) begin
          if (sy_cut >= 0 && c > sy_cut && c < sy_cut + CUT_DELAY) begin
            fail($sformatf("no vector for tone %0d of symbol %0d at cycle %0d, %0d cycles after the strobe that cuts it: the tones due before t' + 64 must be delivered",
                           sy_next, sy_index, c, c - sy_cut));
            close_symbol(0);
          end else if (sy_cut >= 0 && c > sy_cut)
            close_symbol(0);
          else
            fail($sformatf("no vector for tone %0d of symbol %0d at cycle %0d (strobe at %0d, pre_valid %b)",
                           sy_next, sy_index, c, sy_t, pre_valid));
        end
      end else if (pre_valid !== 1'b0) begin
        fail($sformatf("pre_valid %b with no tone due", pre_valid));
      end
    end
  endfunction

  // staging memories as the link's commands take them. A bitswap or SRA that is armed has written its page
  // of 512 words through the engine's one 128-bit crossbar port, so its build ends at least 512 cycles after
  // it can start. A reject found at the build may come at once, so such a command counts only while it waits.
  localparam int     BUILD_MIN = 512;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
  localparam int     MID_STALL = 16;

  typedef struct {
    int     line;
    int     count;
    int     expect_code;
    longint header;
    longint last;
    longint start;
    longint finish;
    longint done;
    bit     sync_seen;
  } staged_t;

  typedef struct {
    logic [63:0] header;
    int          expect_code;
  } expected_t;

  staged_t     staged [$];
  expected_t   link_expect [$];
  longint      both_until = 0;
  int          both_lines [2];
  bit          both_reported = 1'b0;
  bit          link_in_cmd = 1'b0;
  bit          link_takes = 1'b0;
  logic [63:0] link_header;
  longint      link_header_at = 0;
  int          link_patches = 0;
  int          link_beats = 0;
  int          link_stall = 0;

  // earliest start and end of each build: arrival order, and a command waits for its line's last one
  function automatic void staged_update();
    longint previous = 0;
    longint first = 0;
    longint second = 0;
    while (staged.size() > 0 && staged[0].finish <= cyc && staged[0].done <= cyc)
      void'(staged.pop_front());
    foreach (staged[i]) begin
      longint start = (staged[i].header > previous) ? staged[i].header : previous;
      for (int j = i - 1; j >= 0; j--)
        if (staged[j].line == staged[i].line) begin
          if (staged[j].done > start)
            start = staged[j].done;
          break;
        end
      staged[i].start = start;
      if (start == NEVER)
        staged[i].finish = NEVER;
      else if (staged[i].expect_code == 0)
        staged[i].finish = start + BUILD_MIN;
      else
        staged[i].finish = (start > staged[i].last) ? start : staged[i].last;
      if (staged[i].expect_code != 0)
        staged[i].done = staged[i].finish;
      previous = start;
      if (staged[i].finish > first) begin
        second = first;
        both_lines[1] = both_lines[0];
        first = staged[i].finish;
        both_lines[0] = staged[i].line;
      end else if (staged[i].finish > second) begin
        second = staged[i].finish;
        both_lines[1] = staged[i].line;
      end
    end
    both_until = second;
  endfunction

  // an armed command completes at the strobe of data symbol c - 1 after a sync symbol that follows its arm
  function automatic void staged_strobe(longint at, int next);
    bit changed = 0;
    foreach (staged[i])
      if (staged[i].expect_code == 0 && staged[i].done == NEVER && staged[i].finish < at) begin
        if (next == SYNC_INDEX) begin
          staged[i].sync_seen = 1;
        end else if (staged[i].sync_seen && next == staged[i].count - 1) begin
          staged[i].done = at;
          changed = 1;
        end
      end
    if (changed)
      staged_update();
  endfunction

  function automatic void staged_push(longint at);
    int found = -1;
    int code = -1;
    foreach (link_expect[i])
      if (found < 0 && link_expect[i].header === link_header)
        found = i;
    if (found >= 0) begin
      code = link_expect[found].expect_code;
      for (int i = 0; i <= found; i++)
        void'(link_expect.pop_front());
    end
    staged.push_back('{line: int'(link_header[59:56]), count: int'(link_header[55:47]), expect_code: code,
                       header: link_header_at, last: at, start: 0, finish: 0, done: NEVER, sync_seen: 0});
    staged_update();
  endfunction

  // cmd_ready against the staging memories in use, and no wait for one in the middle of a command
  function automatic void watch_staging();
    if (pin_rst_n !== 1'b1) begin
      staged.delete();
      both_until = 0;
      link_in_cmd = 0;
      link_stall = 0;
      return;
    end
    if (cmd_ready === 1'b1 && cyc < both_until && !both_reported) begin
      both_count++;
      if (both_count <= 3)
        fail($sformatf("cmd_ready high with both staging memories in use (lines %0d and %0d, in use until %s): cmd_ready must be low while both are in use",
                       both_lines[0], both_lines[1], (both_until == NEVER) ? "a commit" : $sformatf("cycle %0d at least", both_until)));
      both_reported = 1;
    end
    if (cyc >= both_until)
      both_reported = 0;

    if (pin_cmd_valid === 1'b1 && cmd_ready === 1'b1) begin
      link_stall = 0;
      if (!link_in_cmd) begin
        int opcode = pin_cmd_data[63:60];
        int count = pin_cmd_data[55:47];
        link_header = pin_cmd_data;
        link_header_at = cyc;
        link_patches = pin_cmd_data[46:38];
        link_beats = 0;
        link_takes = (opcode == OP_BITSWAP || opcode == OP_SRA) && count >= 1 && count <= 256 && link_patches <= 256;
        link_in_cmd = (pin_cmd_last !== 1'b1);
        if (!link_in_cmd && link_takes && link_patches == 0)
          staged_push(cyc);
      end else begin
        link_beats++;
        if (pin_cmd_last === 1'b1) begin
          link_in_cmd = 0;
          if (link_takes && link_beats == link_patches)
            staged_push(cyc);
        end
      end
    end else if (link_in_cmd && link_takes && link_beats < link_patches && pin_cmd_valid === 1'b1) begin
      link_stall++;
      if (link_stall == MID_STALL) begin
        string name = "SRA";
        if (link_header[63:60] == OP_BITSWAP)
          name = "bitswap";
        mid_stalls++;
        if (mid_stalls <= 3)
          fail($sformatf("cmd_ready low for %0d cycles after %0d of %0d patch beats of a %s for line %0d whose header was taken in cycle %0d: a command whose header is taken must not wait for a staging memory",
                         MID_STALL, link_beats, link_patches, name, link_header[59:56], link_header_at));
      end
    end
  endfunction

  // drivers

  task automatic strobe_pulse(int length = 1);
    @(posedge clk);
    sym_strobe <= 1'b1;
    repeat (length) @(posedge clk);
    sym_strobe <= 1'b0;
  endtask

  // one strobe that the rule accepts; returns its cycle
  task automatic strobe_now(output longint at, input int length = 1);
    int count_before = strobe_count;
    strobe_pulse(length);
    @(posedge clk);
    if (strobe_count != count_before + 1)
      fail("bench: strobe was not counted as accepted");
    at = last_accept;
  endtask

  task automatic send_beat(int line, logic [63:0] data);
    bearer_valid <= 1'b1;
    bearer_line <= 4'(line);
    bearer_data <= data;
    @(posedge clk);
    while (bearer_ready !== 1'b1)
      @(posedge clk);
    bearer_valid <= 1'b0;
  endtask

  // one command of several beats; each beat's cmd_last is given
  longint header_at = 0;

  task automatic send_command(logic [63:0] beats[$], bit lasts[$], output longint at, input bit with_strobe = 0,
                              input int expect_code = -1);
    if (beats.size() > 0)
      link_expect.push_back('{beats[0], expect_code});
    for (int i = 0; i < beats.size(); i++) begin
      longint start = cyc;
      cmd_valid <= 1'b1;
      cmd_data <= beats[i];
      cmd_last <= lasts[i];
      if (with_strobe && i == 0)
        sym_strobe <= 1'b1;
      @(posedge clk);
      if (with_strobe && i == 0) begin
        sym_strobe <= 1'b0;
        if (cmd_ready !== 1'b1)
          fail("header offered with a strobe was not taken in the strobe's cycle");
      end
      while (cmd_ready !== 1'b1) begin
        @(posedge clk);
        if (cyc - start > 400_000) begin
          fail("cmd_ready stayed low for 400,000 cycles");
          finish_run();
        end
      end
      if (i == 0)
        header_at = cyc;
    end
    cmd_valid <= 1'b0;
    cmd_last <= 1'b0;
    at = cyc;
  endtask

  // APB transfer; cycles counts pclk edges from the access phase to pready
  bit apb_owned = 1'b0;
  realtime apb_ended = -1.0;

  task automatic apb_transfer(bit write, logic [11:0] address, logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr, output int cycles,
                              input int limit = 8);
    // processes share the bus one transfer at a time; a transfer that follows another at once starts its
    // setup phase at the edge that ended the other
    while (apb_owned)
      @(posedge pclk);
    apb_owned = 1'b1;
    if ($realtime != apb_ended)
      @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    cycles = 0;
    do begin
      @(posedge pclk);
      cycles++;
      if (cycles > 64) begin
        fail($sformatf("APB %s of 0x%03h: no pready after 64 pclk cycles", write ? "write" : "read", address));
        break;
      end
    end while (apb_pready !== 1'b1);
    rdata = apb_prdata;
    slverr = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_owned = 1'b0;
    apb_ended = $realtime;
    if (cycles > limit)
      fail($sformatf("APB %s of 0x%03h took %0d pclk cycles, limit %0d", write ? "write" : "read", address, cycles, limit));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata, input bit expect_err = 0);
    bit slverr;
    int cycles;
    apb_transfer(0, address, '0, rdata, slverr, cycles);
    if (slverr !== expect_err)
      fail($sformatf("APB read of 0x%03h: pslverr %b, expected %b", address, slverr, expect_err));
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata, input bit expect_err = 0);
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    apb_transfer(1, address, wdata, rdata, slverr, cycles);
    if (slverr !== expect_err)
      fail($sformatf("APB write of 0x%08h to 0x%03h: pslverr %b, expected %b", wdata, address, slverr, expect_err));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expect_value, string what, logic [31:0] mask = '1);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if ((rdata & mask) !== (expect_value & mask))
      fail($sformatf("%s (0x%03h) reads 0x%08h, expected 0x%08h", what, address, rdata & mask, expect_value & mask));
  endtask

  task automatic write_last_tone(int value);
    apb_write(REG_LAST_TONE, value);
    last_tone_reg = value;
  endtask

  task automatic write_pilot(int line, logic [15:0] value);
    apb_write(REG_PILOT_SEQ + 12'(4 * line), {16'd0, value});
    pilot_reg[line] = value;
  endtask

  // resets

  task automatic reset_both(int clk_cycles = 100);
    judge = 0;
    rst_n <= 1'b0;
    presetn <= 1'b0;
    wait_cycles(clk_cycles);
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn <= 1'b1;
    @(posedge clk);
    release_clk_reset();
  endtask

  // releases rst_n and checks the ready outputs
  task automatic release_clk_reset();
    longint rise;
    if (bearer_ready !== 1'b0 || cmd_ready !== 1'b0)
      fail($sformatf("ready outputs not low at the end of rst_n (bearer %b, cmd %b)", bearer_ready, cmd_ready));
    rst_n <= 1'b1;
    @(posedge clk);
    rise = cyc;
    while (bearer_ready !== 1'b1 || cmd_ready !== 1'b1) begin
      @(posedge clk);
      if (cyc - rise > 16) begin
        fail($sformatf("ready outputs not high 16 cycles after rst_n rose (bearer %b, cmd %b)", bearer_ready, cmd_ready));
        break;
      end
    end
    model_reset();
    wait_cycles(4);
    judge = 1;
  endtask

  // both resets from the start state at their minimum lengths: rst_n for 64 clk cycles, presetn for 4 pclk cycles
  task automatic reset_minimum();
    judge = 0;
    rst_n <= 1'b0;
    presetn <= 1'b0;
    fork
      begin
        repeat (4) @(posedge pclk);
        @(negedge pclk);
        presetn <= 1'b1;
      end
      wait_cycles(64);
    join
    release_clk_reset();
  endtask

  task automatic clk_reset(int clk_cycles = 64);
    judge = 0;
    rst_n <= 1'b0;
    wait_cycles(clk_cycles);
    release_clk_reset();
  endtask

  task automatic apb_reset(int pclk_cycles = 4);
    @(negedge pclk);
    presetn <= 1'b0;
    repeat (pclk_cycles) @(posedge pclk);
    if (apb_irq !== 1'b0)
      fail($sformatf("apb_irq %b during presetn", apb_irq));
    @(negedge pclk);
    presetn <= 1'b1;
  endtask

  // read commands over the crossbar

  int max_read_latency = 0;

  task automatic wait_event(int bit_index, string what, int limit_pclk = 40000);
    logic [31:0] status;
    for (int i = 0; i < limit_pclk / 10; i++) begin
      apb_read(REG_IRQ_STATUS, status);
      if (status[bit_index] === 1'b1) begin
        apb_write(REG_IRQ_STATUS, 32'(1 << bit_index));
        return;
      end
    end
    fail($sformatf("no %s event", what));
  endtask

  task automatic read_command(int port, int bank, int address, output logic [127:0] word,
                              output int latency, input int line = 0);
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    logic [31:0] value;
    beats.push_back(read_header(line, port, bank, address));
    lasts.push_back(1);
    send_command(beats, lasts, at);
    wait_event(EV_READ_DONE, $sformatf("read_done for port %0d bank %0d", port, bank));
    apb_read(REG_READ_LATENCY, value);
    latency = value[7:0];
    for (int i = 0; i < 4; i++) begin
      apb_read(REG_READ_DATA + 12'(4 * i), value);
      word[32*i +: 32] = value;
    end
  endtask

  // reads with nothing else on the crossbar take exactly 8 cycles
  task automatic quiet_read(int port, int bank, int address, logic [127:0] expect_word, logic [127:0] mask);
    logic [127:0] word;
    int latency;
    read_command(port, bank, address, word, latency);
    if (latency > max_read_latency)
      max_read_latency = latency;
    if (latency != READ_CYCLES)
      fail($sformatf("uncontended read port %0d bank %0d address 0x%04h: READ_LATENCY %0d, expected %0d",
                     port, bank, address, latency, READ_CYCLES));
    if ((word & mask) !== (expect_word & mask))
      fail($sformatf("read port %0d bank %0d address 0x%04h: 0x%032h, expected 0x%032h (mask 0x%032h)",
                     port, bank, address, word, expect_word, mask));
  endtask

  task automatic read_all_ports();
    for (int port = 0; port < 5; port++)
      for (int bank = 0; bank < 4; bank++)
        quiet_read(port, bank, xbar_address(REGION_NONE, rand_range(0, 3), 0, rand_range(0, 511)), '0, '1);
  endtask

  // bring-up common to every run

  task automatic bring_up(bit minimum = 0);
    logic [31:0] value;
    if (minimum)
      reset_minimum();
    else
      reset_both(rand_range(64, 120));
    apb_expect(REG_ID, ID_VALUE, "ID");
    apb_read(REG_CONFIG, value);
    lanes = value[2:0];
    $display("FIGURE lanes %0d", lanes);
    if (value !== 32'(pms_pkg::LANES) || !(lanes == 1 || lanes == 2 || lanes == 4)) begin
      fail($sformatf("CONFIG reads 0x%08h, expected lanes %0d", value, pms_pkg::LANES));
      lanes = pms_pkg::LANES;
    end
    phases = 4 / lanes;
    apb_expect(REG_LAST_TONE, 4095, "LAST_TONE after reset");
    apb_expect(REG_LINE_ACTIVE, 0, "LINE_ACTIVE after reset");
    apb_expect(REG_LINE_PENDING, 0, "LINE_PENDING after reset");
    apb_expect(REG_SYMBOL, 32'h100, "SYMBOL after reset");
    apb_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after reset");
    quiet_read(rand_range(0, 4), rand_range(0, 3), xbar_address(REGION_NONE, 0, 0, 0), '0, '1);
  endtask

  // case player for the reference model's files

  int case_strobes;
  int case_beats_sent [LINES];
  logic [63:0] case_state [LINES];
  int case_next_cmd = 0;

  // every reject event of a case: CMD_STATUS must name the next rejected command in sending order
  int  case_reject_next = 0;
  int  case_rejects_seen = 0;
  bit  case_watch = 1'b0;

  function automatic int case_rejects_total();
    int total = 0;
    for (int i = 0; i < case_params[2]; i++)
      if (case_table[4 * i + 2][7:4] != 0)
        total++;
    return total;
  endfunction

  task automatic watch_rejects();
    logic [31:0] value;
    forever begin
      @(posedge pclk);
      if (case_watch && judge && apb_irq === 1'b1) begin
        apb_read(REG_CMD_STATUS, value);
        while (case_reject_next < case_params[2] && case_table[4 * case_reject_next + 2][7:4] == 0)
          case_reject_next++;
        if (case_reject_next >= case_params[2] || case_reject_next > case_next_cmd)
          fail($sformatf("reject event with CMD_STATUS 0x%02h, but no rejected command was sent", value[7:0]));
        else if (value !== {24'd0, case_table[4 * case_reject_next + 2][7:0]})
          fail($sformatf("reject event %0d: CMD_STATUS 0x%02h, expected 0x%02h from command %0d",
                         case_rejects_seen + 1, value[7:0], case_table[4 * case_reject_next + 2][7:0], case_reject_next));
        case_reject_next++;
        case_rejects_seen++;
        apb_write(REG_IRQ_STATUS, 32'(1 << EV_REJECT));
        repeat (6) @(posedge pclk);
      end
    end
  endtask

  task automatic case_send_commands(int count);
    for (int i = 0; i < count; i++) begin
      int first = case_table[4 * case_next_cmd];
      int n = case_table[4 * case_next_cmd + 1];
      logic [63:0] beats[$];
      bit lasts[$];
      longint at;
      for (int b = 0; b < n; b++) begin
        beats.push_back(case_commands[first + b]);
        lasts.push_back(b == n - 1);
      end
      send_command(beats, lasts, at, 0, case_table[4 * case_next_cmd + 2][7:4]);
      case_next_cmd++;
    end
  endtask

  int case_commands_due = 0;

  // commands of the periods so far, sent in order behind the strobes
  task automatic case_command_sender();
    forever begin
      while (case_next_cmd >= case_params[2] || case_next_cmd >= case_commands_due)
        @(posedge clk);
      case_send_commands(1);
    end
  endtask

  task automatic case_send_beats(int period);
    int left [LINES];
    int remaining = 0;
    for (int l = 0; l < LINES; l++) begin
      left[l] = case_schedule[period * 20 + 4 + l];
      remaining += left[l];
    end
    while (remaining > 0)
      for (int l = 0; l < LINES; l++)
        if (left[l] > 0) begin
          case_state[l] = xorshift64(case_state[l]);
          send_beat(l, case_state[l]);
          left[l]--;
          remaining--;
        end
  endtask

  task automatic play_case(string name);
    string dir = {"tests/cases/", name, "/"};
    int fd;
    longint at;
    longint last_cmd;
    logic [63:0] case_seed;
    fd = $fopen({dir, "params.hex"}, "r");
    if (fd == 0) begin
      fail($sformatf("case %s: %sparams.hex not found, the model's checks cannot run", name, dir));
      finish_run();
    end
    $fclose(fd);
    $readmemh({dir, "params.hex"}, case_params);
    $readmemh({dir, "schedule.hex"}, case_schedule);
    $readmemh({dir, "commands.hex"}, case_commands);
    $readmemh({dir, "command_table.hex"}, case_table);
    $readmemh({dir, "line_bits.hex"}, case_line_bits);
    $readmemh({dir, "crc.hex"}, case_crc);
    if (case_params[4] != 0)
      $readmemh({dir, "vectors.hex"}, case_vectors);
    case_strobes = case_params[1];
    case_seed = {case_params[6], case_params[7]};
    for (int l = 0; l < LINES; l++)
      case_state[l] = case_seed + 64'(l);
    $display("info: case %s, LAST_TONE %0d, %0d strobes, %0d commands", name, case_params[0], case_strobes, case_params[2]);

    if (case_params[0] != 4095) begin
      bit refused = (case_params[0] < 64);
      apb_write(REG_LAST_TONE, case_params[0], refused);
      if (refused) begin
        fail($sformatf("case %s needs LAST_TONE %0d, which the register refuses (below 64)", name, case_params[0]));
        finish_run();
      end
      last_tone_reg = case_params[0];
    end
    for (int l = 0; l < LINES; l++)
      write_pilot(l, case_params[8 + l][15:0]);
    apb_write(REG_IRQ_ENABLE, 32'(1 << EV_REJECT));
    case_watch = 1'b1;
    fork
      watch_rejects();
    join_none
    sb_mode = SB_CASE;
    case_commands_due = case_schedule[3];

    // period 0; commands go out in order as cmd_ready allows, while the strobes keep to the gaps
    last_cmd = cyc;
    fork
      case_command_sender();
    join_none
    case_send_beats(0);
    wait_until(last_cmd + case_params[5]);

    for (int k = 1; k <= case_strobes; k++) begin
      longint start;
      int gap;
      int beats = 0;
      int need;
      bool_check_period(k);
      strobe_now(start);
      for (int l = 0; l < LINES; l++)
        beats += case_schedule[k * 20 + 4 + l];
      // shortest legal gap: the strobe rule, the beats with their clearance, and a checked symbol
      // delivered whole before the next strobe cuts it 64 cycles later
      gap = (k < case_strobes) ? case_schedule[(k + 1) * 20] : 2000;
      need = STROBE_GAP;
      if (case_schedule[k * 20 + 2] != 0 && FIRST_VECTOR - CUT_DELAY + (case_params[0] + 1) * phases + 4 > need)
        need = FIRST_VECTOR - CUT_DELAY + (case_params[0] + 1) * phases + 4;
      if (k % 32 == 0 && need < 320)
        need = 320;
      if (beats + 16 + BEAT_CLEAR + 4 > need)
        need = beats + 16 + BEAT_CLEAR + 4;
      if (gap > need)
        gap = need;
      case_commands_due += case_schedule[k * 20 + 3];
      fork
        begin
          wait_until(start + 16);
          case_send_beats(k);
        end
        if (k % 32 == 0)
          case_check_registers(k, start, gap);
      join
      wait_until(start + gap);
      if (cyc > last_beat + 64 && cyc - start > gap + 1 && beats > 0)
        $display("note: strobe %0d gap stretched to %0d for beats", k + 1, cyc - start);
      while (cyc < last_beat + BEAT_CLEAR)
        @(posedge clk);
    end
    wait_cycles(FIRST_VECTOR + (case_params[0] + 1) * phases + 32);
    case_final_checks();
    sb_mode = SB_TIMING;
  endtask

  task automatic bool_check_period(int k);
    if (case_next_cmd > case_params[2])
      fail("case: more commands sent than the table holds");
  endtask

  task automatic case_check_registers(int k, longint start, int gap);
    logic [31:0] value;
    int line = (k / 32) % LINES;
    apb_expect(REG_SYMBOL, case_schedule[k * 20 + 1], $sformatf("SYMBOL after strobe %0d", k));
    wait_until(start + gap / 2);
    apb_expect(REG_LINE_BITS + 12'(4 * line), case_line_bits[k * 16 + line], $sformatf("LINE_BITS[%0d] in period %0d", line, k));
  endtask

  task automatic case_final_checks();
    longint start = cyc;
    while (case_next_cmd < case_params[2] && cyc - start < 20000)
      @(posedge clk);
    start = cyc;
    while (case_rejects_seen < case_rejects_total() && cyc - start < 20000)
      @(posedge clk);
    repeat (8) @(posedge pclk);
    case_watch = 1'b0;
    if (case_rejects_seen != case_rejects_total())
      fail($sformatf("case: %0d reject events seen, the command table holds %0d rejects", case_rejects_seen, case_rejects_total()));
    $display("info: %0d reject events, each checked in CMD_STATUS", case_rejects_seen);
    for (int l = 0; l < LINES; l++) begin
      apb_expect(REG_LINE_BITS + 12'(4 * l), case_params[24 + l], $sformatf("LINE_BITS[%0d] at the end", l));
      apb_expect(REG_DROP_COUNT + 12'(4 * l), case_params[43 + l], $sformatf("DROP_COUNT[%0d] at the end", l));
      apb_expect(REG_UNDERRUN_COUNT + 12'(4 * l), case_params[59 + l], $sformatf("UNDERRUN_COUNT[%0d] at the end", l));
    end
    apb_expect(REG_LINE_ACTIVE, case_params[40], "LINE_ACTIVE at the end");
    apb_expect(REG_LINE_PENDING, case_params[41], "LINE_PENDING at the end");
    apb_expect(REG_CMD_STATUS, case_params[42], "CMD_STATUS at the end");
    apb_expect(REG_SYMBOL, case_params[75], "SYMBOL at the end");
    if (case_next_cmd != case_params[2])
      fail($sformatf("case: %0d of %0d commands sent", case_next_cmd, case_params[2]));
    $display("info: %0d symbols compared by crc, %0d complete, %0d cut", crc_checked, symbols_complete, symbols_cut);
  endtask

  // bench-model traffic: a symbol loop and its beats

  bit     loop_on = 0;
  bit     loop_stop = 0;
  int     loop_gap = STROBE_GAP;
  bit     loop_full = 0;
  int     loop_hold_before = -1;
  bit     loop_spurious = 0;
  bit     beats_busy = 0;
  bit     loop_waiting = 0;
  bit     hold_beat [LINES];

  task automatic symbol_loop();
    int seen = frame_seq;
    loop_on = 1;
    while (!loop_stop) begin
      longint start;
      longint earliest;
      int next = (sym_index == SYNC_INDEX) ? 0 : sym_index + 1;
      int count_before = strobe_count;
      while (loop_hold_before == next && !loop_stop) begin
        loop_waiting = 1;
        @(posedge clk);
      end
      loop_waiting = 0;
      if (loop_stop)
        break;
      if (strobe_count != count_before)
        start = last_accept;
      else
        strobe_now(start, (rand_range(0, 7) == 0) ? rand_range(2, 5) : 1);
      earliest = start + loop_gap;
      if (loop_full)
        earliest = start + FIRST_VECTOR + (last_tone_reg + 1) * phases + 8;
      if (loop_spurious && rand_range(0, 3) == 0) begin
        wait_until(start + rand_range(8, STROBE_GAP - 8));
        strobe_pulse(1);
      end
      if (frame_seq != seen) begin
        seen = frame_seq;
        beats_busy = 1;
        wait_until(start + 20);
        for (int k = 0; k < 8; k++)
          for (int l = 0; l < LINES; l++)
            if (k < fill_plan[l] && !hold_beat[l])
              send_beat(l, beat_word(seed, l, fill_id, k));
        beats_busy = 0;
      end
      wait_until(earliest);
      while (cyc < last_beat + 24)
        @(posedge clk);
    end
    loop_on = 0;
  endtask

  task automatic stop_loop();
    loop_stop = 1;
    while (loop_on)
      @(posedge clk);
    loop_stop = 0;
  endtask

  task automatic wait_symbol(int sf, int index);
    while (superframe < sf || (superframe == sf && sym_index < index && sym_index != SYNC_INDEX) ||
           (superframe == sf && index == SYNC_INDEX && sym_index != SYNC_INDEX))
      @(posedge clk);
  endtask

  // bench-model command: patches on tones of b 0 or 1
  task automatic model_command(int opcode, int line, int commit, int np, int pf[$], int pl[$], int pb[$], int pg[$],
                               int expect_code, output int id, input bit with_strobe = 0);
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    int len;
    bit tb [TONES];
    id = cmd_total++;
    c_op[id] = opcode;
    c_line[id] = line;
    c_commit[id] = commit;
    c_np[id] = np;
    c_code[id] = expect_code;
    c_done_sf[id] = -1;
    c_flag_sf[id] = -1;
    beats.push_back(cmd_header(opcode, line, commit, np));
    lasts.push_back(np == 0);
    for (int p = 0; p < np; p++) begin
      c_pf[id][p] = pf[p];
      c_pl[id][p] = pl[p];
      c_pb[id][p] = pb[p];
      c_pg[id][p] = pg[p];
      beats.push_back(patch_beat(pf[p], pl[p], pb[p], pg[p]));
      lasts.push_back(p == np - 1);
    end
    // new L from the page this command will copy
    for (int t = 0; t < TONES; t++)
      tb[t] = m_b[line][t];
    if (line_queue[line].size() > 0 || hd_id[line] >= 0) begin
      for (int t = 0; t < TONES; t++)
        tb[t] = h_b[line][t];
      for (int i = 0; i < line_queue[line].size(); i++) begin
        int q = line_queue[line][i];
        for (int p = 0; p < c_np[q]; p++)
          for (int t = c_pf[q][p]; t <= c_pl[q][p]; t++)
            tb[t] = c_pb[q][p][0];
      end
    end
    for (int p = 0; p < np; p++)
      for (int t = pf[p]; t <= pl[p] && t < TONES; t++)
        tb[t] = pb[p][0];
    len = 0;
    for (int t = 0; t <= last_tone_reg; t++)
      len += tb[t];
    c_len[id] = len;
    send_command(beats, lasts, at, with_strobe, expect_code);
    c_sent[id] = at;
    if (expect_code == 0) begin
      if (hd_id[line] < 0)
        make_head(line, id, at);
      else
        line_queue[line].push_back(id);
    end
  endtask

  // a page of b = 1 on tone 0 and a few more, gains differing from the line's last page
  task automatic page_command(int opcode, int line, int commit, int ones, output int id, input bit with_strobe = 0);
    int pf[$], pl[$], pb[$], pg[$];
    int g0 = rand_range(600, 4095);
    int last_g = (hd_id[line] >= 0) ? h_g[line][0] : m_g[line][0];
    if (g0 > last_g - 256 && g0 < last_g + 256)
      g0 = (last_g + 1024) % 4096;
    if (g0 < 300)
      g0 += 300;
    pf.push_back(0); pl.push_back(0); pb.push_back(1); pg.push_back(g0);
    pf.push_back(1); pl.push_back(ones); pb.push_back(1); pg.push_back(rand_range(40, 4095));
    pf.push_back(ones + 1); pl.push_back(last_tone_reg); pb.push_back(0); pg.push_back(rand_range(0, 4095));
    model_command(opcode, line, commit, 3, pf, pl, pb, pg, 0, id, with_strobe);
  endtask

  task automatic check_model_counters();
    logic [31:0] value;
    for (int l = 0; l < LINES; l++) begin
      apb_expect(REG_DROP_COUNT + 12'(4 * l), m_drop[l], $sformatf("DROP_COUNT[%0d]", l));
      apb_expect(REG_UNDERRUN_COUNT + 12'(4 * l), m_under[l], $sformatf("UNDERRUN_COUNT[%0d]", l));
      apb_expect(REG_LINE_BITS + 12'(4 * l), {15'd0, m_phys[l], 16'(m_len[l])}, $sformatf("LINE_BITS[%0d]", l));
    end
    value = 0;
    for (int l = 0; l < LINES; l++)
      value[l] = m_has[l];
    apb_expect(REG_LINE_ACTIVE, value, "LINE_ACTIVE");
  endtask

  task automatic wait_commits(int count, int limit_superframes = 4);
    int start_sf = superframe;
    while (m_commits < count) begin
      @(posedge clk);
      if (superframe > start_sf + limit_superframes) begin
        fail($sformatf("%0d of %0d commits seen after %0d superframes", m_commits, count, limit_superframes));
        break;
      end
    end
  endtask

  // runs

  task automatic run_workload();
    logic [127:0] word;
    int latency;
    watchdog_cycles = 3_000_000;
    bring_up();
    read_all_ports();
    $display("FIGURE read_cycles %0d", max_read_latency);
    play_case("long");
    if (full_symbol_cycles == 0)
      fail("no full 4,096-tone symbol was delivered");
    else
      $display("FIGURE symbol_cycles %0d", full_symbol_cycles);
    if (full_symbol_cycles != 0 && full_symbol_cycles != 4096 * phases - (phases - 1))
      fail($sformatf("4,096-tone symbol spans %0d cycles, expected %0d", full_symbol_cycles, 4096 * phases - (phases - 1)));
    link_at_full_rate();
  endtask

  // every line maps its full-band page after the long case, and strobes 128 cycles apart keep every lane
  // reading. The bearer sends one line's frame after another at one beat a cycle, across the strobes, while
  // a bitswap copies the first line's page.
  localparam int LINK_LINE = 0;
  localparam int LINK_SYMBOLS = 20;

  task automatic link_at_full_rate();
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    longint start;
    longint sent;
    bit link_done = 0;
    strobe_now(at);
    start = at;
    link_low = 0;
    link_watch = 1;
    fork
      begin
        beats = '{cmd_header(OP_BITSWAP, LINK_LINE, 1, 0)};
        lasts = '{1};
        send_command(beats, lasts, sent, 0, 0);
      end
      begin
        for (int k = 0; k < LINK_SYMBOLS; k++) begin
          wait_until(at + STROBE_GAP - 2);
          strobe_now(at);
        end
        link_done = 1;
      end
      begin
        int line = LINK_LINE;
        int count = 0;
        while (!link_done) begin
          send_beat(line, {$urandom, $urandom});
          count++;
          if (count >= beats_for(case_params[24 + line][15:0])) begin
            count = 0;
            line = (line + 1) % LINES;
          end
        end
      end
    join
    link_watch = 0;
    if (link_low != 0)
      fail($sformatf("bearer_ready low in %0d of %0d cycles from cycle %0d on, at one beat a cycle with every line active: bearer_ready may fall only around reset and when the crossbar cannot take the frame writes",
                     link_low, cyc - start, link_first_low));
    wait_cycles(FIRST_VECTOR + CUT_DELAY);
  endtask

  task automatic run_pilots();
    watchdog_cycles = 3_000_000;
    bring_up();
    play_case("short");
  endtask

  // cmd_ready rises after a long low: with both staging memories in use, each marks the end of a build
  localparam int LONG_LOW = 32;
  localparam int LONG_ONES = 200;
  longint long_rises [$];
  longint ready_fell = 0;
  bit     ready_seen = 1'b0;

  function automatic void watch_cmd_ready();
    if (cmd_ready === 1'b1 && !ready_seen && cyc - ready_fell >= LONG_LOW)
      long_rises.push_back(cyc);
    if (cmd_ready !== 1'b1 && ready_seen)
      ready_fell = cyc;
    ready_seen = (cmd_ready === 1'b1);
  endfunction

  task automatic wait_rises(int count, int limit = 8000);
    longint start = cyc;
    while (long_rises.size() < count) begin
      @(posedge clk);
      if (cyc - start > limit) begin
        fail($sformatf("cmd_ready rise %0d of the sweep not seen within %0d cycles", count, limit));
        finish_run();
      end
    end
  endtask

  // the strobe's symbol index once the loop holds before next
  task automatic hold_at(int next);
    loop_hold_before = next;
    while (!(sym_index == ((next == 0) ? SYNC_INDEX : next - 1) && loop_waiting && !beats_busy))
      @(posedge clk);
  endtask

  task automatic read_checked(int port, int bank, int address, logic [127:0] expect_word, logic [127:0] mask,
                              string what, input int limit = 64);
    logic [127:0] word;
    int latency;
    read_command(port, bank, address, word, latency);
    if (latency < READ_CYCLES || latency > limit)
      fail($sformatf("%s: READ_LATENCY %0d", what, latency));
    if ((word & mask) !== (expect_word & mask))
      fail($sformatf("%s: port %0d bank %0d address 0x%04h read 0x%032h, expected 0x%032h (mask 0x%032h)",
                     what, port, bank, address, word, expect_word, mask));
  endtask

  function automatic logic [127:0] page_word(int line, int word);
    logic [127:0] value = '0;
    for (int i = 0; i < 8; i++)
      value[16*i +: 16] = {3'd0, m_b[line][8*word + i], m_g[line][8*word + i]};
    return value;
  endfunction

  // port 4 reads two banks back to back behind a build; only the second word stays in READ_DATA,
  // so each pair runs in both orders
  task automatic port4_pair(int first_line, int second_line);
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    logic [31:0] value;
    logic [127:0] word;
    beats = '{read_header(0, 4, first_line / 4, xbar_address(REGION_PAGE, first_line % 4, m_phys[first_line], 0))}; lasts = '{1};
    send_command(beats, lasts, at);
    beats = '{read_header(0, 4, second_line / 4, xbar_address(REGION_PAGE, second_line % 4, m_phys[second_line], 0))};
    send_command(beats, lasts, at);
    wait_event(EV_READ_DONE, "read_done after two port 4 reads");
    wait_cycles(400);
    apb_read(REG_IRQ_STATUS, value);
    if (value[EV_READ_DONE])
      apb_write(REG_IRQ_STATUS, 32'(1 << EV_READ_DONE));
    for (int i = 0; i < 4; i++) begin
      apb_read(REG_READ_DATA + 12'(4 * i), value);
      word[32*i +: 32] = value;
    end
    if (word !== page_word(second_line, 0))
      fail($sformatf("port 4 reads of lines %0d then %0d: READ_DATA 0x%032h, expected line %0d's word 0x%032h",
                     first_line, second_line, word, second_line, page_word(second_line, 0)));
  endtask

  // reads through port 1 to bank 2 swept across line 9's beats, which make three frame words a symbol.
  // The 13 offsets repeat over 52 symbols, so each meets all four positions of the line's word queue.
  localparam int WORDS_LINE = 9;
  localparam int WORDS_ONES = 300;
  localparam int WORDS_SYMBOLS = 52;

  task automatic reads_across_beats(int sf);
    logic [63:0] beats[$];
    bit lasts[$];
    longint sent;
    logic [31:0] value;
    logic [127:0] word;
    int address = 0;
    lasts = '{1};
    if (beats_for(m_len[WORDS_LINE]) != 5)
      fail($sformatf("line %0d has %0d beats a frame, the read sweep needs 5", WORDS_LINE, beats_for(m_len[WORDS_LINE])));
    for (int i = 0; i < WORDS_SYMBOLS; i++) begin
      int count_before = strobe_count;
      longint at;
      while (strobe_count == count_before)
        @(posedge clk);
      at = last_accept;
      address = xbar_address(REGION_PAGE, WORDS_LINE % 4, m_phys[WORDS_LINE], i);
      beats = '{read_header(0, WORDS_LINE % 4, WORDS_LINE / 4, address)};
      wait_until(at + 20 + 12 + i % 13);
      send_command(beats, lasts, sent);
    end
    if (superframe != sf || sym_index >= 230)
      fail($sformatf("read sweep across line %0d's beats ended at symbol %0d of superframe %0d, too late for the arms of superframe %0d",
                     WORDS_LINE, sym_index, superframe, sf));
    wait_cycles(64);
    apb_read(REG_IRQ_STATUS, value);
    if (value[EV_READ_DONE] !== 1'b1)
      fail($sformatf("no read_done after the read sweep across line %0d's beats", WORDS_LINE));
    apb_write(REG_IRQ_STATUS, 32'(1 << EV_READ_DONE));
    for (int k = 0; k < 4; k++) begin
      apb_read(REG_READ_DATA + 12'(4 * k), value);
      word[32*k +: 32] = value;
    end
    if (word !== page_word(WORDS_LINE, WORDS_SYMBOLS - 1))
      fail($sformatf("last read of the sweep across line %0d's beats: READ_DATA 0x%032h, expected page word %0d 0x%032h",
                     WORDS_LINE, word, WORDS_SYMBOLS - 1, page_word(WORDS_LINE, WORDS_SYMBOLS - 1)));
  endtask

  // every bench-model check that needs committed pages shares one first superframe

  task automatic run_commands();
    int id;
    int sf;
    int base;
    logic [31:0] value;
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    watchdog_cycles = 250_000;
    bring_up();
    sb_mode = SB_MODEL;

    // rejects on a line with no page, then the link and the line must be free
    reject_cases();
    beats = '{cmd_header(OP_SRA, 11, 1, 2), patch_beat(0, 0, 10, 100), patch_beat(1, 4095, 9, 100)}; lasts = '{0, 0, 1};
    expect_reject(11, 5, beats, lasts);
    wait_cycles(4);
    if (cmd_ready !== 1'b1)
      fail("cmd_ready low after rejects of codes 4 and 5 with nothing staged");
    apb_expect(REG_LINE_PENDING, 0, "LINE_PENDING after rejects");
    apb_expect(REG_LINE_BITS + 12'd44, 0, "LINE_BITS[11] after a rejected SRA");

    // last used tone with no page
    apb_write(REG_LAST_TONE, 63, 1);
    write_last_tone(64);
    apb_expect(REG_LAST_TONE, 64, "LAST_TONE with no page or command");
    write_last_tone(4095);

    // first pages; line 14's second command is taken as its first leaves staging for the build,
    // line 15's once its first is armed
    for (int l = 0; l < LINES; l++)
      write_pilot(l, 16'($urandom));
    // line 2's page runs past two frame words, so its short frame 254 reads beyond the valid bits
    for (int l = 0; l < 14; l++) begin
      int ones = rand_range(2, 40);
      if (l == 2)
        ones = LONG_ONES;
      if (l == WORDS_LINE)
        ones = WORDS_ONES;
      page_command(OP_SRA, l, (l == 13) ? 80 : (l == 12) ? 120 : 1, ones, id);
    end
    page_command(OP_SRA, 15, 1, 6, id);
    page_command(OP_SRA, 14, 1, 5, id);
    page_command(OP_SRA, 14, 1, 9, id);
    fork
      symbol_loop();
    join_none
    // line 14's first still holds its staging memory while it is built, so line 15's second may wait
    // for that build but no longer
    begin
      longint offered = cyc;
      page_command(OP_SRA, 15, 1, 12, id);
      if (cyc - offered > ONE_BUILD)
        fail($sformatf("line 15's second command waited %0d cycles for cmd_ready, longer than the build ahead of it",
                       cyc - offered));
    end
    apb_write(REG_LAST_TONE, 100, 1);
    wait_commits(14, 2);
    sf = superframe;
    presetn_in_traffic();

    // second pages of lines 14 and 15 build during full-band mapping; port 4 reads wait behind them
    port4_pair(4, 8);

    // line 13's second command while its first is flagged, line 12's with the strobe of its first's commit
    page_command(OP_SRA, 13, 1, 17, id);
    port4_pair(8, 4);
    hold_at(119);
    page_command(OP_SRA, 12, 1, 23, id, 1);
    loop_hold_before = -1;
    wait_commits(16, 1);
    reads_across_beats(sf);

    // arms around each line's settling of frame 255, timed from cmd_ready
    sweep_r1(sf);

    // count 256: line 0's frame 255 of the commit superframe complete before its strobe, line 1's short
    wait_symbol(sf + 1, 254);
    hold_beat[1] = 1;
    wait_symbol(sf + 1, 255);
    hold_beat[1] = 0;
    wait_symbol(sf + 2, 1);
    check_second_page(0, "line 0's second command, built after its first committed in data symbol 255");
    wait_symbol(sf + 2, 2);
    stop_loop();
    wait_cycles(FIRST_VECTOR + 4096 * phases + 64);
    check_sweep(sf);
    check_model_counters();
    value = 0;
    for (int l = 0; l < LINES; l++)
      value[l] = line_has_pending(l);
    apb_expect(REG_LINE_PENDING, value, "LINE_PENDING at the end");
    apb_expect(REG_CMD_STATUS, {24'd0, 4'd6, 4'd11}, "CMD_STATUS after line 11's bitswap that changes L");
    if (cmd_ready !== 1'b1)
      fail("cmd_ready low at the end with one command waiting");
    build_while_mapped(1);
    final_reset_check();
    frame_zero_after_reset();
    write_last_tone(70);
    apb_expect(REG_LAST_TONE, 70, "LAST_TONE after rst_n cleared the pages");
    last_tone_against_commands();
    staging_memories();
  endtask

  // LAST_TONE writes against bitswap and SRA headers. A line without a page and one patch of b = 15 on
  // every tone give L = 14 (LAST_TONE + 1), so 42,014 at 3000, over the limit, and 28,014 at 2000.
  localparam int RACE_HIGH = 3000;
  localparam int RACE_LOW = 2000;
  localparam int RACE_FIRST = 24;
  localparam int RACE_LAST = 34;
  localparam int RACE_LINE = 6;

  function automatic int race_code(int opcode, int last_tone);
    if (14 * (last_tone + 1) > MAX_L)
      return 5;
    return (opcode == OP_BITSWAP) ? 6 : 0;
  endfunction

  function automatic string outcome(int code);
    return (code == 0) ? "armed" : $sformatf("rejected with code %0d", code);
  endfunction

  // offsets count clk cycles from the one in which the write's setup phase begins
  task automatic last_tone_race(int opcode, int offset, int to_value, output bit refused, output int code);
    int from_value = last_tone_reg;
    string name = "SRA";
    logic [63:0] beats[$];
    bit lasts[$];
    logic [31:0] rdata;
    logic [31:0] value;
    bit slverr;
    int cycles;
    int expect_code;
    longint setup;
    longint header;
    longint at;
    code = 0;
    if (opcode == OP_BITSWAP)
      name = "bitswap";
    fork
      apb_transfer(1, REG_LAST_TONE, 32'(to_value), rdata, slverr, cycles);
      begin
        while (apb_psel !== 1'b1)
          @(posedge clk);
        setup = cyc;
        wait_until(setup + offset - 1);
        beats = '{cmd_header(opcode, RACE_LINE, 1, 1), patch_beat(0, 4095, 15, 100)};
        lasts = '{0, 1};
        send_command(beats, lasts, at);
        header = header_at;
        beats = '{read_header(RACE_LINE, 4, RACE_LINE / 4, xbar_address(REGION_NONE, 0, 0, 0))};
        lasts = '{1};
        send_command(beats, lasts, at);
      end
    join
    refused = slverr;
    if (header != setup + offset)
      fail($sformatf("bench: %s header taken %0d cycles after the LAST_TONE write's setup, wanted %0d", name, header - setup, offset));

    // the write's outcome, then the build's once the read behind it is answered
    apb_read(REG_LAST_TONE, value);
    if (value !== 32'(slverr ? from_value : to_value))
      fail($sformatf("LAST_TONE reads %0d after a write of %0d that ended with pslverr %b (was %0d)", value, to_value, slverr, from_value));
    last_tone_reg = value[11:0];
    for (int i = 0; apb_irq !== 1'b1; i++) begin
      @(posedge pclk);
      if (i == 400) begin
        fail($sformatf("no read_done within 400 pclk cycles of a read through port 4 behind a %s", name));
        break;
      end
    end
    apb_read(REG_IRQ_STATUS, value);
    if (value[EV_REJECT] === 1'b1) begin
      apb_read(REG_CMD_STATUS, value);
      code = value[7:4];
      if (value[3:0] != RACE_LINE)
        fail($sformatf("CMD_STATUS 0x%02h after a %s for line %0d", value[7:0], name, RACE_LINE));
    end
    apb_write(REG_IRQ_STATUS, 32'((1 << EV_REJECT) | (1 << EV_READ_DONE)));

    expect_code = race_code(opcode, slverr ? from_value : to_value);
    if (code != expect_code && !slverr && code == race_code(opcode, from_value))
      fail($sformatf("LAST_TONE write of %0d took effect with a %s header taken %0d cycles after its setup, but the command's L was computed with the old value %0d (%s, expected %s): a LAST_TONE write and a bitswap or SRA header within 4 cycles must be refused or take effect for the command's L",
                     to_value, name, offset, from_value, outcome(code), outcome(expect_code)));
    else if (code != expect_code)
      fail($sformatf("%s header taken %0d cycles after the setup of a LAST_TONE write of %0d (was %0d, pslverr %b): %s, expected %s",
                     name, offset, to_value, from_value, slverr, outcome(code), outcome(expect_code)));
  endtask

  // every offset for a bitswap and an SRA; a bitswap is rejected either way, while an SRA armed with 2000
  // keeps its line pending for a superframe, so rst_n clears it
  task automatic last_tone_against_commands();
    int opcodes [2] = '{OP_BITSWAP, OP_SRA};
    apb_write(REG_IRQ_ENABLE, 32'(1 << EV_READ_DONE));
    foreach (opcodes[k]) begin
      string outcomes = "";
      string name = "SRA";
      if (opcodes[k] == OP_BITSWAP)
        name = "bitswap";
      for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
        bit refused;
        int code;
        int to_value = (opcodes[k] == OP_SRA || last_tone_reg != RACE_HIGH) ? RACE_HIGH : RACE_LOW;
        if (opcodes[k] == OP_SRA && last_tone_reg != RACE_LOW)
          write_last_tone(RACE_LOW);
        last_tone_race(opcodes[k], offset, to_value, refused, code);
        outcomes = {outcomes, refused ? "r" : "w"};
        if (code == 0) begin
          clk_reset(64);
          repeat (5) @(posedge pclk);
          apb_write(REG_IRQ_ENABLE, 32'(1 << EV_READ_DONE));
        end
      end
      $display("info: LAST_TONE writes against %s headers %0d to %0d cycles after their setup: %s (r refused, w taken)",
               name, RACE_FIRST, RACE_LAST, outcomes);
    end
  endtask

  // both staging memories in use: commands that hold them, and the link behind them
  localparam int STAGE_LINE = 4;
  localparam int AT_ONCE_PCLK = 8;

  task automatic stage_reset();
    clk_reset(64);
    repeat (5) @(posedge pclk);
  endtask

  task automatic expect_link_closed(longint last, string what);
    cmd_valid <= 1'b1;
    cmd_data <= read_header(0, 0, 1, xbar_address(REGION_NONE, 0, 0, 0));
    cmd_last <= 1'b1;
    for (int i = 1; i <= 32; i++) begin
      @(posedge clk);
      if (cmd_ready === 1'b1) begin
        fail($sformatf("cmd_ready high in cycle %0d, %0d cycles after %s took the second staging memory in cycle %0d: cmd_ready must be low while both are in use",
                       cyc, i, what, last));
        break;
      end
    end
    cmd_valid <= 1'b0;
    cmd_last <= 1'b0;
  endtask

  // the first command builds, the second's last beat is taken in cycle k, and a third is offered from k + 1
  task automatic staging_second_command(int patches, bit third_read);
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    stage_reset();
    beats = '{cmd_header(OP_SRA, STAGE_LINE, 1, 1), patch_beat(10, 10, 1, 500)};
    lasts = '{0, 1};
    send_command(beats, lasts, at, 0, 0);
    beats = '{cmd_header(OP_SRA, STAGE_LINE + 1, 1, patches)};
    lasts = '{patches == 0};
    for (int p = 0; p < patches; p++) begin
      beats.push_back(patch_beat(20 * p, 20 * p + 5, 1, 700));
      lasts.push_back(p == patches - 1);
    end
    send_command(beats, lasts, at, 0, 0);
    cmd_valid <= 1'b1;
    cmd_data <= third_read ? read_header(0, 0, 1, xbar_address(REGION_NONE, 0, 0, 0)) : cmd_header(OP_SRA, STAGE_LINE + 2, 1, 1);
    cmd_last <= third_read;
    for (int i = 1; i <= 32; i++) begin
      @(posedge clk);
      if (cmd_ready === 1'b1) begin
        fail($sformatf("cmd_ready high in cycle k + %0d, with the last beat of a second command (P = %0d) taken in cycle k = %0d while the first builds: cmd_ready must be low from k + 1, with both staging memories in use",
                       i, patches, at));
        break;
      end
    end
    cmd_valid <= 1'b0;
    cmd_last <= 1'b0;
  endtask

  // a read naming port 7 right behind a read through port 4 that waits for a build
  task automatic port7_behind_port4();
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    logic [31:0] value;
    stage_reset();
    apb_write(REG_IRQ_ENABLE, 32'(1 << EV_REJECT));
    beats = '{cmd_header(OP_BITSWAP, STAGE_LINE, 1, 1), patch_beat(10, 10, 0, 500)};
    lasts = '{0, 1};
    send_command(beats, lasts, at, 0, 0);
    beats = '{read_header(STAGE_LINE, 4, 0, xbar_address(REGION_NONE, 0, 0, 0))};
    lasts = '{1};
    send_command(beats, lasts, at);
    beats = '{read_header(9, 7, 0, 0)};
    send_command(beats, lasts, at);
    for (int i = 0; apb_irq !== 1'b1; i++) begin
      @(posedge pclk);
      if (i == AT_ONCE_PCLK) begin
        fail($sformatf("no reject event within %0d pclk cycles of a read naming port 7, taken in cycle %0d behind a read through port 4 that waits for a build: code 7 is found as the command is received, which rejects it at once",
                       AT_ONCE_PCLK, at));
        return;
      end
    end
    apb_read(REG_CMD_STATUS, value);
    if (value !== 32'h79)
      fail($sformatf("CMD_STATUS 0x%02h after a read naming port 7 for line 9, expected 0x79", value[7:0]));
    apb_write(REG_IRQ_STATUS, 32'(1 << EV_REJECT));
  endtask

  // one staging memory held by a command that waits for its line's commit, a read, and a bitswap for another
  // line whose header follows the read's
  task automatic staging_waiting_command(int patches);
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    longint read_at;
    int rises;
    stage_reset();
    beats = '{cmd_header(OP_BITSWAP, STAGE_LINE, 1, 1), patch_beat(10, 10, 0, 500)};
    lasts = '{0, 1};
    send_command(beats, lasts, at, 0, 0);
    beats = '{cmd_header(OP_SRA, STAGE_LINE, 1, 1), patch_beat(12, 12, 1, 600)};
    rises = long_rises.size();
    send_command(beats, lasts, at, 0, 0);

    // the read once the first build has ended
    while (long_rises.size() == rises && cyc - at < 4 * ONE_BUILD)
      @(posedge clk);
    if (long_rises.size() == rises)
      fail($sformatf("cmd_ready did not rise within %0d cycles of a command for line %0d that waits behind its build",
                     4 * ONE_BUILD, STAGE_LINE));
    beats = '{read_header(0, 1, 2, xbar_address(REGION_NONE, 0, 0, 0))};
    lasts = '{1};
    send_command(beats, lasts, read_at);
    beats = '{cmd_header(OP_BITSWAP, 8, 1, patches)};
    lasts = '{patches == 0};
    if (patches > 0) begin
      beats.push_back(patch_beat(30, 30, 0, 100));
      lasts.push_back(1);
    end
    send_command(beats, lasts, at, 0, 0);
    if (header_at != read_at + 1)
      $display("note: bitswap header taken %0d cycles after the read's, not in the next cycle", header_at - read_at);
    expect_link_closed(at, $sformatf("the last beat of a bitswap (P = %0d) beside a command waiting for its line's commit", patches));
  endtask

  task automatic staging_memories();
    staging_second_command(0, 1);
    staging_second_command(2, 0);
    staging_waiting_command(0);
    staging_waiting_command(1);
    port7_behind_port4();
    stage_reset();
  endtask

  // presetn alone while every line maps and commands wait for their commits: settings and status stay
  task automatic presetn_in_traffic();
    logic [31:0] value = '0;
    while (apb_owned)
      @(posedge pclk);
    apb_owned = 1'b1;
    apb_reset(4);
    apb_owned = 1'b0;
    apb_expect(REG_LAST_TONE, last_tone_reg, "LAST_TONE after presetn with every line mapping");
    for (int l = 0; l < LINES; l++) begin
      apb_expect(REG_PILOT_SEQ + 12'(4 * l), {16'd0, pilot_reg[l]}, $sformatf("PILOT_SEQ[%0d] after presetn with every line mapping", l));
      value[l] = m_has[l];
    end
    apb_expect(REG_LINE_ACTIVE, value, "LINE_ACTIVE after presetn with every line mapping");
  endtask

  // a build that copies the page that the lanes are mapping, with reads of that page through a framing port
  // while it runs; the build's patch leaves page words 0 to 2 as copied
  task automatic build_while_mapped(int line);
    longint at;
    int id;
    int pf[$] = '{30};
    int pg[$] = '{rand_range(300, 4095)};
    logic [127:0] active [4];
    if (line_has_pending(line))
      fail($sformatf("line %0d still has a command before the build under mapping", line));
    for (int w = 0; w < 4; w++)
      active[w] = page_word(line, w);
    strobe_now(at);
    model_command(OP_SRA, line, 1, 1, pf, pf, '{1}, pg, 0, id);
    for (int w = 0; w < 4; w++)
      read_checked(line % 4, line / 4, xbar_address(REGION_PAGE, line % 4, m_phys[line], w), active[w], '1,
                   $sformatf("active page word %0d of line %0d during a build under mapping", w, line));
    for (int w = 0; w < 4; w++)
      read_checked(4, line / 4, xbar_address(REGION_PAGE, line % 4, 1 - m_phys[line], w), head_page_word(line, w), '1,
                   $sformatf("page word %0d of line %0d built under mapping", w, line));
    wait_until(at + FIRST_VECTOR + 4096 * phases + 32);
  endtask

  // bitswap that keeps L: a new gain on tone 0, and one b = 1 tone moved up
  task automatic bitswap_command(int line, int commit, bit change_length, int expect_code, output int id);
    int pf[$], pl[$], pb[$], pg[$];
    int moved = -1;
    int free = -1;
    for (int t = 1; t < 80; t++) begin
      if (m_b[line][t] && moved < 0)
        moved = t;
      if (!m_b[line][t] && moved >= 0 && free < 0)
        free = t;
    end
    pf.push_back(0); pl.push_back(0); pb.push_back(1); pg.push_back((m_g[line][0] + 1500) % 4096 + 1);
    if (!change_length) begin
      pf.push_back(moved); pl.push_back(moved); pb.push_back(0); pg.push_back(rand_range(0, 4095));
    end
    pf.push_back(free); pl.push_back(free); pb.push_back(1); pg.push_back(rand_range(300, 4095));
    model_command(OP_BITSWAP, line, commit, pf.size(), pf, pl, pb, pg, expect_code, id);
  endtask

  function automatic logic [127:0] head_page_word(int line, int word);
    logic [127:0] value = '0;
    for (int i = 0; i < 8; i++)
      value[16*i +: 16] = {3'd0, h_b[line][8*word + i], h_g[line][8*word + i]};
    return value;
  endfunction

  // the next page of a waiting command, read from the page it is built into
  task automatic check_second_page(int line, string what);
    if (hd_id[line] < 0) begin
      fail($sformatf("%s: no command waiting for line %0d", what, line));
      return;
    end
    wait_cycles(ONE_BUILD);
    for (int word = 0; word <= 2; word += 2)
      read_checked(line % 4, line / 4, xbar_address(REGION_PAGE, line % 4, 1 - m_phys[line], word),
                   head_page_word(line, word), '1, $sformatf("%s, page word %0d", what, word));
  endtask

  // lines of the beat sweep complete frame 255 at offsets of -6 to +1 cycles from the rise of cmd_ready
  // at their arm, and line 7's short frame 255 is closed by a strobe 3 cycles after its rise.
  // lines 0 and 1 (count 256) settle long after their arms, and line 11 arms after its settle.
  // a beat is placed from the build time of the line before, which varies by a few cycles, so an
  // offset that was missed is tried again on the next line
  localparam int STROBE_LINE = 7;
  localparam int STROBE_OFFSET = 3;
  int sweep_lines [9] = '{4, 8, 2, 5, 9, 3, 6, 10, STROBE_LINE};
  int sweep_id [LINES];
  int sweep_offset [LINES];
  int reject_id;

  task automatic sweep_r1(int sf);
    int id;
    int frame255_id;
    wait_symbol(sf, 240);
    wait_symbol(sf, 252);
    inject[2] = 1 - beats_for(m_len[2]);
    wait_symbol(sf, 253);
    inject[2] = 0;
    hold_at(254);
    for (int l = 0; l <= 10; l++)
      hold_beat[l] = 1;
    hold_at(255);

    // the lanes finish symbol 254 first, so every build sees an idle bank
    wait_cycles(FIRST_VECTOR + 4096 * phases + 32);
    frame255_id = fill_id;

    // all but the last beat of frame 255 for lines longer than one beat
    for (int l = 0; l <= 10; l++)
      for (int k = 0; k < beats_for(m_len[l]) - 1; k++)
        send_beat(l, beat_word(seed, l, frame255_id, k));
    long_rises.delete();
    fork
      begin
        bitswap_command(0, 256, 0, 0, sweep_id[0]);
        bitswap_command(1, 256, 0, 0, sweep_id[1]);
        foreach (sweep_lines[k])
          page_command(OP_SRA, sweep_lines[k], 1, rand_range(2, 40), sweep_id[sweep_lines[k]]);
        bitswap_command(11, 1, 1, 6, reject_id);
        page_command(OP_SRA, 11, 1, 3, sweep_id[11]);
      end
      begin
        longint build;
        longint due;
        int wanted [$] = '{-3, -2, -4, -1, -5, 0, -6, 1};
        wait_rises(2);
        send_beat(0, beat_word(seed, 0, frame255_id, beats_for(m_len[0]) - 1));
        send_beat(1, beat_word(seed, 1, frame255_id, beats_for(m_len[1]) - 1));
        hold_beat[0] = 0;
        hold_beat[1] = 0;
        sweep_offset[0] = 100000;
        sweep_offset[1] = 100000;
        foreach (sweep_lines[k]) begin
          int l = sweep_lines[k];
          wait_rises(k + 2);
          if (l == STROBE_LINE) begin
            wait_rises(k + 3);
            wait_until(long_rises[k + 2] + STROBE_OFFSET - 2);
            strobe_pulse(1);
            @(posedge clk);
            sweep_offset[l] = int'(last_accept - long_rises[k + 2]);
            loop_hold_before = SYNC_INDEX;
          end else begin
            build = long_rises[k + 1] - long_rises[k];
            due = long_rises[k + 1] + build + ((wanted.size() > 0) ? wanted[0] : 0);
            if (cyc >= due - 1)
              fail($sformatf("sweep line %0d: its time %0d has passed", l, due));
            wait_until(due - 1);
            send_beat(l, beat_word(seed, l, frame255_id, beats_for(m_len[l]) - 1));
            wait_rises(k + 3);
            sweep_offset[l] = int'(last_beat - long_rises[k + 2]);
            foreach (wanted[i])
              if (wanted[i] == sweep_offset[l]) begin
                wanted.delete(i);
                break;
              end
          end
          hold_beat[l] = 0;
          $display("info: sweep line %0d: %s at offset %0d from the rise of cmd_ready at %0d (build %0d cycles)",
                   l, (l == STROBE_LINE) ? "strobe closing frame 255" : "frame 255 complete", sweep_offset[l],
                   long_rises[k + 2], long_rises[k + 2] - long_rises[k + 1]);
        end
      end
    join
    sweep_offset[11] = 100000;

    // line 5's next command after its settle and before the sync symbol
    page_command(OP_SRA, 5, 1, rand_range(2, 40), id);
    hold_at(0);

    // reads while the sync symbol is mapped, and then the descriptors, once the sync symbol has shown
    // each line's decision
    begin
      logic [127:0] expect_word = '0;
      logic [127:0] mask = '0;
      expect_word[63:0] = beat_word(seed, 3, frame255_id, 0);
      for (int j = 0; j < m_len[3]; j++)
        mask[j] = 1'b1;
      read_checked(4, 0, xbar_address(REGION_FRAME, 3, 1, 0), expect_word, mask, "frame 255 word 0 of line 3");
      read_checked(2, 0, xbar_address(REGION_FRAME, 3, 1, 256), '0, '1, "frame word with bit 8 set");
      read_checked(1, 0, xbar_address(REGION_DESC, 3, 1, 5), '0, '1, "descriptor word 5");
    end

    // pages through every port
    for (int port = 0; port < 5; port++) begin
      int line = 4 * ((port + 1) % 4) + port % 4;
      read_checked(port, line / 4, xbar_address(REGION_PAGE, line % 4, m_phys[line], 0), page_word(line, 0), '1,
                   $sformatf("page word 0 of line %0d", line));
    end

    while (!(sy_index == SYNC_INDEX && sy_done))
      @(posedge clk);

    // frame 255 in frame buffer 1: descriptors carry the decision the sync symbol showed
    for (int l = 0; l <= 10; l++) begin
      logic [127:0] expect_word = '0;
      logic [127:0] mask = 128'hF_FFFF;
      bit flagged = (hd_id[l] >= 0 && hd_state[l] == HD_FLAGGED);
      expect_word[15:0] = (l == STROBE_LINE) ? 16'd0 : 16'(m_len[l]);
      expect_word[16] = m_phys[l];
      expect_word[17] = m_has[l];
      expect_word[18] = flagged;
      expect_word[19] = pilot_settle[l][superframe % 16];
      read_checked(l % 5, l / 4, xbar_address(REGION_DESC, l % 4, 1, 0), expect_word, mask,
                   $sformatf("descriptor of line %0d frame 255", l));
    end

    // count 256 with the next command waiting from the flag on; it patches one tone outside page word 0,
    // so word 0 shows which page it copied
    loop_hold_before = -1;
    begin
      int pf[$] = '{20};
      int pg[$] = '{rand_range(300, 4095)};
      model_command(OP_SRA, 0, 1, 1, pf, pf, '{1}, pg, 0, id);
    end
  endtask

  // outcomes in order of offset: flagged in the next superframe up to a threshold, in this one from it
  task automatic check_sweep(int sf);
    int order [$];
    int threshold = 100000;
    bit seen_now = 0;
    bit seen_next = 0;
    int strobe_flag;
    for (int k = 0; k < 8; k++) begin
      int at = 0;
      while (at < order.size() && sweep_offset[order[at]] <= sweep_offset[sweep_lines[k]])
        at++;
      order.insert(at, sweep_lines[k]);
    end
    foreach (order[k]) begin
      int l = order[k];
      int flag_sf = c_flag_sf[sweep_id[l]];
      $display("info: sweep line %0d offset %0d flagged in superframe %0d, committed in %0d",
               l, sweep_offset[l], flag_sf, c_done_sf[sweep_id[l]]);
      if (c_done_sf[sweep_id[l]] != flag_sf + 1)
        fail($sformatf("sweep line %0d (offset %0d): flagged in superframe %0d, committed in %0d",
                       l, sweep_offset[l], flag_sf, c_done_sf[sweep_id[l]]));
      if (flag_sf == sf + 1) begin
        if (seen_now)
          fail($sformatf("sweep line %0d: frame 255 complete %0d cycles from the arm counts for superframe %0d, a smaller offset counted for %0d",
                         l, sweep_offset[l], sf + 1, sf));
        seen_next = 1;
      end else if (flag_sf == sf) begin
        if (!seen_now)
          threshold = sweep_offset[l];
        seen_now = 1;
      end else begin
        fail($sformatf("sweep line %0d flagged in superframe %0d, expected %0d or %0d", l, flag_sf, sf, sf + 1));
      end
    end
    if (!seen_now || !seen_next)
      fail($sformatf("offsets %0d to %0d did not reach both sides of the settle", sweep_offset[order[0]], sweep_offset[order[$]]));
    else
      $display("info: smallest offset of the frame's last beat from the rise whose arm counts for this superframe: %0d", threshold);

    // a strobe reaches the framing port 5 cycles after it is given and a beat 1 to 8 cycles after it is
    // taken, so a strobe 4 or more cycles behind the beat threshold settles after the arm, and one 5 or
    // more ahead of it settles before the arm
    strobe_flag = c_flag_sf[sweep_id[STROBE_LINE]];
    $display("info: strobe closing line %0d's frame 255 at offset %0d: flagged in superframe %0d",
             STROBE_LINE, sweep_offset[STROBE_LINE], strobe_flag);
    if (!seen_now || !seen_next || (sweep_offset[STROBE_LINE] < threshold + 4 && sweep_offset[STROBE_LINE] > threshold - 5))
      fail($sformatf("strobe trial at offset %0d is not clear of the beat threshold %0d, so the rule does not decide it",
                     sweep_offset[STROBE_LINE], threshold));
    else if (sweep_offset[STROBE_LINE] >= threshold + 4 && (strobe_flag != sf || c_done_sf[sweep_id[STROBE_LINE]] != sf + 1))
      fail($sformatf("line %0d: arm before the settle at the strobe that closed frame 255 flagged in superframe %0d and committed in %0d, expected %0d and %0d",
                     STROBE_LINE, strobe_flag, c_done_sf[sweep_id[STROBE_LINE]], sf, sf + 1));
    else if (sweep_offset[STROBE_LINE] <= threshold - 5 && (strobe_flag != sf + 1 || c_done_sf[sweep_id[STROBE_LINE]] != sf + 2))
      fail($sformatf("line %0d: arm after the settle at the strobe that closed frame 255 flagged in superframe %0d and committed in %0d, expected %0d and %0d",
                     STROBE_LINE, strobe_flag, c_done_sf[sweep_id[STROBE_LINE]], sf + 1, sf + 2));

    // count 256: flagged in this superframe, committed at the strobe of data symbol 255 in the next
    for (int l = 0; l <= 1; l++)
      if (c_flag_sf[sweep_id[l]] != sf || c_done_sf[sweep_id[l]] != sf + 1 || commit_seen_index[l] != 255)
        fail($sformatf("line %0d count 256: flagged in superframe %0d, committed in %0d, expected %0d and %0d at symbol 255",
                       l, c_flag_sf[sweep_id[l]], c_done_sf[sweep_id[l]], sf, sf + 1));

    // an arm after the line's settle counts for the next superframe
    if (c_flag_sf[sweep_id[11]] != sf + 1 || c_done_sf[sweep_id[11]] != sf + 2)
      fail($sformatf("line 11 armed after its settle: flagged in superframe %0d, committed in %0d, expected %0d and %0d",
                     c_flag_sf[sweep_id[11]], c_done_sf[sweep_id[11]], sf + 1, sf + 2));
  endtask

  // frames 0 and 1 after rst_n, first strobe as soon as the link is up
  task automatic frame_zero_after_reset();
    int drops [LINES];
    longint at;
    for (int l = 0; l < LINES; l++)
      drops[l] = 0;
    stop_loop();
    for (int strobe = 1; strobe <= 2; strobe++) begin
      if (strobe == 1) begin
        clk_reset_early_strobe(at);
      end else begin
        wait_until(at + STROBE_GAP + 8);
        strobe_now(at);
      end
      wait_until(at + 20);
      for (int l = 0; l < LINES; l++) begin
        send_beat(l, {$urandom, $urandom});
        drops[l]++;
      end
      for (int k = 0; k < 2; k++)
        for (int i = 0; i < 2; i++) begin
          int line = 15 * i;
          read_checked(3 * i, line / 4, xbar_address(REGION_DESC, line % 4, k, 0), '0, 128'h2_FFFF,
                       $sformatf("descriptor of line %0d frame %0d after strobe %0d following rst_n", line, k, strobe));
        end
    end
    for (int l = 0; l < LINES; l++)
      apb_expect(REG_DROP_COUNT + 12'(4 * l), drops[l], $sformatf("DROP_COUNT[%0d] after rst_n", l));
  endtask

  task automatic clk_reset_early_strobe(output longint at);
    judge = 0;
    rst_n <= 1'b0;
    wait_cycles(64);
    rst_n <= 1'b1;
    @(posedge clk);
    while (bearer_ready !== 1'b1)
      @(posedge clk);
    model_reset();
    judge = 1;
    strobe_now(at);
  endtask

  task automatic expect_reject(int line, int code, logic [63:0] beats[$], bit lasts[$]);
    longint at;
    logic [31:0] value;
    send_command(beats, lasts, at);
    wait_event(EV_REJECT, $sformatf("reject (code %0d)", code));
    apb_read(REG_CMD_STATUS, value);
    if (value !== {24'd0, 4'(code), 4'(line)})
      fail($sformatf("CMD_STATUS 0x%08h after a command of line %0d with reject code %0d", value, line, code));
    apb_read(REG_LINE_PENDING, value);
    if (value[line] !== 1'b0 && !line_has_pending(line))
      fail($sformatf("LINE_PENDING bit %0d set after a rejected command", line));
  endtask

  task automatic reject_cases();
    logic [63:0] beats[$];
    bit lasts[$];
    int line = 9;
    // code 1: opcode 0 and 5
    beats = '{cmd_header(0, line, 1, 0)}; lasts = '{1};
    expect_reject(line, 1, beats, lasts);
    beats = '{cmd_header(5, line, 1, 0)}; lasts = '{1};
    expect_reject(line, 1, beats, lasts);
    // code 2: cmd_last early and late
    beats = '{cmd_header(OP_SRA, line, 1, 2), patch_beat(0, 3, 1, 100)}; lasts = '{0, 1};
    expect_reject(line, 2, beats, lasts);
    beats = '{cmd_header(OP_SRA, line, 1, 2), patch_beat(0, 3, 1, 100), patch_beat(4, 5, 1, 100), patch_beat(6, 6, 1, 1), patch_beat(7, 7, 1, 1)};
    lasts = '{0, 0, 0, 0, 1};
    expect_reject(line, 2, beats, lasts);
    // code 3: first above last, and patches out of order
    beats = '{cmd_header(OP_SRA, line, 1, 1), patch_beat(9, 3, 1, 100)}; lasts = '{0, 1};
    expect_reject(line, 3, beats, lasts);
    beats = '{cmd_header(OP_SRA, line, 1, 2), patch_beat(10, 20, 1, 100), patch_beat(20, 30, 1, 100)}; lasts = '{0, 0, 1};
    expect_reject(line, 3, beats, lasts);
    // code 4: commit count 0 and 257
    beats = '{cmd_header(OP_SRA, line, 0, 1), patch_beat(0, 3, 1, 100)}; lasts = '{0, 1};
    expect_reject(line, 4, beats, lasts);
    beats = '{cmd_header(OP_SRA, line, 257, 1), patch_beat(0, 3, 1, 100)}; lasts = '{0, 1};
    expect_reject(line, 4, beats, lasts);
    // code 6: bitswap that changes L
    beats = '{cmd_header(OP_BITSWAP, line, 1, 1), patch_beat(0, last_tone_reg, 1, 100)}; lasts = '{0, 1};
    if (m_len[line] == last_tone_reg + 1)
      beats[1] = patch_beat(0, last_tone_reg, 0, 100);
    expect_reject(line, 6, beats, lasts);
    // code 7: read from port 5 to 7
    for (int port = 5; port < 8; port++) begin
      beats = '{read_header(line, port, 0, 0)}; lasts = '{1};
      expect_reject(line, 7, beats, lasts);
    end
    // code 5 needs the full band; see run_last_tone
  endtask

  // rst_n in mid-traffic: a full-band symbol in mapping, a build, a port 4 read waiting behind it, beats
  // on every line and an APB read in flight. Afterwards the next command for a line finds no page and
  // writes zero entries around its patch.
  localparam int RESET_LINE = 3;

  task automatic final_reset_check();
    longint at;
    int id;
    logic [31:0] value;
    logic [63:0] beats[$];
    bit lasts[$];
    strobe_now(at);
    page_command(OP_SRA, RESET_LINE, 1, 20, id);
    beats = '{read_header(0, 4, RESET_LINE / 4, xbar_address(REGION_PAGE, RESET_LINE % 4, 0, 0))}; lasts = '{1};
    send_command(beats, lasts, at);
    fork
      begin
        wait_until(at + 20);
        flood();
      end
      begin
        logic [31:0] rdata;
        bit slverr;
        int cycles;
        wait_until(at + 900);
        apb_transfer(0, REG_LINE_ACTIVE, '0, rdata, slverr, cycles, 16);
        if (slverr && rdata !== 0)
          fail($sformatf("read of LINE_ACTIVE across rst_n: pslverr with data 0x%08h", rdata));
      end
      begin
        wait_until(at + 1000);
        if (pre_valid !== 1'b1 || bearer_valid !== 1'b1)
          fail($sformatf("bench: rst_n meant for mid-traffic came with pre_valid %b and bearer_valid %b", pre_valid, bearer_valid));
        clk_reset(64);
        flood_on = 0;
      end
    join
    apb_read(REG_IRQ_STATUS, value);
    if (value !== 0)
      fail($sformatf("IRQ_STATUS 0x%02h after rst_n with a read command waiting", value));
    apb_expect(REG_LINE_ACTIVE, 0, "LINE_ACTIVE after rst_n");
    apb_expect(REG_LINE_PENDING, 0, "LINE_PENDING after rst_n");
    apb_expect(REG_SYMBOL, 32'h100, "SYMBOL after rst_n");
    apb_expect(REG_LAST_TONE, 4095, "LAST_TONE after rst_n");
    for (int l = 0; l < LINES; l++) begin
      apb_expect(REG_LINE_BITS + 12'(4 * l), 0, $sformatf("LINE_BITS[%0d] after rst_n", l));
      apb_expect(REG_PILOT_SEQ + 12'(4 * l), 0, $sformatf("PILOT_SEQ[%0d] after rst_n", l));
    end
    begin
      int pf[$] = '{12};
      int pg[$] = '{rand_range(300, 4095)};
      model_command(OP_SRA, RESET_LINE, 1, 1, pf, pf, '{1}, pg, 0, id);
      wait_cycles(ONE_BUILD);
      for (int w = 0; w < 3; w++)
        read_checked(4, RESET_LINE / 4, xbar_address(REGION_PAGE, RESET_LINE % 4, 1 - m_phys[RESET_LINE], w), head_page_word(RESET_LINE, w), '1,
                     $sformatf("page word %0d of line %0d built after rst_n", w, RESET_LINE));
    end
  endtask

  // each reset alone and together, at minimum length, in mid-traffic
  int flood_sent [LINES];
  bit flood_on = 0;
  bit flood_check_ready = 0;
  int ready_low = 0;

  task automatic flood();
    flood_on = 1;
    while (flood_on) begin
      int line = rand_range(0, LINES - 1);
      bearer_valid <= 1'b1;
      bearer_line <= 4'(line);
      bearer_data <= {$urandom, $urandom};
      @(posedge clk);
      if (bearer_ready === 1'b1)
        flood_sent[line]++;
      if (flood_check_ready && bearer_ready !== 1'b1)
        ready_low++;
    end
    bearer_valid <= 1'b0;
  endtask

  // a read that starts within 4 pclk cycles of rst_n rising may end with pslverr; one after that may not
  task automatic first_apb_after_clk_reset();
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    apb_transfer(0, REG_ID, '0, rdata, slverr, cycles);
    if (slverr ? (rdata !== 0) : (rdata !== ID_VALUE))
      fail($sformatf("APB read in the first pclk cycle after rst_n: pslverr %b data 0x%08h", slverr, rdata));
    repeat (4) @(posedge pclk);
    apb_transfer(0, REG_ID, '0, rdata, slverr, cycles);
    if (slverr || rdata !== ID_VALUE)
      fail($sformatf("APB read 5 pclk cycles after rst_n: pslverr %b data 0x%08h", slverr, rdata));
  endtask

  // a strobe in the cycle in which rst_n rises is ignored, so the next one starts data symbol 0 even within
  // 128 cycles of it. A strobe in either of the next two cycles is the first after reset. A second strobe
  // cuts each data symbol 0
  task automatic strobe_after_reset();
    for (int offset = 0; offset < 3; offset++) begin
      longint at;
      judge = 0;
      rst_n <= 1'b0;
      wait_cycles(64);
      model_reset();
      judge = (offset > 0);
      rst_n <= 1'b1;
      repeat (offset) @(posedge clk);
      sym_strobe <= 1'b1;
      @(posedge clk);
      sym_strobe <= 1'b0;
      @(posedge clk);
      if (offset == 0) begin
        judge = 1;
        if (strobe_rise != rst_rise)
          fail($sformatf("bench: strobe meant for the cycle in which rst_n rose came %0d cycles after it", strobe_rise - rst_rise));
        fork
          begin
            wait_until(rst_rise + 16);
            apb_expect(REG_SYMBOL, 32'h100, "SYMBOL after a strobe in the cycle in which rst_n rose");
          end
          begin
            wait_until(rst_rise + STROBE_GAP - 16);
            strobe_now(at);
          end
        join
      end else if (strobe_count == 0 || last_accept != rst_rise + offset) begin
        fail($sformatf("bench: strobe %0d cycles after rst_n rose not counted", offset));
      end
      wait_until(last_accept + STROBE_GAP);
      strobe_now(at);
      wait_until(at + CUT_DELAY + 8);
      apb_expect(REG_SYMBOL, 32'h0001_0001, $sformatf("SYMBOL after strobes from %0d cycles after rst_n rose", offset));
    end
  endtask

  // the setup phase of a read in the first pclk cycle in which presetn is high
  task automatic apb_after_presetn();
    logic [31:0] rdata;
    int cycles = 0;
    @(negedge pclk);
    presetn <= 1'b0;
    repeat (4) @(posedge pclk);
    @(negedge pclk);
    presetn <= 1'b1;
    apb_owned = 1'b1;
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= REG_PILOT_SEQ + 12'h00C;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
      cycles++;
    end while (apb_pready !== 1'b1 && cycles < 64);
    rdata = apb_prdata;
    if (apb_pready !== 1'b1 || apb_pslverr !== 1'b0 || rdata !== {16'd0, pilot_reg[3]} || cycles > 8)
      fail($sformatf("read set up in the first pclk cycle after presetn: pready %b pslverr %b data 0x%08h after %0d pclk cycles",
                     apb_pready, apb_pslverr, rdata, cycles));
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_owned = 1'b0;
  endtask

  task automatic run_resets();
    logic [31:0] value;
    watchdog_cycles = 400_000;
    bring_up(1);
    write_pilot(3, 16'hA5C3);
    apb_write(REG_IRQ_ENABLE, 32'h1F);
    // presetn alone at its minimum length, settings survive
    fork flood(); join_none
    apb_reset(4);
    apb_expect(REG_PILOT_SEQ + 12'h00C, 16'hA5C3, "PILOT_SEQ[3] read in the first pclk cycle after presetn");
    apb_expect(REG_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after presetn");
    // rst_n alone at 64 cycles with beats offered throughout
    judge = 0;
    rst_n <= 1'b0;
    wait_cycles(64);
    for (int l = 0; l < LINES; l++) flood_sent[l] = 0;
    release_clk_reset();
    flood_check_ready = 1;
    fork
      begin
        longint at;
        repeat (6) begin
          strobe_now(at);
          wait_cycles(STROBE_GAP + rand_range(0, 60));
        end
      end
    join
    flood_check_ready = 0;
    flood_on = 0;
    wait_cycles(20);
    if (ready_low != 0)
      fail($sformatf("bearer_ready low in %0d cycles with every line at L = 0", ready_low));
    for (int l = 0; l < LINES; l++)
      apb_expect(REG_DROP_COUNT + 12'(4 * l), flood_sent[l] > 65535 ? 65535 : flood_sent[l], $sformatf("DROP_COUNT[%0d] after zero-L traffic", l));
    apb_expect(REG_PILOT_SEQ + 12'h00C, 0, "PILOT_SEQ[3] after rst_n");
    // first cycle after each reset: a beat and a read command waiting
    begin
      longint at;
      logic [63:0] beats[$];
      bit lasts[$];
      for (int l = 0; l < LINES; l++) flood_sent[l] = 0;
      judge = 0;
      rst_n <= 1'b0;
      bearer_valid <= 1'b1;
      bearer_line <= 4'd6;
      bearer_data <= 64'h1;
      cmd_valid <= 1'b1;
      cmd_data <= read_header(0, 2, 3, xbar_address(REGION_NONE, 0, 0, 0));
      cmd_last <= 1'b1;
      wait_cycles(64);
      rst_n <= 1'b1;
      model_reset();
      while (bearer_ready !== 1'b1) @(posedge clk);
      bearer_valid <= 1'b0;
      while (cmd_ready !== 1'b1) @(posedge clk);
      cmd_valid <= 1'b0;
      cmd_last <= 1'b0;
      judge = 1;
      first_apb_after_clk_reset();
      wait_event(EV_READ_DONE, "read command waiting across rst_n");
      apb_expect(REG_READ_LATENCY, READ_CYCLES, "READ_LATENCY of the read taken first after rst_n", 32'hFF);
      apb_expect(REG_DROP_COUNT + 12'd24, 1, "DROP_COUNT[6] after one beat taken first after rst_n");
    end
    // both resets together at their minimum lengths
    judge = 0;
    rst_n <= 1'b0;
    presetn <= 1'b0;
    wait_cycles(64);
    rst_n <= 1'b1;
    @(negedge pclk);
    presetn <= 1'b1;
    model_reset();
    judge = 1;
    first_apb_after_clk_reset();
    apb_expect(REG_SYMBOL, 32'h100, "SYMBOL after both resets");
    quiet_read(0, 0, xbar_address(REGION_NONE, 0, 0, 0), '0, '1);
    write_pilot(3, 16'h5A3C);
    apb_after_presetn();
    strobe_after_reset();
    strobe_rule();
  endtask

  // strobes 128 to 143 cycles apart on a band of 121 tones, so that each one cuts the symbol before it at
  // every phase of the vector grid; no line has a page, so every vector carries 0
  task automatic run_cut_symbols();
    longint at;
    watchdog_cycles = 40_000;
    bring_up();
    write_last_tone(120);
    zero_vectors = 1;
    strobe_now(at);
    for (int gap = STROBE_GAP; gap < STROBE_GAP + 16; gap++) begin
      longint previous = at;
      wait_until(previous + gap - 2);
      strobe_now(at);
      if (at != previous + gap)
        fail($sformatf("bench: strobe accepted %0d cycles after the last, wanted %0d", at - previous, gap));
    end
    wait_cycles(FIRST_VECTOR + 121 * phases + 16);
    if (symbols_cut != 16 || symbols_complete != 1)
      fail($sformatf("%0d symbols cut and %0d whole, expected 16 and 1", symbols_cut, symbols_complete));
    $display("info: %0d vectors at %0d lanes, %0d symbols cut and %0d whole", vectors_seen, lanes, symbols_cut, symbols_complete);
  endtask

  // sym_strobe rising exactly gap cycles after the last accepted strobe
  task automatic strobe_at_gap(int gap, int length, int accepted);
    longint previous = last_accept;
    int count_before = strobe_count;
    wait_until(previous + gap - 2);
    strobe_pulse(length);
    @(posedge clk);
    if (strobe_rise - previous != gap)
      fail($sformatf("bench: strobe rose %0d cycles after the last accepted one, wanted %0d", strobe_rise - previous, gap));
    if (strobe_count != count_before + accepted)
      fail($sformatf("bench: strobe at %0d cycles counted %0d times, expected %0d", gap, strobe_count - count_before, accepted));
  endtask

  // strobes 127, 128 and 129 cycles apart and held high, on short symbols that end before the next
  // accepted strobe could cut them; a strobe taken early would start a symbol that pre_valid shows
  task automatic strobe_rule();
    longint at;
    int count_before;
    write_last_tone(64);
    count_before = strobe_count;
    strobe_now(at);
    strobe_at_gap(127, 1, 0);
    strobe_at_gap(131, 1, 1);
    strobe_at_gap(128, 1, 1);
    strobe_at_gap(129, 1, 1);
    strobe_at_gap(127, 2, 1);
    if (last_accept != strobe_rise + 1)
      fail($sformatf("bench: strobe high from 127 cycles was accepted %0d cycles after it rose", last_accept - strobe_rise));
    strobe_at_gap(128, 6, 1);
    strobe_at_gap(130, 200, 2);
    if (last_accept != strobe_rise + STROBE_GAP)
      fail($sformatf("bench: strobe held for 200 cycles was last accepted %0d cycles after it rose", last_accept - strobe_rise));
    wait_cycles(FIRST_VECTOR + 65 * phases + 200);
    apb_expect(REG_SYMBOL, 32'(sym_index), "SYMBOL after strobes 127 to 200 cycles apart", 32'h1FF);
    if (strobe_count - count_before != 8)
      fail($sformatf("bench: %0d strobes accepted in the strobe rule check, expected 8", strobe_count - count_before));
  endtask

  // reads of ID set up in each pclk cycle after rst_n rises: one that starts within 4 pclk cycles of the
  // rise may end with pslverr, a later one must end normally
  task automatic apb_start_after_clk_reset();
    for (int k = 0; k <= 6; k++) begin
      logic [31:0] rdata;
      bit slverr;
      int cycles;
      realtime rise;
      realtime start;
      judge = 0;
      rst_n <= 1'b0;
      wait_cycles(64);
      rst_n <= 1'b1;
      rise = $realtime;
      repeat (k) @(posedge pclk);
      start = $realtime;
      apb_transfer(0, REG_ID, '0, rdata, slverr, cycles);
      if (slverr ? (rdata !== 0 || start - rise > 40.0) : rdata !== ID_VALUE)
        fail($sformatf("read of ID set up %0.1f ns after rst_n rose: pslverr %b data 0x%08h", start - rise, slverr, rdata));
      while (bearer_ready !== 1'b1 || cmd_ready !== 1'b1)
        @(posedge clk);
      model_reset();
      judge = 1;
    end
  endtask

  // both resets at their minimum lengths in each pclk cycle of a write: the write ends, every setting is at
  // its reset value afterwards, and the next transfer ends normally
  task automatic both_resets_in_write();
    for (int offset = 0; offset < 10; offset++) begin
      logic [31:0] rdata;
      fork
        begin
          @(posedge pclk);
          apb_psel <= 1'b1;
          apb_pwrite <= 1'b1;
          apb_paddr <= REG_PILOT_SEQ + 12'd36;
          apb_pwdata <= {16'd0, 16'(offset + 1)};
          @(posedge pclk);
          apb_penable <= 1'b1;
          for (int i = 0; i < 12; i++) begin
            @(posedge pclk);
            if (apb_pready === 1'b1 || !presetn)
              break;
          end
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
        begin
          repeat (offset) @(posedge pclk);
          judge = 0;
          rst_n <= 1'b0;
          fork
            apb_reset(4);
            wait_cycles(64);
          join
          rst_n <= 1'b1;
        end
      join
      repeat (5) @(posedge pclk);
      model_reset();
      judge = 1;
      apb_read(REG_PILOT_SEQ + 12'd36, rdata);
      if (rdata !== 0)
        fail($sformatf("PILOT_SEQ[9] 0x%08h after both resets in pclk cycle %0d of its write", rdata, offset));
      apb_expect(REG_LAST_TONE, 4095, "LAST_TONE after both resets in a write");
    end
  endtask

  // APB: registers, interrupts, and resets in each cycle of a transfer
  task automatic run_apb();
    logic [31:0] value;
    logic [31:0] rdata;
    bit slverr;
    int cycles;
    watchdog_cycles = 600_000;
    bring_up();
    // read-only registers refuse writes, unlisted addresses refuse everything
    apb_write(REG_ID, 32'h0, 1);
    apb_write(REG_CONFIG, 32'h0, 1);
    apb_write(REG_SYMBOL, 32'h0, 1);
    apb_write(REG_LINE_BITS, 32'h0, 1);
    apb_read(12'h028, value, 1);
    apb_read(12'h140, value, 1);
    apb_write(12'hFFC, 32'h1, 1);
    apb_expect(REG_ID, ID_VALUE, "ID after refused writes");
    // last used tone
    apb_write(REG_LAST_TONE, 63, 1);
    apb_write(REG_LAST_TONE, 0, 1);
    apb_expect(REG_LAST_TONE, 4095, "LAST_TONE after refused writes");
    write_last_tone(64);
    apb_expect(REG_LAST_TONE, 64, "LAST_TONE");
    write_last_tone(100);
    begin
      longint at;
      sb_mode = SB_TIMING;
      strobe_now(at);
      wait_cycles(STROBE_GAP + 20);
      write_last_tone(80);
      strobe_now(at);
      wait_cycles(FIRST_VECTOR + 101 * phases + 20);
      if (sy_lt != 80)
        fail($sformatf("symbol after the LAST_TONE write maps to tone %0d, expected 80", sy_lt));
    end
    // a pending command refuses the write
    begin
      int id;
      sb_mode = SB_MODEL;
      page_command(OP_SRA, 4, 256, 3, id);
      wait_cycles(3000);
      apb_expect(REG_LINE_PENDING, 32'h10, "LINE_PENDING with a command waiting");
      apb_write(REG_LAST_TONE, 200, 1);
      apb_expect(REG_LAST_TONE, 80, "LAST_TONE after a refused write");
    end
    // interrupts follow status and enable
    apb_write(REG_IRQ_ENABLE, 32'h4);
    quiet_read(1, 2, xbar_address(REGION_NONE, 0, 0, 0), '0, '1);
    apb_write(REG_IRQ_STATUS, 32'h4);
    quiet_read(1, 2, xbar_address(REGION_NONE, 0, 0, 0), '0, '1);
    begin
      logic [63:0] beats[$];
      bit lasts[$];
      longint at;
      beats = '{read_header(0, 3, 1, xbar_address(REGION_NONE, 0, 0, 0))}; lasts = '{1};
      send_command(beats, lasts, at);
      wait_cycles(200);
      repeat (5) @(posedge pclk);
      if (apb_irq !== 1'b1)
        fail("apb_irq low with read_done set and enabled");
      apb_write(REG_IRQ_STATUS, 32'h4);
      repeat (4) @(posedge pclk);
      if (apb_irq !== 1'b0)
        fail("apb_irq high 4 pclk cycles after read_done was cleared");
    end
    // W1C of read_done against a read_done event at clk offsets across the write: the bit ends clear
    // while the event comes first and set from some offset on, so the outcomes must change once
    begin
      int changes = 0;
      bit last_outcome = 0;
      int first_set = -1;
      for (int offset = 0; offset <= 120; offset += 4) begin
        logic [63:0] beats[$];
        bit lasts[$];
        longint at;
        beats = '{read_header(0, 1, 0, xbar_address(REGION_NONE, 0, 0, 0))}; lasts = '{1};
        fork
          apb_write(REG_IRQ_STATUS, 32'(1 << EV_READ_DONE));
          begin
            @(posedge pclk);
            wait_cycles(offset);
            send_command(beats, lasts, at);
          end
        join
        wait_cycles(60);
        apb_read(REG_IRQ_STATUS, value);
        if (offset > 0 && value[EV_READ_DONE] != last_outcome)
          changes++;
        if (value[EV_READ_DONE] && first_set < 0)
          first_set = offset;
        last_outcome = value[EV_READ_DONE];
        apb_write(REG_IRQ_STATUS, 32'(1 << EV_READ_DONE));
      end
      if (changes != 1 || first_set <= 0)
        fail($sformatf("read_done against its W1C: outcome changed %0d times over the offsets (first set at %0d)", changes, first_set));
      else
        $display("info: read_done sent %0d clk cycles into the W1C write stays set", first_set);
    end

    // presetn in each pclk cycle of a write, settings kept whole or not at all
    for (int offset = 0; offset < 10; offset++) begin
      logic [15:0] old_value = pilot_reg[7];
      logic [15:0] new_value = 16'($urandom);
      fork
        begin
          @(posedge pclk);
          apb_psel <= 1'b1;
          apb_pwrite <= 1'b1;
          apb_paddr <= REG_PILOT_SEQ + 12'd28;
          apb_pwdata <= {16'd0, new_value};
          @(posedge pclk);
          apb_penable <= 1'b1;
          for (int i = 0; i < 12; i++) begin
            @(posedge pclk);
            if (apb_pready === 1'b1 || !presetn)
              break;
          end
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
        begin
          repeat (offset) @(posedge pclk);
          apb_reset(4);
        end
      join
      repeat (4) @(posedge pclk);
      apb_read(REG_PILOT_SEQ + 12'd28, rdata);
      if (rdata[15:0] !== old_value && rdata[15:0] !== new_value)
        fail($sformatf("PILOT_SEQ[7] 0x%04h after presetn in a write (old 0x%04h, new 0x%04h)", rdata[15:0], old_value, new_value));
      pilot_reg[7] = rdata[15:0];
      apb_expect(REG_LAST_TONE, 80, "LAST_TONE after presetn");
    end
    // rst_n falling in each clk cycle of a transfer, reads and writes alternating
    begin
      longint access_start;
      longint transfer_cycles;
      fork
        apb_transfer(0, REG_ID, '0, rdata, slverr, cycles);
        begin
          repeat (2) @(posedge pclk);
          access_start = cyc;
        end
      join
      transfer_cycles = cyc - access_start;
      $display("info: an undisturbed read takes %0d clk cycles from its access phase", transfer_cycles);
      for (int offset = 0; offset <= transfer_cycles + 2; offset++) begin
        bit write = offset % 2;
        logic [11:0] address = write ? REG_PILOT_SEQ + 12'd32 : REG_ID;
        fork
          begin
            apb_transfer(write, address, 32'h1234, rdata, slverr, cycles, 16);
            if (!write && !slverr && rdata !== ID_VALUE)
              fail($sformatf("read of ID with rst_n at clk offset %0d ended normally with 0x%08h", offset, rdata));
            if (!write && slverr && rdata !== 0)
              fail($sformatf("read of ID with rst_n at clk offset %0d: pslverr with data 0x%08h", offset, rdata));
          end
          begin
            repeat (2) @(posedge pclk);
            wait_cycles(offset);
            clk_reset(64);
          end
        join
        if (offset % 8 == 7) begin
          repeat (5) @(posedge pclk);
          apb_expect(REG_PILOT_SEQ + 12'd32, 0, "PILOT_SEQ[8] after a write and rst_n");
        end
      end
    end
    apb_start_after_clk_reset();
    both_resets_in_write();
    // a transfer made while the clk domain is in reset
    judge = 0;
    rst_n <= 1'b0;
    wait_cycles(20);
    apb_transfer(1, REG_PILOT_SEQ, 32'h5555, rdata, slverr, cycles, 16);
    if (!slverr)
      fail("write during rst_n ended without pslverr");
    apb_transfer(0, REG_ID, 0, rdata, slverr, cycles, 16);
    if (!slverr || rdata !== 0)
      fail($sformatf("read during rst_n: pslverr %b data 0x%08h", slverr, rdata));
    wait_cycles(64);
    release_clk_reset();
    apb_expect(REG_PILOT_SEQ, 0, "PILOT_SEQ[0] after a write during rst_n");
  endtask

`include "pms_tb_extra.svh"

  initial begin
    #1;
    void'($urandom(seed));
    $display("info: run %s, seed %0d, clk period %0.4f ns", test_name, seed, period_ns);
    crc_setup();
    if (crc32_word(32'hFFFFFFFF, 32'h0) !== ~32'h2144DF1C)
      fail("bench crc-32 disagrees with the case format's example");
    if (crc32_fast(crc32_fast(32'hFFFFFFFF, 32'h12345678), 32'hFFFE0004) !== ~32'hF706BC71)
      fail("byte-wise crc-32 disagrees with the case format's example");
    case (test_name)
      "workload":   run_workload();
      "pilots":     run_pilots();
      "commands":   run_commands();
      "resets":     run_resets();
      "apb":        run_apb();
      "registers_and_commands": run_registers_and_commands();
      "cut_symbols": run_cut_symbols();
      default:      fail($sformatf("unknown run %s", test_name));
    endcase
    wait_cycles(10);
    finish_run();
  end

endmodule

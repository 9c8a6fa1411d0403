  // register map, interrupt across presetn, per-line counters, read command addresses,
  // descriptors, commit counts 1 to 3, short frames on two banks at once and reads across the strobes

  int extra_counts [LINES] = '{1, 2, 3, 1, 2, 3, 1, 2, 3, 3, 2, 1, 3, 1, 2, 3};
  localparam int MAP_LINE = 6;
  localparam int EMPTY_LINE = 1;

  // reset value of a register word address; care is 0 where the value is not fixed by then
  function automatic bit reset_register(int word, output logic [31:0] value, output logic [31:0] care);
    value = '0;
    care = '1;
    if (word == 0)
      value = ID_VALUE;
    else if (word == 1)
      value = 32'(pms_pkg::LANES);
    else if (word == 2)
      value = 32'(last_tone_reg);
    else if (word == 5 || word == 8)
      care = '0;
    else if (word == 7)
      value = 32'h100;
    else if (word == 10 || word == 11 || word >= 80)
      return 0;
    return 1;
  endfunction

  task automatic check_register_word(int word, logic [1:0] low);
    logic [31:0] rdata;
    logic [31:0] value;
    logic [31:0] care;
    bit slverr;
    int cycles;
    bit mapped = reset_register(word, value, care);
    apb_transfer(0, {10'(word), low}, '0, rdata, slverr, cycles);
    if (slverr !== !mapped)
      fail($sformatf("APB read of 0x%03h: pslverr %b, the address is %s", {10'(word), low}, slverr,
                     mapped ? "a register" : "unmapped"));
    else if (mapped && (rdata & care) !== (value & care))
      fail($sformatf("APB read of 0x%03h after reset: 0x%08h, expected 0x%08h", {10'(word), low}, rdata, value));
    else if (!mapped && rdata !== 0)
      fail($sformatf("APB read of unmapped 0x%03h returned 0x%08h", {10'(word), low}, rdata));
  endtask

  // every register word, and each register's aliases with one upper address bit flipped
  task automatic register_map();
    int bases [$] = '{0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 12, 16, 32, 48, 64};
    int ends [$] = '{10, 11, 13, 14, 15, 31, 47, 63, 79, 80, 81};
    foreach (bases[i])
      check_register_word(bases[i], 2'(i));
    foreach (ends[i])
      check_register_word(ends[i], 2'(i));
    foreach (bases[i])
      for (int b = 6; b < 10; b++)
        check_register_word(bases[i] ^ (1 << b), 2'(b));
    apb_write(REG_LAST_TONE ^ 12'h400, 32'd100, 1);
    apb_write(REG_IRQ_ENABLE ^ 12'h800, 32'h1F, 1);
    apb_write(REG_PILOT_SEQ ^ 12'h200, 32'h1234, 1);
    apb_expect(REG_LAST_TONE, 32'(last_tone_reg), "LAST_TONE after writes to its aliases");
    apb_expect(REG_IRQ_ENABLE, 0, "IRQ_ENABLE after writes to its aliases");
    apb_expect(REG_PILOT_SEQ, 0, "PILOT_SEQ[0] after writes to its aliases");
  endtask

  // apb_irq against presetn, checked in every pclk cycle
  task automatic irq_across_presetn();
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    int rise = -1;
    apb_write(REG_IRQ_ENABLE, 32'(1 << EV_READ_DONE));
    beats = '{read_header(0, 2, 1, xbar_address(REGION_NONE, 0, 0, 0))}; lasts = '{1};
    send_command(beats, lasts, at);
    repeat (12) @(posedge pclk);
    if (apb_irq !== 1'b1)
      fail("apb_irq low with read_done set and enabled before presetn");
    // sampled on falling edges, whole pclk cycles after presetn changes
    @(negedge pclk);
    presetn <= 1'b0;
    for (int i = 1; i <= 6; i++) begin
      @(negedge pclk);
      if (i >= 3 && apb_irq !== 1'b0)
        fail($sformatf("apb_irq %b %0d pclk cycles into presetn", apb_irq, i));
    end
    presetn <= 1'b1;
    for (int i = 1; i <= 8; i++) begin
      @(negedge pclk);
      if (apb_irq === 1'b1 && rise < 0)
        rise = i;
      if (rise > 0 && apb_irq !== 1'b1)
        fail($sformatf("apb_irq fell again in pclk cycle %0d after presetn", i));
    end
    if (rise < 0 || rise > 4)
      fail($sformatf("apb_irq back %0d pclk cycles after presetn rose, limit 4", rise));
    apb_write(REG_IRQ_STATUS, 32'(1 << EV_READ_DONE));
    apb_write(REG_IRQ_ENABLE, 0);
    repeat (5) @(posedge pclk);
    if (apb_irq !== 1'b0)
      fail("apb_irq high after read_done was cleared and disabled");
  endtask

  // a different count of dropped beats on each line, past 256 so the upper byte is used
  task automatic send_drops(int first, int last);
    for (int l = first; l <= last; l++)
      for (int k = 0; k < 256 + 13 * l; k++)
        send_beat(l, {$urandom, $urandom});
  endtask

  // lines 1 to 14 have had their beats while the register map was read
  task automatic drops_per_line();
    send_drops(0, 0);
    send_drops(LINES - 1, LINES - 1);
    wait_cycles(20);
    for (int l = 0; l < LINES; l++) begin
      apb_expect(REG_DROP_COUNT + 12'(4 * l), 256 + 13 * l, $sformatf("DROP_COUNT[%0d] after beats with no page", l));
      m_drop[l] = 256 + 13 * l;
      fill_sent[l] = 0;
    end
  endtask

  // one read command; low word of READ_DATA
  task automatic short_read(int port, int bank, int address, output logic [31:0] low_word);
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    beats = '{read_header(0, port, bank, address)}; lasts = '{1};
    send_command(beats, lasts, at);
    wait_event(EV_READ_DONE, $sformatf("read_done for port %0d bank %0d address 0x%04h", port, bank, address), 2000);
    apb_read(REG_READ_DATA, low_word);
  endtask

  // descriptor of the frame that the current symbol maps, for every line
  task automatic check_descriptors(string what);
    int buffer = sym_index % 2;
    for (int l = 0; l < LINES; l++) begin
      logic [31:0] word;
      logic [31:0] expect_word = '0;
      int valid = m_len[l];
      if (valid > 64 * sy_sent[l])
        valid = 64 * sy_sent[l];
      expect_word[15:0] = 16'(valid);
      expect_word[16] = m_phys[l];
      expect_word[17] = m_has[l];
      short_read(l % 4, l / 4, xbar_address(REGION_DESC, l % 4, buffer, 0), word);
      if ((word & 32'hF_FFFF) !== expect_word)
        fail($sformatf("descriptor of line %0d frame %0d %s: 0x%05h, expected 0x%05h",
                       l, sym_index, what, word & 32'hF_FFFF, expect_word));
    end
  endtask

  // a page with its length set by b = 1 on tones 0 to length - 1, gains that change from one
  // page word to the next, and for MAP_LINE a gain of its own in each page word 2^k
  task automatic counted_page(int line, int length, int count, output int id);
    int pf[$], pl[$], pb[$], pg[$];
    int cuts[$];
    int start = 0;
    int last_g = (hd_id[line] >= 0) ? h_g[line][0] : m_g[line][0];
    int g0 = (last_g + rand_range(512, 3000)) % 4096;
    if (g0 < 300)
      g0 += 300;
    if (line == MAP_LINE)
      cuts = '{8, 16, 32};
    pf.push_back(0); pl.push_back(0); pb.push_back(length > 0); pg.push_back(g0);
    start = 1;
    foreach (cuts[i]) begin
      pf.push_back(start); pl.push_back(cuts[i] - 1); pb.push_back(cuts[i] - 1 < length); pg.push_back(rand_range(40, 4095));
      pf.push_back(cuts[i]); pl.push_back(cuts[i]); pb.push_back(cuts[i] < length); pg.push_back(100 + 37 * i);
      start = cuts[i] + 1;
    end
    if (length > start) begin
      pf.push_back(start); pl.push_back(length - 1); pb.push_back(1); pg.push_back(rand_range(40, 4095));
      start = length;
    end
    if (line == MAP_LINE) begin
      int words [$] = '{8, 16, 32, 64, 128, 256, 511};
      pf.push_back(start); pl.push_back(71); pb.push_back(0); pg.push_back(300);
      for (int i = 1; i < words.size(); i++) begin
        pf.push_back(8 * words[i]); pl.push_back(8 * words[i] + 1); pb.push_back(0); pg.push_back(400 + 211 * i);
      end
    end else if (start <= 64) begin
      pf.push_back(start); pl.push_back(64); pb.push_back(0); pg.push_back(rand_range(0, 4095));
    end
    model_command(OP_SRA, line, count, pf.size(), pf, pl, pb, pg, 0, id);
  endtask

  // read command addresses with each word bit set alone, all set and all clear
  task automatic read_address_bits(int line);
    int words [$] = '{0, 1, 2, 4, 8, 16, 32, 64, 128, 256, 511};
    wait_cycles(ONE_BUILD);
    foreach (words[i]) begin
      logic [31:0] word;
      logic [31:0] expect_word;
      int tone = 8 * words[i];
      expect_word = {3'd0, h_b[line][tone + 1], h_g[line][tone + 1], 3'd0, h_b[line][tone], h_g[line][tone]};
      short_read(i % 4, line / 4, xbar_address(REGION_PAGE, line % 4, 1 - m_phys[line], words[i]), word);
      if (word !== expect_word)
        fail($sformatf("page word %0d of line %0d built: READ_DATA0 0x%08h, expected 0x%08h", words[i], line, word, expect_word));
    end
  endtask

  // more than 256 patches, every patch beat sent, is refused as it is received, so it neither
  // takes a staging memory nor waits behind a command held for the same line
  task automatic too_many_patches(int line);
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    logic [31:0] value;
    beats.push_back(cmd_header(OP_SRA, line, 1, 257));
    lasts.push_back(0);
    for (int p = 0; p < 257; p++) begin
      beats.push_back(patch_beat(p, p, 1, 100 + p));
      lasts.push_back(p == 256);
    end
    send_command(beats, lasts, at);
    do begin
      apb_read(REG_IRQ_STATUS, value);
      if (cyc - at > 3000) begin
        fail($sformatf("no reject event within 3,000 cycles of a command of 257 patches for line %0d", line));
        break;
      end
    end while (value[EV_REJECT] !== 1'b1);
    apb_write(REG_IRQ_STATUS, 32'(1 << EV_REJECT));
    apb_expect(REG_CMD_STATUS, {24'd0, 4'd3, 4'(line)}, "CMD_STATUS after a command of 257 patches");
    if (cmd_ready !== 1'b1)
      fail("cmd_ready low after a command of 257 patches was refused");
  endtask

  // reads of both halves of both pages of every line, sent back to back; a read that is never
  // answered holds the command link
  task automatic read_every_page_memory();
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    logic [31:0] word;
    int line = LINES - 1;
    for (int l = 0; l < LINES; l++)
      for (int page = 0; page < 2; page++)
        for (int half = 0; half < 2; half++) begin
          beats = '{read_header(0, (l + page) % 5, l / 4, xbar_address(REGION_PAGE, l % 4, page, 256 * half + rand_range(0, 255)))};
          lasts = '{1};
          send_command(beats, lasts, at);
        end
    wait_event(EV_READ_DONE, "read_done after reads of every page memory");
    short_read(2, line / 4, xbar_address(REGION_PAGE, line % 4, m_phys[line], 256), word);
    if (word !== {3'd0, m_b[line][2049], m_g[line][2049], 3'd0, m_b[line][2048], m_g[line][2048]})
      fail($sformatf("page word 256 of line %0d: READ_DATA0 0x%08h", line, word));
  endtask

  // commit events at the strobes of data symbols 0 to 2, and none before or after
  task automatic check_commit_events(int sf, bit emptied = 0);
    logic [31:0] value;
    wait_symbol(sf, 250);
    hold_at(0);
    apb_read(REG_IRQ_STATUS, value);
    if (value[EV_COMMIT] !== 1'b0)
      fail("commit event set before the first commit strobe");
    for (int next = 1; next <= 4; next++) begin
      bit expected = (next <= 3);
      loop_hold_before = -1;
      hold_at(next);
      if (emptied && next == 1)
        emptied_descriptors();
      wait_cycles(8);
      apb_read(REG_IRQ_STATUS, value);
      if (value[EV_COMMIT] !== expected)
        fail($sformatf("commit event %b after the strobe of data symbol %0d, expected %0d", value[EV_COMMIT], next - 1, expected));
      apb_write(REG_IRQ_STATUS, 32'(1 << EV_COMMIT));
      apb_read(REG_IRQ_STATUS, value);
      if (value[EV_COMMIT] !== 1'b0)
        fail("commit event still set after its W1C write");
    end
  endtask

  // the emptied line's short frame 0 and its first frame of L = 0 are closed and started by one strobe,
  // and frame 0's partial word leaves before either descriptor; both are read back in data symbol 0
  task automatic emptied_descriptors();
    int line = EMPTY_LINE;
    for (int buffer = 0; buffer < 2; buffer++) begin
      logic [31:0] word;
      logic [31:0] expect_word = '0;
      if (hd_id[line] < 0 || c_len[hd_id[line]] != 0) begin
        fail($sformatf("line %0d has no command to L = 0 waiting for its commit in data symbol 1", line));
        return;
      end
      expect_word[15:0] = (buffer == 0) ? 16'(64 * sy_sent[line]) : 16'd0;
      expect_word[16] = (buffer == 0) ? m_phys[line] : !m_phys[line];
      expect_word[17] = 1'b1;
      short_read(line % 4, line / 4, xbar_address(REGION_DESC, line % 4, buffer, 0), word);
      if ((word & 32'hF_FFFF) !== expect_word)
        fail($sformatf("descriptor of line %0d frame %0d, %s: 0x%05h, expected 0x%05h", line, buffer,
                       (buffer == 0) ? "short, closed with the commit" : "first of L = 0", word & 32'hF_FFFF, expect_word));
    end
  endtask

  // line 8's short frame 255 settles its count an odd number of cycles after the arm (the rise of
  // cmd_ready that ends its build, with both staging memories in use)
  localparam int PARITY_LINE = 8;
  localparam int PARITY_WANTED = 1;

  task automatic strobe_255_at_parity(longint arm);
    longint target;
    hold_at(255);
    target = cyc + 2;
    if ((target + 1 - arm) % 2 != PARITY_WANTED)
      target++;
    wait_until(target - 1);
    strobe_pulse(1);
    @(posedge clk);
    if (sym_index != 255)
      fail($sformatf("bench: strobe at cycle %0d started symbol %0d, not 255", last_accept, sym_index));
    $display("info: line %0d's short frame 255 closed %0d cycles after the rise of cmd_ready at its arm",
             PARITY_LINE, last_accept - arm);
    loop_hold_before = -1;
  endtask

  // frames 6 to 8 short on every line of banks 2 and 3, so at each of their strobes every framing port
  // writes a descriptor to both banks at once, lines 9, 14 and 15 (L = 65, one beat of two) after a close word
  task automatic short_frame_burst();
    wait_symbol(superframe, 4);
    for (int l = 8; l < LINES; l++)
      inject[l] = -1;
    wait_symbol(superframe, 7);
    for (int l = 8; l < LINES; l++)
      inject[l] = 0;
  endtask

  // after rst_n no line has a page but the memories keep the old ones: reads of line 6's page 0 across the
  // start of mapping must take 8 cycles, and reads through port 3 to bank 2 across the descriptor writes
  // of the close may wait behind them, while every line maps 0
  localparam int SWEEP_GAP = 128;

  task automatic reads_across_symbols();
    logic [63:0] beats[$];
    bit lasts[$];
    longint at;
    longint sent;
    logic [31:0] value;
    clk_reset(64);
    lasts = '{1};

    // line 6's page 0 from 16 to 79 cycles after each strobe
    strobe_now(at);
    for (int offset = 0; offset < 64; offset++) begin
      wait_until(at + 16 + offset);
      beats = '{read_header(0, 1, 1, xbar_address(REGION_PAGE, 2, 0, offset))};
      send_command(beats, lasts, sent);
      wait_until(at + SWEEP_GAP - 1);
      strobe_now(at);
    end
    wait_cycles(80);
    apb_read(REG_READ_LATENCY, value);
    if (value[15:8] !== 8'(READ_CYCLES))
      fail($sformatf("largest READ_LATENCY %0d over reads of line 6's page 0 without a page, expected %0d",
                     value[15:8], READ_CYCLES));

    // port 3 to bank 2 from 40 cycles before to 7 after each strobe
    for (int offset = 0; offset < 48; offset++) begin
      longint next = at + SWEEP_GAP;
      beats = '{read_header(0, 3, 2, xbar_address(REGION_PAGE, 3, 0, offset))};
      if (offset < 40) begin
        wait_until(next - 40 + offset);
        send_command(beats, lasts, sent);
        wait_until(next - 1);
        strobe_now(at);
      end else begin
        wait_until(next - 1);
        strobe_now(at);
        wait_until(at + offset - 40);
        send_command(beats, lasts, sent);
      end
    end
    wait_cycles(FIRST_VECTOR + 64);
  endtask

  task automatic run_registers_and_commands();
    int id;
    logic [31:0] value;
    longint at;
    watchdog_cycles = 200_000;
    bring_up();
    // the register map reads DROP_COUNT of lines 0 and 15 alone, so the other lines drop beats meanwhile
    fork
      register_map();
      send_drops(1, LINES - 2);
    join
    irq_across_presetn();
    drops_per_line();
    too_many_patches(4);
    write_last_tone(64);
    sb_mode = SB_MODEL;

    // descriptors of frames with no page, written by all framing ports at once
    for (int k = 0; k < 2; k++) begin
      if (k > 0)
        wait_until(at + STROBE_GAP);
      strobe_now(at);
    end
    wait_cycles(FIRST_VECTOR + 65 * phases);
    check_descriptors("with no page");

    // first pages, counts 1 to 3, frame 255 complete
    fork
      symbol_loop();
    join_none
    // the line emptied later and line 15 have two beats a frame, so their short frames keep a partial word
    for (int l = 0; l < LINES; l++)
      counted_page(l, (l == EMPTY_LINE || l == 15) ? 65 : 61 + l % 5, extra_counts[l], id);
    read_address_bits(MAP_LINE);
    check_commit_events(superframe);
    loop_hold_before = -1;
    short_frame_burst();

    // second pages; frame 255 short on even lines and on line 13 (count 1), one beat of two where L = 65
    wait_symbol(superframe, 8);
    long_rises.delete();
    for (int l = 0; l < LINES; l++)
      counted_page(l, (l == EMPTY_LINE) ? 0 : 61 + (l + 2) % 5, extra_counts[l], id);
    page_command(OP_SRA, 4, 1, 30, id);
    too_many_patches(4);
    wait_symbol(superframe, 253);
    for (int l = 0; l < LINES; l += 2)
      inject[l] = -1;
    inject[13] = -1;
    // the emptied line's frame 0 is short, so its close and its first empty frame meet
    wait_symbol(superframe, 254);
    for (int l = 0; l < LINES; l += 2)
      inject[l] = 0;
    inject[13] = 0;
    inject[EMPTY_LINE] = -1;
    if (long_rises.size() <= PARITY_LINE)
      fail($sformatf("%0d rises of cmd_ready at the ends of builds, line %0d's arm not seen", long_rises.size(), PARITY_LINE));
    else
      strobe_255_at_parity(long_rises[PARITY_LINE]);
    inject[EMPTY_LINE] = 0;
    check_commit_events(superframe, 1);
    loop_hold_before = -1;

    // short frames after the commits, then descriptors of the frame in mapping
    wait_symbol(superframe, 6);
    for (int l = 0; l < LINES; l++)
      inject[l] = (l % 3 == 0) ? -1 : 0;
    wait_symbol(superframe, 7);
    for (int l = 0; l < LINES; l++)
      inject[l] = 0;
    hold_at(9);
    wait_cycles(FIRST_VECTOR + 65 * phases);
    check_descriptors("after short and full frames");
    stop_loop();
    wait_cycles(FIRST_VECTOR + 65 * phases + 64);
    if (m_commits != 2 * LINES)
      fail($sformatf("%0d commits seen, expected %0d", m_commits, 2 * LINES));
    check_model_counters();
    read_every_page_memory();
    apb_expect(REG_LINE_PENDING, 32'h10, "LINE_PENDING with line 4's third command waiting");
    reads_across_symbols();
  endtask

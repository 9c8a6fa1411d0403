module pms_engine
  import pms_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    rst_in,
  input  logic                    scan_en,

  // command link
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic                    cmd_last,
  input  logic [63:0]             cmd_data,

  input  logic [11:0]             cfg_last_tone,

  // line state from the framing ports, by line
  input  logic [LINES*16-1:0]     line_bits,
  input  logic [LINES-1:0]        line_page,
  input  logic [LINES-1:0]        line_has_page,
  input  logic [LINES-1:0]        line_commit,

  // arm towards the framing ports
  output logic                    arm_valid,
  output logic [3:0]              arm_line,
  output logic [15:0]             arm_bits,
  output logic                    arm_page,
  output logic [8:0]              arm_count,

  // engine port
  output logic [BANKS-1:0]        req_valid,
  input  logic [BANKS-1:0]        req_ready,
  output logic [BANKS-1:0]        req_write,
  output logic [BANKS*ADDR_W-1:0] req_addr,
  output logic [BANKS*DATA_W-1:0] req_wdata,
  input  logic                    rsp_valid,
  input  logic [DATA_W-1:0]       rsp_data,

  // read commands on any port
  output logic [PORTS-1:0]        probe_valid,
  output logic [PORTS*2-1:0]      probe_bank,
  output logic [PORTS*ADDR_W-1:0] probe_addr,
  input  logic [PORTS-1:0]        probe_done,
  input  logic [PORTS*8-1:0]      probe_latency,
  input  logic [PORTS*DATA_W-1:0] probe_data,

  // status
  output logic [LINES-1:0]        line_pending,
  output logic [15:0]             read_latency,
  output logic [7:0]              cmd_status,
  output logic [DATA_W-1:0]       read_data,
  output logic                    reject_event,
  output logic                    read_done_event
);

  typedef enum logic [1:0] {
    PARSE_HEADER,
    PARSE_PATCH,
    PARSE_DROP,
    PARSE_READ
  } parse_state_t;

  // command skid buffer
  logic        head_valid;
  logic [64:0] head;
  logic        take;
  logic [1:0]  cmd_count_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]   cmd_count;
  logic [1:0]   cmd_entry_valid;
  logic [129:0] cmd_entry_data;
  /* verilator lint_on UNUSEDSIGNAL */

  pms_fifo #(
    .WIDTH (65),
    .DEPTH (2),
    .GATED (1'b0)
  ) u_skid (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (cmd_valid && cmd_ready),
    .push_data   ({cmd_last, cmd_data}),
    .pop         (take),
    .valid       (head_valid),
    .head        (head),
    .count       (cmd_count),
    .count_next  (cmd_count_next),
    .entry_valid (cmd_entry_valid),
    .entry_data  (cmd_entry_data)
  );

  // header and patch fields
  logic        beat_last;
  logic [3:0]  opcode;
  logic [3:0]  header_line;
  logic [8:0]  header_count;
  logic [8:0]  header_patches;
  logic [2:0]  header_port;
  logic [1:0]  header_bank;
  logic [13:0] header_addr;
  logic [11:0] patch_first;
  logic [11:0] patch_last;
  logic        page_command;

  assign beat_last      = head[64];
  assign opcode         = head[63:60];
  assign header_line    = head[59:56];
  assign header_count   = head[55:47];
  assign header_patches = head[46:38];
  assign header_port    = head[55:53];
  assign header_bank    = head[52:51];
  assign header_addr    = head[50:37];
  assign patch_first    = head[11:0];
  assign patch_last     = head[23:12];
  assign page_command   = opcode == 4'd1 || opcode == 4'd2;

  // header faults of a page command, found as it arrives
  logic       count_fault;
  logic       header_fault;
  logic [3:0] header_code;
  logic       header_framing;
  logic       needs_slot;

  assign count_fault    = header_count == '0 || header_count > 9'd256;
  assign header_fault   = count_fault || header_patches > 9'd256;
  assign header_code    = count_fault ? 4'd4 : 4'd3;
  assign header_framing = (header_patches == '0) != beat_last;
  assign needs_slot     = page_command && !header_fault && !header_framing;

  // staged queue, one entry per staging memory
  logic [1:0]      slot_valid;
  logic [1:0][3:0] slot_line;
  logic [1:0]      slot_bitswap;
  logic [1:0][8:0] slot_count;
  logic [1:0][8:0] slot_patches;
  logic [1:0]      slot_fault;
  logic            head_slot;
  logic            tail_slot;
  logic            queue_full;

  assign tail_slot  = slot_valid[head_slot] ? !head_slot : head_slot;
  assign queue_full = &slot_valid;

  // a staged command waits SETTLE_CYCLES before its build takes LAST_TONE. The register file refuses a
  // LAST_TONE write from two cycles after the line turns pending, and a write it takes reaches
  // cfg_last_tone two cycles after its check, so any write not refused is seen by the build.
  // A read behind it waits in the parser meanwhile, so that a read through port 4 still follows the build.
  localparam logic [1:0] SETTLE_CYCLES = 2'd3;

  logic [1:0][1:0] slot_age;
  logic            head_settling;
  logic            read_command;

  assign head_settling = slot_valid[head_slot] && slot_age[head_slot] != SETTLE_CYCLES;
  assign read_command  = opcode == 4'd3 && beat_last && header_port <= 3'd4;

  // parser
  parse_state_t state;
  parse_state_t state_next;
  logic         parse_slot;
  logic [3:0]   parse_line;
  logic         parse_bitswap;
  logic [8:0]   parse_count;
  logic [8:0]   parse_patches;
  logic [8:0]   patch_index;
  logic         parse_fault;
  logic [3:0]   parse_early_code;
  logic [3:0]   early_code_next;
  logic [11:0]  previous_last;
  logic         stage;
  logic         stage_slot;
  logic         stage_fault;
  logic         parse_reject;
  logic [3:0]   parse_code;
  logic         read_start;
  logic         read_finish;
  logic         patch_fault;

  always_comb begin
    case (state)
      PARSE_HEADER: take = head_valid && (!queue_full || !needs_slot) && !(read_command && head_settling);
      PARSE_READ:   take = 1'b0;
      default:      take = head_valid;
    endcase
  end

  assign patch_fault = patch_first > patch_last || (patch_index != '0 && patch_first <= previous_last);

  always_comb begin
    state_next   = state;
    stage        = 1'b0;
    stage_slot   = tail_slot;
    stage_fault  = 1'b0;
    parse_reject = 1'b0;
    parse_code   = 4'd0;
    read_start   = 1'b0;
    case (state)
      PARSE_HEADER: begin
        if (take) begin
          if (page_command) begin
            if (header_framing) begin
              parse_reject = 1'b1;
              parse_code   = 4'd2;
              if (!beat_last)
                state_next = PARSE_DROP;
            end else if (beat_last && header_fault) begin
              parse_reject = 1'b1;
              parse_code   = header_code;
            end else if (beat_last) begin
              stage = 1'b1;
            end else begin
              state_next = PARSE_PATCH;
            end
          end else if (opcode == 4'd3) begin
            if (!beat_last) begin
              parse_reject = 1'b1;
              parse_code   = 4'd2;
              state_next   = PARSE_DROP;
            end else if (header_port > 3'd4) begin
              parse_reject = 1'b1;
              parse_code   = 4'd7;
            end else begin
              read_start = 1'b1;
              state_next = PARSE_READ;
            end
          end else begin
            parse_reject = 1'b1;
            parse_code   = 4'd1;
            if (!beat_last)
              state_next = PARSE_DROP;
          end
        end
      end
      PARSE_PATCH: begin
        if (take) begin
          if (patch_index == parse_patches - 1'b1) begin
            if (beat_last && parse_early_code != '0) begin
              parse_reject = 1'b1;
              parse_code   = parse_early_code;
              state_next   = PARSE_HEADER;
            end else if (beat_last) begin
              stage       = 1'b1;
              stage_slot  = parse_slot;
              stage_fault = parse_fault || patch_fault;
              state_next  = PARSE_HEADER;
            end else begin
              parse_reject = 1'b1;
              parse_code   = 4'd2;
              state_next   = PARSE_DROP;
            end
          end else if (beat_last) begin
            parse_reject = 1'b1;
            parse_code   = 4'd2;
            state_next   = PARSE_HEADER;
          end
        end
      end
      PARSE_DROP: begin
        if (take && beat_last)
          state_next = PARSE_HEADER;
      end
      PARSE_READ: begin
        if (read_finish)
          state_next = PARSE_HEADER;
      end
      default: state_next = PARSE_HEADER;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= PARSE_HEADER;
    else
      state <= state_next;
  end

  // a page command with a header fault is counted through without a staging memory
  assign early_code_next = state == PARSE_HEADER ? (header_fault ? header_code : 4'd0) : parse_early_code;

  always_ff @(posedge clk) begin
    if (rst)
      parse_early_code <= '0;
    else if (state == PARSE_HEADER && take)
      parse_early_code <= early_code_next;
  end

  always_ff @(posedge clk) begin
    if (state == PARSE_HEADER && take) begin
      parse_slot    <= tail_slot;
      parse_line    <= header_line;
      parse_bitswap <= opcode == 4'd1;
      parse_count   <= header_count;
      parse_patches <= header_patches;
      patch_index   <= '0;
      parse_fault   <= 1'b0;
    end else if (state == PARSE_PATCH && take) begin
      patch_index   <= patch_index + 1'b1;
      parse_fault   <= parse_fault || patch_fault;
      previous_last <= patch_last;
    end
  end

  // patch writes into the staging memory, one cycle behind the parser
  logic        write_valid;
  logic        write_slot;
  logic [7:0]  write_addr;
  logic [39:0] write_data;

  always_ff @(posedge clk) begin
    if (rst)
      write_valid <= 1'b0;
    else
      write_valid <= state == PARSE_PATCH && take && parse_early_code == '0;
  end

  always_ff @(posedge clk) begin
    if (state == PARSE_PATCH && take) begin
      write_slot <= parse_slot;
      write_addr <= patch_index[7:0];
      write_data <= head[39:0];
    end
  end

  // builder
  logic        build_start;
  logic        build_busy;
  logic        build_slot;
  logic        build_done;
  logic        build_reject;
  logic [3:0]  build_code;
  logic [3:0]  build_line;
  logic [15:0] build_bits;
  logic        build_page;
  logic [8:0]  build_count;
  logic        fetch_valid;
  logic [7:0]  fetch_addr;
  logic [39:0] fetch_data;
  logic [LINES-1:0] uncommitted;
  logic        probe_active;
  logic [2:0]  probe_port;
  logic [3:0]  start_line;

  assign start_line  = slot_line[head_slot];
  assign build_start = slot_valid[head_slot] && slot_age[head_slot] == SETTLE_CYCLES && !build_busy && !build_done
                    && !uncommitted[start_line] && !(probe_active && probe_port == 3'(ENGINE_PORT));

  always_ff @(posedge clk) begin
    if (build_start)
      build_slot <= head_slot;
  end

  pms_page_builder u_builder (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .start          (build_start),
    .start_line     (start_line),
    .start_bitswap  (slot_bitswap[head_slot]),
    .start_count    (slot_count[head_slot]),
    .start_patches  (slot_patches[head_slot]),
    .start_fault    (slot_fault[head_slot]),
    .start_bits     (line_bits[16*start_line +: 16]),
    .start_page     (line_page[start_line]),
    .start_has_page (line_has_page[start_line]),
    .last_tone      (cfg_last_tone),
    .busy           (build_busy),
    .fetch_valid    (fetch_valid),
    .fetch_addr     (fetch_addr),
    .fetch_data     (fetch_data),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .req_write      (req_write),
    .req_addr       (req_addr),
    .req_wdata      (req_wdata),
    .rsp_valid      (rsp_valid),
    .rsp_data       (rsp_data),
    .done           (build_done),
    .reject         (build_reject),
    .reject_code    (build_code),
    .done_line      (build_line),
    .new_bits       (build_bits),
    .new_page       (build_page),
    .commit_count   (build_count)
  );

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  // staging memories
  logic [1:0][63:0] stage_rdata;

  for (genvar m = 0; m < 2; m++) begin : g_staging
    logic write_here;
    logic read_here;

    assign write_here = write_valid && write_slot == 1'(m);
    assign read_here  = fetch_valid && build_slot == 1'(m);

    pms_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (write_here || read_here),
      .we    (write_here),
      .addr  (write_here ? write_addr : fetch_addr),
      .wdata ({24'd0, write_data}),
      .rdata (stage_rdata[m])
    );

    staging_port: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(write_here && read_here));
  end

  assign fetch_data = stage_rdata[build_slot][39:0];

  // queue update: stage at the tail, free the head when its build ends
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
      head_slot  <= 1'b0;
    end else begin
      if (build_done) begin
        slot_valid[head_slot] <= 1'b0;
        head_slot             <= !head_slot;
      end
      if (stage)
        slot_valid[stage_slot] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (rst || (stage && stage_slot == 1'(m)))
        slot_age[m] <= '0;
      else if (slot_age[m] != SETTLE_CYCLES)
        slot_age[m] <= slot_age[m] + 2'd1;
    end
  end

  logic [8:0] slot_count_next;
  logic [8:0] slot_patches_next;

  assign slot_count_next   = state == PARSE_HEADER ? header_count : parse_count;
  assign slot_patches_next = state == PARSE_HEADER ? header_patches : parse_patches;

  always_ff @(posedge clk) begin
    if (stage) begin
      slot_line[stage_slot]    <= state == PARSE_HEADER ? header_line : parse_line;
      slot_bitswap[stage_slot] <= state == PARSE_HEADER ? opcode == 4'd1 : parse_bitswap;
      slot_count[stage_slot]   <= slot_count_next;
      slot_patches[stage_slot] <= slot_patches_next;
      slot_fault[stage_slot]   <= stage_fault;
    end
  end

  // arm, and the line's commit
  always_ff @(posedge clk) begin
    if (rst) begin
      arm_valid   <= 1'b0;
      uncommitted <= '0;
    end else begin
      arm_valid <= build_done && !build_reject;
      for (int l = 0; l < LINES; l++) begin
        if (build_done && !build_reject && build_line == 4'(l))
          uncommitted[l] <= 1'b1;
        else if (line_commit[l])
          uncommitted[l] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (build_done) begin
      arm_line  <= build_line;
      arm_bits  <= build_bits;
      arm_page  <= build_page;
      arm_count <= build_count;
    end
  end

  // read commands
  logic [DATA_W-1:0] done_data;
  logic [7:0]        done_latency;

  always_ff @(posedge clk) begin
    if (rst)
      probe_active <= 1'b0;
    else if (read_start)
      probe_active <= 1'b1;
    else if (read_finish)
      probe_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (read_start)
      probe_port <= header_port;
  end

  // each port gets its own copy of the read command, registered beside it
  logic [PORTS-1:0] probe_here;

  for (genvar p = 0; p < PORTS; p++) begin : g_probe
    always_ff @(posedge clk) begin
      if (rst)
        probe_here[p] <= 1'b0;
      else if (read_start)
        probe_here[p] <= header_port == 3'(p);
      else if (read_finish)
        probe_here[p] <= 1'b0;
    end

    always_ff @(posedge clk) begin
      if (read_start) begin
        probe_bank[p*2 +: 2]           <= header_bank;
        probe_addr[p*ADDR_W +: ADDR_W] <= header_addr;
      end
    end

    if (p == ENGINE_PORT) begin : g_engine
      assign probe_valid[p] = probe_here[p] && !build_busy;
    end else begin : g_framing
      assign probe_valid[p] = probe_here[p];
    end

    probe_copy: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) probe_here[p] == (probe_active && probe_port == 3'(p)));
  end

  always_comb begin
    done_data    = '0;
    done_latency = '0;
    for (int p = 0; p < PORTS; p++) begin
      if (probe_done[p]) begin
        done_data    = done_data | probe_data[p*DATA_W +: DATA_W];
        done_latency = done_latency | probe_latency[p*8 +: 8];
      end
    end
  end

  assign read_finish = probe_active && (probe_done & probe_valid) != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_latency <= '0;
      read_data    <= '0;
    end else if (read_finish) begin
      read_data         <= done_data;
      read_latency[7:0] <= done_latency;
      if (done_latency > read_latency[15:8])
        read_latency[15:8] <= done_latency;
    end
  end

  // rejects from the parser and the builder; the parser's command is the later one
  always_ff @(posedge clk) begin
    if (rst) begin
      cmd_status      <= '0;
      reject_event    <= 1'b0;
      read_done_event <= 1'b0;
    end else begin
      reject_event    <= parse_reject || (build_done && build_reject);
      read_done_event <= read_finish;
      if (parse_reject)
        cmd_status <= {parse_code, state == PARSE_HEADER ? header_line : parse_line};
      else if (build_done && build_reject)
        cmd_status <= {build_code, build_line};
    end
  end

  // pending lines: staged, being built, or armed and not yet committed
  always_comb begin
    line_pending = uncommitted;
    for (int m = 0; m < 2; m++) begin
      if (slot_valid[m])
        line_pending[slot_line[m]] = 1'b1;
    end
  end

  // ready is decided on the beats taken at the port, since the parser sees each beat a cycle later
  // from the skid buffer. A command still being received keeps ready high, because the free memory is
  // its own. Header fields are used from the register that takes them, so ready is low in the cycle after
  // a command of one beat, and that command counts a cycle after it is taken; a patch beat that ends a
  // command counts at once.
  logic       accept;
  logic       rx_header;
  logic       rx_single;
  logic       rx_passed;
  logic [3:0] rx_opcode;
  logic [8:0] rx_count;
  logic [8:0] rx_patches;
  logic [2:0] rx_port;
  logic [8:0] rx_index;
  logic       rx_page;
  logic       rx_count_ok;
  logic       rx_open;
  logic       rx_due;
  logic       single_stage;
  logic       single_read;
  logic       patch_stage;
  logic [1:0] held;
  logic [1:0] held_next;
  logic       reading;
  logic       reading_next;

  assign accept = cmd_valid && cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_header <= 1'b1;
      rx_single <= 1'b0;
      rx_passed <= 1'b0;
    end else begin
      rx_single <= accept && rx_header && cmd_last;
      if (accept) begin
        rx_header <= cmd_last;
        rx_passed <= !rx_header && (rx_passed || rx_due);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept && rx_header) begin
      rx_opcode  <= cmd_data[63:60];
      rx_count   <= cmd_data[55:47];
      rx_patches <= cmd_data[46:38];
      rx_port    <= cmd_data[55:53];
    end
    if (accept)
      rx_index <= rx_header ? '0 : rx_index + 1'b1;
  end

  // a command of one beat that takes a staging memory or is a read, and a patch beat that ends a command
  // taking one; after its counted beats a command only drops beats
  assign rx_page      = rx_opcode == 4'd1 || rx_opcode == 4'd2;
  assign rx_count_ok  = rx_count != '0 && rx_count <= 9'd256;
  assign single_stage = rx_single && rx_page && rx_count_ok && rx_patches == '0;
  assign single_read  = rx_single && rx_opcode == 4'd3 && rx_port <= 3'd4;
  assign rx_open      = rx_page && rx_count_ok && rx_patches != '0 && rx_patches <= 9'd256 && !rx_passed;
  assign rx_due       = rx_index == rx_patches - 1'b1;
  assign patch_stage  = accept && !rx_header && cmd_last && rx_open && rx_due;

  assign held_next    = held + 2'(single_stage) + 2'(patch_stage) - 2'(build_done);
  assign reading_next = (reading || single_read) && !read_finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      held    <= '0;
      reading <= 1'b0;
    end else begin
      held    <= held_next;
      reading <= reading_next;
    end
  end

  always_ff @(posedge clk) begin
    cmd_ready <= !rst_in && !rst && cmd_count_next < 2'd2 && held_next != 2'd2 && !reading_next
              && !(accept && rx_header && cmd_last);
  end

  logic [PORTS-1:0] probe_finish;

  assign probe_finish = probe_done & probe_valid;

  read_one_port: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) (probe_finish & (probe_finish - 1'b1)) == '0);
  staged_fields: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0)
    !stage || (slot_count_next != '0 && slot_count_next <= 9'd256 && slot_patches_next <= 9'd256));
  held_counted: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0)
    held >= 2'(slot_valid[0]) + 2'(slot_valid[1]) && !(state == PARSE_HEADER && head_valid && needs_slot && queue_full));
  stage_free: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(stage && slot_valid[stage_slot] && !(build_done && stage_slot == head_slot)));

endmodule

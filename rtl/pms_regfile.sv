module pms_regfile
  import pms_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // handshake from the APB bridge
  input  logic                   req,
  input  logic [9:0]             req_addr,
  input  logic                   req_write,
  input  logic [15:0]            req_wdata,
  output logic                   ack,
  output logic [31:0]            ack_rdata,
  output logic                   ack_error,
  output logic                   clk_ready,
  output logic                   irq,

  // core status read port and events
  output logic [STAT_ADDR_W-1:0] stat_addr,
  input  logic [31:0]            stat_data,
  input  logic [4:0]             event_pulse,
  input  logic                   cfg_busy,

  // settings
  output logic [11:0]            cfg_last_tone_core,
  output logic [BANKS*12-1:0]    cfg_last_tone_bank,
  output logic [LINES*16-1:0]    cfg_pilot_seq
);

  localparam logic [31:0] DESIGN_ID = 32'h504D_5301;
  localparam logic [11:0] LAST_TONE_RESET = 12'd4095;
  localparam int EVENTS = 5;

  // word offsets (byte offset / 4)
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CONFIG = 10'h001;
  localparam logic [9:0] ADDR_LAST_TONE = 10'h002;
  localparam logic [9:0] ADDR_LINE_ACTIVE = 10'h003;
  localparam logic [9:0] ADDR_LINE_PENDING = 10'h004;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h005;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h006;
  localparam logic [9:0] ADDR_SYMBOL = 10'h007;
  localparam logic [9:0] ADDR_READ_LATENCY = 10'h008;
  localparam logic [9:0] ADDR_CMD_STATUS = 10'h009;

  // status read port addresses of the core
  localparam logic [STAT_ADDR_W-1:0] STAT_LINE_ACTIVE = 7'd0;
  localparam logic [STAT_ADDR_W-1:0] STAT_LINE_PENDING = 7'd1;
  localparam logic [STAT_ADDR_W-1:0] STAT_SYMBOL = 7'd2;
  localparam logic [STAT_ADDR_W-1:0] STAT_READ_LATENCY = 7'd3;
  localparam logic [STAT_ADDR_W-1:0] STAT_CMD_STATUS = 7'd4;

  logic             req_sync;
  logic             req_seen;
  logic             start;
  logic [3:0]       step;

  logic [9:0]       access_addr;
  logic             access_write;
  logic [15:0]      access_wdata;

  logic             hit_id;
  logic             hit_config;
  logic             hit_last_tone;
  logic             hit_irq_status;
  logic             hit_irq_enable;
  logic             hit_pilot;
  logic             hit_core;
  logic [3:0]       pilot_line;
  logic [STAT_ADDR_W-1:0] core_addr;
  logic             refused;
  logic             error;
  logic [31:0]      local_data;

  logic             error_q;
  logic             from_core_q;
  logic [31:0]      local_q;
  logic             busy_q;

  logic [11:0]      last_tone;
  logic [EVENTS-1:0] irq_status;
  logic [EVENTS-1:0] irq_enable;
  logic [15:0]      pilot_seq [LINES];
  logic [EVENTS-1:0] event_q;
  logic [EVENTS-1:0] clear;
  logic             write_ok;

  // each rise of req starts one access. req_seen leaves reset high, so a request
  // still raised from before a reset is never carried out
  pms_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (clk),
    .rst      (1'b0),
    .async_in (req),
    .sync_out (req_sync)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      req_seen <= 1'b1;
    end else begin
      req_seen <= req_sync;
    end
  end

  assign start = req_sync & ~req_seen;

  always_ff @(posedge clk) begin
    if (start) begin
      access_addr <= req_addr;
      access_write <= req_write;
      access_wdata <= req_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[2:0], start};
    end
  end

  // address decode
  assign hit_id = access_addr == ADDR_ID;
  assign hit_config = access_addr == ADDR_CONFIG;
  assign hit_last_tone = access_addr == ADDR_LAST_TONE;
  assign hit_irq_status = access_addr == ADDR_IRQ_STATUS;
  assign hit_irq_enable = access_addr == ADDR_IRQ_ENABLE;
  assign hit_pilot = access_addr[9:4] == 6'd1;
  assign pilot_line = access_addr[3:0];

  always_comb begin
    hit_core = 1'b1;
    core_addr = '0;
    case (access_addr) inside
      ADDR_LINE_ACTIVE: core_addr = STAT_LINE_ACTIVE;
      ADDR_LINE_PENDING: core_addr = STAT_LINE_PENDING;
      ADDR_SYMBOL: core_addr = STAT_SYMBOL;
      ADDR_READ_LATENCY: core_addr = STAT_READ_LATENCY;
      ADDR_CMD_STATUS: core_addr = STAT_CMD_STATUS;
      [10'd12:10'd15]: core_addr = STAT_ADDR_W'(access_addr - 10'd4);
      [10'd32:10'd79]: core_addr = STAT_ADDR_W'(access_addr - 10'd16);
      default: hit_core = 1'b0;
    endcase
  end

  // a new last tone below 64, or while any line has a page or a command, is refused
  assign refused = hit_last_tone & ((access_wdata[11:6] == 6'd0) | busy_q);

  always_comb begin
    error = 1'b0;
    if (access_write) begin
      error = ~(hit_last_tone | hit_irq_status | hit_irq_enable | hit_pilot) | refused;
    end else begin
      error = ~(hit_id | hit_config | hit_last_tone | hit_irq_status | hit_irq_enable | hit_pilot | hit_core);
    end
  end

  always_comb begin
    local_data = '0;
    if (hit_id) begin
      local_data = DESIGN_ID;
    end
    if (hit_config) begin
      local_data[2:0] = 3'(LANES);
    end
    if (hit_last_tone) begin
      local_data[11:0] = last_tone;
    end
    if (hit_irq_status) begin
      local_data[EVENTS-1:0] = irq_status;
    end
    if (hit_irq_enable) begin
      local_data[EVENTS-1:0] = irq_enable;
    end
    if (hit_pilot) begin
      local_data[15:0] = pilot_seq[pilot_line];
    end
  end

  // decode register and status read port address
  always_ff @(posedge clk) begin
    if (rst) begin
      stat_addr <= '0;
      error_q <= 1'b0;
      from_core_q <= 1'b0;
      local_q <= '0;
    end else if (step[0]) begin
      stat_addr <= core_addr;
      error_q <= error;
      from_core_q <= hit_core & ~access_write;
      local_q <= access_write ? 32'd0 : local_data;
    end
  end

  // result, held with ack until req falls
  always_ff @(posedge clk) begin
    if (step[3]) begin
      ack_error <= error_q;
      if (error_q) begin
        ack_rdata <= '0;
      end else if (from_core_q) begin
        ack_rdata <= stat_data;
      end else begin
        ack_rdata <= local_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (step[3]) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= 1'b1;
    end
  end

  // settings
  assign write_ok = step[0] & access_write & ~error;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= cfg_busy;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_tone <= LAST_TONE_RESET;
      irq_enable <= '0;
    end else begin
      if (write_ok && hit_last_tone) begin
        last_tone <= access_wdata[11:0];
      end
      if (write_ok && hit_irq_enable) begin
        irq_enable <= access_wdata[EVENTS-1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < LINES; l++) begin
      if (rst) begin
        pilot_seq[l] <= '0;
      end else if (write_ok && hit_pilot && pilot_line == 4'(l)) begin
        pilot_seq[l] <= access_wdata[15:0];
      end
    end
  end

  // an event in the cycle of a clearing write leaves its bit set
  assign clear = (write_ok & hit_irq_status) ? access_wdata[EVENTS-1:0] : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      event_q <= '0;
      irq_status <= '0;
      irq <= 1'b0;
    end else begin
      event_q <= event_pulse;
      irq_status <= (irq_status & ~clear) | event_q;
      irq <= (irq_status & irq_enable) != '0;
    end
  end

  // settings to the partitions, one copy register beside each
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_last_tone_core <= LAST_TONE_RESET;
      cfg_last_tone_bank <= {BANKS{LAST_TONE_RESET}};
    end else begin
      cfg_last_tone_core <= last_tone;
      cfg_last_tone_bank <= {BANKS{last_tone}};
    end
  end

  always_comb begin
    for (int l = 0; l < LINES; l++) begin
      cfg_pilot_seq[l*16 +: 16] = pilot_seq[l];
    end
  end

endmodule

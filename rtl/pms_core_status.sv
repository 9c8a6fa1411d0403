module pms_core_status
  import pms_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic [STAT_ADDR_W-1:0] stat_addr,
  output logic [31:0]            stat_data,
  output logic [4:0]             event_pulse,
  output logic                   cfg_busy,

  input  logic [LINES-1:0]       line_active,
  input  logic [LINES-1:0]       line_pending,
  input  logic [8:0]             symbol_index,
  input  logic [15:0]            superframe,
  input  logic [15:0]            read_latency,
  input  logic [7:0]             cmd_status,
  input  logic [DATA_W-1:0]      read_data,
  input  logic [LINES*16-1:0]    line_bits,
  input  logic [LINES-1:0]       line_page,
  input  logic [LINES*16-1:0]    drop_count,
  input  logic [LINES*16-1:0]    underrun_count,

  input  logic                   commit_event,
  input  logic                   reject_event,
  input  logic                   read_done_event,
  input  logic                   underrun_event,
  input  logic                   overrun_event
);

  // stat_addr arrives late in its cycle, so the first cycle selects only by its two low bits,
  // keeping a candidate for each value of bits 3:2; the second cycle picks the candidate and group
  logic [1:0]        low;
  logic [2:0]        group_q;
  logic [1:0]        quarter_q;
  logic [31:0]       status_q;
  logic [7:0]        cmd_q;
  logic [31:0]       read_q;
  logic [3:0][16:0]  bits_q;
  logic [3:0][15:0]  drop_q;
  logic [3:0][15:0]  underrun_q;
  logic [31:0]       status_word;

  assign low = stat_addr[1:0];

  always_comb begin
    case (low)
      2'd0:    status_word = {16'd0, line_active};
      2'd1:    status_word = {16'd0, line_pending};
      2'd2:    status_word = {superframe, 7'd0, symbol_index};
      default: status_word = {16'd0, read_latency};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_q    <= '0;
      quarter_q  <= '0;
      status_q   <= '0;
      cmd_q      <= '0;
      read_q     <= '0;
      bits_q     <= '0;
      drop_q     <= '0;
      underrun_q <= '0;
    end else begin
      group_q   <= stat_addr[6:4];
      quarter_q <= stat_addr[3:2];
      status_q  <= status_word;
      cmd_q     <= low == 2'd0 ? cmd_status : 8'd0;
      read_q    <= read_data[32*low +: 32];
      for (int k = 0; k < 4; k++) begin
        bits_q[k]     <= {line_page[{2'(k), low}], line_bits[16*{2'(k), low} +: 16]};
        drop_q[k]     <= drop_count[16*{2'(k), low} +: 16];
        underrun_q[k] <= underrun_count[16*{2'(k), low} +: 16];
      end
    end
  end

  // second cycle: candidate and group
  logic [31:0] misc;

  always_comb begin
    case (quarter_q)
      2'd0:    misc = status_q;
      2'd1:    misc = {24'd0, cmd_q};
      2'd2:    misc = read_q;
      default: misc = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst)
      stat_data <= '0;
    else begin
      case (group_q)
        3'd0:    stat_data <= misc;
        3'd1:    stat_data <= {15'd0, bits_q[quarter_q]};
        3'd2:    stat_data <= {16'd0, drop_q[quarter_q]};
        3'd3:    stat_data <= {16'd0, underrun_q[quarter_q]};
        default: stat_data <= '0;
      endcase
    end
  end

  // events and busy
  always_ff @(posedge clk) begin
    if (rst) begin
      event_pulse <= '0;
      cfg_busy    <= 1'b0;
    end else begin
      event_pulse <= {overrun_event, underrun_event, read_done_event, reject_event, commit_event};
      cfg_busy    <= line_active != '0 || line_pending != '0;
    end
  end

endmodule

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

  logic [3:0]  index;
  logic [2:0]  group_q;
  logic [31:0] misc_q;
  logic [16:0] bits_q;
  logic [15:0] drop_q;
  logic [15:0] underrun_q;
  logic [31:0] misc;

  assign index = stat_addr[3:0];

  // first cycle: select within each group of sixteen
  always_comb begin
    case (index)
      4'd0:    misc = {16'd0, line_active};
      4'd1:    misc = {16'd0, line_pending};
      4'd2:    misc = {superframe, 7'd0, symbol_index};
      4'd3:    misc = {16'd0, read_latency};
      4'd4:    misc = {24'd0, cmd_status};
      4'd8:    misc = read_data[31:0];
      4'd9:    misc = read_data[63:32];
      4'd10:   misc = read_data[95:64];
      4'd11:   misc = read_data[127:96];
      default: misc = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      group_q    <= '0;
      misc_q     <= '0;
      bits_q     <= '0;
      drop_q     <= '0;
      underrun_q <= '0;
    end else begin
      group_q    <= stat_addr[6:4];
      misc_q     <= misc;
      bits_q     <= {line_page[index], line_bits[16*index +: 16]};
      drop_q     <= drop_count[16*index +: 16];
      underrun_q <= underrun_count[16*index +: 16];
    end
  end

  // second cycle: select the group
  always_ff @(posedge clk) begin
    if (rst)
      stat_data <= '0;
    else begin
      case (group_q)
        3'd0:    stat_data <= misc_q;
        3'd1:    stat_data <= {15'd0, bits_q};
        3'd2:    stat_data <= {16'd0, drop_q};
        3'd3:    stat_data <= {16'd0, underrun_q};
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

module pms_bank_target
  import pms_pkg::*;
#(
  parameter int RAMS = 24,
  parameter int DESC_W = 20
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // crossbar port
  input  logic                   treq_valid,
  input  logic                   treq_write,
  input  logic [ADDR_W-1:0]      treq_addr,
  input  logic [DATA_W-1:0]      treq_wdata,
  input  logic [TAG_W-1:0]       treq_tag,
  output logic                   treq_credit,
  output logic                   trsp_valid,
  output logic [TAG_W-1:0]       trsp_tag,
  output logic [DATA_W-1:0]      trsp_data,

  // memories taken by the lanes in this cycle
  input  logic [RAMS-1:0]        lane_busy,

  // memory channels
  output logic [RAMS-1:0]        ram_request,
  output logic                   ram_write,
  output logic [7:0]             ram_address,
  output logic [DATA_W-1:0]      ram_wdata,
  input  logic [RAMS*DATA_W-1:0] ram_read_data,

  // descriptor registers
  output logic                   desc_write,
  output logic [1:0]             desc_slot,
  output logic                   desc_buffer,
  output logic [DESC_W-1:0]      desc_wdata,
  input  logic [DESC_W-1:0]      desc_read_data
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic            write;
    logic [TAG_W-1:0] tag;
    logic [RAMS-1:0] ram;
    logic            desc;
    logic [7:0]      address;
    logic [1:0]      slot;
    logic            buffer;
  } request_t;

  typedef struct packed {
    logic              valid;
    logic [TAG_W-1:0]  tag;
    logic [RAMS-1:0]   ram;
    logic [DESC_W-1:0] desc_data;
  } response_t;

  logic              input_valid;
  logic              input_write;
  logic [ADDR_W-1:0] input_address;
  logic [TAG_W-1:0]  input_tag;
  logic [DATA_W-1:0] input_wdata;
  logic              input_clock;
  request_t          incoming;

  request_t          entry [DEPTH];
  logic [DEPTH*DATA_W-1:0] entry_wdata;
  logic [DEPTH-1:0]  entry_clock;
  logic [DEPTH-1:0]  entry_load;
  logic [1:0]        head;
  logic [2:0]        count;
  logic [1:0]        tail;
  logic              queue_empty;
  logic              enqueue;
  logic              dequeue;

  request_t          candidate;
  logic [DATA_W-1:0] candidate_wdata;
  logic              candidate_valid;
  logic              blocked_input;
  logic              blocked_head;
  logic              blocked;
  logic              issue;

  response_t         response [3];
  logic [DATA_W-1:0] response_data;

  // bank port input register
  always_ff @(posedge clk) begin
    if (rst) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= treq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (treq_valid) begin
      input_write <= treq_write;
      input_address <= treq_addr;
      input_tag <= treq_tag;
    end
  end

  pms_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (treq_valid | rst),
    .test_enable (scan_en),
    .gclk        (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_wdata <= treq_wdata;
  end

  // address decode: page 4s+2p+h, frame buffer 16+2s+k, descriptor at word 0
  always_comb begin
    incoming = '0;
    incoming.write = input_write;
    incoming.tag = input_tag;
    incoming.address = input_address[7:0];
    incoming.slot = input_address[11:10];
    incoming.buffer = input_address[9];
    case (input_address[13:12])
      REGION_PAGE: begin
        incoming.ram[{1'b0, input_address[11:8]}] = 1'b1;
      end
      REGION_FRAME: begin
        if (!input_address[8]) begin
          incoming.ram[{2'b10, input_address[11:9]}] = 1'b1;
        end
      end
      REGION_DESC: begin
        incoming.desc = (input_address[8:0] == 9'd0);
      end
      default: begin
      end
    endcase
  end

  // request queue, bypassed when empty
  assign queue_empty = (count == 3'd0);
  assign tail = head + count[1:0];
  assign candidate_valid = queue_empty ? input_valid : 1'b1;
  assign candidate = queue_empty ? incoming : entry[head];
  assign candidate_wdata = queue_empty ? input_wdata : entry_wdata[head*DATA_W +: DATA_W];
  assign blocked_input = |(incoming.ram & lane_busy);
  assign blocked_head = |(entry[head].ram & lane_busy);
  assign blocked = queue_empty ? blocked_input : blocked_head;
  assign issue = candidate_valid & !blocked;
  assign dequeue = issue & !queue_empty;
  assign enqueue = input_valid & !(issue & queue_empty);

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      count <= '0;
    end else begin
      head <= head + {1'b0, dequeue};
      count <= count + {2'b0, enqueue} - {2'b0, dequeue};
    end
  end

  // the tail entry takes every incoming request, so the load does not wait for the grant;
  // a bypassed request leaves the count unchanged and its copy is never read
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_load[i] = input_valid & (tail == 2'(i));

    always_ff @(posedge clk) begin
      if (entry_load[i]) begin
        entry[i] <= incoming;
      end
    end

    pms_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (entry_load[i] | rst),
      .test_enable (scan_en),
      .gclk        (entry_clock[i])
    );

    logic [DATA_W-1:0] wdata;

    always_ff @(posedge entry_clock[i]) begin
      wdata <= input_wdata;
    end

    assign entry_wdata[i*DATA_W +: DATA_W] = wdata;
  end

  // to the channel request registers and the descriptors
  assign ram_request = candidate.ram & {RAMS{issue}};
  assign ram_write = candidate.write;
  assign ram_address = candidate.address;
  assign ram_wdata = candidate_wdata;
  assign desc_write = issue & candidate.desc & candidate.write;
  assign desc_slot = candidate.slot;
  assign desc_buffer = candidate.buffer;
  assign desc_wdata = candidate_wdata[DESC_W-1:0];

  // credit back for every request that leaves the queue
  always_ff @(posedge clk) begin
    if (rst) begin
      treq_credit <= 1'b0;
    end else begin
      treq_credit <= issue;
    end
  end

  // response path: every read reaches the output register at the same edge
  always_ff @(posedge clk) begin
    if (rst) begin
      response[0].valid <= 1'b0;
      response[1].valid <= 1'b0;
      response[2].valid <= 1'b0;
    end else begin
      response[0].valid <= issue & !candidate.write;
      response[1].valid <= response[0].valid;
      response[2].valid <= response[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    response[0].tag <= candidate.tag;
    response[0].ram <= candidate.ram;
    response[0].desc_data <= candidate.desc ? desc_read_data : '0;
    response[1].tag <= response[0].tag;
    response[1].ram <= response[0].ram;
    response[1].desc_data <= response[0].desc_data;
    response[2].tag <= response[1].tag;
    response[2].ram <= response[1].ram;
    response[2].desc_data <= response[1].desc_data;
  end

  always_comb begin
    response_data = {{(DATA_W-DESC_W){1'b0}}, response[2].desc_data};
    for (int i = 0; i < RAMS; i++) begin
      response_data = response_data | (ram_read_data[i*DATA_W +: DATA_W] & {DATA_W{response[2].ram[i]}});
    end
  end

  // bank port output register
  always_ff @(posedge clk) begin
    if (rst) begin
      trsp_valid <= 1'b0;
      trsp_tag <= '0;
      trsp_data <= '0;
    end else begin
      trsp_valid <= response[2].valid;
      if (response[2].valid) begin
        trsp_tag <= response[2].tag;
        trsp_data <= response_data;
      end
    end
  end

  // the slice holds at most BANK_CREDITS requests in the bank, so the queue never overflows
  queue_kept: assert property (@(posedge clk) disable iff (rst) !(enqueue && !dequeue && count == 3'(DEPTH)));
  queue_bound: assert property (@(posedge clk) disable iff (rst) count <= 3'(DEPTH));

endmodule

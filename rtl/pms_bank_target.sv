module pms_bank_target
  import pms_pkg::*;
#(
  parameter int RAMS = 24,
  parameter int CHANNELS = RAMS / 4,
  parameter int DESC_W = 20
) (
  input  logic                       clk,
  input  logic                       rst,

  // crossbar port
  input  logic                       treq_valid,
  input  logic                       treq_write,
  input  logic [ADDR_W-1:0]          treq_addr,
  input  logic [DATA_W-1:0]          treq_wdata,
  input  logic [TAG_W-1:0]           treq_tag,
  output logic                       treq_credit,
  output logic                       trsp_valid,
  output logic [TAG_W-1:0]           trsp_tag,
  output logic [DATA_W-1:0]          trsp_data,

  // memories taken by the lanes in this cycle
  input  logic [RAMS-1:0]            lane_busy,

  // head request to the memory channels, which the lane overrides in its own channel
  output logic [RAMS-1:0]            ram_request,
  output logic                       ram_write,
  output logic [7:0]                 ram_address,
  output logic [DATA_W-1:0]          ram_wdata,

  // crossbar read registers of the channels, each zero but in the cycle after its read
  input  logic [CHANNELS*DATA_W-1:0] channel_read_data,

  // descriptor registers
  output logic                       desc_write,
  output logic [1:0]                 desc_slot,
  output logic                       desc_buffer,
  output logic [DESC_W-1:0]          desc_wdata,
  input  logic [DESC_W-1:0]          desc_read_data
);

  // at most BANK_CREDITS - 1 requests wait behind the head; four entries let the indices wrap by themselves
  localparam int DEPTH = 4;

  typedef struct packed {
    logic              write;
    logic [TAG_W-1:0]  tag;
    logic [ADDR_W-1:0] address;
  } request_t;

  typedef struct packed {
    logic              valid;
    logic [TAG_W-1:0]  tag;
    logic [DESC_W-1:0] desc_data;
  } response_t;

  request_t          incoming;

  request_t          head;
  logic [RAMS-1:0]   head_ram;
  logic              head_desc;
  logic              head_valid;
  logic [DATA_W-1:0] head_wdata;
  logic              head_blocked;
  logic              head_free;
  logic              issue;

  request_t          entry [DEPTH];
  logic [DEPTH*DATA_W-1:0] entry_wdata;
  logic [DEPTH-1:0]  entry_tail;
  logic [1:0]        read_index;
  logic [1:0]        write_index;
  logic [1:0]        count;
  logic [1:0]        count_free;
  logic [1:0]        count_held;
  logic              waiting;
  logic              push;
  logic              pop;

  response_t         response [3];
  logic [DATA_W-1:0] response_data;

  assign incoming.write = treq_write;
  assign incoming.tag = treq_tag;
  assign incoming.address = treq_addr;

  // head register and the queue behind it
  // The head holds the oldest request and is the bank port input register when nothing waits,
  // so the request, its address and its write data leave for the channels straight from registers.
  // The port's request goes into registers undecoded, because its input delay leaves no time for the decode.
  assign waiting = (count != 2'd0);
  assign head_blocked = |(head_ram & lane_busy);
  assign issue = head_valid & !head_blocked;
  assign head_free = !head_valid | issue;
  assign pop = head_free & waiting;
  assign push = treq_valid & (waiting | !head_free);

  // address decode of the head: page 4s+2p+h, frame buffer 16+2s+k, descriptor at word 0
  always_comb begin
    head_ram = '0;
    head_desc = 1'b0;
    case (head.address[13:12])
      REGION_PAGE: begin
        head_ram[{1'b0, head.address[11:8]}] = 1'b1;
      end
      REGION_FRAME: begin
        if (!head.address[8]) begin
          head_ram[{2'b10, head.address[11:9]}] = 1'b1;
        end
      end
      REGION_DESC: begin
        head_desc = (head.address[8:0] == 9'd0);
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= waiting | treq_valid;
    end
  end

  // the head's control loads whenever it is free, so the port's valid does not reach its enables
  always_ff @(posedge clk) begin
    if (head_free) begin
      head <= waiting ? entry[read_index] : incoming;
    end
  end

  // port registers take the tree's clock, not a gate's, so that they stay near its mean arrival. Like the
  // head's control, the write data loads whenever the head is free, so that the port's valid reaches none
  // of its 128 enables: it is read only while the head holds a request
  always_ff @(posedge clk) begin
    if (head_free || rst) begin
      head_wdata <= waiting ? entry_wdata[read_index*DATA_W +: DATA_W] : treq_wdata;
    end
  end

  // the queue's next count for a free and for a held head, chosen by the late grant
  assign count_free = waiting ? count - 2'd1 + {1'b0, treq_valid} : 2'd0;
  assign count_held = count + {1'b0, treq_valid};

  always_ff @(posedge clk) begin
    if (rst) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
    end else begin
      if (pop) begin
        read_index <= read_index + 2'd1;
      end
      if (push) begin
        write_index <= write_index + 2'd1;
      end
      count <= head_free ? count_free : count_held;
    end
  end

  // the tail entry takes the port's request and write data in every cycle, so its load waits for neither
  // the grant nor the port's valid; a request that goes straight to the head leaves the tail where it was
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    assign entry_tail[i] = (write_index == 2'(i));

    always_ff @(posedge clk) begin
      if (entry_tail[i]) begin
        entry[i] <= incoming;
      end
    end

    logic [DATA_W-1:0] wdata;

    always_ff @(posedge clk) begin
      if (entry_tail[i] || rst) begin
        wdata <= treq_wdata;
      end
    end

    assign entry_wdata[i*DATA_W +: DATA_W] = wdata;
  end

  // to the channel request registers and the descriptors
  assign ram_request = head_ram & {RAMS{head_valid}};
  assign ram_write = head.write;
  assign ram_address = head.address[7:0];
  assign ram_wdata = head_wdata;
  assign desc_write = issue & head_desc & head.write;
  assign desc_slot = head.address[11:10];
  assign desc_buffer = head.address[9];
  assign desc_wdata = head_wdata[DESC_W-1:0];

  // credit back for every request that leaves the head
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
      response[0].valid <= issue & !head.write;
      response[1].valid <= response[0].valid;
      response[2].valid <= response[1].valid;
    end
  end

  always_ff @(posedge clk) begin
    response[0].tag <= head.tag;
    response[0].desc_data <= (head_desc & !head.write) ? desc_read_data : '0;
    response[1].tag <= response[0].tag;
    response[1].desc_data <= response[0].desc_data;
    response[2].tag <= response[1].tag;
    response[2].desc_data <= response[1].desc_data;
  end

  // at most one read is in the channel read registers a cycle, and every other one is zero
  always_comb begin
    response_data = {{(DATA_W-DESC_W){1'b0}}, response[2].desc_data};
    for (int c = 0; c < CHANNELS; c++) begin
      response_data = response_data | channel_read_data[c*DATA_W +: DATA_W];
    end
  end

  // bank port output register
  always_ff @(posedge clk) begin
    if (rst) begin
      trsp_valid <= 1'b0;
    end else begin
      trsp_valid <= response[2].valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      trsp_tag <= '0;
      trsp_data <= '0;
    end else if (response[2].valid) begin
      trsp_tag <= response[2].tag;
      trsp_data <= response_data;
    end
  end

  // checks wait until a reset of 16 cycles has ended, because the reset pipelines start with random bits
  logic [4:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (reset_cycles != 5'd16)
      reset_cycles <= (rst === 1'b1) ? reset_cycles + 5'd1 : 5'd0;
  end

  // the slice holds at most BANK_CREDITS requests in the bank, the head and the rest behind it
  queue_kept: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !(push && !pop && count == 2'(BANK_CREDITS - 1)));
  queue_order: assert property (@(posedge clk) disable iff (reset_cycles != 5'd16 || rst !== 1'b0) !waiting || head_valid);

endmodule

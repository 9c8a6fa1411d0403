module pms_bank_channel (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // lane read, registered in the lane
  input  logic         lane_request,
  input  logic [7:0]   lane_address,

  // crossbar request of the target's head register; the lane wins this memory in the same cycle
  input  logic         crossbar_request,
  input  logic         crossbar_write,
  input  logic [7:0]   crossbar_address,

  // write data register that the channel's memories share
  input  logic [127:0] write_data,

  // SRAM output and the owner of the read that it holds
  output logic         lane_read,
  output logic         crossbar_read,
  output logic [127:0] read_data
);

  logic         request_enable;
  logic         request_write;
  logic         request_lane;
  logic [7:0]   request_address;

  // channel request register, lane first
  always_ff @(posedge clk) begin
    if (rst) begin
      request_enable <= 1'b0;
      request_write <= 1'b0;
      request_lane <= 1'b0;
    end else begin
      request_enable <= lane_request | crossbar_request;
      request_write <= !lane_request & crossbar_request & crossbar_write;
      request_lane <= lane_request;
    end
  end

  always_ff @(posedge clk) begin
    if (lane_request) begin
      request_address <= lane_address;
    end else if (crossbar_request) begin
      request_address <= crossbar_address;
    end
  end

  pms_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (request_enable),
    .we    (request_write),
    .addr  (request_address),
    .wdata (write_data),
    .rdata (read_data)
  );

  // read data is defined only in the cycle after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_read <= 1'b0;
      crossbar_read <= 1'b0;
    end else begin
      lane_read <= request_enable & request_lane;
      crossbar_read <= request_enable & !request_lane & !request_write;
    end
  end

endmodule

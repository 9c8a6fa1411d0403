module pms_bank_channel (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // lane read, registered in the lane
  input  logic         lane_request,
  input  logic [7:0]   lane_address,

  // crossbar access, granted by the target only when the lane is idle
  input  logic         crossbar_request,
  input  logic         crossbar_write,
  input  logic [7:0]   crossbar_address,
  input  logic [127:0] crossbar_wdata,

  // channel read register
  output logic         lane_data_valid,
  output logic [127:0] read_data
);

  logic         request_enable;
  logic         request_write;
  logic         request_lane;
  logic [7:0]   request_address;
  logic [127:0] request_wdata;
  logic         wdata_load;
  logic         wdata_clock;
  logic         sram_read;
  logic         sram_lane_read;
  logic [127:0] sram_rdata;
  logic         read_clock;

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

  assign wdata_load = !lane_request & crossbar_request & crossbar_write;

  pms_clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (wdata_load | rst),
    .test_enable (scan_en),
    .gclk        (wdata_clock)
  );

  always_ff @(posedge wdata_clock) begin
    request_wdata <= crossbar_wdata;
  end

  pms_sram_256x128 u_sram (
    .clk   (clk),
    .ce    (request_enable),
    .we    (request_write),
    .addr  (request_address),
    .wdata (request_wdata),
    .rdata (sram_rdata)
  );

  // read data is defined only in the cycle after a read
  always_ff @(posedge clk) begin
    if (rst) begin
      sram_read <= 1'b0;
      sram_lane_read <= 1'b0;
    end else begin
      sram_read <= request_enable & !request_write;
      sram_lane_read <= request_enable & request_lane;
    end
  end

  pms_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (sram_read | rst),
    .test_enable (scan_en),
    .gclk        (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= sram_rdata;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_data_valid <= 1'b0;
    end else begin
      lane_data_valid <= sram_lane_read;
    end
  end

  // the target never grants a memory that a lane takes in the same cycle
  one_owner: assert property (@(posedge clk) disable iff (rst) !(lane_request && crossbar_request));

endmodule

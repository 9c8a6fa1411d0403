module pms_apb_bridge (
  input  logic        pclk,
  input  logic        prst,

  // APB slave
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq_out,

  // four-phase handshake into clk
  output logic        req,
  output logic [9:0]  req_addr,
  output logic        req_write,
  output logic [15:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        clk_ready,
  input  logic        irq
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    DONE
  } state_t;

  state_t state;
  logic   access;
  logic   ack_sync;
  logic   ready_sync;

  // crossings from clk
  pms_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (ack),
    .sync_out (ack_sync)
  );

  pms_sync #(
    .WIDTH (1)
  ) u_ready_sync (
    .clk      (pclk),
    .rst      (1'b0),
    .async_in (clk_ready),
    .sync_out (ready_sync)
  );

  pms_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk      (pclk),
    .rst      (prst),
    .async_in (irq),
    .sync_out (irq_out)
  );

  assign access = psel & penable;

  // transfer control
  always_ff @(posedge pclk) begin
    if (prst) begin
      state <= IDLE;
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (access && !ready_sync) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= DONE;
          end else if (access && !ack_sync) begin
            req <= 1'b1;
            state <= WAIT;
          end
        end
        WAIT: begin
          if (ack_sync) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= ack_error;
            prdata <= ack_rdata;
            state <= DONE;
          end else if (!ready_sync) begin
            req <= 1'b0;
            pready <= 1'b1;
            pslverr <= 1'b1;
            prdata <= '0;
            state <= DONE;
          end
        end
        default: begin
          pready <= 1'b0;
          pslverr <= 1'b0;
          state <= IDLE;
        end
      endcase
    end
  end

  // request fields stay put from the rise of req until the next one, across presetn too
  always_ff @(posedge pclk) begin
    if (!prst && state == IDLE && access && ready_sync && !ack_sync) begin
      req_addr <= paddr[11:2];
      req_write <= pwrite;
      req_wdata <= pwdata[15:0];
    end
  end

endmodule

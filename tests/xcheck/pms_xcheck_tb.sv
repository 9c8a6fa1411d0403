module pms_xcheck_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = pms_pkg::SCAN_CHAINS;
  localparam real CLK_PERIOD = 0.7076;
  localparam real PCLK_PERIOD = 10.0;

  // minimum reset lengths of Mweelrea-PMS interface (Clocks and resets)
  localparam int RST_CLK_CYCLES = 64;
  localparam int RST_PCLK_CYCLES = 4;
  localparam int READY_CYCLES = 16;
  localparam int IRQ_PCLK_CYCLES = 4;

  localparam int WATCH_CYCLES = 400;

  logic               clk = 1'b0;
  logic               rst_n = 1'b0;
  logic               bearer_valid = 1'b0;
  wire                bearer_ready;
  logic [3:0]         bearer_line = '0;
  logic [63:0]        bearer_data = '0;
  logic               cmd_valid = 1'b0;
  wire                cmd_ready;
  logic               cmd_last = 1'b0;
  logic [63:0]        cmd_data = '0;
  wire                pre_valid;
  wire                pre_sync;
  wire [11:0]         pre_tone;
  wire [511:0]        pre_data;
  logic               sym_strobe = 1'b0;
  logic               pclk = 1'b0;
  logic               presetn = 1'b0;
  logic               apb_psel = 1'b0;
  logic               apb_penable = 1'b0;
  logic               apb_pwrite = 1'b0;
  logic [11:0]        apb_paddr = '0;
  logic [31:0]        apb_pwdata = '0;
  wire  [31:0]        apb_prdata;
  wire                apb_pready;
  wire                apb_pslverr;
  wire                apb_irq;
  logic               scan_en = 1'b0;
  logic               test_mode = 1'b0;
  logic [CHAINS-1:0]  scan_in = '0;
  wire  [CHAINS-1:0]  scan_out;

  pms_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .bearer_valid (bearer_valid),
    .bearer_ready (bearer_ready),
    .bearer_line  (bearer_line),
    .bearer_data  (bearer_data),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_last     (cmd_last),
    .cmd_data     (cmd_data),
    .pre_valid    (pre_valid),
    .pre_sync     (pre_sync),
    .pre_tone     (pre_tone),
    .pre_data     (pre_data),
    .sym_strobe   (sym_strobe),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .apb_irq      (apb_irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int unsigned seed = 1;
  int          errors = 0;
  bit          clk_watch = 1'b0;
  bit          pclk_watch = 1'b0;

  // clocks; the pclk phase follows the seed
  initial begin
    forever #(CLK_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(0.5 + real'(seed % 89) * 0.1093);
    forever #(PCLK_PERIOD / 2.0) pclk = ~pclk;
  end

  task automatic report_unknown(string name, logic value, string domain);
    if ($isunknown(value)) begin
      errors++;
      if (errors <= 20)
        $display("xcheck: %s is %b at %0t ps (%s)", name, value, $time, domain);
    end
  endtask

  // clk outputs, sampled away from the edge
  always @(negedge clk) begin
    if (clk_watch) begin
      report_unknown("bearer_ready", bearer_ready, "clk");
      report_unknown("cmd_ready", cmd_ready, "clk");
      report_unknown("pre_valid", pre_valid, "clk");
      report_unknown("pre_sync", pre_sync, "clk");
      if (bearer_ready !== 1'b1 || cmd_ready !== 1'b1) begin
        errors++;
        if (errors <= 20)
          $display("xcheck: bearer_ready %b cmd_ready %b, both must be high %0d cycles after reset", bearer_ready, cmd_ready, READY_CYCLES);
      end
      if (pre_valid !== 1'b0) begin
        errors++;
        if (errors <= 20)
          $display("xcheck: pre_valid %b without a strobe", pre_valid);
      end
    end
  end

  // pclk outputs
  always @(negedge pclk) begin
    if (pclk_watch) begin
      report_unknown("apb_pready", apb_pready, "pclk");
      report_unknown("apb_pslverr", apb_pslverr, "pclk");
      report_unknown("apb_irq", apb_irq, "pclk");
      if (apb_irq !== 1'b0) begin
        errors++;
        if (errors <= 20)
          $display("xcheck: apb_irq %b with IRQ_ENABLE at its reset value", apb_irq);
      end
    end
  end

  // one APB read; prdata must be known and hold the reset value
  task automatic apb_read(logic [11:0] address, logic [31:0] expected, string name);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 16);
    if (apb_pready !== 1'b1) begin
      errors++;
      $display("xcheck: read of %s (0x%03h) not ended after %0d pclk cycles, pready %b", name, address, waited, apb_pready);
    end else if ($isunknown(apb_prdata) || $isunknown(apb_pslverr)) begin
      errors++;
      $display("xcheck: read of %s (0x%03h) gave prdata %h pslverr %b", name, address, apb_prdata, apb_pslverr);
    end else if (apb_pslverr !== 1'b0 || apb_prdata !== expected) begin
      errors++;
      $display("xcheck: read of %s (0x%03h) gave %h pslverr %b, reset value %h", name, address, apb_prdata, apb_pslverr, expected);
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  initial begin
    real rst_release;
    real preset_release;

    // both resets from time zero, each at its minimum length
    fork
      begin
        #(RST_PCLK_CYCLES * PCLK_PERIOD);
        presetn = 1'b1;
        preset_release = $realtime;
      end
      begin
        #(RST_CLK_CYCLES * CLK_PERIOD);
        rst_n = 1'b1;
        rst_release = $realtime;
      end
    join
    $display("xcheck: presetn released at %.3f ns, rst_n at %.3f ns", preset_release, rst_release);

    // readies and interrupt settle within their stated delays
    repeat (READY_CYCLES) @(posedge clk);
    clk_watch = 1'b1;
    repeat (IRQ_PCLK_CYCLES + 4) @(posedge pclk);
    pclk_watch = 1'b1;

    repeat (WATCH_CYCLES) @(posedge clk);

    // registers at their reset values
    apb_read(12'h000, 32'h504D_5301, "ID");
    apb_read(12'h004, 32'(pms_pkg::LANES), "CONFIG");
    apb_read(12'h008, 32'd4095, "LAST_TONE");
    apb_read(12'h00C, 32'd0, "LINE_ACTIVE");
    apb_read(12'h010, 32'd0, "LINE_PENDING");
    apb_read(12'h014, 32'd0, "IRQ_STATUS");
    apb_read(12'h018, 32'd0, "IRQ_ENABLE");
    apb_read(12'h01C, 32'h0000_0100, "SYMBOL");
    apb_read(12'h020, 32'd0, "READ_LATENCY");
    apb_read(12'h024, 32'd0, "CMD_STATUS");
    for (int i = 0; i < 4; i++)
      apb_read(12'h030 + 12'(4 * i), 32'd0, $sformatf("READ_DATA%0d", i));
    for (int l = 0; l < 16; l++) begin
      apb_read(12'h040 + 12'(4 * l), 32'd0, $sformatf("PILOT_SEQ[%0d]", l));
      apb_read(12'h080 + 12'(4 * l), 32'd0, $sformatf("LINE_BITS[%0d]", l));
      apb_read(12'h0C0 + 12'(4 * l), 32'd0, $sformatf("DROP_COUNT[%0d]", l));
      apb_read(12'h100 + 12'(4 * l), 32'd0, $sformatf("UNDERRUN_COUNT[%0d]", l));
    end

    repeat (8) @(posedge pclk);
    if (errors == 0)
      $display("xcheck: PASS no control output unknown after reset, 78 registers at reset value");
    else
      $error("xcheck: FAIL %0d checks", errors);
    $finish;
  end

endmodule

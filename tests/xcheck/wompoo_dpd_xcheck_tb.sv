// Four-state reset check

`timescale 1ns/1ps

module wompoo_dpd_xcheck_tb;

  localparam real CLK_HALF_NS  = 6.51;
  localparam real PCLK_HALF_NS = 12.5;
  localparam real PCLK_PHASE_NS = 4.3;

  // Hold the resets for 6 pclk cycles, the longer of the two minimum lengths
  localparam real RESET_NS = 150.0;

  localparam int  IDLE_CYCLES = 200;
  localparam int  TRAFFIC_CYCLES = 300;
  localparam int  DRAIN_CYCLES = 40;
  localparam int  READY_LIMIT = 20;
  localparam int  REPORT_LIMIT = 20;
  localparam logic [15:0] STATUS_ADDR = 16'h000C;

  // Start every input at a known level with both resets asserted. The
  // declaration values give no edge at time zero, so the design sees no
  // negedge on either reset port and must reset from its clocks alone.
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic [23:0] tx_tdata = '0;
  logic        tx_tvalid = 1'b0;
  logic [23:0] obs_tdata = '0;
  logic        obs_tvalid = 1'b0;
  logic        pclk = 1'b0;
  logic        presetn = 1'b0;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;

  logic [23:0] dac_tdata;
  logic        dac_tvalid;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic [7:0]  scan_out;

  wompoo_dpd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tx_tdata   (tx_tdata),
    .tx_tvalid  (tx_tvalid),
    .dac_tdata  (dac_tdata),
    .dac_tvalid (dac_tvalid),
    .obs_tdata  (obs_tdata),
    .obs_tvalid (obs_tvalid),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks, pclk on its own phase
  always #(CLK_HALF_NS) clk = ~clk;

  initial begin
    #(PCLK_PHASE_NS);
    forever #(PCLK_HALF_NS) pclk = ~pclk;
  end

  // Tally the checks
  int passed = 0;
  int failed = 0;
  bit checking = 1'b0;
  int clk_cycle = 0;
  int pclk_cycle = 0;
  int valid_outputs = 0;
  int reads_completed = 0;

  task automatic record(input bit ok, input string what, input string domain, input int cycle);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= REPORT_LIMIT) begin
        $display("FAIL %0t, %s cycle %0d after release: %s", $realtime, domain, cycle, what);
      end
    end
  endtask

  // Count cycles from the release
  always @(posedge clk) begin
    if (checking) begin
      clk_cycle++;
    end
  end

  always @(posedge pclk) begin
    if (checking) begin
      pclk_cycle++;
    end
  end

  // Check the core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      record(!$isunknown(dac_tvalid),
             $sformatf("dac_tvalid is %b", dac_tvalid), "clk", clk_cycle);
      if (dac_tvalid === 1'b1) begin
        valid_outputs++;
        record(!$isunknown(dac_tdata),
               $sformatf("dac_tdata is %h while dac_tvalid is 1", dac_tdata), "clk", clk_cycle);
      end
    end
  end

  // Check the APB outputs in the middle of every pclk cycle
  always @(negedge pclk) begin
    if (checking) begin
      record(!$isunknown(pready), $sformatf("pready is %b", pready), "pclk", pclk_cycle);
      record(!$isunknown(pslverr), $sformatf("pslverr is %b", pslverr), "pclk", pclk_cycle);
      record(!$isunknown(irq), $sformatf("irq is %b", irq), "pclk", pclk_cycle);
      if (pready === 1'b1 && psel && penable && !pwrite) begin
        record(!$isunknown(prdata),
               $sformatf("prdata is %h as a read completes", prdata), "pclk", pclk_cycle);
      end
    end
  end

  // Read one register over APB and check its response
  task automatic apb_read(input logic [15:0] address, input logic [31:0] expected);
    int wait_cycles;

    @(posedge pclk);
    #1;
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = address;

    @(posedge pclk);
    #1;
    penable = 1'b1;

    wait_cycles = 0;
    @(posedge pclk);
    while (pready !== 1'b1 && wait_cycles < READY_LIMIT) begin
      wait_cycles++;
      @(posedge pclk);
    end

    record(pready === 1'b1,
           $sformatf("no pready within %0d pclk cycles of the read of %h", READY_LIMIT, address),
           "pclk", pclk_cycle);
    if (pready === 1'b1) begin
      reads_completed++;
      record(pslverr === 1'b0 && prdata === expected,
             $sformatf("read of %h gave %h, pslverr %b, expected %h", address, prdata, pslverr, expected),
             "pclk", pclk_cycle);
      $display("%0t: read of %h gave %h after %0d wait cycles", $realtime, address, prdata, wait_cycles);
    end

    #1;
    psel    = 1'b0;
    penable = 1'b0;
    paddr   = '0;
  endtask

  // Drive samples on both streams for a number of cycles
  task automatic run_traffic(input int cycles);
    logic [23:0] pattern;

    pattern = 24'h5A3C_E1;
    repeat (cycles) begin
      @(posedge clk);
      #1;
      pattern    = {pattern[22:0], pattern[23] ^ pattern[22] ^ pattern[21] ^ pattern[16]};
      tx_tvalid  = pattern[0] | pattern[5];
      tx_tdata   = pattern;
      obs_tvalid = pattern[3] | pattern[9];
      obs_tdata  = ~pattern;
    end
    @(posedge clk);
    #1;
    tx_tvalid  = 1'b0;
    tx_tdata   = '0;
    obs_tvalid = 1'b0;
    obs_tdata  = '0;
  endtask

  initial begin
    $timeformat(-9, 2, " ns", 0);
    $display("xcheck: both resets low from time zero for %0.1f ns", RESET_NS);

    // Release both resets after the minimum length
    #(RESET_NS);
    rst_n   = 1'b1;
    presetn = 1'b1;
    checking = 1'b1;
    $display("%0t: resets released, checking every cycle", $realtime);

    // Stay idle
    repeat (IDLE_CYCLES) @(posedge clk);
    $display("%0t: %0d idle clk cycles done, %0d failed so far", $realtime, IDLE_CYCLES, failed);

    // Send samples with one register read in the middle
    $display("%0t: samples on both streams for %0d cycles, one STATUS read", $realtime, TRAFFIC_CYCLES);
    fork
      run_traffic(TRAFFIC_CYCLES);
      begin
        repeat (TRAFFIC_CYCLES / 3) @(posedge clk);
        apb_read(STATUS_ADDR, 32'h0000_0000);
      end
    join

    // Let the pipeline drain
    repeat (DRAIN_CYCLES) @(posedge clk);
    checking = 1'b0;
    $display("%0t: %0d clk and %0d pclk cycles checked, %0d valid outputs, %0d reads",
             $realtime, clk_cycle, pclk_cycle, valid_outputs, reads_completed);

    // Make sure the data checks were exercised
    record(valid_outputs > 0, "dac_tvalid was never 1, so dac_tdata went unchecked", "clk", clk_cycle);
    record(reads_completed == 1, "the STATUS read never completed, so prdata went unchecked", "pclk", pclk_cycle);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "xcheck: unknown or wrong values after reset");
    end
    $finish;
  end

endmodule

// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 2048;
  localparam int TAIL = 256;
  localparam real PERIOD = 40.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [23:0] dac_tdata;
  logic        dac_tvalid;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;

  wompoo_dpd dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tx_tdata   (24'd0),
    .tx_tvalid  (1'b0),
    .dac_tdata  (dac_tdata),
    .dac_tvalid (dac_tvalid),
    .obs_tdata  (24'd0),
    .obs_tvalid (1'b0),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (1'b0),
    .penable    (1'b0),
    .pwrite     (1'b0),
    .paddr      (16'd0),
    .pwdata     (32'd0),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run both clocks in phase, as the tester does in shift
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  int length [CHAINS];
  logic pattern [CHAINS][MAX_LENGTH + TAIL];
  logic observed [CHAINS][MAX_LENGTH + TAIL];
  int cycles;
  int passed;
  int failed;

  // Give each chain its own pseudo-random pattern
  task automatic make_patterns();
    logic [31:0] state;
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'hace1_0000 + 32'(i) * 32'h9e37_79b9;
      for (int k = 0; k < MAX_LENGTH + TAIL; k++) begin
        state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
        pattern[i][k] = state[0];
      end
    end
  endtask

  // Find the delay after which a chain's output repeats its input
  function automatic int emerging_delay(int chain);
    for (int delay = 0; delay < cycles - 32; delay++) begin
      bit same = 1;
      for (int c = delay; c < cycles && same; c++) begin
        same = observed[chain][c] === pattern[chain][c - delay];
      end
      if (same) return delay;
    end
    return -1;
  endfunction

  initial begin
    int longest;
    int delay;
    int mismatches;

    // Read the chain lengths
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) || length[i] < 1 || length[i] > MAX_LENGTH) begin
        $display("scan: no valid +length%0d given", i);
        $display("0 passed, %0d failed", CHAINS);
        $finish;
      end
      longest = length[i] > longest ? length[i] : longest;
    end
    cycles = longest + TAIL;
    make_patterns();
    $display("scan: shifting %0d cycles at %.0f ns with scan_en and test_mode held at 1", cycles, PERIOD);

    // Shift, changing scan_in and sampling scan_out between rising edges
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      for (int i = 0; i < CHAINS; i++) begin
        observed[i][c] = scan_out[i];
        scan_in[i] = pattern[i][c];
      end
      if (c % 200 == 0) begin
        $display("scan: cycle %0d of %0d", c, cycles);
      end
    end

    // Compare each chain's output with its input delayed by the chain's length
    passed = 0;
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      mismatches = 0;
      for (int c = length[i]; c < cycles; c++) begin
        if (observed[i][c] !== pattern[i][c - length[i]]) begin
          mismatches++;
        end
      end
      if (mismatches == 0) begin
        passed++;
        $display("scan: chain %0d: %0d flops, pattern out after exactly %0d cycles, %0d bits compared: pass",
                 i, length[i], length[i], cycles - length[i]);
      end else begin
        failed++;
        delay = emerging_delay(i);
        if (delay < 0) begin
          $display("scan: chain %0d: %0d flops, %0d of %0d bits wrong, pattern never emerges: FAIL",
                   i, length[i], mismatches, cycles - length[i]);
        end else begin
          $display("scan: chain %0d: %0d flops, %0d of %0d bits wrong, pattern emerges after %0d cycles: FAIL",
                   i, length[i], mismatches, cycles - length[i], delay);
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule

// Wompoo-DPD predistorter top

module wompoo_dpd #(
  parameter int TAPS = 3
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [23:0] tx_tdata,
  input  logic        tx_tvalid,
  output logic [23:0] dac_tdata,
  output logic        dac_tvalid,
  input  logic [23:0] obs_tdata,
  input  logic        obs_tvalid,

  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int COEF_BITS = TAPS * 14 * 24;

  // Resets
  logic                 core_rst_n;
  logic                 apb_rst_n;

  // Register access
  logic                 access_valid;
  logic                 access_write;
  logic [15:0]          access_addr;
  logic [31:0]          access_wdata;
  logic                 access_done;
  logic                 access_error;
  logic [31:0]          access_rdata;
  logic                 irq_level;

  // Breakpoints and coefficients
  logic                 swap;
  logic [6*24-1:0]      bp_square;
  logic [6*12-1:0]      bp_active;
  logic                 coef_wr_en;
  logic [5:0]           coef_wr_index;
  logic [23:0]          coef_wr_data;
  logic [5:0]           coef_rd_index;
  logic [23:0]          coef_rd_data;
  logic [COEF_BITS-1:0] coef;

  // Capture and engine control
  logic                 cap_start;
  logic [10:0]          cap_len;
  logic [11:0]          cap_delay;
  logic                 cap_busy;
  logic                 cap_done;
  logic                 apb_cap_rd;
  logic [10:0]          apb_cap_rd_addr;
  logic [31:0]          apb_cap_rd_data;
  logic                 gram_start;
  logic                 gram_busy;
  logic                 gram_done;
  logic                 gram_align_err;
  logic                 apb_sum_rd;
  logic [8:0]           apb_sum_rd_entry;
  logic [1:0]           apb_sum_rd_word;
  logic [31:0]          apb_sum_rd_data;
  logic                 gram_rd_en;
  logic [9:0]           gram_rd_index;
  logic [31:0]          gram_tx_word;
  logic [31:0]          gram_obs_word;

  // Capture memories
  logic                 tx0_en;
  logic                 tx0_we;
  logic [8:0]           tx0_addr;
  logic [31:0]          tx0_wdata;
  logic [31:0]          tx0_rdata;
  logic                 tx1_en;
  logic                 tx1_we;
  logic [8:0]           tx1_addr;
  logic [31:0]          tx1_wdata;
  logic [31:0]          tx1_rdata;
  logic                 obs0_en;
  logic                 obs0_we;
  logic [8:0]           obs0_addr;
  logic [31:0]          obs0_wdata;
  logic [31:0]          obs0_rdata;
  logic                 obs1_en;
  logic                 obs1_we;
  logic [8:0]           obs1_addr;
  logic [31:0]          obs1_wdata;
  logic [31:0]          obs1_rdata;

  // Sum memories
  logic                 sum0_p0_en;
  logic                 sum0_p0_we;
  logic [8:0]           sum0_p0_addr;
  logic [31:0]          sum0_p0_wdata;
  logic                 sum0_p1_en;
  logic [8:0]           sum0_p1_addr;
  logic [31:0]          sum0_p1_rdata;
  logic                 sum1_p0_en;
  logic                 sum1_p0_we;
  logic [8:0]           sum1_p0_addr;
  logic [31:0]          sum1_p0_wdata;
  logic                 sum1_p1_en;
  logic [8:0]           sum1_p1_addr;
  logic [31:0]          sum1_p1_rdata;
  logic                 sum2_p0_en;
  logic                 sum2_p0_we;
  logic [8:0]           sum2_p0_addr;
  logic [31:0]          sum2_p0_wdata;
  logic                 sum2_p1_en;
  logic [8:0]           sum2_p1_addr;
  logic [31:0]          sum2_p1_rdata;

  // Leave the chains to scan insertion
  assign scan_out = 8'h00;

  // Synchronize the resets
  dpd_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  dpd_reset_sync u_apb_reset_sync (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .test_mode (test_mode),
    .rst_n_out (apb_rst_n)
  );

  // APB slave
  dpd_apb_bridge u_apb (
    .pclk         (pclk),
    .apb_rst_n    (apb_rst_n),
    .psel         (psel),
    .penable      (penable),
    .pwrite       (pwrite),
    .paddr        (paddr),
    .pwdata       (pwdata),
    .prdata       (prdata),
    .pready       (pready),
    .pslverr      (pslverr),
    .irq          (irq),
    .clk          (clk),
    .core_rst_n   (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_done  (access_done),
    .access_error (access_error),
    .access_rdata (access_rdata),
    .irq_level    (irq_level)
  );

  // Registers
  dpd_regs #(.TAPS(TAPS)) u_regs (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_done      (access_done),
    .access_error     (access_error),
    .access_rdata     (access_rdata),
    .irq_level        (irq_level),
    .swap             (swap),
    .bp_square        (bp_square),
    .bp_active        (bp_active),
    .coef_wr_en       (coef_wr_en),
    .coef_wr_index    (coef_wr_index),
    .coef_wr_data     (coef_wr_data),
    .coef_rd_index    (coef_rd_index),
    .coef_rd_data     (coef_rd_data),
    .cap_start        (cap_start),
    .cap_len          (cap_len),
    .cap_delay        (cap_delay),
    .cap_busy         (cap_busy),
    .cap_done         (cap_done),
    .apb_cap_rd       (apb_cap_rd),
    .apb_cap_rd_addr  (apb_cap_rd_addr),
    .apb_cap_rd_data  (apb_cap_rd_data),
    .gram_start       (gram_start),
    .gram_busy        (gram_busy),
    .gram_done        (gram_done),
    .gram_align_err   (gram_align_err),
    .apb_sum_rd       (apb_sum_rd),
    .apb_sum_rd_entry (apb_sum_rd_entry),
    .apb_sum_rd_word  (apb_sum_rd_word),
    .apb_sum_rd_data  (apb_sum_rd_data)
  );

  // Coefficient store
  dpd_coef_store #(.TAPS(TAPS)) u_coef (
    .clk      (clk),
    .rst_n    (core_rst_n),
    .scan_en  (scan_en),
    .wr_en    (coef_wr_en),
    .wr_index (coef_wr_index),
    .wr_data  (coef_wr_data),
    .rd_index (coef_rd_index),
    .rd_data  (coef_rd_data),
    .swap     (swap),
    .coef     (coef)
  );

  // Actuator
  dpd_actuator #(.TAPS(TAPS)) u_act (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (tx_tvalid),
    .in_data   (tx_tdata),
    .bp_square (bp_square),
    .coef      (coef),
    .out_valid (dac_tvalid),
    .out_data  (dac_tdata)
  );

  // Capture
  dpd_capture u_capture (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .cap_start       (cap_start),
    .cap_len         (cap_len),
    .cap_delay       (cap_delay),
    .dac_valid       (dac_tvalid),
    .dac_data        (dac_tdata),
    .obs_valid       (obs_tvalid),
    .obs_data        (obs_tdata),
    .cap_busy        (cap_busy),
    .cap_done        (cap_done),
    .gram_rd_en      (gram_rd_en),
    .gram_rd_index   (gram_rd_index),
    .gram_tx_word    (gram_tx_word),
    .gram_obs_word   (gram_obs_word),
    .apb_cap_rd      (apb_cap_rd),
    .apb_cap_rd_addr (apb_cap_rd_addr),
    .apb_cap_rd_data (apb_cap_rd_data),
    .tx0_en          (tx0_en),
    .tx0_we          (tx0_we),
    .tx0_addr        (tx0_addr),
    .tx0_wdata       (tx0_wdata),
    .tx0_rdata       (tx0_rdata),
    .tx1_en          (tx1_en),
    .tx1_we          (tx1_we),
    .tx1_addr        (tx1_addr),
    .tx1_wdata       (tx1_wdata),
    .tx1_rdata       (tx1_rdata),
    .obs0_en         (obs0_en),
    .obs0_we         (obs0_we),
    .obs0_addr       (obs0_addr),
    .obs0_wdata      (obs0_wdata),
    .obs0_rdata      (obs0_rdata),
    .obs1_en         (obs1_en),
    .obs1_we         (obs1_we),
    .obs1_addr       (obs1_addr),
    .obs1_wdata      (obs1_wdata),
    .obs1_rdata      (obs1_rdata)
  );

  // Gram engine
  dpd_gram #(.TAPS(TAPS)) u_gram (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .gram_start       (gram_start),
    .gram_len         (cap_len),
    .bp_active        (bp_active),
    .gram_busy        (gram_busy),
    .gram_done        (gram_done),
    .gram_align_err   (gram_align_err),
    .gram_rd_en       (gram_rd_en),
    .gram_rd_index    (gram_rd_index),
    .gram_tx_word     (gram_tx_word),
    .gram_obs_word    (gram_obs_word),
    .apb_sum_rd       (apb_sum_rd),
    .apb_sum_rd_entry (apb_sum_rd_entry),
    .apb_sum_rd_word  (apb_sum_rd_word),
    .apb_sum_rd_data  (apb_sum_rd_data),
    .sum0_p0_en       (sum0_p0_en),
    .sum0_p0_we       (sum0_p0_we),
    .sum0_p0_addr     (sum0_p0_addr),
    .sum0_p0_wdata    (sum0_p0_wdata),
    .sum0_p1_en       (sum0_p1_en),
    .sum0_p1_addr     (sum0_p1_addr),
    .sum0_p1_rdata    (sum0_p1_rdata),
    .sum1_p0_en       (sum1_p0_en),
    .sum1_p0_we       (sum1_p0_we),
    .sum1_p0_addr     (sum1_p0_addr),
    .sum1_p0_wdata    (sum1_p0_wdata),
    .sum1_p1_en       (sum1_p1_en),
    .sum1_p1_addr     (sum1_p1_addr),
    .sum1_p1_rdata    (sum1_p1_rdata),
    .sum2_p0_en       (sum2_p0_en),
    .sum2_p0_we       (sum2_p0_we),
    .sum2_p0_addr     (sum2_p0_addr),
    .sum2_p0_wdata    (sum2_p0_wdata),
    .sum2_p1_en       (sum2_p1_en),
    .sum2_p1_addr     (sum2_p1_addr),
    .sum2_p1_rdata    (sum2_p1_rdata)
  );

  // Transmit capture memories, port 0 only
  dpd_sram_512x32 #(.USE_PORT1(1'b0)) u_cap_tx0 (
    .clk      (clk),
    .p0_en    (tx0_en),
    .p0_we    (tx0_we),
    .p0_addr  (tx0_addr),
    .p0_wdata (tx0_wdata),
    .p0_rdata (tx0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  dpd_sram_512x32 #(.USE_PORT1(1'b0)) u_cap_tx1 (
    .clk      (clk),
    .p0_en    (tx1_en),
    .p0_we    (tx1_we),
    .p0_addr  (tx1_addr),
    .p0_wdata (tx1_wdata),
    .p0_rdata (tx1_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  // Observation capture memories, port 0 only
  dpd_sram_512x32 #(.USE_PORT1(1'b0)) u_cap_obs0 (
    .clk      (clk),
    .p0_en    (obs0_en),
    .p0_we    (obs0_we),
    .p0_addr  (obs0_addr),
    .p0_wdata (obs0_wdata),
    .p0_rdata (obs0_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  dpd_sram_512x32 #(.USE_PORT1(1'b0)) u_cap_obs1 (
    .clk      (clk),
    .p0_en    (obs1_en),
    .p0_we    (obs1_we),
    .p0_addr  (obs1_addr),
    .p0_wdata (obs1_wdata),
    .p0_rdata (obs1_rdata),
    .p1_en    (1'b0),
    .p1_addr  (9'd0),
    .p1_rdata ()
  );

  // Sum memories, written on port 0 and read on port 1
  dpd_sram_512x32 #(.USE_PORT1(1'b1)) u_sum0 (
    .clk      (clk),
    .p0_en    (sum0_p0_en),
    .p0_we    (sum0_p0_we),
    .p0_addr  (sum0_p0_addr),
    .p0_wdata (sum0_p0_wdata),
    .p0_rdata (),
    .p1_en    (sum0_p1_en),
    .p1_addr  (sum0_p1_addr),
    .p1_rdata (sum0_p1_rdata)
  );

  dpd_sram_512x32 #(.USE_PORT1(1'b1)) u_sum1 (
    .clk      (clk),
    .p0_en    (sum1_p0_en),
    .p0_we    (sum1_p0_we),
    .p0_addr  (sum1_p0_addr),
    .p0_wdata (sum1_p0_wdata),
    .p0_rdata (),
    .p1_en    (sum1_p1_en),
    .p1_addr  (sum1_p1_addr),
    .p1_rdata (sum1_p1_rdata)
  );

  dpd_sram_512x32 #(.USE_PORT1(1'b1)) u_sum2 (
    .clk      (clk),
    .p0_en    (sum2_p0_en),
    .p0_we    (sum2_p0_we),
    .p0_addr  (sum2_p0_addr),
    .p0_wdata (sum2_p0_wdata),
    .p0_rdata (),
    .p1_en    (sum2_p1_en),
    .p1_addr  (sum2_p1_addr),
    .p1_rdata (sum2_p1_rdata)
  );

endmodule

// Wompoo-DPD top-level testbench

module wompoo_dpd_tb;

  localparam int TAPS = 3;
  localparam int WORDS = 14 * TAPS;
  localparam int TERMS = 7 * TAPS;
  localparam int ENTRIES = TERMS * (TERMS + 1) / 2 + TERMS;
  localparam int LATENCY = 12;
  localparam int LOG_SIZE = 1 << 19;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_CMD = 16'h0008;
  localparam logic [15:0] ADDR_STATUS = 16'h000C;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0010;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h0014;
  localparam logic [15:0] ADDR_FRAME_LEN = 16'h0018;
  localparam logic [15:0] ADDR_FRAME_COUNT = 16'h001C;
  localparam logic [15:0] ADDR_CAP_LEN = 16'h0020;
  localparam logic [15:0] ADDR_CAP_DELAY = 16'h0024;
  localparam logic [15:0] ADDR_BP_SHADOW = 16'h0040;
  localparam logic [15:0] ADDR_BP_ACTIVE = 16'h0060;
  localparam logic [15:0] ADDR_COEF = 16'h0100;
  localparam logic [15:0] ADDR_SUM = 16'h2000;
  localparam logic [15:0] ADDR_TX_CAPTURE = 16'h4000;
  localparam logic [15:0] ADDR_OBS_CAPTURE = 16'h5000;

  localparam logic [31:0] CMD_SWAP = 32'h1;
  localparam logic [31:0] CMD_CAP = 32'h2;
  localparam logic [31:0] CMD_GRAM = 32'h4;
  localparam logic [31:0] CMD_RESTART = 32'h8;

  localparam int TX_IDLE = 0;
  localparam int TX_RANDOM = 1;
  localparam int TX_VECTOR = 2;
  localparam int TX_CONSTANT = 3;

  localparam int OBS_IDLE = 0;
  localparam int OBS_LOOP = 1;
  localparam int OBS_VECTOR = 2;
  localparam int OBS_RANDOM = 3;

  typedef longint unsigned word64_t;

  // Breakpoints and coefficients of one set ({imag, real} per word)
  typedef struct packed {
    logic [5:0][11:0]       bp;
    logic [WORDS-1:0][23:0] coef;
  } dpd_set_t;

  // Ports
  logic        clk;
  logic        rst_n;
  logic [23:0] tx_tdata = '0;
  logic        tx_tvalid = 1'b0;
  logic [23:0] dac_tdata;
  logic        dac_tvalid;
  logic [23:0] obs_tdata = '0;
  logic        obs_tvalid = 1'b0;
  logic        pclk;
  logic        presetn;
  logic        psel = 1'b0;
  logic        penable = 1'b0;
  logic        pwrite = 1'b0;
  logic [15:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic        pready;
  logic        pslverr;
  logic        irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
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

  // Run options
  string test_name;
  int    seed;
  real   core_period_ns;
  real   apb_period_ns;
  real   apb_phase_ns;
  int    errors;
  int    max_errors;
  longint unsigned rng_state;

  // Clock and cycle counters
  longint cyc;
  longint pcyc;

  // Reset bookkeeping for the scoreboard
  int     epoch;
  bit     rst_fell;
  longint last_low;
  longint prior_low;
  longint fall_cycle;
  bit     reset_hold;
  bit     release_bypass;
  bit     checking;

  // Stream logs, indexed by core cycle
  logic        tx_v_log  [LOG_SIZE];
  logic [23:0] tx_d_log  [LOG_SIZE];
  int          ep_log    [LOG_SIZE];
  logic        dac_v_log [LOG_SIZE];
  logic [23:0] dac_d_log [LOG_SIZE];
  logic        obs_v_log [LOG_SIZE];
  logic [23:0] obs_d_log [LOG_SIZE];

  // Stream drivers
  int          tx_mode;
  int          tx_density;
  int          tx_amplitude_shift;
  logic [23:0] tx_constant;
  int          obs_mode;
  int          obs_delay;
  int          obs_noise;
  longint      obs_drop_cycle;
  logic [23:0] tx_vector [$];
  int          tx_vector_pos;
  logic [23:0] obs_vector [$];
  int          obs_vector_pos;
  longint      obs_vector_start;
  longint      tx_first_valid_cycle;
  longint      force_valid_until;

  // Register mirror
  dpd_set_t    reset_set;
  dpd_set_t    shadow;
  logic [31:0] mirror_ctrl;
  logic [31:0] mirror_irq_enable;
  logic [31:0] mirror_frame_len;
  logic [31:0] mirror_cap_len;
  logic [31:0] mirror_cap_delay;

  // Actuator scoreboard
  dpd_set_t    sb_active;
  dpd_set_t    sb_reset_active;
  dpd_set_t    sb_pend_set;
  bit          sb_pend;
  longint      sb_pend_from;
  longint      sb_last_old;
  int          sb_swap_count;
  longint      sb_boundary_lo;
  longint      sb_boundary_hi;
  int          sb_epoch;
  int          sb_amb_epoch;
  logic [23:0] sb_hist [TAPS];
  longint      sb_outputs;
  longint      sb_first_out;
  longint      sb_last_out;
  longint      sb_gap_outputs;

  // Last APB access
  longint acc_start_cyc;
  longint acc_end_cyc;
  longint acc_start_pcyc;
  longint acc_end_pcyc;
  longint release_pcyc;
  realtime acc_start_time;
  realtime release_time;
  int      access_after_release_count;
  int      busy_polls;

  // Capture prediction and sums
  logic [31:0] pred_tx  [1024];
  logic [31:0] pred_obs [1024];
  longint      pred_tx_start;
  longint      exp_re [ENTRIES];
  longint      exp_im [ENTRIES];
  bit          exp_align_err;

  // Long checks run in one process, so that each is compiled once
  localparam int PROC_CHECK_SUMS = 1;
  localparam int PROC_CHECK_CAPTURE = 2;
  localparam int PROC_CHECK_REGISTERS = 3;
  localparam int PROC_LOAD_SHADOW = 4;
  localparam int PROC_RESET_DURING_ACCESS = 5;
  localparam int PROC_LOAD_RANDOM = 6;

  bit               proc_pending;
  int               proc_code;
  int               proc_count;
  int               proc_delay;
  int               proc_offset;
  longint           proc_lo;
  longint           proc_hi;
  logic [5:0][11:0] proc_bp;
  string            proc_what;
  dpd_set_t         proc_set;
  bit               proc_core;
  bit               proc_apb;
  bit               proc_minimum;
  bit               proc_write;

  task automatic run_proc(input int code);
    proc_code = code;
    proc_pending = 1'b1;
    wait (!proc_pending);
  endtask

  // ---------------------------------------------------------------------------
  // Helpers

  function automatic longint unsigned rnd64();

    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state;
  endfunction

  function automatic int rnd(int limit);

    return int'(rnd64() % word64_t'(limit));
  endfunction

  function automatic void fail(string message);

    errors++;
    if (errors <= 20 || max_errors > 20) begin
      $display("BENCH FAIL [core cycle %0d, %0t] %s", cyc, $time, message);
    end
    if (errors == max_errors) begin
      $display("BENCH FAIL too many errors, stopping");
      $finish;
    end
  endfunction

  function automatic void note(string message);

    $display("[%0t] %s: %s", $time, test_name, message);
  endfunction

  function automatic int s12(logic [11:0] value);

    return int'(signed'(value));
  endfunction

  function automatic int isqrt(int value);

    int root;
    int trial;
    root = 0;
    for (int b = 11; b >= 0; b--) begin
      trial = root | (1 << b);
      if (trial * trial <= value) begin
        root = trial;
      end
    end
    return root;
  endfunction

  function automatic int power_of(logic [23:0] sample);

    int re;
    int im;
    re = s12(sample[11:0]);
    im = s12(sample[23:12]);
    return re * re + im * im;
  endfunction

  function automatic logic [11:0] sat12(longint value);

    if (value > 2047) begin
      return 12'h7FF;
    end
    if (value < -2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Predistorted output of one sample and its history
  function automatic logic [23:0] actuator_model(logic [23:0] x0, logic [23:0] x1, logic [23:0] x2, dpd_set_t set);
    logic [23:0] taps [TAPS];
    logic [23:0] offset_word;
    logic [23:0] slope_word;
    int          power;
    int          radius;
    int          segment;
    int          xr;
    int          xi;
    int          gr;
    int          gi;
    longint      acc_r;
    longint      acc_i;
    taps[0] = x0;
    taps[1] = x1;
    taps[2] = x2;
    power = power_of(x0);
    radius = isqrt(power);
    segment = 0;
    for (int j = 0; j < 6; j++) begin
      if (power >= int'(set.bp[j]) * int'(set.bp[j])) begin
        segment++;
      end
    end
    acc_r = 0;
    acc_i = 0;
    for (int m = 0; m < TAPS; m++) begin
      offset_word = set.coef[14 * m + 2 * segment];
      slope_word = set.coef[14 * m + 2 * segment + 1];
      gr = s12(offset_word[11:0]) + ((s12(slope_word[11:0]) * radius + 1024) >>> 11);
      gi = s12(offset_word[23:12]) + ((s12(slope_word[23:12]) * radius + 1024) >>> 11);
      xr = s12(taps[m][11:0]);
      xi = s12(taps[m][23:12]);
      acc_r += longint'(xr * gr - xi * gi);
      acc_i += longint'(xr * gi + xi * gr);
    end
    return {sat12((acc_i + 512) >>> 10), sat12((acc_r + 512) >>> 10)};
  endfunction

  // Normal-equation sums of a capture
  function automatic void gram_model(int count, logic [5:0][11:0] bp);
    int     phi_r [TERMS];
    int     phi_i [TERMS];
    int     psi_r;
    int     psi_i;
    int     radius;
    int     distance;
    int     ur;
    int     ui;
    int     e;
    logic [23:0] u;
    for (int k = 0; k < ENTRIES; k++) begin
      exp_re[k] = 0;
      exp_im[k] = 0;
    end
    for (int n = TAPS - 1; n < count; n++) begin
      radius = isqrt(power_of(pred_obs[n][23:0]));
      for (int m = 0; m < TAPS; m++) begin
        u = pred_obs[n - m][23:0];
        ur = s12(u[11:0]);
        ui = s12(u[23:12]);
        phi_r[7 * m] = 16 * ur;
        phi_i[7 * m] = 16 * ui;
        for (int j = 1; j <= 6; j++) begin
          distance = radius - int'(bp[j - 1]);
          if (distance < 0) begin
            distance = -distance;
          end
          phi_r[7 * m + j] = (distance * ur + 128) >>> 8;
          phi_i[7 * m + j] = (distance * ui + 128) >>> 8;
        end
      end
      psi_r = 16 * s12(pred_tx[n][11:0]);
      psi_i = 16 * s12(pred_tx[n][23:12]);
      e = 0;
      for (int i = 0; i < TERMS; i++) begin
        for (int j = i; j < TERMS; j++) begin
          exp_re[e] += longint'(phi_r[i]) * phi_r[j] + longint'(phi_i[i]) * phi_i[j];
          exp_im[e] += longint'(phi_r[i]) * phi_i[j] - longint'(phi_i[i]) * phi_r[j];
          e++;
        end
      end
      for (int i = 0; i < TERMS; i++) begin
        exp_re[e] += longint'(phi_r[i]) * psi_r + longint'(phi_i[i]) * psi_i;
        exp_im[e] += longint'(phi_r[i]) * psi_i - longint'(phi_i[i]) * psi_r;
        e++;
      end
    end
  endfunction

  function automatic logic [23:0] random_sample(int shift);

    logic [11:0] re;
    logic [11:0] im;
    int kind;
    kind = rnd(16);
    re = 12'(rnd64());
    im = 12'(rnd64());
    if (kind == 0) begin
      re = rnd(2) ? 12'h800 : 12'h7FF;
      im = rnd(2) ? 12'h800 : 12'h7FF;
    end else if (kind < 4) begin
      re = 12'($signed(re) >>> rnd(8));
      im = 12'($signed(im) >>> rnd(8));
    end else begin
      re = 12'($signed(re) >>> shift);
      im = 12'($signed(im) >>> shift);
    end
    return {im, re};
  endfunction

  function automatic dpd_set_t random_set(bit wild);

    dpd_set_t set;
    int part;
    for (int j = 0; j < 6; j++) begin
      set.bp[j] = rnd(8) == 0 ? 12'(rnd64()) : 12'(rnd(2900));
    end
    for (int w = 0; w < WORDS; w++) begin
      for (int p = 0; p < 2; p++) begin
        if (wild || rnd(8) == 0) begin
          part = rnd(4096) - 2048;
        end else if (w % 2 == 1) begin
          part = rnd(1024) - 512;
        end else if (w < 14 && p == 0) begin
          part = 800 + rnd(400);
        end else begin
          part = rnd(400) - 200;
        end
        set.coef[w][12 * p +: 12] = 12'(part);
      end
    end
    return set;
  endfunction

  function automatic logic [31:0] coef_to_reg(logic [23:0] word);

    return {4'h0, word[23:12], 4'h0, word[11:0]};
  endfunction

  function automatic longint sext48(logic [47:0] value);

    return longint'(signed'(value));
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 13.02;
    end
    clk = 1'b0;
    forever begin
      #(core_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed)) begin
      phase_seed = 1;
    end
    apb_period_ns = 25.0;
    apb_phase_ns = 1.37 + 2.93 * real'(phase_seed % 8);
    pclk = 1'b0;
    #(apb_phase_ns);
    forever begin
      #(apb_period_ns / 2.0);
      pclk = ~pclk;
    end
  end

  // ---------------------------------------------------------------------------
  // Core-side monitor, scoreboard and stream drivers

  always @(negedge rst_n) begin
    rst_fell = 1'b1;
    epoch++;
  end

  function automatic void score_output(longint c);

    longint      t;
    int          slot;
    int          out_slot;
    longint      age;
    bit          in_valid;
    bit          may;
    bit          must;
    bit          settled;
    logic [23:0] got;
    logic [23:0] expected_old;
    logic [23:0] expected_new;
    t = c - LATENCY;
    slot = int'(t % LOG_SIZE);
    out_slot = int'(c % LOG_SIZE);
    in_valid = tx_v_log[slot];
    // Count edges from the release of rst_n: edges 1 and 2 drop, edge 3 may take, edge 4 on take
    age = t - last_low;
    may = in_valid && age >= 3;
    must = in_valid && age >= 4;
    settled = 1'b1;

    // Take every sample from edge 1 when test_mode bypassed the synchronizer at the release
    if (release_bypass) begin
      may = in_valid && age >= 1;
      must = may;
    end

    // Let the output hold its last sample until the first edge after rst_n falls
    if (c == fall_cycle) begin
      age = t - prior_low;
      may = in_valid && age >= 3;
      must = 1'b0;
      settled = 1'b0;
    end
    got = dac_d_log[out_slot];
    if (dac_v_log[out_slot] && !may) begin
      fail($sformatf("dac_tvalid high in cycle %0d with no accepted input in cycle %0d (edge %0d after the release)", c, t, age));
      return;
    end
    if (!dac_v_log[out_slot]) begin
      if (must) begin
        fail($sformatf("no output in cycle %0d for the input of cycle %0d (edge %0d after the release)", c, t, age));
      end else if (settled && may && sb_amb_epoch == ep_log[slot]) begin
        fail($sformatf("input of cycle %0d dropped after an earlier one was taken out of reset", t));
      end
      return;
    end
    if (!must && settled) begin
      sb_amb_epoch = ep_log[slot];
    end

    // Score a sample still held at the fall against the set that was active before the reset
    if (!settled) begin
      expected_old = actuator_model(tx_d_log[slot], sb_hist[0], sb_hist[1], sb_reset_active);
      if (got != expected_old) begin
        fail($sformatf("output %06h held into the reset in cycle %0d for input %06h, expected %06h", got, c, tx_d_log[slot], expected_old));
      end
      return;
    end
    if (ep_log[slot] != sb_epoch) begin
      sb_epoch = ep_log[slot];
      for (int m = 0; m < TAPS; m++) begin
        sb_hist[m] = '0;
      end
    end
    expected_old = actuator_model(tx_d_log[slot], sb_hist[0], sb_hist[1], sb_active);
    if (sb_pend && t >= sb_pend_from) begin
      expected_new = actuator_model(tx_d_log[slot], sb_hist[0], sb_hist[1], sb_pend_set);
      if (got == expected_new && got != expected_old) begin
        sb_boundary_lo = sb_last_old + 1;
        sb_boundary_hi = t;
        sb_active = sb_pend_set;
        sb_pend = 1'b0;
        sb_swap_count++;
        note($sformatf("swap seen at the input of cycle %0d (boundary in %0d..%0d)", t, sb_boundary_lo, sb_boundary_hi));
      end else if (got == expected_old) begin
        if (got != expected_new) begin
          sb_last_old = t;
        end
      end else begin
        fail($sformatf("output %06h in cycle %0d (input %06h) matches neither the old set (%06h) nor the new set (%06h)",
                       got, c, tx_d_log[slot], expected_old, expected_new));
      end
    end else if (got != expected_old) begin
      fail($sformatf("output %06h in cycle %0d for input %06h, expected %06h", got, c, tx_d_log[slot], expected_old));
    end
    sb_hist[1] = sb_hist[0];
    sb_hist[0] = tx_d_log[slot];
    if (sb_outputs == 0) begin
      sb_first_out = c;
    end
    if (sb_outputs > 0 && c != sb_last_out + 1) begin
      sb_gap_outputs++;
    end
    sb_last_out = c;
    sb_outputs++;
  endfunction

  function automatic void drive_streams();

    logic        valid;
    logic [23:0] data;
    longint      source;
    int          re;
    int          im;
    // Transmit
    valid = 1'b0;
    data = 24'(rnd64());
    case (tx_mode)
      TX_RANDOM: begin
        valid = rnd(100) < tx_density;
        data = random_sample(tx_amplitude_shift);
        if (cyc <= force_valid_until) begin
          valid = 1'b1;
        end
      end
      TX_VECTOR: begin
        if (tx_vector_pos < tx_vector.size()) begin
          if (tx_vector_pos == 0) begin
            obs_vector_start = cyc + LATENCY;
          end
          valid = 1'b1;
          data = tx_vector[tx_vector_pos];
          tx_vector_pos++;
        end
      end
      TX_CONSTANT: begin
        valid = 1'b1;
        data = tx_constant;
      end
      default: ;
    endcase
    if (valid && tx_first_valid_cycle < 0) begin
      tx_first_valid_cycle = cyc;
    end
    tx_tvalid <= valid;
    tx_tdata <= data;

    // Observation
    valid = 1'b0;
    data = 24'(rnd64());
    case (obs_mode)
      OBS_LOOP: begin
        source = cyc - obs_delay;
        if (source >= 0) begin
          valid = dac_v_log[int'(source % LOG_SIZE)];
          data = dac_d_log[int'(source % LOG_SIZE)];
          if (obs_noise > 0) begin
            re = s12(data[11:0]) + rnd(2 * obs_noise + 1) - obs_noise;
            im = s12(data[23:12]) + rnd(2 * obs_noise + 1) - obs_noise;
            data = {sat12(im), sat12(re)};
          end
        end
        if (cyc == obs_drop_cycle) begin
          valid = 1'b0;
        end
      end
      OBS_VECTOR: begin
        if (cyc >= obs_vector_start && obs_vector_pos < obs_vector.size()) begin
          valid = 1'b1;
          data = obs_vector[obs_vector_pos];
          obs_vector_pos++;
        end
      end
      OBS_RANDOM: begin
        valid = rnd(4) != 0;
        data = random_sample(0);
      end
      default: ;
    endcase
    obs_tvalid <= valid;
    obs_tdata <= data;
  endfunction

  always @(posedge clk) begin
    int slot;
    slot = int'(cyc % LOG_SIZE);
    if (rst_fell) begin
      prior_low = last_low;
      fall_cycle = cyc;
    end
    if (!rst_n || rst_fell) begin
      last_low = cyc;
    end
    rst_fell = 1'b0;
    tx_v_log[slot] = tx_tvalid;
    tx_d_log[slot] = tx_tdata;
    ep_log[slot] = epoch;
    dac_v_log[slot] = dac_tvalid;
    dac_d_log[slot] = dac_tdata;
    obs_v_log[slot] = obs_tvalid;
    obs_d_log[slot] = obs_tdata;
    if (checking) begin
      if (!dac_tvalid && dac_tdata != 24'd0) begin
        fail($sformatf("dac_tdata %06h while dac_tvalid is low", dac_tdata));
      end
      if (cyc >= LATENCY) begin
        score_output(cyc);
      end
    end
    cyc = cyc + 1;
    drive_streams();
  end

  // Hold dac_tvalid and dac_tdata at 0 from the first clk edge after rst_n falls until it rises
  always @(posedge clk) begin
    if (!rst_n && epoch > 0) begin
      #0.01;
      reset_hold = !rst_n;
    end
  end

  always @(posedge rst_n) begin
    reset_hold = 1'b0;
    release_bypass = test_mode;
  end

  always @(reset_hold or dac_tvalid or dac_tdata) begin
    if (reset_hold && (dac_tvalid !== 1'b0 || dac_tdata !== 24'd0)) begin
      fail($sformatf("dac_tvalid %b, dac_tdata %06h while rst_n is low", dac_tvalid, dac_tdata));
    end
  end

  // ---------------------------------------------------------------------------
  // APB-side monitor

  always @(posedge pclk) begin
    pcyc = pcyc + 1;
    if (checking) begin
      if (!presetn && irq) begin
        fail("irq high during APB reset");
      end
      if (!(psel && penable && pready && !pwrite && !pslverr) && prdata != 32'd0) begin
        fail($sformatf("prdata %08h outside the access phase of a successful read", prdata));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // APB master

  // Requests to the master process; the access itself is written once
  bit          apb_pending;
  logic        apb_req_write;
  logic [15:0] apb_req_addr;
  logic [31:0] apb_req_wdata;
  logic [31:0] apb_res_data;
  logic        apb_res_err;
  logic        apb_res_done;

  task automatic apb_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic err, output logic done);
    apb_req_write = write;
    apb_req_addr = addr;
    apb_req_wdata = wdata;
    apb_pending = 1'b1;
    wait (!apb_pending);
    rdata = apb_res_data;
    err = apb_res_err;
    done = apb_res_done;
  endtask

  always begin : apb_master
    int waits;
    wait (apb_pending);
    apb_res_data = '0;
    apb_res_err = 1'b0;
    apb_res_done = 1'b0;
    @(posedge pclk);
    psel <= 1'b1;
    penable <= 1'b0;
    pwrite <= apb_req_write;
    paddr <= apb_req_addr;
    pwdata <= apb_req_wdata;
    acc_start_cyc = cyc;
    acc_start_pcyc = pcyc;
    acc_start_time = $realtime;
    @(posedge pclk);
    penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        break;
      end
      if (pready) begin
        apb_res_done = 1'b1;
        apb_res_err = pslverr;
        apb_res_data = prdata;
        break;
      end
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB access to %04h never completed", apb_req_addr));
        break;
      end
    end
    psel <= 1'b0;
    penable <= 1'b0;
    pwrite <= 1'b0;
    acc_end_cyc = cyc;
    acc_end_pcyc = pcyc;
    apb_pending = 1'b0;
  end

  task automatic wr(input logic [15:0] addr, input logic [31:0] data);

    logic [31:0] rdata;
    logic err;
    logic done;
    apb_access(1'b1, addr, data, rdata, err, done);
    if (!done || err) begin
      fail($sformatf("write of %08h to %04h: done %0d, pslverr %0d", data, addr, done, err));
    end
  endtask

  task automatic wr_refused(input logic [15:0] addr, input logic [31:0] data);

    logic [31:0] rdata;
    logic err;
    logic done;
    apb_access(1'b1, addr, data, rdata, err, done);
    if (!done || !err) begin
      fail($sformatf("write of %08h to %04h should complete with PSLVERR: done %0d, pslverr %0d", data, addr, done, err));
    end
  endtask

  task automatic rd(input logic [15:0] addr, output logic [31:0] data);

    logic err;
    logic done;
    apb_access(1'b0, addr, 32'h0, data, err, done);
    if (!done || err) begin
      fail($sformatf("read of %04h: done %0d, pslverr %0d", addr, done, err));
    end
  endtask

  task automatic rd_check(input logic [15:0] addr, input logic [31:0] expected, input string what);

    logic [31:0] data;
    rd(addr, data);
    if (data !== expected) begin
      fail($sformatf("%s (%04h) reads %08h, expected %08h", what, addr, data, expected));
    end
  endtask

  task automatic rd_refused(input logic [15:0] addr);

    logic [31:0] data;
    logic err;
    logic done;
    apb_access(1'b0, addr, 32'h0, data, err, done);
    if (!done || !err) begin
      fail($sformatf("read of %04h should complete with PSLVERR: done %0d, pslverr %0d", addr, done, err));
    end
  endtask

  task automatic wait_core(int count);

    repeat (count) @(posedge clk);
  endtask

  task automatic wait_apb(int count);

    repeat (count) @(posedge pclk);
  endtask

  // ---------------------------------------------------------------------------
  // Register mirror

  function automatic void mirror_core_reset();

    shadow = reset_set;
    sb_reset_active = sb_active;
    sb_active = reset_set;
    sb_pend = 1'b0;
    mirror_ctrl = 32'h0;
    mirror_irq_enable = 32'h0;
    mirror_frame_len = 32'd76800;
    mirror_cap_len = 32'd256;
    mirror_cap_delay = 32'd0;
  endfunction

  task automatic check_registers(input string when);
    proc_what = when;
    run_proc(PROC_CHECK_REGISTERS);
  endtask

  task automatic check_registers_body();

    rd_check(ADDR_CTRL, mirror_ctrl, {proc_what, ": CTRL"});
    rd_check(ADDR_IRQ_ENABLE, mirror_irq_enable, {proc_what, ": IRQ_ENABLE"});
    rd_check(ADDR_FRAME_LEN, mirror_frame_len, {proc_what, ": FRAME_LEN"});
    rd_check(ADDR_CAP_LEN, mirror_cap_len, {proc_what, ": CAP_LEN"});
    rd_check(ADDR_CAP_DELAY, mirror_cap_delay, {proc_what, ": CAP_DELAY"});
    for (int j = 0; j < 6; j++) begin
      rd_check(ADDR_BP_SHADOW + 16'(4 * j), {20'h0, shadow.bp[j]}, $sformatf("%s: BP_SHADOW[%0d]", proc_what, j));
      rd_check(ADDR_BP_ACTIVE + 16'(4 * j), {20'h0, sb_active.bp[j]}, $sformatf("%s: BP_ACTIVE[%0d]", proc_what, j));
    end
    for (int w = 0; w < WORDS; w++) begin
      rd_check(ADDR_COEF + 16'(4 * w), coef_to_reg(shadow.coef[w]), $sformatf("%s: COEF_SHADOW[%0d]", proc_what, w));
    end
  endtask

  task automatic load_shadow(input dpd_set_t set);
    proc_set = set;
    run_proc(PROC_LOAD_SHADOW);
  endtask

  task automatic load_shadow_body();

    for (int j = 0; j < 6; j++) begin
      wr(ADDR_BP_SHADOW + 16'(4 * j), {20'h0, proc_set.bp[j]});
    end
    for (int w = 0; w < WORDS; w++) begin
      wr(ADDR_COEF + 16'(4 * w), coef_to_reg(proc_set.coef[w]));
    end
    shadow = proc_set;
  endtask

  task automatic load_random(input bit wild);
    proc_write = wild;
    run_proc(PROC_LOAD_RANDOM);
  endtask

  task automatic set_reg(input logic [15:0] addr, input logic [31:0] value);

    wr(addr, value);
    case (addr)
      ADDR_CTRL: mirror_ctrl = value & 32'h1;
      ADDR_IRQ_ENABLE: mirror_irq_enable = value & 32'hF;
      ADDR_FRAME_LEN: mirror_frame_len = value & 32'hFFFFF;
      ADDR_CAP_LEN: mirror_cap_len = value & 32'h7FF;
      ADDR_CAP_DELAY: mirror_cap_delay = value & 32'hFFF;
      default: ;
    endcase
  endtask

  // Issue a command with SWAP_REQ; the scoreboard accepts the new set from the access start on
  task automatic request_swap(input logic [31:0] extra, output logic err);
    logic [31:0] rdata;
    logic done;
    int swaps_before;
    swaps_before = sb_swap_count;
    sb_pend_set = shadow;
    sb_pend_from = cyc;
    sb_last_old = cyc - 1;
    sb_pend = 1'b1;
    apb_access(1'b1, ADDR_CMD, CMD_SWAP | extra, rdata, err, done);
    if (!done || err) begin
      if (sb_swap_count != swaps_before) begin
        fail("a refused SWAP_REQ swapped the coefficients");
      end
      sb_pend = 1'b0;
    end
  endtask

  task automatic wait_status_clear(input logic [31:0] mask, input int limit, input string what);

    logic [31:0] data;
    int polls;
    polls = 0;
    forever begin
      rd(ADDR_STATUS, data);
      if ((data & mask) == 0) begin
        break;
      end
      polls++;
      if (polls > limit) begin
        fail($sformatf("%s: STATUS %08h did not clear", what, data));
        break;
      end
      wait_apb(4);
    end
  endtask

  // Swap and wait until the scoreboard sees the new set (traffic must run or start later)
  task automatic swap_and_wait(input string what);
    logic err;
    request_swap(32'h0, err);
    if (err) begin
      fail({what, ": SWAP_REQ refused"});
    end
    wait_status_clear(32'h1, 20000, what);
  endtask

  // ---------------------------------------------------------------------------
  // Resets

  // Hold for exactly the minimum: 8 core and 6 APB edges
  task automatic hold_minimum();
    longint c0;
    longint p0;
    c0 = cyc;
    p0 = pcyc;
    while (cyc < c0 + 8 || pcyc < p0 + 6) begin
      @(posedge clk or posedge pclk);
    end
    #0.21;
  endtask

  task automatic apply_reset(input bit core, input bit apb, input bit minimum);

    if (core) begin
      force_valid_until = 64'h7FFF_FFFF_FFFF_FFFF;
      rst_n = 1'b0;
      mirror_core_reset();
    end
    if (apb) begin
      presetn = 1'b0;
    end
    if (minimum) begin
      hold_minimum();
    end else begin
      wait_core(20 + rnd(20));
      #(0.01 + real'(rnd(1000)) / 100.0);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    release_pcyc = pcyc;
    release_time = $realtime;

    // Present a valid sample at each of the first edges after the release
    if (core) begin
      force_valid_until = cyc + 6;
    end
  endtask

  // Release both resets for a few cycles before asserting them. Flops behind a clock gate that is off are reset
  // only by the falling edge of the synchronized reset, and a simulator that starts at 0 never sees that edge.
  task automatic initial_reset();
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    rst_n = 1'b1;
    presetn = 1'b1;
    wait_apb(4);
    #1.1;
    rst_n = 1'b0;
    presetn = 1'b0;
    mirror_core_reset();
    wait_core(3);
    checking = 1'b1;
    wait_core(20);
    #3.3;
    presetn = 1'b1;
    #5.9;
    rst_n = 1'b1;
    wait_apb(12);
  endtask

  // ---------------------------------------------------------------------------
  // Capture and Gram engine

  // Find the first stored sample from the first transmit word and predict both streams
  task automatic predict_capture(input longint window_lo, input longint window_hi, input int count,
                                 input int delay, input logic [31:0] first_word);
    longint t;
    longint tx_start;
    int     n;
    tx_start = -1;
    for (t = window_lo; t < window_lo + LOG_SIZE / 2 && t < cyc; t++) begin
      if (dac_v_log[int'(t % LOG_SIZE)]) begin
        if (dac_d_log[int'(t % LOG_SIZE)] == first_word[23:0]) begin
          tx_start = t;
          break;
        end
        if (t > window_hi + 8) begin
          break;
        end
      end
    end
    if (tx_start < 0) begin
      fail($sformatf("first captured transmit word %08h is not the first valid output after the start (window %0d..%0d)",
                     first_word, window_lo, window_hi));
      tx_start = window_hi;
    end
    pred_tx_start = tx_start;
    n = 0;
    for (t = tx_start; n < count && t < cyc; t++) begin
      if (dac_v_log[int'(t % LOG_SIZE)]) begin
        pred_tx[n] = {8'(t - tx_start), dac_d_log[int'(t % LOG_SIZE)]};
        n++;
      end
    end
    if (n < count) begin
      fail($sformatf("only %0d valid outputs since the capture start, %0d expected", n, count));
    end
    n = 0;
    for (t = tx_start + delay; n < count && t < cyc; t++) begin
      if (obs_v_log[int'(t % LOG_SIZE)]) begin
        pred_obs[n] = {8'(t - tx_start - delay), obs_d_log[int'(t % LOG_SIZE)]};
        n++;
      end
    end
    if (n < count) begin
      fail($sformatf("only %0d valid observation samples since the capture start, %0d expected", n, count));
    end
    exp_align_err = 1'b0;
    for (int i = 0; i < count; i++) begin
      if (pred_tx[i][31:24] != pred_obs[i][31:24]) begin
        exp_align_err = 1'b1;
      end
    end
  endtask

  task automatic check_capture(input int count, input int delay, input longint window_lo, input longint window_hi);
    proc_count = count;
    proc_delay = delay;
    proc_lo = window_lo;
    proc_hi = window_hi;
    run_proc(PROC_CHECK_CAPTURE);
  endtask

  task automatic check_capture_body();

    logic [31:0] data;
    int mismatches;
    rd(ADDR_TX_CAPTURE, data);
    predict_capture(proc_lo, proc_hi, proc_count, proc_delay, data);
    mismatches = 0;
    for (int i = 0; i < proc_count; i++) begin
      rd(ADDR_TX_CAPTURE + 16'(4 * i), data);
      if (data != pred_tx[i]) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("TX_CAPTURE[%0d] reads %08h, expected %08h", i, data, pred_tx[i]));
        end
      end
      rd(ADDR_OBS_CAPTURE + 16'(4 * i), data);
      if (data != pred_obs[i]) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("OBS_CAPTURE[%0d] reads %08h, expected %08h", i, data, pred_obs[i]));
        end
      end
    end
    note($sformatf("capture of %0d pairs from cycle %0d checked, %0d mismatches", proc_count, pred_tx_start, mismatches));
  endtask

  task automatic check_sums(input int count, input logic [5:0][11:0] bp);
    proc_count = count;
    proc_bp = bp;
    run_proc(PROC_CHECK_SUMS);
  endtask

  task automatic check_sums_body();

    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;
    logic [95:0] entry;
    int mismatches;
    longint peak;
    gram_model(proc_count, proc_bp);
    mismatches = 0;
    peak = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      rd(ADDR_SUM + 16'(16 * e), w0);
      rd(ADDR_SUM + 16'(16 * e + 4), w1);
      rd(ADDR_SUM + 16'(16 * e + 8), w2);
      entry = {w2, w1, w0};
      if (sext48(entry[47:0]) != exp_re[e] || sext48(entry[95:48]) != exp_im[e]) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("SUM[%0d] reads %024h, expected real %0d imaginary %0d", e, entry, exp_re[e], exp_im[e]));
        end
      end
      if (exp_re[e] > peak) begin
        peak = exp_re[e];
      end
    end
    note($sformatf("%0d sums of %0d samples checked, %0d mismatches, largest real part %0d", ENTRIES, proc_count, mismatches, peak));
  endtask

  task automatic start_capture(output longint window_lo, output longint window_hi);

    wr(ADDR_CMD, CMD_CAP);
    window_lo = acc_start_cyc;
    window_hi = acc_end_cyc;
  endtask

  // Wait for the engine through STATUS; returns the core cycle at which it was seen idle
  task automatic wait_gram(input int limit_polls);
    wait_status_clear(32'h6, limit_polls, "engine");
  endtask

  task automatic check_align(input bit expected);

    logic [31:0] status;
    logic [31:0] irq_status;
    rd(ADDR_STATUS, status);
    rd(ADDR_IRQ_STATUS, irq_status);
    if (status[3] != expected || irq_status[3] != expected) begin
      fail($sformatf("ALIGN_ERR: STATUS %08h IRQ_STATUS %08h, expected %0d", status, irq_status, expected));
    end
    if (!irq_status[2]) begin
      fail($sformatf("GRAM_DONE not set after the engine run (IRQ_STATUS %08h)", irq_status));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Tests

  `include "wompoo_dpd_tests.svh"


  always begin : procedure_server
    wait (proc_pending);
    case (proc_code)
      PROC_CHECK_SUMS: check_sums_body();
      PROC_CHECK_CAPTURE: check_capture_body();
      PROC_CHECK_REGISTERS: check_registers_body();
      PROC_LOAD_SHADOW: load_shadow_body();
      PROC_LOAD_RANDOM: begin
        proc_set = random_set(proc_write);
        load_shadow_body();
      end
      PROC_RESET_DURING_ACCESS: reset_during_access_body();
      default: fail("unknown procedure");
    endcase
    proc_pending = 1'b0;
  end

  // ---------------------------------------------------------------------------
  // Main

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ word64_t'(seed) * 64'd2654435761;
    void'(rnd64());
    errors = 0;
    if (!$value$plusargs("max_errors=%d", max_errors)) begin
      max_errors = 20;
    end
    cyc = 0;
    pcyc = 0;
    epoch = 0;
    last_low = 0;
    checking = 1'b0;
    sb_epoch = -1;
    sb_amb_epoch = -1;
    sb_swap_count = 0;
    sb_outputs = 0;
    sb_gap_outputs = 0;
    tx_mode = TX_IDLE;
    tx_density = 100;
    tx_amplitude_shift = 0;
    obs_mode = OBS_IDLE;
    obs_delay = 1;
    obs_noise = 0;
    obs_drop_cycle = -1;
    obs_vector_start = 0;
    tx_first_valid_cycle = -1;
    force_valid_until = -1;
    fall_cycle = -1;
    prior_low = 0;
    reset_hold = 1'b0;
    release_bypass = 1'b0;
    reset_set.bp = '0;
    reset_set.coef = '0;
    for (int j = 0; j < 6; j++) begin
      reset_set.bp[j] = 12'(512 * (j + 1));
    end
    for (int k = 0; k < 7; k++) begin
      reset_set.coef[2 * k] = 24'd1024;
    end
    $display("test %s, seed %0d, core period %0.3f ns, APB phase %0.2f ns", test_name, seed, core_period_ns, apb_phase_ns);
    initial_reset();
    case (test_name)
      "workload": test_workload();
      "reset_alone": test_reset_alone();
      "reset_min": test_reset_min();
      "swap": test_swap();
      "capture": test_capture();
      "gram_edges": test_gram_edges();
      "gram_full": test_gram_full();
      "registers": test_registers();
      "vectors": test_vectors();
      default: fail({"unknown test ", test_name});
    endcase
    tx_mode = TX_IDLE;
    obs_mode = OBS_IDLE;
    wait_core(LATENCY + 4);
    if (access_after_release_count > 0) begin
      note($sformatf("%0d accesses in the first APB cycle after a release were refused", access_after_release_count));
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    longint limit_us;
    if (!$value$plusargs("watchdog_us=%d", limit_us)) begin
      limit_us = 8000;
    end
    #(real'(limit_us) * 1000.0);
    $display("BENCH FAIL watchdog expired after %0d us", limit_us);
    $finish;
  end

endmodule

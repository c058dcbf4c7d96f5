// Wompoo-DPD testbench runs

  // ---------------------------------------------------------------------------
  // Shared steps

  task automatic wait_irq(input int limit, input string what);

    int guard;
    guard = 0;
    while (!irq) begin
      @(posedge pclk);
      guard++;
      if (guard > limit) begin
        fail({what, ": irq never rose"});
        break;
      end
    end
  endtask

  task automatic start_traffic(input int density, input int delay);

    obs_delay = delay;
    obs_noise = 0;
    obs_mode = OBS_LOOP;
    tx_density = density;
    tx_mode = TX_RANDOM;
  endtask

  // An access that begins in the first APB cycle after a release must be refused and have no effect
  task automatic access_after_release(input string what);
    logic [31:0] rdata;
    logic err;
    logic done;
    logic [31:0] value;
    value = 32'(rnd(4095) + 1);
    if (value == mirror_cap_delay) begin
      value = value ^ 32'h1;
    end
    apb_access(1'b1, ADDR_CAP_DELAY, value, rdata, err, done);
    if (acc_start_time - release_time > apb_period_ns) begin
      // The interrupted access outlasted the reset, so this one is not the first
      if (done && !err) begin
        mirror_cap_delay = value & 32'hFFF;
      end
    end else if (!done || !err) begin
      fail($sformatf("%s: write in the first APB cycle after release: done %0d, pslverr %0d", what, done, err));
    end else begin
      access_after_release_count++;
    end
    wait_apb(12);
    rd_check(ADDR_CAP_DELAY, mirror_cap_delay, {what, ": CAP_DELAY after the first access"});
  endtask

  // Write or read a coefficient and assert a reset a given number of core cycles after the setup phase
  task automatic reset_during_access(input bit core, input bit apb, input bit minimum, input bit write,
                                     input int offset, input string what);
    proc_core = core;
    proc_apb = apb;
    proc_minimum = minimum;
    proc_write = write;
    proc_offset = offset;
    proc_what = what;
    run_proc(PROC_RESET_DURING_ACCESS);
  endtask

  task automatic reset_during_access_body();
    int          word;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    logic [31:0] data;
    logic        err;
    logic        done;
    longint      fall_pcyc;
    word = rnd(WORDS);
    old_value = coef_to_reg(shadow.coef[word]);
    new_value = old_value ^ 32'h0FFF_0FFF;
    fall_pcyc = -1;
    fork
      begin
        apb_access(proc_write, ADDR_COEF + 16'(4 * word), proc_write ? new_value : 32'(rnd64()), rdata, err, done);
      end
      begin
        @(posedge pclk);
        wait_core(proc_offset);
        #(0.01 + real'(rnd(1200)) / 100.0);
        fall_pcyc = pcyc;
        apply_reset(proc_core, proc_apb, proc_minimum);
      end
    join
    // A completion without error is legal only before the bridge can have seen the core reset
    if (proc_core && done && !err && fall_pcyc >= 0 && acc_end_pcyc > fall_pcyc + 3) begin
      fail($sformatf("%s, offset %0d: access completed without error %0d APB cycles after rst_n fell",
                     proc_what, proc_offset, acc_end_pcyc - fall_pcyc));
    end
    access_after_release(proc_what);
    rd(ADDR_COEF + 16'(4 * word), data);
    if (proc_core) begin
      if (data != coef_to_reg(reset_set.coef[word])) begin
        fail($sformatf("%s, offset %0d: COEF_SHADOW[%0d] reads %08h after a core reset, expected the reset value %08h",
                       proc_what, proc_offset, word, data, coef_to_reg(reset_set.coef[word])));
      end
    end else if (!proc_write) begin
      if (data != old_value) begin
        fail($sformatf("%s, offset %0d: COEF_SHADOW[%0d] changed by an interrupted read: %08h, was %08h",
                       proc_what, proc_offset, word, data, old_value));
      end
    end else if (done && !err) begin
      if (data != new_value) begin
        fail($sformatf("%s, offset %0d: completed proc_write left %08h, expected %08h", proc_what, proc_offset, data, new_value));
      end
      shadow.coef[word] = {new_value[27:16], new_value[11:0]};
    end else if (data == new_value) begin
      shadow.coef[word] = {new_value[27:16], new_value[11:0]};
    end else if (data != old_value) begin
      fail($sformatf("%s, offset %0d: COEF_SHADOW[%0d] holds %08h, neither old %08h nor new %08h",
                     proc_what, proc_offset, word, data, old_value, new_value));
    end
    rd_check(ADDR_STATUS, 32'h0, {proc_what, ": STATUS after the reset"});
  endtask

  // Core cycles from one setup phase to the next for back-to-back accesses
  task automatic measure_access(output int span);
    logic [31:0] data;
    longint first;
    rd(ADDR_ID, data);
    first = acc_start_cyc;
    rd(ADDR_ID, data);
    span = int'(acc_start_cyc - first);
  endtask

  task automatic randomize_state(input string what);

    dpd_set_t set;
    logic err;
    set_reg(ADDR_FRAME_LEN, 32'(rnd(64)));
    load_random(rnd(2));
    request_swap(32'h0, err);
    wait_status_clear(32'h1, 2000, what);
    load_random(rnd(2));
    set_reg(ADDR_FRAME_LEN, 32'(rnd(1 << 20)) | 32'h1000);
    set_reg(ADDR_CAP_DELAY, 32'(rnd(4096)));
    set_reg(ADDR_CAP_LEN, 32'(TAPS + rnd(1022)));
    set_reg(ADDR_IRQ_ENABLE, 32'(rnd(16)));
    wr(ADDR_CMD, CMD_CAP);
  endtask

  // ---------------------------------------------------------------------------
  // Workload: continuous transmit, a 256-sample capture and a Gram run

  task automatic test_workload();

    dpd_set_t set;
    longint   window_lo;
    longint   window_hi;
    longint   gram_start;
    longint   gram_done;
    longint   latency;

    note("load random coefficients and breakpoints");
    load_random(1'b0);
    set_reg(ADDR_FRAME_LEN, 32'd16);
    swap_and_wait("workload swap");
    rd_check(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS after the swap");
    wr(ADDR_IRQ_STATUS, 32'hF);
    set_reg(ADDR_IRQ_ENABLE, 32'h4);
    set_reg(ADDR_CAP_DELAY, 32'd20);

    note("start continuous transmit");
    obs_delay = 20;
    obs_noise = 3;
    obs_mode = OBS_LOOP;
    tx_density = 100;
    tx_mode = TX_RANDOM;
    wait_core(300);
    latency = sb_first_out - tx_first_valid_cycle;
    if (sb_swap_count != 1) begin
      fail("the swapped set was never seen on the outputs");
    end

    note("capture 256 pairs");
    start_capture(window_lo, window_hi);
    wait_status_clear(32'h2, 2000, "capture");

    note("run the Gram engine");
    wr(ADDR_CMD, CMD_GRAM);
    gram_start = acc_start_cyc;
    wait_irq(400000, "GRAM_DONE");
    gram_done = cyc;
    tx_mode = TX_IDLE;
    wait_core(LATENCY + 4);
    if (sb_gap_outputs != 0) begin
      fail($sformatf("%0d gaps in the output stream of a continuous input", sb_gap_outputs));
    end

    note("check the capture and the sums");
    check_capture(256, 20, window_lo, window_hi);
    check_sums(256, sb_active.bp);
    check_align(1'b0);
    wr(ADDR_IRQ_STATUS, 32'hF);
    wait_apb(8);
    if (irq) begin
      fail("irq still high after IRQ_STATUS was cleared");
    end

    $display("FIGURE tx_samples %0d", sb_outputs);
    $display("FIGURE tx_cycles %0d", sb_last_out - sb_first_out + 1);
    $display("FIGURE tx_latency_cycles %0d", latency);
    $display("FIGURE gram_samples %0d", 256);
    $display("FIGURE gram_cycles %0d", gram_done - gram_start);
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in mid-traffic

  task automatic test_reset_alone();

    logic [31:0] rdata;
    logic [31:0] data;
    logic        err;
    logic        done;
    longint      window_lo;
    longint      window_hi;
    longint      restart_lo;
    longint      restart_hi;
    int          span;
    dpd_set_t    set;

    start_traffic(90, 7);
    load_random(1'b0);
    set_reg(ADDR_FRAME_LEN, 32'd8);
    swap_and_wait("initial swap");
    set_reg(ADDR_CAP_DELAY, 32'd7);
    set_reg(ADDR_CAP_LEN, 32'd64);
    set_reg(ADDR_IRQ_ENABLE, 32'h2);
    wr(ADDR_IRQ_STATUS, 32'hF);

    note("core reset alone in mid-traffic, APB side keeps answering");
    wait_core(rnd(40));
    #(0.01 + real'(rnd(1290)) / 100.0);
    force_valid_until = 64'h7FFF_FFFF_FFFF_FFFF;
    rst_n = 1'b0;
    mirror_core_reset();
    wait_core(4);
    apb_access(1'b1, ADDR_CAP_DELAY, 32'h123, rdata, err, done);
    if (!done || !err) begin
      fail($sformatf("write during core reset: done %0d, pslverr %0d", done, err));
    end
    apb_access(1'b0, ADDR_ID, 32'h0, rdata, err, done);
    if (!done || !err) begin
      fail($sformatf("read during core reset: done %0d, pslverr %0d", done, err));
    end
    wait_core(rnd(10));
    #(0.01 + real'(rnd(1290)) / 100.0);
    rst_n = 1'b1;
    release_pcyc = pcyc;
    release_time = $realtime;
    force_valid_until = cyc + 6;
    access_after_release("core reset alone");
    check_registers("after core reset");
    if (irq) begin
      fail("irq high after a core reset");
    end

    note("APB reset alone in mid-traffic and mid-capture");
    load_random(1'b0);
    set_reg(ADDR_FRAME_LEN, 32'd8);
    swap_and_wait("swap before the APB reset");
    set_reg(ADDR_CAP_DELAY, 32'd7);
    set_reg(ADDR_CAP_LEN, 32'd400);
    set_reg(ADDR_IRQ_ENABLE, 32'h2);
    set_reg(ADDR_CTRL, 32'h0);
    load_random(1'b1);
    start_capture(window_lo, window_hi);
    wait_core(30 + rnd(30));
    #(0.01 + real'(rnd(1290)) / 100.0);
    apply_reset(1'b0, 1'b1, 1'b0);
    access_after_release("APB reset alone");
    wait_status_clear(32'h2, 2000, "capture across the APB reset");
    wait_apb(8);
    if (!irq) begin
      fail("irq low after a capture that completed across an APB reset");
    end
    check_capture(400, 7, window_lo, window_hi);
    check_registers("after APB reset");
    wr(ADDR_IRQ_STATUS, 32'hF);

    note("no replay after an odd and an even number of accesses");
    for (int count = 1; count <= 4; count++) begin
      // Core reset: a replayed capture start would set CAP_DONE
      for (int k = 1; k < count; k++) begin
        set_reg(ADDR_IRQ_ENABLE, 32'(rnd(16)));
      end
      set_reg(ADDR_CAP_LEN, 32'd64);
      wr(ADDR_CMD, CMD_CAP);
      wait_core(100 + rnd(20));
      #(0.01 + real'(rnd(1290)) / 100.0);
      apply_reset(1'b1, 1'b0, 1'b0);
      access_after_release($sformatf("core reset after %0d accesses", count));
      wait_core(300);
      rd_check(ADDR_STATUS, 32'h0, $sformatf("STATUS after core reset and %0d accesses", count));
      rd_check(ADDR_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS after core reset and %0d accesses", count));
      rd_check(ADDR_CAP_LEN, 32'd256, $sformatf("CAP_LEN after core reset and %0d accesses", count));

      // APB reset: a replayed FRAME_RESTART would restart the count
      set_reg(ADDR_FRAME_LEN, 32'hFFFFF);
      for (int k = 1; k < count; k++) begin
        set_reg(ADDR_CAP_DELAY, 32'(rnd(4096)));
      end
      wr(ADDR_CMD, CMD_RESTART);
      restart_lo = acc_start_cyc;
      restart_hi = acc_end_cyc;
      wait_core(20 + rnd(20));
      #(0.01 + real'(rnd(1290)) / 100.0);
      apply_reset(1'b0, 1'b1, 1'b0);
      access_after_release($sformatf("APB reset after %0d accesses", count));
      wait_core(50);
      rd(ADDR_FRAME_COUNT, data);
      if (longint'(data) < acc_start_cyc - restart_hi - 2 || longint'(data) > acc_end_cyc - restart_lo + 2) begin
        fail($sformatf("FRAME_COUNT %0d after an APB reset, expected %0d..%0d since FRAME_RESTART (replayed?)",
                       data, acc_start_cyc - restart_hi, acc_end_cyc - restart_lo));
      end
    end

    note("APB reset in each core cycle of a write and a read crossing");
    measure_access(span);
    for (int offset = 0; offset <= span + 2; offset++) begin
      reset_during_access(1'b0, 1'b1, 1'b0, 1'b1, offset, "APB reset in a write");
      reset_during_access(1'b0, 1'b1, 1'b0, 1'b0, offset, "APB reset in a read");
    end

    note("core reset in each core cycle of a write crossing");
    for (int offset = 0; offset <= span + 2; offset++) begin
      reset_during_access(1'b1, 1'b0, 1'b0, 1'b1, offset, "core reset in a write");
    end
    check_registers("end of run");
  endtask

  // ---------------------------------------------------------------------------
  // Resets at their minimum length

  task automatic test_reset_min();

    int       span;
    longint   window_lo;
    longint   window_hi;
    dpd_set_t set;
    string    kinds [3];
    kinds[0] = "core reset";
    kinds[1] = "APB reset";
    kinds[2] = "both resets";

    start_traffic(85, 3 + rnd(10));
    for (int round = 0; round < 2; round++) begin
      for (int kind = 0; kind < 3; kind++) begin
        note($sformatf("random state, then minimum %s", kinds[kind]));
        randomize_state(kinds[kind]);
        wait_core(rnd(200));
        #(0.01 + real'(rnd(1290)) / 100.0);
        apply_reset(kind != 1, kind != 0, 1'b1);
        access_after_release({"minimum ", kinds[kind]});
        check_registers({"after minimum ", kinds[kind]});
        if (kind != 1) begin
          rd_check(ADDR_STATUS, 32'h0, "STATUS after a minimum core reset");
          rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a minimum core reset");
        end
        wr(ADDR_IRQ_STATUS, 32'hF);
        set_reg(ADDR_IRQ_ENABLE, 32'h0);
        wait_status_clear(32'h2, 2000, "capture after reset");
      end
    end

    note("minimum resets in each core cycle of a crossing");
    measure_access(span);
    for (int kind = 0; kind < 3; kind++) begin
      for (int offset = 0; offset <= span + 2; offset++) begin
        reset_during_access(kind != 1, kind != 0, 1'b1, 1'b1, offset, {"minimum ", kinds[kind], " in a write"});
        reset_during_access(kind != 1, kind != 0, 1'b1, 1'b0, offset, {"minimum ", kinds[kind], " in a read"});
      end
    end

    note("capture and engine after the resets");
    load_random(1'b0);
    set_reg(ADDR_FRAME_LEN, 32'd4);
    swap_and_wait("swap after resets");
    set_reg(ADDR_CAP_LEN, 32'd12);
    set_reg(ADDR_CAP_DELAY, 32'(obs_delay));
    start_capture(window_lo, window_hi);
    wait_status_clear(32'h2, 2000, "capture after resets");
    wr(ADDR_CMD, CMD_GRAM);
    wait_gram(2000);
    check_align(1'b0);
    check_capture(12, obs_delay, window_lo, window_hi);
    check_sums(12, sb_active.bp);

    // The scoreboard then expects every valid sample from the first edge after the release
    tx_density = 100;
    test_mode = 1'b1;
    for (int kind = 0; kind < 3; kind++) begin
      note($sformatf("minimum %s in test mode, with the reset synchronizers bypassed", kinds[kind]));
      wait_core(20 + rnd(20));
      #(0.01 + real'(rnd(1290)) / 100.0);
      apply_reset(kind != 1, kind != 0, 1'b1);
      wait_core(LATENCY + 8);
      access_after_release({"minimum ", kinds[kind], " in test mode"});
      check_registers({"after minimum ", kinds[kind], " in test mode"});
    end
    test_mode = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Coefficient swap at frame boundaries

  // Whether a boundary in lo..hi can lie on the frame grid that starts in ref_lo..ref_hi
  function automatic bit on_grid(longint lo, longint hi, longint ref_lo, longint ref_hi, int length);
    for (longint b = lo; b <= hi; b++) begin
      for (longint r = ref_lo; r <= ref_hi; r++) begin
        if (b >= r && (length <= 1 || (b - r) % length == 0)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  task automatic test_swap();

    dpd_set_t    set;
    logic        err;
    logic        done;
    logic [31:0] data;
    logic [31:0] rdata;
    longint      previous;
    longint      previous_lo;
    int          crossing;
    longint      restart_lo;
    longint      restart_hi;
    longint      swap_lo;
    longint      swap_hi;
    longint      write_start;
    int          span;
    int          length;
    int          word;
    int          refusals;
    bit          aligned;
    longint      loading_boundary [16];
    longint      loading_request [16];
    longint      loading_read [16];
    int          loading_length [16];
    bit          loading_pending [16];
    int          trials;
    int          offset;
    int          offset_lo;
    int          offset_hi;
    int          inside_count;
    longint      request_lo;
    longint      request_hi;
    longint      read_lo;
    longint      read_hi;
    longint      boundary;

    start_traffic(100, 3);
    wait_core(50);

    note("boundaries without a request");
    set_reg(ADDR_FRAME_LEN, 32'd40);
    load_random(1'b0);
    wait_core(200);
    rd_check(ADDR_STATUS, 32'h0, "STATUS with no request");
    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS with no request");
    if (sb_swap_count != 0) begin
      fail("coefficients changed with no request");
    end

    note("swap at a boundary");
    swap_and_wait("first swap");
    wait_core(30);
    if (sb_pend || sb_swap_count != 1) begin
      fail("first swap not seen on the outputs");
    end
    previous_lo = sb_boundary_lo;
    previous = sb_boundary_hi;
    rd_check(ADDR_IRQ_STATUS, 32'h1, "SWAP_DONE after the swap");
    wr(ADDR_IRQ_STATUS, 32'h2);
    rd_check(ADDR_IRQ_STATUS, 32'h1, "SWAP_DONE after clearing another bit");
    wr(ADDR_IRQ_STATUS, 32'h1);
    rd_check(ADDR_IRQ_STATUS, 32'h0, "SWAP_DONE after clearing it");
    for (int j = 0; j < 6; j++) begin
      rd_check(ADDR_BP_ACTIVE + 16'(4 * j), {20'h0, sb_active.bp[j]}, "BP_ACTIVE after the swap");
    end

    note("second swap on the same frame grid");
    load_random(1'b1);
    swap_and_wait("second swap");
    wait_core(30);
    if (sb_pend || sb_swap_count != 2) begin
      fail("second swap not seen on the outputs");
    end
    if (!on_grid(sb_boundary_lo, sb_boundary_hi, previous_lo, previous, 40)) begin
      fail($sformatf("second boundary in %0d..%0d, first in %0d..%0d, frame length 40",
                     sb_boundary_lo, sb_boundary_hi, previous_lo, previous));
    end

    note("shadow writes while a swap is pending");
    set_reg(ADDR_FRAME_LEN, 32'd60000);
    wr(ADDR_CMD, CMD_RESTART);
    load_random(1'b0);
    request_swap(32'h0, err);
    rd_check(ADDR_STATUS, 32'h1, "SWAP_PENDING");
    for (int i = 0; i < 4; i++) begin
      wr_refused(ADDR_COEF + 16'(4 * rnd(WORDS)), 32'(rnd64()));
      wr_refused(ADDR_BP_SHADOW + 16'(4 * rnd(6)), 32'(rnd64()));
    end
    check_registers("while a swap is pending");
    if (sb_swap_count != 2) begin
      fail("swap taken before its boundary");
    end

    note("FRAME_RESTART makes the next cycle a boundary");
    wr(ADDR_CMD, CMD_RESTART);
    restart_lo = acc_start_cyc;
    restart_hi = acc_end_cyc;
    wait_core(30);
    if (sb_pend || sb_swap_count != 3) begin
      fail("no swap after FRAME_RESTART");
    end else if (sb_boundary_hi < restart_lo + 1 || sb_boundary_lo > restart_hi + 3) begin
      fail($sformatf("swap in %0d..%0d after a restart in %0d..%0d", sb_boundary_lo, sb_boundary_hi, restart_lo, restart_hi));
    end else begin
      crossing = int'(sb_boundary_hi - restart_lo - 1);
      note($sformatf("a command takes effect about %0d core cycles after its setup phase", crossing));
    end
    rd(ADDR_FRAME_COUNT, data);
    if (longint'(data) < acc_start_cyc - restart_hi - 2 || longint'(data) > acc_end_cyc - restart_lo + 2) begin
      fail($sformatf("FRAME_COUNT %0d, expected %0d..%0d", data, acc_start_cyc - restart_hi, acc_end_cyc - restart_lo));
    end

    note("shadow writes against the boundary cycle");
    measure_access(span);
    for (int trial = 0; trial < 14; trial++) begin
      set = shadow;
      for (int m = 0; m < TAPS; m++) begin
        for (int k = 0; k < 7; k++) begin
          set.coef[14 * m + 2 * k] = 24'(rnd64());
        end
      end
      for (int j = 0; j < 6; j++) begin
        set.bp[j] = 12'(rnd(2900));
      end
      load_shadow(set);
      length = 2 * span - 14 + trial;
      set_reg(ADDR_FRAME_LEN, 32'(length));
      wr(ADDR_CMD, CMD_RESTART);
      restart_lo = acc_start_cyc;
      restart_hi = acc_end_cyc;
      request_swap(32'h0, err);
      swap_lo = acc_start_cyc;
      word = rnd(WORDS);
      refusals = 0;
      forever begin
        data = 32'(rnd64()) & 32'h0FFF_0FFF;
        apb_access(1'b1, ADDR_COEF + 16'(4 * word), data, rdata, err, done);
        if (!done) begin
          fail("shadow write never completed");
          break;
        end
        if (!err) begin
          shadow.coef[word] = {data[27:16], data[11:0]};
          write_start = acc_start_cyc;
          break;
        end
        refusals++;
        if (refusals > 3 * length) begin
          fail("shadow writes refused long after the boundary");
          break;
        end
      end
      wait_core(30);
      if (sb_pend) begin
        fail($sformatf("trial %0d: swap not seen", trial));
        sb_pend = 1'b0;
      end else begin
        aligned = on_grid(sb_boundary_lo, sb_boundary_hi, restart_lo + 1, restart_hi + 3, length);
        if (!aligned || sb_boundary_hi < swap_lo) begin
          fail($sformatf("trial %0d: boundary %0d..%0d off the grid of a restart in %0d..%0d, length %0d",
                         trial, sb_boundary_lo, sb_boundary_hi, restart_lo, restart_hi, length));
        end
        note($sformatf("trial %0d: frame %0d, %0d refused writes, accepted write taking effect about %0d cycles after the boundary",
                       trial, length, refusals, write_start + crossing - sb_boundary_hi));
      end
      wr(ADDR_IRQ_STATUS, 32'h1);
    end
    check_registers("after the boundary trials");

    // Each trial restarts the frame, requests a swap and requests it again near the boundary. The
    // boundary is exact from the outputs, and the cycle in which a command executes is bounded by
    // the restart offsets measured over all trials, so the verdicts are drawn after the last trial.
    note("SWAP_REQ again while the swap is pending or loading");
    trials = 12;
    offset_lo = 1000;
    offset_hi = -1000;
    for (int trial = 0; trial < trials; trial++) begin
      load_random(1'b0);
      length = 2 * span - 9 + trial;
      loading_length[trial] = length;
      set_reg(ADDR_FRAME_LEN, 32'(length));
      wr(ADDR_CMD, CMD_RESTART);
      restart_lo = acc_start_cyc;
      restart_hi = acc_end_cyc;
      request_swap(32'h0, err);
      apb_access(1'b1, ADDR_CMD, CMD_SWAP, rdata, err, done);
      loading_request[trial] = acc_start_cyc;
      if (!done || err) begin
        fail($sformatf("trial %0d: second SWAP_REQ refused: done %0d, pslverr %0d", trial, done, err));
      end
      rd(ADDR_STATUS, data);
      loading_read[trial] = acc_start_cyc;
      loading_pending[trial] = data[0];
      wait_core(30);
      loading_boundary[trial] = -1;
      if (sb_pend) begin
        fail($sformatf("trial %0d: swap not seen", trial));
        sb_pend = 1'b0;
      end else if (sb_boundary_lo == sb_boundary_hi) begin
        // The first boundary after the request is one frame after the restart
        boundary = sb_boundary_hi;
        offset = int'(boundary - 1 - length - restart_lo);
        if (boundary - 1 - length > restart_hi) begin
          fail($sformatf("trial %0d: boundary %0d is not one frame of %0d after the restart in %0d..%0d",
                         trial, boundary, length, restart_lo, restart_hi));
        end else begin
          loading_boundary[trial] = boundary;
          offset_lo = offset < offset_lo ? offset : offset_lo;
          offset_hi = offset > offset_hi ? offset : offset_hi;
        end
      end
      wait_status_clear(32'h1, 200, "second request");
      wr(ADDR_IRQ_STATUS, 32'h1);
    end

    // Widen the bound by a cycle when only one offset was seen
    if (offset_lo == offset_hi) begin
      offset_lo--;
      offset_hi++;
    end
    note($sformatf("commands execute %0d..%0d core cycles after their setup phase", offset_lo, offset_hi));
    inside_count = 0;
    for (int trial = 0; trial < trials; trial++) begin
      boundary = loading_boundary[trial];
      if (boundary < 0) begin
        continue;
      end
      request_lo = loading_request[trial] + offset_lo;
      request_hi = loading_request[trial] + offset_hi;
      read_lo = loading_read[trial] + offset_lo;
      read_hi = loading_read[trial] + offset_hi;
      if (request_hi <= boundary + 5 && read_lo > boundary + 5) begin
        // Pending or loading: the request is absorbed, so SWAP_PENDING is 0 once the load is done
        if (request_lo >= boundary) begin
          inside_count++;
        end
        if (loading_pending[trial]) begin
          fail($sformatf("trial %0d: SWAP_REQ in %0d..%0d, boundary %0d: SWAP_PENDING 1 after the load, a second swap follows",
                         trial, request_lo, request_hi, boundary));
        end
      end else if (request_lo > boundary + 5 && read_hi < boundary + loading_length[trial] + 5) begin
        // After the load the request is a new one and waits for the next boundary
        if (!loading_pending[trial]) begin
          fail($sformatf("trial %0d: SWAP_REQ in %0d..%0d after the load of boundary %0d was lost", trial, request_lo, request_hi, boundary));
        end
      end
      note($sformatf("trial %0d: frame %0d, second SWAP_REQ %0d..%0d cycles from the boundary, SWAP_PENDING %0d after it",
                     trial, loading_length[trial], request_lo - boundary, request_hi - boundary, loading_pending[trial]));
    end
    if (inside_count < 2) begin
      fail($sformatf("only %0d trials placed the second SWAP_REQ surely inside the load", inside_count));
    end

    note("SWAP_REQ together with FRAME_RESTART");
    set_reg(ADDR_FRAME_LEN, 32'd60000);
    load_random(1'b0);
    request_swap(CMD_RESTART, err);
    swap_lo = acc_start_cyc;
    swap_hi = acc_end_cyc;
    if (err) begin
      fail("SWAP_REQ with FRAME_RESTART refused");
    end
    wait_core(30);
    if (sb_pend) begin
      fail("no swap after SWAP_REQ with FRAME_RESTART");
      sb_pend = 1'b0;
    end else if (sb_boundary_hi < swap_lo + 1 || sb_boundary_lo > swap_hi + 3) begin
      fail($sformatf("swap in %0d..%0d after SWAP_REQ with FRAME_RESTART in %0d..%0d", sb_boundary_lo, sb_boundary_hi, swap_lo, swap_hi));
    end
    rd_check(ADDR_STATUS, 32'h0, "STATUS after SWAP_REQ with FRAME_RESTART");
    wr(ADDR_IRQ_STATUS, 32'h1);

    note("frame lengths 0, 1 and 5, with boundaries during the load");
    for (int len = 0; len < 6; len++) begin
      if (len > 1 && len < 5) begin
        continue;
      end
      set_reg(ADDR_FRAME_LEN, 32'(len));
      load_random(1'b0);
      request_swap(32'h0, err);
      swap_lo = acc_start_cyc;
      swap_hi = acc_end_cyc;
      wait_core(30);
      if (sb_pend) begin
        fail($sformatf("no swap with frame length %0d", len));
        sb_pend = 1'b0;
      end else if (sb_boundary_hi < swap_lo || sb_boundary_lo > swap_hi + 3 + len) begin
        fail($sformatf("swap in %0d..%0d with frame length %0d, request in %0d..%0d", sb_boundary_lo, sb_boundary_hi, len, swap_lo, swap_hi));
      end
      if (len < 2) begin
        rd_check(ADDR_FRAME_COUNT, 32'h0, "FRAME_COUNT with frame length 0 or 1");
      end
      rd_check(ADDR_STATUS, 32'h0, $sformatf("STATUS after the swap with frame length %0d", len));
      rd_check(ADDR_IRQ_STATUS, 32'h1, $sformatf("SWAP_DONE with frame length %0d", len));
      wr(ADDR_IRQ_STATUS, 32'h1);
      wait_core(40);
      rd_check(ADDR_IRQ_STATUS, 32'h0, $sformatf("IRQ_STATUS later with frame length %0d, no second swap", len));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Capture pairing

  // Start the engine and poll STATUS back to back through its completion
  task automatic poll_engine(input int length, input int span, input int delay, input bit previous_error, input bit new_error);

    logic [31:0] data;
    int          polls;
    int          lead;
    wr(ADDR_CMD, CMD_GRAM);
    lead = (length - TAPS + 1) * ENTRIES - 3 * span + delay;
    wait_core(lead > 0 ? lead : 0);
    polls = 0;
    forever begin
      rd(ADDR_STATUS, data);
      if (data[2]) begin
        if (data[3] != previous_error) begin
          fail($sformatf("STATUS %08h: ALIGN_ERR changed while GRAM_BUSY is 1", data));
        end
      end else begin
        if (data[3] != new_error) begin
          fail($sformatf("STATUS %08h: GRAM_BUSY cleared with the ALIGN_ERR of the previous run", data));
        end
        break;
      end
      polls++;
      if (polls > 2000) begin
        fail("engine never completed");
        break;
      end
    end
    if (polls > 0) begin
      busy_polls++;
    end
  endtask

  task automatic test_capture();

    dpd_set_t    set;
    logic        err;
    logic [31:0] data;
    longint      window_lo;
    longint      window_hi;
    int          delay;
    int          count;
    int          span;
    int          first_bad;
    int          length;
    int          mismatches;
    logic [31:0] kept_tx [88];
    logic [31:0] kept_obs [88];

    load_random(1'b0);
    set_reg(ADDR_FRAME_LEN, 32'd8);
    delay = 4 + rnd(12);
    count = 40;
    start_traffic(70, delay);
    swap_and_wait("swap");
    set_reg(ADDR_CAP_LEN, 32'(count));
    set_reg(ADDR_CAP_DELAY, 32'(delay));

    for (int phase = 0; phase < 5; phase++) begin
      note($sformatf("capture in start phase %0d with gaps on both streams", phase));
      wait_core(phase * 3 + rnd(40));
      start_capture(window_lo, window_hi);
      if (phase == 3) begin
        note("CAP_LEN and CAP_DELAY written during the capture apply to the next one");
        set_reg(ADDR_CAP_LEN, 32'(TAPS));
        set_reg(ADDR_CAP_DELAY, 32'(delay + 5));
      end
      wait_status_clear(32'h2, 2000, "capture");
      check_capture(count, delay, window_lo, window_hi);
      if (phase == 3) begin
        set_reg(ADDR_CAP_LEN, 32'(count));
        set_reg(ADDR_CAP_DELAY, 32'(delay));
      end
      for (int n = 0; n < count; n++) begin
        if (pred_obs[n] != pred_tx[n]) begin
          fail($sformatf("phase %0d: pair %0d is %08h with %08h", phase, n, pred_tx[n], pred_obs[n]));
          break;
        end
      end
    end

    note("capture with AUTO_GRAM and matched gaps");
    wr(ADDR_IRQ_STATUS, 32'hF);
    set_reg(ADDR_CTRL, 32'h1);
    start_capture(window_lo, window_hi);
    wait_status_clear(32'h6, 4000, "capture and engine");
    rd_check(ADDR_IRQ_STATUS, 32'h6, "CAP_DONE and GRAM_DONE");
    check_align(1'b0);
    check_capture(count, delay, window_lo, window_hi);
    check_sums(count, sb_active.bp);

    note("unmatched gap on the observation stream");
    wr(ADDR_IRQ_STATUS, 32'hF);
    tx_density = 100;
    wait_core(40);
    start_capture(window_lo, window_hi);
    obs_drop_cycle = cyc + delay + 10;
    wait_status_clear(32'h6, 4000, "capture and engine");
    check_capture(count, delay, window_lo, window_hi);
    if (!exp_align_err) begin
      fail("the dropped observation sample fell outside the capture");
    end
    check_align(1'b1);
    check_sums(count, sb_active.bp);
    set_reg(ADDR_CTRL, 32'h0);
    obs_drop_cycle = -1;

    // Rerun the engine on this capture with a length that ends before or after the first unpaired
    // word, so that ALIGN_ERR changes at every completion, and shift the polls a cycle each time
    note("STATUS polled through completions that change ALIGN_ERR");
    first_bad = -1;
    for (int i = count - 1; i >= 0; i--) begin
      if (pred_tx[i][31:24] != pred_obs[i][31:24]) begin
        first_bad = i;
      end
    end
    if (first_bad < TAPS) begin
      fail($sformatf("first unpaired word %0d leaves no clean run", first_bad));
    end else begin
      measure_access(span);
      busy_polls = 0;
      for (int run = 0; run < 2 * span; run++) begin
        length = run % 2 == 0 ? TAPS : first_bad + 1;
        set_reg(ADDR_CAP_LEN, 32'(length));
        poll_engine(length, span, run / 2, run % 2 == 0, run % 2 == 1);
      end
      note($sformatf("%0d of %0d completions polled while busy, first unpaired word %0d", busy_polls, 2 * span, first_bad));
      if (busy_polls < span) begin
        fail("too few completions were polled while the engine was busy");
      end
      check_sums(first_bad + 1, sb_active.bp);
      set_reg(ADDR_CAP_LEN, 32'(count));
      wr(ADDR_IRQ_STATUS, 32'hF);
    end

    note("delay past the tag range and a longer capture across both macros");
    tx_density = 80;
    set_reg(ADDR_CAP_DELAY, 32'(delay + 300));
    set_reg(ADDR_CAP_LEN, 32'd600);
    start_capture(window_lo, window_hi);
    wait_status_clear(32'h2, 4000, "long capture");
    check_capture(600, delay + 300, window_lo, window_hi);

    // Keep the words that the long capture stored in the upper macros
    for (int i = 512; i < 600; i++) begin
      kept_tx[i - 512] = pred_tx[i];
      kept_obs[i - 512] = pred_obs[i];
    end

    note("a short capture leaves the words beyond its length unchanged");
    set_reg(ADDR_CAP_DELAY, 32'(delay));
    set_reg(ADDR_CAP_LEN, 32'(count));
    start_capture(window_lo, window_hi);
    wait_status_clear(32'h2, 2000, "short capture");
    check_capture(count, delay, window_lo, window_hi);
    mismatches = 0;
    for (int i = 512; i < 600; i++) begin
      rd(ADDR_TX_CAPTURE + 16'(4 * i), data);
      if (data != kept_tx[i - 512]) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("TX_CAPTURE[%0d] reads %08h after a capture of %0d, the earlier capture stored %08h", i, data, count, kept_tx[i - 512]));
        end
      end
      rd(ADDR_OBS_CAPTURE + 16'(4 * i), data);
      if (data != kept_obs[i - 512]) begin
        mismatches++;
        if (mismatches < 5) begin
          fail($sformatf("OBS_CAPTURE[%0d] reads %08h after a capture of %0d, the earlier capture stored %08h", i, data, count, kept_obs[i - 512]));
        end
      end
    end
    note($sformatf("words 512 to 599 of the earlier capture checked, %0d mismatches", mismatches));
  endtask

  // ---------------------------------------------------------------------------
  // Gram engine edges and refusals

  task automatic test_gram_edges();

    dpd_set_t    set;
    logic [31:0] data;
    longint      window_lo;
    longint      window_hi;

    note("breakpoints with identity coefficients");
    set = reset_set;
    for (int j = 0; j < 6; j++) begin
      set.bp[j] = 12'(rnd(4096));
    end
    load_shadow(set);
    set_reg(ADDR_FRAME_LEN, 32'd8);
    swap_and_wait("swap");

    note("capture length limits");
    wr_refused(ADDR_CAP_LEN, 32'd2);
    rd_check(ADDR_CAP_LEN, 32'd256, "CAP_LEN after a refused write of 2");
    wr_refused(ADDR_CAP_LEN, 32'd0);
    wr_refused(ADDR_CAP_LEN, 32'd1025);
    wr_refused(ADDR_CAP_LEN, 32'd2047);
    rd_check(ADDR_CAP_LEN, 32'd256, "CAP_LEN after refused writes");
    set_reg(ADDR_CAP_LEN, 32'd1024);
    rd_check(ADDR_CAP_LEN, 32'd1024, "CAP_LEN of 1024");
    set_reg(ADDR_CAP_LEN, 32'(TAPS));
    set_reg(ADDR_CAP_DELAY, 32'd4);

    note("refusals while capturing");
    start_capture(window_lo, window_hi);
    rd_check(ADDR_STATUS, 32'h2, "CAP_BUSY");
    wr_refused(ADDR_CMD, CMD_CAP);
    wr_refused(ADDR_CMD, CMD_GRAM);
    wr_refused(ADDR_CMD, CMD_CAP | CMD_SWAP);
    rd_refused(ADDR_TX_CAPTURE);
    rd_refused(ADDR_OBS_CAPTURE + 16'h14);
    rd(ADDR_SUM + 16'h10, data);
    rd_check(ADDR_STATUS, 32'h2, "CAP_BUSY after the refusals, no swap pending");

    note("capture of N = T");
    start_traffic(100, 4);
    wait_status_clear(32'h2, 2000, "capture");
    tx_mode = TX_IDLE;

    note("refusals while the engine runs");
    wr(ADDR_CMD, CMD_GRAM);
    rd_refused(ADDR_SUM);
    rd_refused(ADDR_TX_CAPTURE + 16'h4);
    rd_refused(ADDR_OBS_CAPTURE);
    wr_refused(ADDR_CMD, CMD_CAP);
    wr_refused(ADDR_CMD, CMD_GRAM);
    rd_check(ADDR_STATUS, 32'h4, "GRAM_BUSY after the refusals");
    wait_gram(2000);
    check_align(1'b0);
    check_capture(TAPS, 4, window_lo, window_hi);
    check_sums(TAPS, set.bp);

    note("CAP_START together with GRAM_START");
    wr(ADDR_IRQ_STATUS, 32'hF);
    wr_refused(ADDR_CMD, CMD_CAP | CMD_GRAM);
    wait_core(20);
    rd_check(ADDR_STATUS, 32'h0, "STATUS after a refused double start");
    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a refused double start");

    note("sum window limits");
    rd_refused(ADDR_SUM + 16'hC);
    rd_refused(ADDR_SUM + 16'(16 * ENTRIES));
    rd_refused(ADDR_SUM + 16'(16 * ENTRIES + 4));
    rd(ADDR_SUM + 16'(16 * (ENTRIES - 1) + 8), data);
  endtask

  // Full-scale capture of 1,024 samples
  task automatic test_gram_full();
    dpd_set_t    set;
    dpd_set_t    moved;
    logic        err;
    logic [31:0] data;
    longint      window_lo;
    longint      window_hi;

    set = reset_set;
    for (int j = 0; j < 6; j++) begin
      set.bp[j] = j < 4 ? 12'd0 : 12'(4095 * (j % 2));
    end
    load_shadow(set);
    set_reg(ADDR_FRAME_LEN, 32'd8);
    swap_and_wait("swap");
    set_reg(ADDR_CAP_LEN, 32'd1024);
    set_reg(ADDR_CAP_DELAY, 32'd2);
    tx_amplitude_shift = 0;
    tx_mode = TX_CONSTANT;
    tx_constant = 24'h800800;
    obs_delay = 2;
    obs_mode = OBS_LOOP;

    note("full-scale capture of 1024 samples");
    start_capture(window_lo, window_hi);
    wait_core(300);
    tx_constant = 24'h7FF800;
    wait_core(300);
    tx_constant = 24'h800800;
    wait_status_clear(32'h2, 4000, "capture");
    tx_mode = TX_IDLE;
    wr(ADDR_CMD, CMD_GRAM);

    note("swap to other breakpoints while the engine runs");
    moved = set;
    for (int j = 0; j < 6; j++) begin
      moved.bp[j] = 12'(1000 + rnd(1800));
    end
    load_shadow(moved);
    request_swap(32'h0, err);
    if (err) begin
      fail("SWAP_REQ refused while the engine runs");
    end
    wait_status_clear(32'h1, 200, "swap while the engine runs");

    // Adopt the new set here, because no sample passes the actuator during the run
    sb_active = moved;
    sb_pend = 1'b0;
    rd_check(ADDR_STATUS, 32'h4, "STATUS after the swap, engine still running");
    wr(ADDR_BP_SHADOW + 16'h4, 32'(rnd(4096)));
    rd(ADDR_BP_SHADOW + 16'h4, data);
    shadow.bp[1] = data[11:0];
    set_reg(ADDR_CAP_DELAY, 32'd9);
    set_reg(ADDR_IRQ_ENABLE, 32'h0);
    check_registers("while the engine runs");
    rd_check(ADDR_STATUS, 32'h4, "STATUS after the register checks, engine still running");
    wait_core(1022 * ENTRIES);
    wait_gram(4000);
    check_align(1'b0);
    check_capture(1024, 2, window_lo, window_hi);
    note("sums must use the breakpoints latched at the engine start");
    check_sums(1024, set.bp);
  endtask

  // ---------------------------------------------------------------------------
  // Register map

  task automatic check_irq(input string what);

    logic [31:0] status;
    wait_apb(8);
    rd(ADDR_IRQ_STATUS, status);
    wait_apb(8);
    if (irq != |(status & mirror_irq_enable)) begin
      fail($sformatf("%s: irq %0d with IRQ_STATUS %08h and IRQ_ENABLE %08h", what, irq, status, mirror_irq_enable));
    end
  endtask

  task automatic test_registers();

    logic [31:0]  data;
    longint       start;
    logic [15:0]  unmapped [$];
    longint       window_lo;
    longint       window_hi;

    note("reset values");
    rd_check(ADDR_ID, 32'h5750_0103, "ID");
    rd_check(ADDR_CMD, 32'h0, "CMD");
    rd_check(ADDR_STATUS, 32'h0, "STATUS");
    rd_check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS");
    check_registers("after reset");
    rd(ADDR_FRAME_COUNT, data);
    if (data >= 76800) begin
      fail($sformatf("FRAME_COUNT %0d outside the frame", data));
    end

    note("read-write fields and reserved bits");
    set_reg(ADDR_CTRL, 32'hFFFF_FFFF);
    set_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
    set_reg(ADDR_FRAME_LEN, 32'hFFFF_FFFF);
    set_reg(ADDR_CAP_DELAY, 32'hFFFF_FFFF);
    for (int j = 0; j < 6; j++) begin
      wr(ADDR_BP_SHADOW + 16'(4 * j), 32'hFFFF_F000 | 32'(rnd(4096)));
      rd(ADDR_BP_SHADOW + 16'(4 * j), data);
      shadow.bp[j] = data[11:0];
      if (data[31:12] != 0) begin
        fail($sformatf("BP_SHADOW[%0d] reserved bits read %08h", j, data));
      end
    end
    for (int w = 0; w < WORDS; w++) begin
      data = 32'(rnd64());
      wr(ADDR_COEF + 16'(4 * w), data);
      shadow.coef[w] = {data[27:16], data[11:0]};
    end
    check_registers("after writes with reserved bits set");
    set_reg(ADDR_CTRL, 32'h0);
    set_reg(ADDR_CAP_DELAY, 32'h0000_0ABC);
    set_reg(ADDR_FRAME_LEN, 32'd1000);
    rd(ADDR_FRAME_COUNT, data);
    if (data >= 1000) begin
      fail($sformatf("FRAME_COUNT %0d with frame length 1000", data));
    end

    note("FRAME_LEN written below the current count");
    set_reg(ADDR_FRAME_LEN, 32'hFFFFF);
    wr(ADDR_CMD, CMD_RESTART);
    wait_core(600);
    set_reg(ADDR_FRAME_LEN, 32'd400);
    start = acc_start_cyc;
    rd(ADDR_FRAME_COUNT, data);
    if (longint'(data) > acc_end_cyc - start) begin
      fail($sformatf("FRAME_COUNT %0d, %0d core cycles after FRAME_LEN was set below the count", data, acc_end_cyc - start));
    end
    set_reg(ADDR_FRAME_LEN, 32'd1000);

    note("writes to read-only registers and windows");
    wr_refused(ADDR_ID, 32'h0);
    wr_refused(ADDR_STATUS, 32'hF);
    wr_refused(ADDR_FRAME_COUNT, 32'h0);
    for (int j = 0; j < 6; j++) begin
      wr_refused(ADDR_BP_ACTIVE + 16'(4 * j), 32'h0);
    end
    wr_refused(ADDR_SUM, 32'h0);
    wr_refused(ADDR_SUM + 16'h4, 32'h0);
    wr_refused(ADDR_SUM + 16'h8, 32'h0);
    wr_refused(ADDR_TX_CAPTURE, 32'h0);
    wr_refused(ADDR_OBS_CAPTURE + 16'hFFC, 32'h0);
    rd_check(ADDR_ID, 32'h5750_0103, "ID after a write");
    check_registers("after refused writes");

    note("unmapped and misaligned addresses");
    unmapped = '{16'h0028, 16'h002C, 16'h003C, 16'h0058, 16'h005C, 16'h0078, 16'h00FC,
                 16'h01A8, 16'h01FC, 16'h0200, 16'h1000, 16'h1FFC, 16'h200C, 16'h2FC0, 16'h3000,
                 16'h6000, 16'h8000, 16'hFFFC, 16'h0005, 16'h0006, 16'h0007, 16'h0042, 16'h0101,
                 16'h2001, 16'h4003, 16'h0025};
    foreach (unmapped[i]) begin
      wr_refused(unmapped[i], 32'hFFFF_FFFF);
      rd_refused(unmapped[i]);
    end
    check_registers("after unmapped accesses");

    note("interrupt status, enable and irq");
    wr_refused(ADDR_IRQ_STATUS + 16'h1, 32'hF);
    set_reg(ADDR_IRQ_ENABLE, 32'h0);
    set_reg(ADDR_FRAME_LEN, 32'd1);
    load_random(1'b0);
    start_traffic(100, 5);
    swap_and_wait("swap");
    rd_check(ADDR_IRQ_STATUS, 32'h1, "SWAP_DONE");
    check_irq("SWAP_DONE disabled");
    set_reg(ADDR_IRQ_ENABLE, 32'h1);
    check_irq("SWAP_DONE enabled");
    if (!irq) begin
      fail("irq low with SWAP_DONE enabled");
    end
    wr(ADDR_IRQ_STATUS, 32'hE);
    rd_check(ADDR_IRQ_STATUS, 32'h1, "SWAP_DONE after clearing other bits");
    wr(ADDR_IRQ_STATUS, 32'h0);
    rd_check(ADDR_IRQ_STATUS, 32'h1, "SWAP_DONE after writing 0");
    wr(ADDR_IRQ_STATUS, 32'h1);
    check_irq("SWAP_DONE cleared");
    if (irq) begin
      fail("irq high after SWAP_DONE was cleared");
    end

    note("CAP_DONE, GRAM_DONE and ALIGN_ERR");
    set_reg(ADDR_IRQ_ENABLE, 32'h2);
    set_reg(ADDR_CAP_LEN, 32'd8);
    set_reg(ADDR_CAP_DELAY, 32'd5);
    obs_mode = OBS_IDLE;
    start_capture(window_lo, window_hi);
    wait_core(60);
    rd_check(ADDR_STATUS, 32'h2, "CAP_BUSY waiting for observation samples");
    check_irq("capture running");
    obs_mode = OBS_RANDOM;
    wait_status_clear(32'h2, 2000, "capture");
    rd_check(ADDR_IRQ_STATUS, 32'h2, "CAP_DONE");
    check_irq("CAP_DONE enabled");
    set_reg(ADDR_IRQ_ENABLE, 32'hC);
    check_irq("CAP_DONE disabled");
    wr(ADDR_CMD, CMD_GRAM);
    wait_gram(2000);
    check_capture(8, 5, window_lo, window_hi);
    check_sums(8, sb_active.bp);
    check_align(exp_align_err);
    check_irq("GRAM_DONE enabled");
    wr(ADDR_IRQ_STATUS, 32'h4);
    check_irq("GRAM_DONE cleared");
    wr(ADDR_IRQ_STATUS, 32'hF);
    check_irq("all cleared");
    if (irq) begin
      fail("irq high with IRQ_STATUS cleared");
    end
    rd_check(ADDR_STATUS, exp_align_err ? 32'h8 : 32'h0, "STATUS keeps ALIGN_ERR of the last run");
  endtask

  // ---------------------------------------------------------------------------
  // Vectors from the reference model

  task automatic read_vectors(input string name, input int width, output logic [95:0] values [$], output bit found);

    int    fd;
    string line;
    string path;
    logic [95:0] value;
    int    code;
    path = {"tests/cases/", name};
    values = {};
    found = 1'b0;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({path, " is missing"});
      return;
    end
    while (!$feof(fd)) begin
      line = "";
      code = $fgets(line, fd);
      if (code == 0) begin
        break;
      end
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r" || line[line.len() - 1] == " ")) begin
        line = line.substr(0, line.len() - 2);
      end
      if (line.len() == 0 || (line.len() >= 2 && line.substr(0, 1) == "//")) begin
        continue;
      end
      if ($sscanf(line, "%h", value) != 1) begin
        fail({path, ": unreadable line ", line});
        continue;
      end
      values.push_back(value);
    end
    $fclose(fd);
    found = 1'b1;
    note($sformatf("%s: %0d words", path, values.size()));
  endtask

  task automatic test_vectors();

    logic [95:0] bp_words [$];
    logic [95:0] coef_words [$];
    logic [95:0] in_words [$];
    logic [95:0] out_words [$];
    logic [95:0] gram_bp_words [$];
    logic [95:0] gram_tx_words [$];
    logic [95:0] gram_obs_words [$];
    logic [95:0] sum_words [$];
    bit          found [8];
    dpd_set_t    set;
    longint      start;
    longint      window_lo;
    longint      window_hi;
    int          n;
    int          mismatches;
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] w2;

    read_vectors("act_bp.hex", 12, bp_words, found[0]);
    read_vectors("act_coef.hex", 24, coef_words, found[1]);
    read_vectors("act_in.hex", 24, in_words, found[2]);
    read_vectors("act_out.hex", 24, out_words, found[3]);
    read_vectors("gram_bp.hex", 12, gram_bp_words, found[4]);
    read_vectors("gram_tx.hex", 24, gram_tx_words, found[5]);
    read_vectors("gram_obs.hex", 24, gram_obs_words, found[6]);
    read_vectors("gram_sums.hex", 96, sum_words, found[7]);

    if (found[0] && found[1] && found[2] && found[3]) begin
      if (bp_words.size() != 6 || coef_words.size() != WORDS || in_words.size() != out_words.size()) begin
        fail("actuator vector files have the wrong lengths");
      end else begin
        note("actuator vectors");
        for (int j = 0; j < 6; j++) begin
          set.bp[j] = bp_words[j][11:0];
        end
        for (int w = 0; w < WORDS; w++) begin
          set.coef[w] = coef_words[w][23:0];
        end
        load_shadow(set);
        set_reg(ADDR_FRAME_LEN, 32'd4);
        swap_and_wait("actuator vector swap");
        tx_vector = {};
        foreach (in_words[i]) begin
          tx_vector.push_back(in_words[i][23:0]);
        end
        tx_vector_pos = 0;
        tx_mode = TX_VECTOR;
        while (tx_vector_pos < tx_vector.size()) begin
          @(posedge clk);
        end
        start = cyc - tx_vector.size();
        wait_core(LATENCY + 4);
        tx_mode = TX_IDLE;
        n = 0;
        mismatches = 0;
        for (longint t = start - 2; t < cyc; t++) begin
          if (dac_v_log[int'(t % LOG_SIZE)]) begin
            if (n < out_words.size() && dac_d_log[int'(t % LOG_SIZE)] != out_words[n][23:0]) begin
              mismatches++;
              if (mismatches < 5) begin
                fail($sformatf("output %0d is %06h, the model vector is %06h", n, dac_d_log[int'(t % LOG_SIZE)], out_words[n][23:0]));
              end
            end
            n++;
          end
        end
        if (n != out_words.size()) begin
          fail($sformatf("%0d outputs for %0d vector inputs", n, out_words.size()));
        end
        note($sformatf("%0d outputs compared with the model vectors, %0d mismatches", n, mismatches));
      end
    end

    if (found[4] && found[5] && found[6] && found[7]) begin
      if (gram_bp_words.size() != 6 || gram_tx_words.size() != 256 || gram_obs_words.size() != 256 || sum_words.size() != ENTRIES) begin
        fail("Gram vector files have the wrong lengths");
      end else begin
        note("Gram vectors");
        set = reset_set;
        for (int j = 0; j < 6; j++) begin
          set.bp[j] = gram_bp_words[j][11:0];
        end
        load_shadow(set);
        set_reg(ADDR_FRAME_LEN, 32'd4);
        swap_and_wait("Gram vector swap");
        set_reg(ADDR_CAP_LEN, 32'd256);
        set_reg(ADDR_CAP_DELAY, 32'd0);
        tx_vector = {};
        obs_vector = {};
        for (int i = 0; i < 256; i++) begin
          tx_vector.push_back(gram_tx_words[i][23:0]);
          obs_vector.push_back(gram_obs_words[i][23:0]);
        end
        tx_vector_pos = 0;
        obs_vector_pos = 0;
        obs_vector_start = 64'h7FFF_FFFF_FFFF;
        start_capture(window_lo, window_hi);
        wait_core(10);
        obs_mode = OBS_VECTOR;
        tx_mode = TX_VECTOR;
        wait_status_clear(32'h2, 2000, "vector capture");
        tx_mode = TX_IDLE;
        obs_mode = OBS_IDLE;
        wr(ADDR_CMD, CMD_GRAM);
        wait_gram(20000);
        check_align(1'b0);
        check_capture(256, 0, window_lo, window_hi);
        for (int i = 0; i < 256; i++) begin
          if (pred_tx[i][23:0] != gram_tx_words[i][23:0] || pred_obs[i][23:0] != gram_obs_words[i][23:0]) begin
            fail($sformatf("captured pair %0d is %06h with %06h, the vectors hold %06h with %06h", i,
                           pred_tx[i][23:0], pred_obs[i][23:0], gram_tx_words[i][23:0], gram_obs_words[i][23:0]));
            break;
          end
        end
        check_sums(256, set.bp);
        mismatches = 0;
        for (int e = 0; e < ENTRIES; e++) begin
          rd(ADDR_SUM + 16'(16 * e), w0);
          rd(ADDR_SUM + 16'(16 * e + 4), w1);
          rd(ADDR_SUM + 16'(16 * e + 8), w2);
          if ({w2, w1, w0} != sum_words[e]) begin
            mismatches++;
            if (mismatches < 5) begin
              fail($sformatf("SUM[%0d] reads %08h%08h%08h, the model vector is %024h", e, w2, w1, w0, sum_words[e]));
            end
          end
        end
        note($sformatf("%0d sums compared with the model vectors, %0d mismatches", ENTRIES, mismatches));
      end
    end
  endtask

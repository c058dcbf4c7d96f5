// APB slave and core handshake

module dpd_apb_bridge (
  input  logic        pclk,
  input  logic        apb_rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [15:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,

  input  logic        clk,
  input  logic        core_rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_rdata,
  input  logic        irq_level
);

  // APB domain
  logic        core_ready_seen;
  logic        request_toggle;
  logic        waiting;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        held_write;
  logic        acknowledge_sync;
  logic        acknowledge_delay;
  logic        acknowledge_seen;
  logic        access_start;
  logic        access_refused;
  logic        access_lost;
  logic        response_arrived;

  // Core domain
  logic        apb_ready_seen;
  logic        core_ready;
  logic        request_sync;
  logic        request_delay;
  logic        request_seen;
  logic        request_taken;
  logic        request_new;
  logic        acknowledge_toggle;
  logic        busy;
  logic        response_error;
  logic [31:0] response_rdata;

  // See the core's state from the APB side
  dpd_sync #(.WIDTH(1)) u_core_ready_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .in    (core_ready),
    .out   (core_ready_seen)
  );

  // Bring the acknowledge back to pclk
  dpd_sync #(.WIDTH(1)) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .in    (acknowledge_toggle),
    .out   (acknowledge_sync)
  );

  // Delay each toggle two stages behind the reset state of its source domain.
  // A reset clears the toggle and the ready flag together, so the other side
  // always sees the reset no later than the toggle change and never takes it as a handshake.
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      acknowledge_delay <= 1'b0;
      acknowledge_seen  <= 1'b0;
    end else begin
      acknowledge_delay <= acknowledge_sync;
      acknowledge_seen  <= acknowledge_delay;
    end
  end

  // Decode the APB phases
  assign access_start     = psel && !penable && !waiting && core_ready_seen;
  assign access_refused   = psel && !waiting && !pready && (penable || !core_ready_seen);
  assign access_lost      = waiting && !core_ready_seen;
  assign response_arrived = waiting && core_ready_seen && (acknowledge_seen == request_toggle);

  // Hold the access for the core
  always_ff @(posedge pclk) begin
    if (access_start) begin
      held_addr  <= paddr;
      held_wdata <= pwdata;
      held_write <= pwrite;
    end
  end

  // Raise the request, and clear it while the core side is in reset
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request_toggle <= 1'b0;
      waiting        <= 1'b0;
    end else begin
      if (!core_ready_seen) begin
        request_toggle <= 1'b0;
      end else if (access_start) begin
        request_toggle <= !request_toggle;
      end
      if (access_start) begin
        waiting <= 1'b1;
      end else if (access_lost || response_arrived) begin
        waiting <= 1'b0;
      end
    end
  end

  // Complete the transfer
  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      pready  <= 1'b0;
      pslverr <= 1'b0;
      prdata  <= '0;
    end else begin
      pready  <= access_refused || access_lost || response_arrived;
      pslverr <= access_refused || access_lost || (response_arrived && response_error);
      if (response_arrived && !held_write && !response_error) begin
        prdata <= response_rdata;
      end else begin
        prdata <= '0;
      end
    end
  end

  // Drive the interrupt from a pclk flop
  dpd_sync #(.WIDTH(1)) u_irq_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .in    (irq_level),
    .out   (irq)
  );

  // See the APB side's reset from the core
  dpd_sync #(.WIDTH(1)) u_apb_ready_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    (apb_rst_n),
    .out   (apb_ready_seen)
  );

  // Bring the request to the core
  dpd_sync #(.WIDTH(1)) u_request_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .in    (request_toggle),
    .out   (request_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_delay <= 1'b0;
      request_seen  <= 1'b0;
    end else begin
      request_delay <= request_sync;
      request_seen  <= request_delay;
    end
  end

  // Take a new request only while the APB side is out of reset
  assign request_new = apb_ready_seen && !busy && (request_seen != request_taken);

  // Copy the held access into the core domain
  always_ff @(posedge clk) begin
    if (request_new) begin
      access_addr  <= held_addr;
      access_wdata <= held_wdata;
      access_write <= held_write;
    end
  end

  // Run one access at a time, and clear the handshake while the APB side is in reset
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_ready         <= 1'b0;
      access_valid       <= 1'b0;
      busy               <= 1'b0;
      request_taken      <= 1'b0;
      acknowledge_toggle <= 1'b0;
    end else begin
      core_ready   <= apb_ready_seen;
      access_valid <= request_new;
      if (request_new) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (!apb_ready_seen) begin
        request_taken      <= 1'b0;
        acknowledge_toggle <= 1'b0;
      end else begin
        if (request_new) begin
          request_taken <= request_seen;
        end
        if (busy && access_done) begin
          acknowledge_toggle <= request_taken;
        end
      end
    end
  end

  // Hold the response for the APB side
  always_ff @(posedge clk) begin
    if (busy && access_done) begin
      response_error <= access_error;
      response_rdata <= access_rdata;
    end
  end

endmodule

// Sample capture

module dpd_capture (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        cap_start,
  input  logic [10:0] cap_len,
  input  logic [11:0] cap_delay,
  output logic        cap_busy,
  output logic        cap_done,

  input  logic        dac_valid,
  input  logic [23:0] dac_data,
  input  logic        obs_valid,
  input  logic [23:0] obs_data,

  input  logic        gram_rd_en,
  input  logic [9:0]  gram_rd_index,
  output logic [31:0] gram_tx_word,
  output logic [31:0] gram_obs_word,

  input  logic        apb_cap_rd,
  input  logic [10:0] apb_cap_rd_addr,
  output logic [31:0] apb_cap_rd_data,

  output logic        tx0_en,
  output logic        tx0_we,
  output logic [8:0]  tx0_addr,
  output logic [31:0] tx0_wdata,
  input  logic [31:0] tx0_rdata,

  output logic        tx1_en,
  output logic        tx1_we,
  output logic [8:0]  tx1_addr,
  output logic [31:0] tx1_wdata,
  input  logic [31:0] tx1_rdata,

  output logic        obs0_en,
  output logic        obs0_we,
  output logic [8:0]  obs0_addr,
  output logic [31:0] obs0_wdata,
  input  logic [31:0] obs0_rdata,

  output logic        obs1_en,
  output logic        obs1_we,
  output logic [8:0]  obs1_addr,
  output logic [31:0] obs1_wdata,
  input  logic [31:0] obs1_rdata
);

  logic        gated_clk;
  logic        clock_enable;

  logic [10:0] length;
  logic [11:0] delay;
  logic        tx_started;
  logic [10:0] tx_count;
  logic [7:0]  tx_tag;
  logic        tx_full;
  logic        tx_write;
  logic [11:0] delay_left;
  logic        obs_open;
  logic [10:0] obs_count;
  logic [7:0]  obs_tag;
  logic        obs_full;
  logic        obs_write;
  logic        obs_valid_port;
  logic [23:0] obs_data_port;
  logic        finish;

  logic        tx_command_write;
  logic        tx_command_bank;
  logic [8:0]  tx_command_address;
  logic [31:0] tx_command_data;

  logic        gram_command;
  logic [9:0]  gram_command_index;
  logic        read_request;
  logic [9:0]  read_index;
  logic        read_pending;
  logic        read_bank;
  logic        read_stream;

  // Gate the unit clock while idle
  assign clock_enable = cap_start | cap_busy | cap_done | gram_rd_en | gram_command | apb_cap_rd | read_pending;

  dpd_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // Register the observation port
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_valid_port <= 1'b0;
    end else begin
      obs_valid_port <= obs_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    obs_data_port <= obs_data;
  end

  // Latch the setup at start
  always_ff @(posedge gated_clk) begin
    if (cap_start) begin
      length <= cap_len;
      delay  <= cap_delay;
    end
  end

  // Store transmit words from the first valid output after the start
  assign tx_full  = tx_count == length;
  assign tx_write = cap_busy & dac_valid & ~tx_full;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_started <= 1'b0;
    end else if (cap_start) begin
      tx_started <= 1'b0;
    end else if (tx_write) begin
      tx_started <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cap_start) begin
      tx_count <= 11'd0;
    end else if (tx_write) begin
      tx_count <= tx_count + 11'd1;
    end
  end

  // Count port cycles from the first transmit word
  always_ff @(posedge gated_clk) begin
    if (cap_start) begin
      tx_tag <= 8'd0;
    end else if (tx_started | tx_write) begin
      tx_tag <= tx_tag + 8'd1;
    end
  end

  // Open the observation window D cycles after the first transmit word
  // The window opens one cycle late because the observation port is registered here, so a sample
  // seen in cycle t_x + D + 1 left the port in cycle t_x + D.
  always_ff @(posedge gated_clk) begin
    if (tx_write & ~tx_started) begin
      delay_left <= delay;
    end else if (delay_left != 12'd0) begin
      delay_left <= delay_left - 12'd1;
    end
  end

  assign obs_open  = tx_started & (delay_left == 12'd0);
  assign obs_full  = obs_count == length;
  assign obs_write = cap_busy & obs_open & obs_valid_port & ~obs_full;

  always_ff @(posedge gated_clk) begin
    if (cap_start) begin
      obs_count <= 11'd0;
    end else if (obs_write) begin
      obs_count <= obs_count + 11'd1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (obs_open) begin
      obs_tag <= obs_tag + 8'd1;
    end else begin
      obs_tag <= 8'd0;
    end
  end

  // Finish when both streams are full
  assign finish = cap_busy & tx_full & obs_full;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_busy <= 1'b0;
      cap_done <= 1'b0;
    end else begin
      cap_busy <= cap_start | (cap_busy & ~finish);
      cap_done <= finish;
    end
  end

  // Register each transmit write beside the macros
  // The actuator output and the engine request arrive from other units, so both are registered
  // here to drive the macro pins from flops. An engine read returns its words three cycles after
  // gram_rd_en.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_command_write <= 1'b0;
    end else begin
      tx_command_write <= tx_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (tx_write) begin
      tx_command_bank    <= tx_count[9];
      tx_command_address <= tx_count[8:0];
      tx_command_data    <= {tx_tag, dac_data};
    end
  end

  // Register each engine read request
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gram_command <= 1'b0;
    end else begin
      gram_command <= gram_rd_en;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (gram_rd_en) begin
      gram_command_index <= gram_rd_index;
    end
  end

  // Share port 0 between capture writes and reads
  assign read_request = gram_command | apb_cap_rd;
  assign read_index   = gram_command ? gram_command_index : apb_cap_rd_addr[9:0];

  assign tx0_en    = tx_command_write ? ~tx_command_bank : read_request & ~read_index[9];
  assign tx1_en    = tx_command_write ? tx_command_bank : read_request & read_index[9];
  assign tx0_we    = tx_command_write;
  assign tx1_we    = tx_command_write;
  assign tx0_addr  = cap_busy ? tx_command_address : read_index[8:0];
  assign tx1_addr  = cap_busy ? tx_command_address : read_index[8:0];
  assign tx0_wdata = tx_command_data;
  assign tx1_wdata = tx_command_data;

  assign obs0_en    = obs_write ? ~obs_count[9] : read_request & ~read_index[9];
  assign obs1_en    = obs_write ? obs_count[9] : read_request & read_index[9];
  assign obs0_we    = obs_write;
  assign obs1_we    = obs_write;
  assign obs0_addr  = cap_busy ? obs_count[8:0] : read_index[8:0];
  assign obs1_addr  = cap_busy ? obs_count[8:0] : read_index[8:0];
  assign obs0_wdata = {obs_tag, obs_data_port};
  assign obs1_wdata = {obs_tag, obs_data_port};

  // Track reads in flight
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_request;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_request) begin
      read_bank <= read_index[9];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (apb_cap_rd) begin
      read_stream <= apb_cap_rd_addr[10];
    end
  end

  // Register read data beside the macros
  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      gram_tx_word  <= read_bank ? tx1_rdata : tx0_rdata;
      gram_obs_word <= read_bank ? obs1_rdata : obs0_rdata;
    end
  end

  assign apb_cap_rd_data = read_stream ? gram_obs_word : gram_tx_word;

endmodule

// Control and status registers

module dpd_regs #(
  parameter int TAPS = 3
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              access_valid,
  input  logic              access_write,
  input  logic [15:0]       access_addr,
  input  logic [31:0]       access_wdata,
  output logic              access_done,
  output logic              access_error,
  output logic [31:0]       access_rdata,
  output logic              irq_level,

  output logic              swap,
  output logic [6*24-1:0]   bp_square,
  output logic [6*12-1:0]   bp_active,

  output logic              coef_wr_en,
  output logic [5:0]        coef_wr_index,
  output logic [23:0]       coef_wr_data,
  output logic [5:0]        coef_rd_index,
  input  logic [23:0]       coef_rd_data,

  output logic              cap_start,
  output logic [10:0]       cap_len,
  output logic [11:0]       cap_delay,
  input  logic              cap_busy,
  input  logic              cap_done,
  output logic              apb_cap_rd,
  output logic [10:0]       apb_cap_rd_addr,
  input  logic [31:0]       apb_cap_rd_data,

  output logic              gram_start,
  input  logic              gram_busy,
  input  logic              gram_done,
  input  logic              gram_align_err,
  output logic              apb_sum_rd,
  output logic [8:0]        apb_sum_rd_entry,
  output logic [1:0]        apb_sum_rd_word,
  input  logic [31:0]       apb_sum_rd_data
);

  localparam int COEF_WORDS  = 14 * TAPS;
  localparam int SUM_ENTRIES = 7 * TAPS * (7 * TAPS + 1) / 2 + 7 * TAPS;
  localparam logic [31:0] ID_VALUE = {16'h5750, 8'h01, 8'(TAPS)};
  localparam logic [19:0] FRAME_LEN_RESET = 20'd76800;

  // Registers
  logic        auto_gram;
  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [19:0] frame_len;
  logic [19:0] frame_count;
  logic        boundary;
  logic        swap_request;
  logic [5:1]  swap_stage;
  logic        align_error;
  logic [11:0] bp_shadow [6];
  logic [23:0] bp_shadow_square [6];
  logic [11:0] bp_active_value [6];
  logic [23:0] bp_active_square [6];
  logic        square_load;
  logic [2:0]  square_slot;
  logic [11:0] square_operand;
  logic [3:1]  read_wait;
  logic        read_from_sum;

  // Decode
  logic        aligned;
  logic [5:0]  register_index;
  logic [2:0]  bp_slot;
  logic        register_window;
  logic        select_id;
  logic        select_ctrl;
  logic        select_cmd;
  logic        select_status;
  logic        select_irq_status;
  logic        select_irq_enable;
  logic        select_frame_len;
  logic        select_frame_count;
  logic        select_cap_len;
  logic        select_cap_delay;
  logic        select_bp_shadow;
  logic        select_bp_active;
  logic        select_coef;
  logic        select_sum;
  logic        select_capture;
  logic        capture_active;
  logic        engine_active;
  logic        swap_pending;
  logic        command_refused;
  logic        cap_len_legal;
  logic        writable;
  logic        readable;
  logic        refused;
  logic        write_accepted;
  logic        read_accepted;
  logic        memory_read;
  logic        command_accepted;
  logic [3:0]  irq_event;
  logic [3:0]  irq_clear;
  logic [20:0] frame_next;
  logic        frame_wrap;
  logic        frame_restart;
  logic [31:0] register_rdata;

  // Count each unit as busy from its start pulse through its done pulse.
  // This closes the cycles between a capture's end and the engine's automatic start.
  assign capture_active = cap_busy || cap_start || cap_done;
  assign engine_active  = gram_busy || gram_start || gram_done;

  // Lock the shadows from the request until the active copies have loaded
  assign swap_pending = swap_request || (|swap_stage);

  // Split the address
  assign aligned         = access_addr[1:0] == 2'b00;
  assign register_index  = access_addr[7:2];
  assign bp_slot         = access_addr[4:2];
  assign register_window = access_addr[15:8] == 8'h00;

  assign select_id          = register_window && (register_index == 6'h00);
  assign select_ctrl        = register_window && (register_index == 6'h01);
  assign select_cmd         = register_window && (register_index == 6'h02);
  assign select_status      = register_window && (register_index == 6'h03);
  assign select_irq_status  = register_window && (register_index == 6'h04);
  assign select_irq_enable  = register_window && (register_index == 6'h05);
  assign select_frame_len   = register_window && (register_index == 6'h06);
  assign select_frame_count = register_window && (register_index == 6'h07);
  assign select_cap_len     = register_window && (register_index == 6'h08);
  assign select_cap_delay   = register_window && (register_index == 6'h09);
  assign select_bp_shadow   = register_window && (register_index[5:3] == 3'b010) && (bp_slot < 3'd6);
  assign select_bp_active   = register_window && (register_index[5:3] == 3'b011) && (bp_slot < 3'd6);
  assign select_coef        = (access_addr[15:8] == 8'h01) && (register_index < 6'(COEF_WORDS));
  assign select_sum         = (access_addr[15:13] == 3'b001) && (access_addr[12:4] < 9'(SUM_ENTRIES)) && (access_addr[3:2] != 2'b11);
  assign select_capture     = (access_addr[15:13] == 3'b010);

  // Apply the command and conflict rules
  assign command_refused = (access_wdata[1] && access_wdata[2])
                        || ((access_wdata[1] || access_wdata[2]) && (capture_active || engine_active));
  assign cap_len_legal   = (access_wdata[10:0] >= 11'(TAPS)) && (access_wdata[10:0] <= 11'd1024);

  assign writable = select_ctrl
                 || (select_cmd && !command_refused)
                 || select_irq_status
                 || select_irq_enable
                 || select_frame_len
                 || (select_cap_len && cap_len_legal)
                 || select_cap_delay
                 || ((select_bp_shadow || select_coef) && !swap_pending);

  assign readable = select_id
                 || select_ctrl
                 || select_cmd
                 || select_status
                 || select_irq_status
                 || select_irq_enable
                 || select_frame_len
                 || select_frame_count
                 || select_cap_len
                 || select_cap_delay
                 || select_bp_shadow
                 || select_bp_active
                 || select_coef
                 || (select_sum && !engine_active)
                 || (select_capture && !capture_active && !engine_active);

  assign refused          = !aligned || (access_write ? !writable : !readable);
  assign write_accepted   = access_valid && access_write && !refused;
  assign read_accepted    = access_valid && !access_write && !refused;
  assign memory_read      = read_accepted && (select_sum || select_capture);
  assign command_accepted = write_accepted && select_cmd;
  assign frame_restart    = command_accepted && access_wdata[3];

  // Read the registers
  assign coef_rd_index = register_index;

  always_comb begin
    register_rdata = '0;
    if (select_id) begin
      register_rdata = ID_VALUE;
    end
    if (select_ctrl) begin
      register_rdata[0] = auto_gram;
    end
    if (select_status) begin
      register_rdata[3:0] = {align_error, engine_active, capture_active, swap_pending};
    end
    if (select_irq_status) begin
      register_rdata[3:0] = irq_status;
    end
    if (select_irq_enable) begin
      register_rdata[3:0] = irq_enable;
    end
    if (select_frame_len) begin
      register_rdata[19:0] = frame_len;
    end
    if (select_frame_count) begin
      register_rdata[19:0] = frame_count;
    end
    if (select_cap_len) begin
      register_rdata[10:0] = cap_len;
    end
    if (select_cap_delay) begin
      register_rdata[11:0] = cap_delay;
    end
    if (select_bp_shadow) begin
      register_rdata[11:0] = bp_shadow[bp_slot];
    end
    if (select_bp_active) begin
      register_rdata[11:0] = bp_active_value[bp_slot];
    end
    if (select_coef) begin
      register_rdata[11:0]  = coef_rd_data[11:0];
      register_rdata[27:16] = coef_rd_data[23:12];
    end
  end

  // Answer the bridge, memory reads three cycles later
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_done   <= 1'b0;
      access_error  <= 1'b0;
      access_rdata  <= '0;
      read_wait     <= '0;
      read_from_sum <= 1'b0;
    end else begin
      read_wait <= {read_wait[2:1], memory_read};
      if (memory_read) begin
        read_from_sum <= select_sum;
      end
      access_done  <= (access_valid && !memory_read) || read_wait[3];
      access_error <= access_valid && refused;
      if (read_wait[3]) begin
        access_rdata <= read_from_sum ? apb_sum_rd_data : apb_cap_rd_data;
      end else if (read_accepted) begin
        access_rdata <= register_rdata;
      end else begin
        access_rdata <= '0;
      end
    end
  end

  // Issue memory reads
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      apb_cap_rd <= 1'b0;
      apb_sum_rd <= 1'b0;
    end else begin
      apb_cap_rd <= memory_read && select_capture;
      apb_sum_rd <= memory_read && select_sum;
    end
  end

  always_ff @(posedge clk) begin
    if (memory_read) begin
      apb_cap_rd_addr  <= {access_addr[12], access_addr[11:2]};
      apb_sum_rd_entry <= access_addr[12:4];
      apb_sum_rd_word  <= access_addr[3:2];
    end
  end

  // Write the control registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      auto_gram  <= 1'b0;
      irq_enable <= '0;
      frame_len  <= FRAME_LEN_RESET;
      cap_len    <= 11'd256;
      cap_delay  <= '0;
    end else if (write_accepted) begin
      if (select_ctrl) begin
        auto_gram <= access_wdata[0];
      end
      if (select_irq_enable) begin
        irq_enable <= access_wdata[3:0];
      end
      if (select_frame_len) begin
        frame_len <= access_wdata[19:0];
      end
      if (select_cap_len) begin
        cap_len <= access_wdata[10:0];
      end
      if (select_cap_delay) begin
        cap_delay <= access_wdata[11:0];
      end
    end
  end

  // Start the capture and the engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_start  <= 1'b0;
      gram_start <= 1'b0;
    end else begin
      cap_start  <= command_accepted && access_wdata[1];
      gram_start <= (command_accepted && access_wdata[2]) || (cap_done && auto_gram);
    end
  end

  // Count the frame
  assign frame_next = 21'(frame_count) + 21'd1;
  assign frame_wrap = frame_next >= 21'(frame_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
      boundary    <= 1'b1;
    end else begin
      if (frame_restart || frame_wrap) begin
        frame_count <= '0;
      end else begin
        frame_count <= frame_next[19:0];
      end
      boundary <= frame_restart || frame_wrap;
    end
  end

  // Swap at a boundary with a request from an earlier cycle. A request that
  // arrives while a swap is still loading is taken as already served.
  assign swap = boundary && swap_request;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_request <= 1'b0;
      swap_stage   <= '0;
    end else begin
      if (command_accepted && access_wdata[0] && !swap_pending) begin
        swap_request <= 1'b1;
      end else if (swap) begin
        swap_request <= 1'b0;
      end
      swap_stage <= {swap_stage[4:1], swap};
    end
  end

  // Write the shadow breakpoints, and square each one in the next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      square_load <= 1'b0;
    end else begin
      square_load <= write_accepted && select_bp_shadow;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accepted && select_bp_shadow) begin
      square_slot    <= bp_slot;
      square_operand <= access_wdata[11:0];
    end
  end

  for (genvar j = 0; j < 6; j++) begin : g_breakpoint
    localparam logic [11:0] RESET_VALUE  = 12'(512 * (j + 1));
    localparam logic [23:0] RESET_SQUARE = 24'(512 * (j + 1) * 512 * (j + 1));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bp_shadow[j]        <= RESET_VALUE;
        bp_shadow_square[j] <= RESET_SQUARE;
      end else begin
        if (write_accepted && select_bp_shadow && (bp_slot == 3'(j))) begin
          bp_shadow[j] <= access_wdata[11:0];
        end
        if (square_load && (square_slot == 3'(j))) begin
          bp_shadow_square[j] <= square_operand * square_operand;
        end
      end
    end

    // Load the active copy on the edge that ends the second cycle after the swap
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        bp_active_value[j]  <= RESET_VALUE;
        bp_active_square[j] <= RESET_SQUARE;
      end else if (swap_stage[2]) begin
        bp_active_value[j]  <= bp_shadow[j];
        bp_active_square[j] <= bp_shadow_square[j];
      end
    end

    assign bp_active[12*j +: 12] = bp_active_value[j];
    assign bp_square[24*j +: 24] = bp_active_square[j];
  end

  // Write the coefficient shadow one cycle after the access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_wr_en <= 1'b0;
    end else begin
      coef_wr_en <= write_accepted && select_coef;
    end
  end

  always_ff @(posedge clk) begin
    if (write_accepted && select_coef) begin
      coef_wr_index <= register_index;
      coef_wr_data  <= {access_wdata[27:16], access_wdata[11:0]};
    end
  end

  // Collect the interrupt sources, a new event winning over its clear
  assign irq_event = {gram_done && gram_align_err, gram_done, cap_done, swap_stage[5]};
  assign irq_clear = (write_accepted && select_irq_status) ? access_wdata[3:0] : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status  <= '0;
      irq_level   <= 1'b0;
      align_error <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_event;
      irq_level  <= |(irq_status & irq_enable);
      if (gram_done) begin
        align_error <= gram_align_err;
      end
    end
  end

endmodule

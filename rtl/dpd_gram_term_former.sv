// Gram regressor term former

module dpd_gram_term_former #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,
  input  logic                   running,
  input  logic [10:0]            length,
  input  logic [6*12-1:0]        breakpoints,
  input  logic                   taken,
  output logic                   ready,
  output logic                   idle,
  output logic                   align_error,

  output logic                   gram_rd_en,
  output logic [9:0]             gram_rd_index,
  input  logic [31:0]            gram_tx_word,
  input  logic [31:0]            gram_obs_word,

  output logic [TAPS*24-1:0]     history,
  output logic [23:0]            target,
  output logic [TAPS*6*32-1:0]   scaled
);

  logic [10:0] fetch_index;
  logic        row_pending;
  logic        fetch_row;
  logic [2:0]  fetch_valid;
  logic [2:0]  fetch_is_row;

  logic [6:0]  magnitude_pipe;
  logic [23:0] power;
  logic [11:0] magnitude;
  logic [12:0] above [6];
  logic [12:0] below [6];
  logic [11:0] distance [6];

  logic        step_run;
  logic [2:0]  step_tap;
  logic [2:0]  step_segment;
  logic        step_last;

  logic                  multiply_valid;
  logic                  multiply_last;
  logic [2:0]            multiply_tap;
  logic [2:0]            multiply_segment;
  logic signed [12:0]    multiply_distance;
  logic signed [11:0]    multiply_re;
  logic signed [11:0]    multiply_im;
  logic                  partial_valid;
  logic                  partial_last;
  logic [2:0]            partial_tap;
  logic [2:0]            partial_segment;
  logic signed [18:0]    partial_low_re;
  logic signed [18:0]    partial_low_im;
  logic signed [18:0]    partial_high_re;
  logic signed [18:0]    partial_high_im;
  logic signed [24:0]    product_re;
  logic signed [24:0]    product_im;

  // Fetch one word at a time once history is full
  assign fetch_row     = fetch_index >= 11'(TAPS - 1);
  assign gram_rd_en    = running & (fetch_index != length) & ~row_pending;
  assign gram_rd_index = fetch_index[9:0];

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_index <= 11'd0;
    end else if (gram_rd_en) begin
      fetch_index <= fetch_index + 11'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pending <= 1'b0;
    end else if (start | taken) begin
      row_pending <= 1'b0;
    end else if (gram_rd_en & fetch_row) begin
      row_pending <= 1'b1;
    end
  end

  // Follow each read through the capture request register and macros
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= 3'b000;
      fetch_is_row <= 3'b000;
    end else begin
      fetch_valid  <= {fetch_valid[1:0], gram_rd_en};
      fetch_is_row <= {fetch_is_row[1:0], gram_rd_en & fetch_row};
    end
  end

  assign idle = (fetch_index == length) & ~row_pending & ~(|fetch_valid);

  // Shift the observation history and keep the target
  always_ff @(posedge clk) begin
    if (fetch_valid[2]) begin
      history <= {history[(TAPS-1)*24-1:0], gram_obs_word[23:0]};
      target  <= gram_tx_word[23:0];
    end
  end

  // Compare the cycle tags of every word used
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_error <= 1'b0;
    end else if (start) begin
      align_error <= 1'b0;
    end else if (fetch_valid[2] & (gram_tx_word[31:24] != gram_obs_word[31:24])) begin
      align_error <= 1'b1;
    end
  end

  // Find the magnitude of the newest observation sample
  dpd_magnitude u_magnitude (
    .clk       (clk),
    .in_i      (history[11:0]),
    .in_q      (history[23:12]),
    .power     (power),
    .magnitude (magnitude)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_pipe <= 7'd0;
    end else begin
      magnitude_pipe <= {magnitude_pipe[5:0], fetch_valid[2] & fetch_is_row[2]};
    end
  end

  // Take the distance to each breakpoint
  always_comb begin
    for (int j = 0; j < 6; j++) begin
      above[j] = {1'b0, magnitude} - {1'b0, breakpoints[12*j +: 12]};
      below[j] = {1'b0, breakpoints[12*j +: 12]} - {1'b0, magnitude};
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_pipe[6]) begin
      for (int j = 0; j < 6; j++) begin
        distance[j] <= above[j][12] ? below[j][11:0] : above[j][11:0];
      end
    end
  end

  // Step through every tap and breakpoint
  assign step_last = (step_tap == 3'(TAPS - 1)) & (step_segment == 3'd5);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_run <= 1'b0;
    end else if (magnitude_pipe[6]) begin
      step_run <= 1'b1;
    end else if (step_last) begin
      step_run <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (magnitude_pipe[6]) begin
      step_tap     <= 3'd0;
      step_segment <= 3'd0;
    end else if (step_run & (step_segment == 3'd5)) begin
      step_tap     <= step_tap + 3'd1;
      step_segment <= 3'd0;
    end else if (step_run) begin
      step_segment <= step_segment + 3'd1;
    end
  end

  // Register the multiplier operands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiply_valid <= 1'b0;
      multiply_last  <= 1'b0;
    end else begin
      multiply_valid <= step_run;
      multiply_last  <= step_run & step_last;
    end
  end

  always_ff @(posedge clk) begin
    multiply_tap      <= step_tap;
    multiply_segment  <= step_segment;
    multiply_distance <= {1'b0, distance[step_segment]};
    multiply_re       <= history[24*step_tap +: 12];
    multiply_im       <= history[24*step_tap + 12 +: 12];
  end

  // Multiply by the low and high halves of the distance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_last  <= 1'b0;
    end else begin
      partial_valid <= multiply_valid;
      partial_last  <= multiply_last;
    end
  end

  always_ff @(posedge clk) begin
    partial_tap     <= multiply_tap;
    partial_segment <= multiply_segment;
    partial_low_re  <= signed'({1'b0, multiply_distance[5:0]}) * multiply_re;
    partial_low_im  <= signed'({1'b0, multiply_distance[5:0]}) * multiply_im;
    partial_high_re <= signed'({1'b0, multiply_distance[11:6]}) * multiply_re;
    partial_high_im <= signed'({1'b0, multiply_distance[11:6]}) * multiply_im;
  end

  // Scale the delayed samples and round to 16 bits
  assign product_re = (25'(partial_high_re) <<< 6) + 25'(partial_low_re) + 25'sd128;
  assign product_im = (25'(partial_high_im) <<< 6) + 25'(partial_low_im) + 25'sd128;

  always_ff @(posedge clk) begin
    for (int m = 0; m < TAPS; m++) begin
      for (int j = 0; j < 6; j++) begin
        if (partial_valid & (partial_tap == 3'(m)) & (partial_segment == 3'(j))) begin
          scaled[32*(6*m+j) +: 32] <= {product_im[23:8], product_re[23:8]};
        end
      end
    end
  end

  // Mark the next row complete
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else if (start | taken) begin
      ready <= 1'b0;
    end else if (partial_last) begin
      ready <= 1'b1;
    end
  end

endmodule

// Predistortion actuator

module dpd_actuator #(
  parameter int TAPS = 3
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   in_valid,
  input  logic [23:0]            in_data,
  input  logic [6*24-1:0]        bp_square,
  input  logic [TAPS*14*24-1:0]  coef,
  output logic                   out_valid,
  output logic [23:0]            out_data
);

  // Valid flags of stages A0 to A10
  logic [10:0] valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[9:0], in_valid};
    end
  end

  // Carry the sample from A0 to A8
  logic [8:0][23:0] sample;

  always_ff @(posedge clk) begin
    sample <= {sample[7:0], in_data};
  end

  // A1 to A6: power, segment and magnitude
  logic [23:0] power;
  logic [11:0] magnitude;
  logic [2:0]  segment;

  dpd_magnitude u_magnitude (
    .clk       (clk),
    .in_i      (sample[0][11:0]),
    .in_q      (sample[0][23:12]),
    .power     (power),
    .magnitude (magnitude)
  );

  dpd_segment u_segment (
    .clk       (clk),
    .power     (power),
    .bp_square (bp_square),
    .segment   (segment)
  );

  // A4: delay the segment index
  logic [2:0] segment_a4;

  always_ff @(posedge clk) begin
    segment_a4 <= segment;
  end

  // A5 and A6: select the coefficients of each tap
  logic [TAPS-1:0][23:0] offset_a6;
  logic [TAPS-1:0][23:0] slope_a6;

  for (genvar m = 0; m < TAPS; m++) begin : g_select
    logic [2:0]      offset_index;
    logic [2:0]      slope_index;
    logic [8*24-1:0] offset_choice;
    logic [8*24-1:0] slope_choice;

    // Give every tap its own copies of the index, one for the offset muxes
    // and one for the slope muxes, so that no flop drives more than 24 of
    // them. The keep attribute stops synthesis from merging the copies.
    (* keep *)
    always_ff @(posedge clk) begin
      offset_index <= segment_a4;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      slope_index <= segment_a4;
    end

    // List the seven segments, with index 7 unused
    for (genvar k = 0; k < 8; k++) begin : g_segment
      localparam int WORD = 14 * m + 2 * (k < 7 ? k : 6);

      assign offset_choice[24*k +: 24] = coef[24*WORD +: 24];
      assign slope_choice[24*k +: 24]  = coef[24*(WORD+1) +: 24];
    end

    always_ff @(posedge clk) begin
      offset_a6[m] <= offset_choice[24*offset_index +: 24];
      slope_a6[m]  <= slope_choice[24*slope_index +: 24];
    end
  end

  // Row counts of a carry-save tree that turns every three rows into two
  function automatic int rows_after(input int rows, input int levels);
    for (int l = 0; l < levels; l++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = rows - rows / 3;
      levels++;
    end
    return levels;
  endfunction

  // A7: gain c + ((a * r + 1024) >>> 11) per part, kept in carry-save form
  logic [TAPS-1:0][1:0][24:0] gain_sum_a7;
  logic [TAPS-1:0][1:0][24:0] gain_carry_a7;

  for (genvar m = 0; m < TAPS; m++) begin : g_gain
    for (genvar p = 0; p < 2; p++) begin : g_part
      localparam int ROWS = 13;
      localparam int LEVELS = level_count(ROWS);

      logic signed [11:0]          slope;
      logic signed [11:0]          offset;
      logic [LEVELS:0][ROWS-1:0][24:0] tree;

      assign slope  = slope_a6[m][12*p +: 12];
      assign offset = offset_a6[m][12*p +: 12];

      // Form one row per magnitude bit, then the offset with the rounding bit
      for (genvar j = 0; j < 12; j++) begin : g_row
        assign tree[0][j] = magnitude[j] ? (25'(slope) << j) : 25'd0;
      end

      assign tree[0][12] = (25'(offset) << 11) | 25'd1024;

      // Reduce the rows to two
      for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int IN = rows_after(ROWS, level);
        localparam int GROUPS = IN / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [25-1:0] a;
          logic [25-1:0] b;
          logic [25-1:0] c;

          assign a = tree[level][3*g];
          assign b = tree[level][3*g+1];
          assign c = tree[level][3*g+2];
          assign tree[level+1][2*g]   = a ^ b ^ c;
          assign tree[level+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
          assign tree[level+1][r-GROUPS] = tree[level][r];
        end
      end

      always_ff @(posedge clk) begin
        gain_sum_a7[m][p]   <= tree[LEVELS][0];
        gain_carry_a7[m][p] <= tree[LEVELS][1];
      end
    end
  end

  // A8: add the two rows of each gain
  logic [TAPS-1:0][1:0][13:0] gain_a8;

  for (genvar m = 0; m < TAPS; m++) begin : g_gain_add
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic [24:0] gain_total;

      assign gain_total = gain_sum_a7[m][p] + gain_carry_a7[m][p];

      always_ff @(posedge clk) begin
        gain_a8[m][p] <= gain_total[24:11];
      end
    end
  end

  // Keep the previous valid samples at A8
  logic [TAPS-1:0][23:0] tap_sample;

  assign tap_sample[0] = sample[8];

  for (genvar m = 1; m < TAPS; m++) begin : g_history
    logic [23:0] history;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history <= '0;
      end else if (valid[8]) begin
        history <= tap_sample[m-1];
      end
    end

    assign tap_sample[m] = history;
  end

  // A9: complex product of each tap sample and its gain, in carry-save form.
  // The real part subtracts the second product. A row of negative weight is
  // added as the complement of the gain, and the missing one of each such
  // row is gathered in a correction row.
  logic [TAPS-1:0][1:0][27:0] tap_sum_a9;
  logic [TAPS-1:0][1:0][27:0] tap_carry_a9;

  for (genvar m = 0; m < TAPS; m++) begin : g_product
    for (genvar p = 0; p < 2; p++) begin : g_part
      localparam int ROWS = 26;
      localparam int LEVELS = level_count(ROWS);

      logic [11:0]                     first_sample;
      logic [11:0]                     second_sample;
      logic [27:0]                     first_gain;
      logic [27:0]                     second_gain;
      logic [11:0]                     first_correction;
      logic [11:0]                     second_correction;
      logic [LEVELS:0][ROWS-1:0][27:0] tree;

      assign first_sample  = tap_sample[m][11:0];
      assign second_sample = tap_sample[m][23:12];
      assign first_gain    = 28'($signed(gain_a8[m][p]));
      assign second_gain   = 28'($signed(gain_a8[m][1-p]));

      // Form one row per sample bit of each product
      for (genvar j = 0; j < 12; j++) begin : g_row
        localparam logic FIRST_NEGATIVE  = (j == 11);
        localparam logic SECOND_NEGATIVE = (j == 11) ^ (p == 0);

        if (FIRST_NEGATIVE) begin : g_first_negative
          assign tree[0][j]          = first_sample[j] ? (~first_gain << j) : 28'd0;
          assign first_correction[j] = first_sample[j];
        end else begin : g_first_positive
          assign tree[0][j]          = first_sample[j] ? (first_gain << j) : 28'd0;
          assign first_correction[j] = 1'b0;
        end

        if (SECOND_NEGATIVE) begin : g_second_negative
          assign tree[0][12+j]        = second_sample[j] ? (~second_gain << j) : 28'd0;
          assign second_correction[j] = second_sample[j];
        end else begin : g_second_positive
          assign tree[0][12+j]        = second_sample[j] ? (second_gain << j) : 28'd0;
          assign second_correction[j] = 1'b0;
        end
      end

      assign tree[0][24] = 28'(first_correction);
      assign tree[0][25] = 28'(second_correction);

      // Reduce the rows to two
      for (genvar level = 0; level < LEVELS; level++) begin : g_level
        localparam int IN = rows_after(ROWS, level);
        localparam int GROUPS = IN / 3;

        for (genvar g = 0; g < GROUPS; g++) begin : g_group
          logic [28-1:0] a;
          logic [28-1:0] b;
          logic [28-1:0] c;

          assign a = tree[level][3*g];
          assign b = tree[level][3*g+1];
          assign c = tree[level][3*g+2];
          assign tree[level+1][2*g]   = a ^ b ^ c;
          assign tree[level+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
        end

        for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
          assign tree[level+1][r-GROUPS] = tree[level][r];
        end
      end

      always_ff @(posedge clk) begin
        tap_sum_a9[m][p]   <= tree[LEVELS][0];
        tap_carry_a9[m][p] <= tree[LEVELS][1];
      end
    end
  end

  // A10: sum the taps with the rounding constant
  logic [1:0][27:0] total_a10;

  for (genvar p = 0; p < 2; p++) begin : g_total
    localparam int ROWS = 2 * TAPS + 1;
    localparam int LEVELS = level_count(ROWS);

    logic [LEVELS:0][ROWS-1:0][27:0] tree;
    logic [27:0]                     total;

    for (genvar m = 0; m < TAPS; m++) begin : g_tap
      assign tree[0][2*m]   = tap_sum_a9[m][p];
      assign tree[0][2*m+1] = tap_carry_a9[m][p];
    end

    assign tree[0][2*TAPS] = 28'd512;

    // Reduce the rows to two and add them
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN = rows_after(ROWS, level);
      localparam int GROUPS = IN / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [28-1:0] a;
        logic [28-1:0] b;
        logic [28-1:0] c;

        assign a = tree[level][3*g];
        assign b = tree[level][3*g+1];
        assign c = tree[level][3*g+2];
        assign tree[level+1][2*g]   = a ^ b ^ c;
        assign tree[level+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < IN; r++) begin : g_pass
        assign tree[level+1][r-GROUPS] = tree[level][r];
      end
    end

    assign total = tree[LEVELS][0] + tree[LEVELS][1];

    always_ff @(posedge clk) begin
      total_a10[p] <= total;
    end
  end

  // A11: saturate
  logic [11:0] real_result;
  logic [11:0] imag_result;

  assign real_result = saturate(total_a10[0]);
  assign imag_result = saturate(total_a10[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_data  <= '0;
    end else begin
      out_valid <= valid[10];
      out_data  <= valid[10] ? {imag_result, real_result} : 24'd0;
    end
  end

  // Clamp total >>> 10 to 12 bits
  function automatic logic [11:0] saturate(input logic signed [27:0] total);
    logic in_range;
    in_range = (&total[27:21]) | ~(|total[27:21]);
    saturate = in_range ? total[21:10] : {total[27], {11{~total[27]}}};
  endfunction

endmodule

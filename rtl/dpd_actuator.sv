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

  // A7 and A8: gain c + ((a * r + 1024) >>> 11) per part
  logic [TAPS-1:0][1:0][13:0] gain_a8;

  for (genvar m = 0; m < TAPS; m++) begin : g_gain
    for (genvar p = 0; p < 2; p++) begin : g_part
      logic signed [11:0] slope;
      logic signed [18:0] product_high;
      logic signed [18:0] product_low;
      logic signed [11:0] offset;
      logic signed [24:0] gain_sum;

      assign slope = slope_a6[m][12*p +: 12];

      // Multiply by the upper and lower halves of the magnitude
      always_ff @(posedge clk) begin
        product_high <= slope * $signed({1'b0, magnitude[11:6]});
        product_low  <= slope * $signed({1'b0, magnitude[5:0]});
        offset       <= offset_a6[m][12*p +: 12];
      end

      // Add the halves, the rounding constant and the offset
      assign gain_sum = (25'(product_high) <<< 6) + 25'(product_low) + 25'sd1024 + (25'(offset) <<< 11);

      always_ff @(posedge clk) begin
        gain_a8[m][p] <= gain_sum[24:11];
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

  // A9 and A10: complex product of each tap sample and its gain
  logic [TAPS-1:0][25:0] real_a10;
  logic [TAPS-1:0][25:0] imag_a10;

  for (genvar m = 0; m < TAPS; m++) begin : g_product
    logic signed [11:0] sample_real;
    logic signed [11:0] sample_imag;
    logic signed [6:0]  gain_real_high;
    logic signed [7:0]  gain_real_low;
    logic signed [6:0]  gain_imag_high;
    logic signed [7:0]  gain_imag_low;
    logic signed [18:0] real_real_high;
    logic signed [18:0] real_real_low;
    logic signed [18:0] imag_imag_high;
    logic signed [18:0] imag_imag_low;
    logic signed [18:0] real_imag_high;
    logic signed [18:0] real_imag_low;
    logic signed [18:0] imag_real_high;
    logic signed [18:0] imag_real_low;
    logic signed [25:0] real_sum;
    logic signed [25:0] imag_sum;

    assign sample_real    = tap_sample[m][11:0];
    assign sample_imag    = tap_sample[m][23:12];
    assign gain_real_high = gain_a8[m][0][13:7];
    assign gain_real_low  = {1'b0, gain_a8[m][0][6:0]};
    assign gain_imag_high = gain_a8[m][1][13:7];
    assign gain_imag_low  = {1'b0, gain_a8[m][1][6:0]};

    // Multiply by the upper and lower halves of the gain
    always_ff @(posedge clk) begin
      real_real_high <= sample_real * gain_real_high;
      real_real_low  <= sample_real * gain_real_low;
      imag_imag_high <= sample_imag * gain_imag_high;
      imag_imag_low  <= sample_imag * gain_imag_low;
      real_imag_high <= sample_real * gain_imag_high;
      real_imag_low  <= sample_real * gain_imag_low;
      imag_real_high <= sample_imag * gain_real_high;
      imag_real_low  <= sample_imag * gain_real_low;
    end

    // Form the real and imaginary parts
    assign real_sum = ((26'(real_real_high) - 26'(imag_imag_high)) <<< 7) + 26'(real_real_low) - 26'(imag_imag_low);
    assign imag_sum = ((26'(real_imag_high) + 26'(imag_real_high)) <<< 7) + 26'(real_imag_low) + 26'(imag_real_low);

    always_ff @(posedge clk) begin
      real_a10[m] <= real_sum;
      imag_a10[m] <= imag_sum;
    end
  end

  // A11: sum the taps, round and saturate
  logic signed [27:0] real_total;
  logic signed [27:0] imag_total;
  logic [11:0]        real_result;
  logic [11:0]        imag_result;

  always_comb begin
    real_total = 28'sd512;
    imag_total = 28'sd512;
    for (int m = 0; m < TAPS; m++) begin
      real_total = real_total + 28'($signed(real_a10[m]));
      imag_total = imag_total + 28'($signed(imag_a10[m]));
    end
  end

  assign real_result = saturate(real_total);
  assign imag_result = saturate(imag_total);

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

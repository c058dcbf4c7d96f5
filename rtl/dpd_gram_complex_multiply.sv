// Gram complex multiplier

module dpd_gram_complex_multiply (
  input  logic        clk,
  input  logic [15:0] a_re,
  input  logic [15:0] a_im,
  input  logic [15:0] b_re,
  input  logic [15:0] b_im,
  output logic [32:0] product_re,
  output logic [32:0] product_im
);

  logic signed [15:0] a_re_s;
  logic signed [15:0] a_im_s;
  logic signed [8:0]  b_re_low;
  logic signed [8:0]  b_im_low;
  logic signed [7:0]  b_re_high;
  logic signed [7:0]  b_im_high;

  logic signed [24:0] re_re_low;
  logic signed [24:0] im_im_low;
  logic signed [24:0] re_im_low;
  logic signed [24:0] im_re_low;
  logic signed [23:0] re_re_high;
  logic signed [23:0] im_im_high;
  logic signed [23:0] re_im_high;
  logic signed [23:0] im_re_high;

  logic signed [25:0] sum_re_low;
  logic signed [25:0] sum_im_low;
  logic signed [24:0] sum_re_high;
  logic signed [24:0] sum_im_high;

  // Split each b part into an unsigned low byte and a signed high byte
  assign a_re_s    = a_re;
  assign a_im_s    = a_im;
  assign b_re_low  = {1'b0, b_re[7:0]};
  assign b_im_low  = {1'b0, b_im[7:0]};
  assign b_re_high = b_re[15:8];
  assign b_im_high = b_im[15:8];

  // Form the eight half products
  always_ff @(posedge clk) begin
    re_re_low  <= a_re_s * b_re_low;
    im_im_low  <= a_im_s * b_im_low;
    re_im_low  <= a_re_s * b_im_low;
    im_re_low  <= a_im_s * b_re_low;
    re_re_high <= a_re_s * b_re_high;
    im_im_high <= a_im_s * b_im_high;
    re_im_high <= a_re_s * b_im_high;
    im_re_high <= a_im_s * b_re_high;
  end

  // Combine the halves of conj(a) * b
  always_ff @(posedge clk) begin
    sum_re_low  <= re_re_low + im_im_low;
    sum_im_low  <= re_im_low - im_re_low;
    sum_re_high <= re_re_high + im_im_high;
    sum_im_high <= re_im_high - im_re_high;
  end

  // Add the high half at its weight
  always_ff @(posedge clk) begin
    product_re <= {sum_re_high, 8'd0} + {{7{sum_re_low[25]}}, sum_re_low};
    product_im <= {sum_im_high, 8'd0} + {{7{sum_im_low[25]}}, sum_im_low};
  end

endmodule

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

  localparam int WIDTH = 33;
  localparam int ROWS = 34;

  // Count the rows left after some levels of 3:2 compression
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int l = 0; l < levels; l++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count(input int rows);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [15:0] b_re_inverted;

  logic [WIDTH-1:0] partial_re [ROWS];
  logic [WIDTH-1:0] partial_im [ROWS];

  logic [WIDTH-1:0] save_re;
  logic [WIDTH-1:0] save_im;
  logic [WIDTH-1:0] carry_re;
  logic [WIDTH-1:0] carry_im;

  // Form the partial products of both parts
  // The imaginary part subtracts a_im * b_re as a_im * ~b_re + a_im, and each sign row adds its
  // two's complement carry in the correction row, so both parts are plain sums of rows.
  assign b_re_inverted = ~b_re;

  always_comb begin
    for (int i = 0; i < 15; i++) begin
      partial_re[i]      = b_re[i] ? WIDTH'(signed'(a_re)) << i : '0;
      partial_re[16 + i] = b_im[i] ? WIDTH'(signed'(a_im)) << i : '0;
      partial_im[i]      = b_im[i] ? WIDTH'(signed'(a_re)) << i : '0;
      partial_im[16 + i] = b_re_inverted[i] ? WIDTH'(signed'(a_im)) << i : '0;
    end
    partial_re[15] = b_re[15] ? WIDTH'(signed'(~a_re)) << 15 : '0;
    partial_re[31] = b_im[15] ? WIDTH'(signed'(~a_im)) << 15 : '0;
    partial_im[15] = b_im[15] ? WIDTH'(signed'(~a_re)) << 15 : '0;
    partial_im[31] = b_re_inverted[15] ? WIDTH'(signed'(~a_im)) << 15 : '0;
    partial_re[32] = WIDTH'({b_re[15] & b_im[15], b_re[15] ^ b_im[15]}) << 15;
    partial_im[32] = WIDTH'({b_im[15] & b_re_inverted[15], b_im[15] ^ b_re_inverted[15]}) << 15;
    partial_re[33] = '0;
    partial_im[33] = WIDTH'(signed'(a_im));
  end

  // Compress the rows to two, one level of full adders at a time
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_after(ROWS, l);

    logic [WIDTH-1:0] row_re [COUNT];
    logic [WIDTH-1:0] row_im [COUNT];

    if (l == 0) begin : g_partial
      assign row_re = partial_re;
      assign row_im = partial_im;
    end else begin : g_compress
      localparam int ABOVE = rows_after(ROWS, l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [WIDTH-1:0] x_re, y_re, z_re;
        logic [WIDTH-1:0] x_im, y_im, z_im;

        assign x_re = g_level[l-1].row_re[3*g];
        assign y_re = g_level[l-1].row_re[3*g + 1];
        assign z_re = g_level[l-1].row_re[3*g + 2];
        assign x_im = g_level[l-1].row_im[3*g];
        assign y_im = g_level[l-1].row_im[3*g + 1];
        assign z_im = g_level[l-1].row_im[3*g + 2];

        assign row_re[2*g]     = x_re ^ y_re ^ z_re;
        assign row_re[2*g + 1] = ((x_re & y_re) | (x_re & z_re) | (y_re & z_re)) << 1;
        assign row_im[2*g]     = x_im ^ y_im ^ z_im;
        assign row_im[2*g + 1] = ((x_im & y_im) | (x_im & z_im) | (y_im & z_im)) << 1;
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : g_pass
        assign row_re[r - GROUPS] = g_level[l-1].row_re[r];
        assign row_im[r - GROUPS] = g_level[l-1].row_im[r];
      end
    end
  end

  // Register the products in carry-save form
  always_ff @(posedge clk) begin
    save_re  <= g_level[LEVELS].row_re[0];
    carry_re <= g_level[LEVELS].row_re[1];
    save_im  <= g_level[LEVELS].row_im[0];
    carry_im <= g_level[LEVELS].row_im[1];
  end

  // Resolve the carries
  always_ff @(posedge clk) begin
    product_re <= save_re + carry_re;
    product_im <= save_im + carry_im;
  end

endmodule

// Sample magnitude

module dpd_magnitude (
  input  logic        clk,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic [23:0] power,
  output logic [11:0] magnitude
);

  // Fold each part to its one's complement, so that the square of a
  // negative part is fold * fold + 2 * fold + 1
  logic [10:0] fold_i;
  logic [10:0] fold_q;

  assign fold_i = in_i[10:0] ^ {11{in_i[11]}};
  assign fold_q = in_q[10:0] ^ {11{in_q[11]}};

  // List the partial products of both squares. Each fold square takes its
  // cross products once, doubled, and rows i and i+6 share one row because
  // their bits never overlap.
  localparam int ROWS = 14;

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

  function automatic logic [23:0] triangle(input logic [10:0] fold, input int i);
    logic [23:0] products;
    products = 24'(fold >> (i + 1)) << (2 * i + 2);
    return fold[i] ? (products | (24'd1 << (2 * i))) : 24'd0;
  endfunction

  localparam int LEVELS = level_count(ROWS);

  logic [LEVELS:0][ROWS-1:0][23:0] tree;

  for (genvar i = 0; i < 6; i++) begin : g_square_row
    if (i < 5) begin : g_pair
      assign tree[0][i]     = triangle(fold_i, i) | triangle(fold_i, i + 6);
      assign tree[0][6 + i] = triangle(fold_q, i) | triangle(fold_q, i + 6);
    end else begin : g_single
      assign tree[0][i]     = triangle(fold_i, i);
      assign tree[0][6 + i] = triangle(fold_q, i);
    end
  end

  assign tree[0][12] = in_i[11] ? 24'({fold_i, 1'b1}) : 24'd0;
  assign tree[0][13] = in_q[11] ? 24'({fold_q, 1'b1}) : 24'd0;

  // Reduce the rows to two with full adders, three rows into two per level
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int IN = rows_after(ROWS, level);
    localparam int GROUPS = IN / 3;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [23:0] a;
      logic [23:0] b;
      logic [23:0] c;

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

  // Keep the power in carry-save form at A1
  logic [23:0] power_sum;
  logic [23:0] power_carry;

  always_ff @(posedge clk) begin
    power_sum   <= tree[LEVELS][0];
    power_carry <= tree[LEVELS][1];
  end

  // Add the two rows at A2
  logic [23:0] power_total;

  assign power_total = power_sum + power_carry;

  always_ff @(posedge clk) begin
    power <= power_total;
  end

  // Square root, one bit per step. Two steps follow the power adder at A2,
  // three steps each are registered at A3 and A4, and the widest steps take
  // two per stage at A5 and A6. The remainder after k+1 root bits is at most
  // twice the root, so it is cut to k+2 bits.
  localparam logic [11:0] STAGE_END = 12'b1010_1001_0010;

  logic [12:0][13:0] remainder;
  logic [12:0][11:0] root;
  logic [12:0][23:0] radicand;

  assign remainder[0] = '0;
  assign root[0]      = '0;
  assign radicand[0]  = power_total;

  for (genvar k = 0; k < 12; k++) begin : g_step
    localparam int BIT = 11 - k;

    logic [13:0] current;
    logic [13:0] trial;
    logic [14:0] difference;
    logic        fits;
    logic [13:0] remainder_next;
    logic [11:0] root_next;

    // Try the next root bit
    assign current    = {remainder[k][11:0], radicand[k][2*BIT+1 -: 2]};
    assign trial      = {root[k], 2'b01};
    assign difference = {1'b0, current} - {1'b0, trial};
    assign fits       = ~difference[14];

    // Keep the difference where the bit fits
    assign remainder_next = fits ? 14'(difference[k+1:0]) : 14'(current[k+1:0]);
    assign root_next      = {root[k][10:0], fits};

    if (STAGE_END[k]) begin : g_register
      logic [13:0] remainder_stage;
      logic [11:0] root_stage;
      logic [23:0] radicand_stage;

      always_ff @(posedge clk) begin
        remainder_stage <= remainder_next;
        root_stage      <= root_next;
        radicand_stage  <= radicand[k];
      end

      assign remainder[k+1] = remainder_stage;
      assign root[k+1]      = root_stage;
      assign radicand[k+1]  = radicand_stage;
    end else begin : g_pass
      assign remainder[k+1] = remainder_next;
      assign root[k+1]      = root_next;
      assign radicand[k+1]  = radicand[k];
    end
  end

  assign magnitude = root[12];

endmodule

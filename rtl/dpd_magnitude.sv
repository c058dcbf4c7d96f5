// Sample magnitude

module dpd_magnitude (
  input  logic        clk,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  output logic [23:0] power,
  output logic [11:0] magnitude
);

  logic signed [17:0] square_i_high;
  logic signed [17:0] square_i_low;
  logic signed [17:0] square_q_high;
  logic signed [17:0] square_q_low;
  logic signed [24:0] power_sum;

  // Square each part as two half-width products
  always_ff @(posedge clk) begin
    square_i_high <= $signed(in_i) * $signed(in_i[11:6]);
    square_i_low  <= $signed(in_i) * $signed({1'b0, in_i[5:0]});
    square_q_high <= $signed(in_q) * $signed(in_q[11:6]);
    square_q_low  <= $signed(in_q) * $signed({1'b0, in_q[5:0]});
  end

  // Add the four products
  assign power_sum = ((25'(square_i_high) + 25'(square_q_high)) <<< 6) + 25'(square_i_low) + 25'(square_q_low);

  always_ff @(posedge clk) begin
    power <= power_sum[23:0];
  end

  // Square root, one bit per step and three steps per stage. The remainder
  // after k+1 root bits is at most twice the root, so it is cut to k+2 bits.
  logic [12:0][13:0] remainder;
  logic [12:0][11:0] root;
  logic [12:0][23:0] radicand;

  assign remainder[0] = '0;
  assign root[0]      = '0;
  assign radicand[0]  = power;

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

    if (k % 3 == 2) begin : g_register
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

// Segment index

module dpd_segment (
  input  logic            clk,
  input  logic [23:0]     power,
  input  logic [6*24-1:0] bp_square,
  output logic [2:0]      segment
);

  logic [5:0] reached;
  logic [2:0] count;

  // Compare against each squared breakpoint
  for (genvar j = 0; j < 6; j++) begin : g_compare
    assign reached[j] = power >= bp_square[24*j +: 24];
  end

  // Count the breakpoints reached
  always_comb begin
    count = '0;
    for (int j = 0; j < 6; j++) begin
      count = count + 3'(reached[j]);
    end
  end

  always_ff @(posedge clk) begin
    segment <= count;
  end

endmodule

// Segment coefficient store

module dpd_coef_store #(
  parameter int TAPS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  wr_en,
  input  logic [5:0]            wr_index,
  input  logic [23:0]           wr_data,
  input  logic [5:0]            rd_index,
  output logic [23:0]           rd_data,
  input  logic                  swap,
  output logic [TAPS*14*24-1:0] coef
);

  localparam int WORDS = 14 * TAPS;

  // Shadow words, each on its own gated clock
  logic [WORDS-1:0][23:0] shadow;

  for (genvar w = 0; w < WORDS; w++) begin : g_shadow
    // Reset to the identity: offset 1.0 in every segment of tap 0
    localparam logic [23:0] IDENTITY = (w < 14 && w % 2 == 0) ? 24'd1024 : 24'd0;

    logic        write;
    logic        word_clk;
    logic [23:0] word;

    assign write = wr_en && (wr_index == 6'(w));

    dpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (write),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk or negedge rst_n) begin
      if (!rst_n) begin
        word <= IDENTITY;
      end else begin
        word <= wr_data;
      end
    end

    assign shadow[w] = word;
  end

  // Read a shadow word
  assign rd_data = (rd_index < 6'(WORDS)) ? shadow[rd_index] : 24'd0;

  // Delay the swap to the end of cycle b+5
  logic [4:0] swap_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_delay <= '0;
    end else begin
      swap_delay <= {swap_delay[3:0], swap};
    end
  end

  // Load the active copy, one clock gate per tap
  for (genvar m = 0; m < TAPS; m++) begin : g_active
    localparam logic [14*24-1:0] IDENTITY = (m == 0) ? {7{24'd0, 24'd1024}} : '0;

    logic               tap_clk;
    logic [14*24-1:0]   tap_words;

    dpd_clock_gate u_gate (
      .clk         (clk),
      .enable      (swap_delay[4]),
      .test_enable (scan_en),
      .gated_clk   (tap_clk)
    );

    always_ff @(posedge tap_clk or negedge rst_n) begin
      if (!rst_n) begin
        tap_words <= IDENTITY;
      end else begin
        tap_words <= shadow[14*m +: 14];
      end
    end

    assign coef[14*24*m +: 14*24] = tap_words;
  end

endmodule

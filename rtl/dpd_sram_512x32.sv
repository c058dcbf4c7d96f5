// 512x32 SRAM wrapper

module dpd_sram_512x32 #(
  parameter bit USE_PORT1 = 1'b1
) (
  input  logic        clk,

  input  logic        p0_en,
  input  logic        p0_we,
  input  logic [8:0]  p0_addr,
  input  logic [31:0] p0_wdata,
  output logic [31:0] p0_rdata,

  input  logic        p1_en,
  input  logic [8:0]  p1_addr,
  output logic [31:0] p1_rdata
);

  logic        port1_clk;
  logic        port1_select_n;
  logic [8:0]  port1_addr;
  logic [31:0] port1_rdata;

  // Tie off the read port where it is not used: its clock stays low and it is never selected.
  if (USE_PORT1) begin : g_port1
    assign port1_clk      = clk;
    assign port1_select_n = ~p1_en;
    assign port1_addr     = p1_addr;
    assign p1_rdata       = port1_rdata;
  end else begin : g_no_port1
    assign port1_clk      = 1'b0;
    assign port1_select_n = 1'b1;
    assign port1_addr     = 9'd0;
    assign p1_rdata       = 32'd0;
  end

  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~p0_en),
    .web0   (~p0_we),
    .wmask0 (4'hF),
    .addr0  (p0_addr),
    .din0   (p0_wdata),
    .dout0  (p0_rdata),
    .clk1   (port1_clk),
    .csb1   (port1_select_n),
    .addr1  (port1_addr),
    .dout1  (port1_rdata)
  );

endmodule

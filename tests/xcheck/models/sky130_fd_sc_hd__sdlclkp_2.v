// Clock-gate cell simulation model for the four-state check

// This is a behavioural model of the sky130 scan clock gate written for the
// four-state reset check. The enable latch is open while CLK is low. An
// unknown CLK makes the latch unknown wherever the open and closed values
// differ, and an unknown latch value gives an unknown GCLK while CLK is high.

`timescale 1ns/1ps

module sky130_fd_sc_hd__sdlclkp_2 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  reg enable_latched;

  // Follow the enable while the clock is low
  always @(CLK or GATE or SCE) begin
    if (CLK === 1'b0) begin
      enable_latched = GATE | SCE;
    end else if (CLK !== 1'b1 && enable_latched !== (GATE | SCE)) begin
      enable_latched = 1'bx;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule

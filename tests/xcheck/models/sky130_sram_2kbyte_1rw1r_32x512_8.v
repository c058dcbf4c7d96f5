// 512x32 SRAM simulation model for the four-state check

// This is a behavioural model written for the four-state reset check, because
// Icarus rejects the kit's own model. It keeps the kit model's ports and cycle
// timing: inputs are registered on the rising edge, the output turns unknown
// 1 ns after it, and read data appears 3 ns after the falling edge. The array
// has no initial value, so an unwritten word reads as unknown.

`timescale 1ns/1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input  wire        clk0,
  input  wire        csb0,
  input  wire        web0,
  input  wire [3:0]  wmask0,
  input  wire [8:0]  addr0,
  input  wire [31:0] din0,
  output reg  [31:0] dout0,
  input  wire        clk1,
  input  wire        csb1,
  input  wire [8:0]  addr1,
  output reg  [31:0] dout1
);

  reg [31:0] memory [0:511];

  reg        select0;
  reg        write0;
  reg [3:0]  mask0;
  reg [8:0]  address0;
  reg [31:0] data0;
  reg        select1;
  reg [8:0]  address1;

  integer b;

  // Register port 0
  always @(posedge clk0) begin
    select0  = !csb0;
    write0   = !web0;
    mask0    = wmask0;
    address0 = addr0;
    data0    = din0;
    dout0    <= #1 32'bx;
  end

  // Write port 0 on the falling edge, byte by byte
  always @(negedge clk0) begin
    if (select0 !== 1'b0 && write0 !== 1'b0) begin
      if (select0 === 1'b1 && write0 === 1'b1 && !$isunknown(address0)) begin
        for (b = 0; b < 4; b = b + 1) begin
          if (mask0[b] === 1'b1) begin
            memory[address0][8*b +: 8] = data0[8*b +: 8];
          end else if (mask0[b] !== 1'b0) begin
            memory[address0][8*b +: 8] = 8'bx;
          end
        end
      end else begin
        // Spoil the whole array when an unknown enable or address could write
        for (b = 0; b < 512; b = b + 1) begin
          memory[b] = 32'bx;
        end
      end
    end
  end

  // Read port 0 on the falling edge
  always @(negedge clk0) begin
    if (select0 === 1'b1 && write0 === 1'b0) begin
      dout0 <= #3 $isunknown(address0) ? 32'bx : memory[address0];
    end else if (select0 !== 1'b0 && write0 !== 1'b1) begin
      dout0 <= #3 32'bx;
    end
  end

  // Register port 1
  always @(posedge clk1) begin
    select1  = !csb1;
    address1 = addr1;
    dout1    <= #1 32'bx;
  end

  // Read port 1 on the falling edge
  always @(negedge clk1) begin
    if (select1 === 1'b1) begin
      dout1 <= #3 $isunknown(address1) ? 32'bx : memory[address1];
    end else if (select1 !== 1'b0) begin
      dout1 <= #3 32'bx;
    end
  end

endmodule

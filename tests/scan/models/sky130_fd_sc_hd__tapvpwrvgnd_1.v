// Well tap cell for netlist simulation

// The Liberty view has no such cell, so the netlist's taps need an empty module.
module sky130_fd_sc_hd__tapvpwrvgnd_1;
endmodule

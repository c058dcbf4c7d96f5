# Small routed database for the tests of the repair stage's router steps
#
# Writes a generated netlist of sky130hd cells (a ring of registers with
# exclusive-OR feedback from far stages, and one net from a west-edge buffer
# to a register at the east edge), places it in a long, narrow core, routes
# it on met1 to met3 under the platform's power grid with a short router run, and writes the database and the
# router's report. The netlist is generated here, in the build folder; it is
# not a committed file.
#   ECO_TEST_DIR         output folder
#   ECO_TEST_ITERATIONS  iterations of the router run (default 1)
# From make's environment (PLATFORM_DIR, NUM_CORES).

set out $::env(ECO_TEST_DIR)
file mkdir $out
set iterations [expr {[info exists ::env(ECO_TEST_ITERATIONS)] ? $::env(ECO_TEST_ITERATIONS) : 1}]

# Netlist
set stages 240
set verilog [open $out/eco_small.v w]
puts $verilog "module eco_small (clk, din, far_in, dout, far_out);"
puts $verilog "  input clk, din, far_in;"
puts $verilog "  output dout, far_out;"
for {set i 0} {$i < $stages} {incr i} {
  puts $verilog "  wire q$i, d$i;"
}
puts $verilog "  wire far_net;"
for {set i 0} {$i < $stages} {incr i} {
  set previous [expr {$i == 0 ? "din" : "q[expr {$i - 1}]"}]
  set far "q[expr {($i * 37 + 11) % $stages}]"
  puts $verilog "  sky130_fd_sc_hd__xor2_1 x$i (.A($previous), .B($far), .X(d$i));"
  puts $verilog "  sky130_fd_sc_hd__dfxtp_1 r$i (.CLK(clk), .D(d$i), .Q(q$i));"
}
puts $verilog "  assign dout = q[expr {$stages - 1}];"
puts $verilog "  sky130_fd_sc_hd__buf_1 far_drv (.A(far_in), .X(far_net));"
puts $verilog "  sky130_fd_sc_hd__dfxtp_1 far_reg (.CLK(clk), .D(far_net), .Q(far_out));"
puts $verilog "endmodule"
close $verilog

read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd.tlef
read_lef $::env(PLATFORM_DIR)/lef/sky130_fd_sc_hd_merged.lef
read_liberty $::env(PLATFORM_DIR)/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
read_verilog $out/eco_small.v
link_design eco_small
set_thread_count $::env(NUM_CORES)

initialize_floorplan -utilization 70 -aspect_ratio 0.12 -core_space 4 -site unithd
source $::env(PLATFORM_DIR)/make_tracks.tcl
source $::env(PLATFORM_DIR)/pdn.tcl
pdngen
place_pins -hor_layers met3 -ver_layers met2
global_placement -skip_io -density 0.75
set block [ord::get_db_block]
# The far net's buffer goes to the west end of the core and its register to
# the east end
set core [$block getCoreArea]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
[$block findInst far_drv] setLocation [expr {[$core xMin] + 2000}] $y
[$block findInst far_reg] setLocation [expr {[$core xMax] - 12000}] $y
detailed_placement
check_placement

set_routing_layers -signal met1-met3
global_route -allow_congestion
detailed_route -output_drc $out/eco_small_route.rpt -droute_end_iter $iterations -verbose 0
write_db $out/eco_small.odb
puts "eco test design: [llength [$block getInsts]] cells, core [expr {[$core dx] / 1000.0}] x [expr {[$core dy] / 1000.0}] um"

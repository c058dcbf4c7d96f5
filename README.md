# Wompoo-DPD

Wompoo-DPD is the piecewise-linear digital predistorter and adaptation engine of
the single transmit chain in a 10 MHz private-LTE transceiver. Transmit samples
(12-bit I and Q, AXI4-Stream) pass through a three-tap memory predistorter with
seven magnitude segments at one sample per 76.8 MHz cycle. A capture unit stores
up to 1,024 pairs of predistorted and observed samples, and a Gram engine turns
them into the 96-bit normal-equation sums that firmware solves for new
coefficients. Control is a 32-bit APB3 port on its own 40 MHz clock. The block
is one flat sky130hd hard macro with seven 512x32 SRAMs.

![Routed layout of Full pass 2](runs/full_pass_2.png)

The block is **not signed off**. The RTL is frozen (see below), and the
flow runs from synthesis to the GDS. The latest routed GDS
([Full pass 2](runs/full_pass_2.rst)), routed through all of the router's
iterations but without the repair stage after routing, was judged by a whole
`signoff` run in `func` and `shift` at all three corners, with the verdict
SIGNOFF FAIL; [Full pass 1](runs/full_pass_1.rst) was the first. The
design does not yet route cleanly: global routing after the clock tree ends
at 1,157 overflow, most of it over SRAM edges, at the west SRAM column and in
the band between the south SRAM row and the notch, and Full pass 1 was
routed with a single router iteration. Since then the router has converged to 215
violations in 21 iterations ([Detailed route 2](runs/detailed_route_2.rst)),
and antennas are repaired on the global routes; with those diodes the router
ended at 864 violations (Full pass 2, whose repair stage after routing had
not ended when its record was written). Two floorplan changes for the
column were tried at global route and rejected
([Global route 6](runs/global_route_6.rst), [7](runs/global_route_7.rst)).
Every open item is listed in `signoff/pending`, and the run records in
`runs/` say what each run showed.

## RTL freeze

The RTL is frozen from the netlist of [Placement 3](runs/placement_3.rst) on.
Later RTL changes need a reason from a report, a review or a failing test.
That netlist has 81,549 cells with the SRAMs and 500,566 um2 of standard
cells (556,578 um2 with scan flops). The floorplan step derives the outline
from it at 46% by the row-area rule: a die of 2,993.80 x 1,496.90 um
(4.481 mm2) without its north-east corner of 1,197.52 x 748.45 um, so the L
covers 3.585 mm2. The specification gives the derivation.

## Targets and results

| target | limit | measured | run |
| --- | --- | --- | --- |
| transmit latency, port to port | at most 15 cycles | 12 cycles | bench, `+test=workload` |
| actuator throughput | 1 sample per cycle | 64,664 samples in 64,664 cycles | bench, `+test=workload` |
| Gram engine, 3 taps | at most 254 cycles per captured sample | 64,061 cycles for 256 samples (250.2) | bench, `+test=workload` |
| `TAPS` | 2 to 4, 3 planned | 3 | [Synthesis 1](runs/synthesis_1.rst) |
| synthesized cells | about 40,000 estimated, at most 120,000 (1.5 x the locked 80,000) | 81,549 with the SRAMs (81,824 in Synthesis 1) | [Placement 3](runs/placement_3.rst) |
| standard-cell area with scan flops | 0.55 mm2 planned | 0.557 mm2 (556,578 um2) | [Placement 3](runs/placement_3.rst) |
| starting utilization, row-area rule | 46% | 46.05% as placed (45.98% planned) | [Global route 3](runs/global_route_3.rst), `make check-floorplan` |
| outline (RTL freeze) | L from a 2:1 rectangle | 2,993.80 x 1,496.90 um, notch 1,197.52 x 748.45 um, L area 3.585 mm2 | floorplan of [Global route 3](runs/global_route_3.rst) |
| placed setup slack, slow corner, `func` | within about 5% of 13.02 ns (-0.65 ns) | WNS +0.905 ns, TNS 0 (-0.762 ns in Placement 2) | [Placement 3](runs/placement_3.rst) |
| placed setup slack, slow corner, `shift` | within about 5% of 40 ns | WNS +8.441 ns, TNS 0 | [Placement 3](runs/placement_3.rst) |
| global route overflow | none before detailed routing | 1,157 (missed; 1,178 in Global route 5, 6,727 in Global route 3 with the 0.5 ns slew limit) | [Detailed route 2](runs/detailed_route_2.rst) |
| detailed router violations | none | 864 after 21 iterations with the diodes of antenna repair at global route, 810 in one corner at the SRAM column (215 without them in Detailed route 2) | [Full pass 2](runs/full_pass_2.rst) |
| setup and hold after the clock tree, flow SDC | no violation | setup +0.095 ns (slow), hold +0.050 ns (fast), 770 hold buffers | [Detailed route 2](runs/detailed_route_2.rst) |
| SRAM clock pins from the mean arrival of their registers | within 0.5 ns | -0.13 to +0.15 ns after the tree (slow) | [Detailed route 2](runs/detailed_route_2.rst) |
| port registers from the mean clock arrival | within 0.5 ns | -0.11 to +0.22 ns after the tree (slow); 0.516 ns at sign-off (1 of 90 over, slow) | [Detailed route 2](runs/detailed_route_2.rst), [Full pass 2](runs/full_pass_2.rst) |
| scan | eight chains balanced within one flop | 820 to 821 flops, one lockup latch | `make scan-sim` |
| mutants caught | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20; both survivors change no port (reasons in `signoff/pending`) | `make function` |
| coverage | 90% of lines and branches | 100% of lines, 99.7% of branches | `make function` |
| setup slack, `func` (ss / tt / ff) | not negative | -1.604 / +3.048 / +3.936 ns, missed at ss (24 endpoints), no repair after routing | [Full pass 2](runs/full_pass_2.rst) |
| hold slack, `func` (ss / tt / ff) | not negative | -0.068 / -0.134 / -0.070 ns, missed (19 to 77 endpoints) | [Full pass 2](runs/full_pass_2.rst) |
| setup slack, `shift` (ss / tt / ff) | not negative | +7.248 / +9.979 / +11.059 ns | [Full pass 2](runs/full_pass_2.rst) |
| hold slack, `shift` (ss / tt / ff) | not negative | -0.068 / -0.134 / -0.070 ns, missed | [Full pass 2](runs/full_pass_2.rst) |
| antenna | no net over the rule | 178 nets, worst 751.60 against 400, after repair at global route only (800 in Full pass 1) | [Full pass 2](runs/full_pass_2.rst) |
| DRC, kit deck | no marker | 167 markers in 6 rules, missed (13,148 in Full pass 1) | [Full pass 2](runs/full_pass_2.rst) |
| LVS | clean | 28 shorts and 108 wires on an SRAM's inner met1, missed | [Full pass 2](runs/full_pass_2.rst) |
| static IR drop | within 3% per rail | 0.07% (1.27 mV), with ideal supplies at the met5 pins | [Full pass 2](runs/full_pass_2.rst) |
| power on the workload | figure only | 122.79 mW (estimate; 56.50 mW of it SRAMs) | [Full pass 2](runs/full_pass_2.rst) |
| cells and area after routing | figure only | 81,542 synthesized cells, 92,847 placed, 667,730 um2 of standard cells, 60.5% by sign-off's own measure | [Full pass 2](runs/full_pass_2.rst) |

## Using the repository

You need the tools that this machine provides: the `signoff` command (the
project's sign-off; only its SIGNOFF PASS counts), OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD, Yosys with the slang front end, Verilator, Icarus
Verilog, KLayout, Python 3 with NumPy, and the sky130A PDK with its SRAM macros
in `$PDK_ROOT`. `make tools` fails if one is missing.

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the reference model's tests, the testbench with its mutants and
coverage through `signoff`, the four-state reset check, synthesis, the
floorplan stages and global placement, the floorplan and scan target check,
scan stitching with the shift simulation through every chain, the register
copy check with its negative test on the stitched design, and
`signoff --early` on it. It passed in a fresh clone with an
empty HOME in 22 minutes on 4 threads at commit e22ad56, most of it global
placement. Other targets:

| target | what it does |
| --- | --- |
| `make bench` | the testbench through `signoff --only lock,design,bench` |
| `make sim TEST=swap` | one bench run in Verilator, for debugging |
| `make model-test` | the reference model's tests, and the bench vectors against the model |
| `make xcheck` | the four-state reset check in Icarus |
| `make synth`, `floorplan`, `place` | the flow stages, each saved as a database under `build/wompoo_dpd/` |
| `make scan-stitch`, `scan-sim` | scan chains and the shift simulation through every chain |
| `make report-place` | placed timing in `func` and `shift` |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro slots and orientation, scan flops and layers |
| `make early` | `signoff --early` on the placed database |
| `make cts`, `route`, `eco`, `final`, `gds`, `views` | the clock tree, global and detailed routing, timing repair on the extracted routed wires with the touched nets routed again, the final database, the GDS and the hand-off views |
| `make check-clock-tree` | SRAM clock balance, port-register arrivals and the free sink room by the rev B slot, in both modes at both corners |
| `make check-clones`, `test-clones` | every register without an RTL name has the master class and input sources of a named register, and the check fails on a database with an inverted copy added |
| `make picture PICTURE_DB=...` | a picture of any database |
| `make signoff` | rebuilds everything, runs `signoff` on the final layout with `--record` (its figures go to `runs/signoff.csv`), then the project's own checks (model, four-state reset check, floorplan check, shift simulation, clock-tree check and register copy check on the final database), and fails if either part failed |

`make signoff` has not yet run in one go from a clean checkout, so its
running time is not known. Full pass 1 was built stage by stage from an
empty build folder; its whole `signoff` run took 26 minutes on 8 threads. A
one-go attempt for Detailed route 2 was stopped in detailed routing, because
its antenna round would have stopped on a tool fault that is now worked
around. On 8 threads synthesis to scan stitching took 20 minutes, the tree
stage 22, global routing 18 and the router's 21 iterations 2 hours
54 minutes (Detailed route 2). With antenna repair at global route (5 of the
stage's 21 minutes), the router's 21 iterations took 5 hours 45 minutes, and
the final database, GDS and views then took 3 minutes and the whole `signoff`
run 23 (Full pass 2). With the repair stage, a one-go run therefore needs
more than seven hours on 8 threads.

Sign-off itself is the machine's `signoff` command; the project writes no copy
or wrapper of its checks. The project's own scripts cover only what the
command does not measure: the shift simulation through every chain
(`make scan-sim`), the four-state reset check in Icarus (`make xcheck`),
utilization by the row-area rule with the floorplan targets
(`make check-floorplan`), and the clock-tree check. Each was seen to fail on
a bad input. The register copy check (`make check-clones`) stands in where
the command's `rtl` check falls short: its random runs start the five
unnamed copies that synthesis makes of `u_gram.issue_column` at other values
than the original, and report differences that no port shows (see
`signoff/pending`). The SDCs set no slew limit on clock paths alone, so no clock
slew script is needed.

A stage is redone only when the content of its inputs changes. `NUM_CORES`
sets the thread count (4 by default); results repeat exactly only at a fixed
count.

## Known weaknesses

* The Gram engine reads its term array past the last of its 21 entries.
  `issue_row` passes the last term at the end of each row, and
  `issue_column` is out of range from power-up until the first swap. The RTL
  reads an unknown value there and the netlist some other entry. Neither is
  used, since no product is valid then, but the read is why synthesis makes
  five unnamed copies of `issue_column`. Selecting the terms with a default
  of 0 past the end removes both; the change waits for a reason to reopen
  the frozen RTL.
* The register copy check knows a copy only by the automatic names that
  synthesis gives (`_9174_`), and a match shows that the copy equals its
  original from the first clock edge in functional mode, not in scan shift.
* The repair stage after routing has not yet run to its end on a routed
  database (see [Detailed route 2](runs/detailed_route_2.rst) and
  [Full pass 2](runs/full_pass_2.rst)). Its reroute of the 4,480 nets whose
  cells it changed or moved left 51,096 router violations after the first
  iteration, so the way it reroutes has to change.
* Global placement fills every pocket of rows beside the west column with
  Gram and actuator logic, whose nets then cross the column. Moving the
  pocket (Global route 6) or blocking it (Global route 7) raised global-route
  overflow from 1,157 to 3,317 and 2,374: the core has no room for those
  cells at a placement density of 0.50.
* Antenna repair at global route inserts 3,973 diodes; with them the router
  carries 1.4 to 7.6 times the violations of a route without them from its
  fifth iteration on, its late iterations take up to 43 minutes each, and it
  ends at 864 violations against 215 (Full pass 2).

## Documents

* `doc/specification.rst`: the design, its numbers, pipeline, memories, clocks,
  resets, floorplan and power plan.
* `doc/interface.rst`: ports, registers and the outcome wherever requests meet.
* `doc/design_review.rst`: the review findings and the test or run for each.
* `runs/`: the table of runs and a record of each one that decided something.

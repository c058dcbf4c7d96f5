Full pass 5: P2 routed, and the repair stage's estimates
========================================================

Full pass 4 left two things unfinished: P2, the placement with thinned
channel mouths, had not finished detailed routing, and the reworked repair stage had
not run to its end with its RSZ-0074 handling. This pass finishes both,
and reads why the repair stage's first round ended at a worse setup slack
than its estimates had promised. None of it is the one-go run from a clean
checkout that ``make signoff`` is meant for.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - from
     - what it changes
     - how it ended
   * - H
     - a78d30b
     - Full pass 2's routed database, 4 threads
     - repair stage with the RSZ-0074 handling and the clock-pin step first
     - stopped in its second round (below)
   * - P2, route
     - 8d13ca3
     - P2's global-route database (Full pass 4), 8 threads
     - none: P2's router, run again from its start
     - see below
   * - J
     - 15726f9
     - Full pass 2's routed database, 4 threads
     - setup margin 0.5 ns, new cells out of the SRAMs
     - see below
   * - J2
     - 125fcdc
     - Full pass 2's routed database, 4 threads
     - port-register and capture clock steps, setup repair without buffer
       removal
     - see below
   * - K
     - 125fcdc
     - P2's routed database, 8 threads
     - as J2
     - see below
   * - K2
     - 125fcdc
     - P2's routed database, 4 threads
     - as K, with ``ECO_REPAIR_DESIGN = 2``
     - see below

Run H: the first round's estimates
----------------------------------

Run H ran the repair stage on Full pass 2's routed database. Its first round
put 42 ``clkbuf_8`` and 2 stronger drivers on 85 slow clock pins and 29
delay buffers in front of the SRAM clock pins, repaired setup to +0.111 ns
at the slow corner on its estimates (2 buffers removed, 6 cells resized, 2
inserted; no RSZ-0074 this time), and put in 417 hold buffers. It added 490
cells and took the wires off 1,916 nets; the reroute took 48 minutes.
Extracted, the round read setup -0.449 ns (TNS -1.531) and hold +0.065 ns
at the slow corner, and hold +0.047 ns at the fast one. The run was stopped
by the session's end in its second round's setup repair.

A probe session on the round's database with its extracted parasitics
(``report_checks`` at the slow corner) found the worst path from
``u_act/sample[11]`` to ``u_act/u_magnitude/power_sum[13]``. The register
lies at (53.8, 1,419.8) um, just north of u_cap_tx0, and its net feeds both
the magnitude logic to the north and the capture SRAM's data pins on the
macro's south face. Hold repair had put ``hold18301`` (``buf_8``) on that
net and ``u_capture/hold18398`` behind it. A replay of the round up to its
legalization showed where they came from: the resizer put ``hold18301`` at
(56.1, 1,191.3) um and ``hold18398`` at (62.6, 1,306.8) um, both inside
u_cap_tx0, at the middle of the pins that they serve; the legalizer then
took ``hold18301`` 210 um south, to (55.2, 981.9) um, beyond the SRAM. The
estimate saw a straight line through the macro (0.084 pF on the register's
output), and the router went round it (0.379 pF extracted); the register's
output and the buffer cost 1.5 ns more than estimated. The same replay
found 87 new or resized cells that legalization moved more than 20 um, most of them 30
to 50 um in the crowded rows at the north end of the gap between u_cap_tx0
and u_cap_tx1.

Two changes followed (15726f9):

* A new cell whose origin lies inside an SRAM (widened by 2 um) goes just
  outside the side nearest its driver's pin before legalization
  (``flow/scripts/macro_pull_out.tcl``, ``ECO_MACRO_HALO``). In the replay,
  the two buffers went to the macro's north edge beside the register.
* The stage's setup margin went from 0.1 to 0.5 ns, since the router also
  takes changed nets through crowded rows. On the round's extracted
  database, 44 endpoints had less than 0.5 ns of setup at the slow corner.
  A replay with the margin of 0.5 ns resized 64 cells where 0.1 ns resized 6,
  inserted the same 2 buffers and reached +0.260 ns on its estimates.

Run J
-----

Run J (15726f9) ran the stage with both changes on Full pass 2's routed
database. Its first round moved the two buffers out of u_cap_tx0, added 490
cells and took the wires off 1,988 nets; the reroute took 58 minutes.
Extracted, it read setup -0.579 ns (TNS -0.951) at the slow corner, hold
+0.060 ns there and -0.011 ns at the fast corner. The magnitude path now met setup;
the three endpoints that missed were APB read registers,
``u_regs/access_rdata[4]``, ``[11]`` and ``[7]`` (-0.579, -0.337, -0.035
ns), at the end of the coefficient read multiplexer from
``u_apb/access_addr``, whose registers the tree clocks 1.25 ns after
``access_rdata``'s (6.541 against 5.293 ns). Setup repair had already
sized that path, which runs through ``buf_2`` and ``buf_4`` cells driving
10 to 16 loads at 0.7 to 0.9 ns of slew.

Run J's second round stopped the session with a segmentation fault in its
setup repair, in the resizer's slack estimate for removing a buffer
(``estimateSlewsAfterBufferRemoval``). A replay of that round's setup
repair with ``-skip_buffer_removal`` on the first round's database took 10
seconds and read +0.108 ns on its estimates; the stage now repairs setup
without buffer removal (125fcdc). Run J2 (125fcdc, 4 threads, 128 minutes)
ran the whole stage again on Full pass 2's routed database:

.. list-table::
   :header-rows: 1

   * - step
     - round 1
     - round 2
   * - clock-pin slew, SRAM and port-register clock delay
     - 42 ``clkbuf_8`` and 2 drivers, 29 and 14 ``clkbuf_2``
     - not run
   * - setup repair, capture clock step
     - 66 cells resized; no register left for the capture step
     - 24 resized; none left
   * - hold repair
     - 414 buffers
     - 31 buffers
   * - cells added, nets taken off
     - 501, 2,018
     - 31, 81
   * - slack after the round, extracted (slow setup, slow hold, fast hold)
     - -0.603, -0.435, -0.147 ns
     - +0.017, +0.308, +0.100 ns

Its reroute left 2,128 router violations and 201 nets over an antenna
rule. After its first round hold missed at the slow corner on the scan data
pins (SCD) of ``u_capture`` observation registers (``obs_data_port[0]``
-0.435 ns, ``obs_data_port[15]``, ``[9]``, ``obs_tag[4]``,
``gram_obs_word[23]``), where run J, without the port-register step and
with buffer removal, had read +0.060 ns; the cause was not traced, and the
second round repaired them. The capture clock step found no register to
delay in either round: setup repair had cleared them all on its estimates.

The capture clock step
----------------------

``flow/scripts/capture_clock_delay.tcl`` (652443a) runs in each round after
setup repair. Each register that still misses setup at the slow corner, by
less than 1.0 ns, gets ``clkbuf_2`` cells in front of its clock pin alone,
one at a time, up to four, while it still misses; a buffer after which the
paths that the register launches keep less than 0.3 ns of setup at the slow
corner, or the paths into it less than the stage's hold margin (0.1 ns) at
the fast corner, is taken out again. On run J's first-round database with
its extracted parasitics it put 4, 3 and 1 buffers on the three registers
and read +0.016, +0.108 and +0.127 ns at the slow corner on its estimates.

The port-register step
----------------------

Sign-off found ``u_act/sample[0]`` 0.546 ns ahead of the mean clock
arrival at the slow corner in Full pass 4, run G (0.5 ns allowed).
``flow/scripts/port_clock_delay.tcl`` (a6011bb) runs in the first round after the
SRAM clock step. It takes the registers of the ports that the tree stage
balances (``PORT_BALANCE_PORTS``) and puts up to three ``clkbuf_2`` in front of the clock pin of
each that is more than 0.4 ns ahead of its clock's mean. On Full pass 2's
routed database it found 75 such registers, 14 of them over 0.4 ns early
(``sample[0]`` at -0.518 ns), and put one buffer on each (``sample[0]``:
-0.362 ns after, estimate). A first version that took the registers of
every port stopped the session with a segmentation fault in ``get_fanin``.

Slew and capacitance on the nets over a limit
---------------------------------------------

Run G's sign-off run found 2,023 pins over the 1.0 ns slew limit at the
slow corner. A probe of its final database with sign-off's slow parasitics
put them on 394 nets: the worst a register's output (2.89 ns), and many
long-wire buffers from the tree stage's repair (``wire*``, ``buf_6``)
driving two pins, often with antenna diodes on the net (up to 22). The repair stage leaves
``repair_design`` out, since on the whole design it resized 567 cells and
its reroute ended at 3,501 violations (Full pass 3, run A).
``ECO_REPAIR_DESIGN = 2`` (0886a25) runs it with every net but those over
a limit marked ``dont_touch``; the nets are read from the round's own limit
report, and a line there that does not parse stops the stage (seen to fail
on a made-up line). On Full pass 2's routed database with its extracted
parasitics, 1,989 pins over a limit on 398 nets; restricted so,
``repair_design`` resized 276 cells and added 19 buffers, and 407 pins
stayed over on the stage's estimates, among them registers' outputs and
SRAM data pins. Its setup at the slow corner went from -1.584 to -0.029 ns
on the same estimates. Run K2 tries it.

P2's router
-----------

P2's router ran again from its global-route database (Full pass 4) on 8
threads and took 3 hours 4 minutes for its 20 iterations: 86,125, 63,237,
59,777, 22,307, 8,455, 4,577, 3,286, 2,471, 2,042, 1,772, 1,127, 930, 741,
646, 579, 567, 493, 1,261, 463 and 351 violations (Full pass 2: 864 after
21 iterations). Of the 351,
261 are shorts (met1 123, met2 85, met3 46, met4 7, vias 2), 64 spacing
faults and 2 cut shorts; the router's antenna check found 187 nets. The
gap's mouth is quiet now (at most 6 in any 200 um tile there). 202 of the
351 lie in one tile, 2,863 to 2,970 um by 400 to 534 um: the north end of
the 61 um strip between u_sum2 and the east edge. The APB port's 87 pins
stand on the south edge from x = 2,789 to 2,961 um, most of them under u_sum2, so their
nets run east under the SRAM and north up that strip and fan out into the
rows at its end; the nets with most violations there are ``paddr[0]``,
``paddr[2]``, ``pwdata[15]``, ``pwdata[23]``, ``pwdata[14]`` and the APB
clock, and 21 are shorts against u_sum2's own metal. The pin placement is
the floorplan's, and moving it needs a new placement and route.


Run K: the repair stage on P2
-----------------------------

Run K (125fcdc, 8 threads, 82 minutes) ran the repair stage on P2's routed
database. Extracted before repair, that database read setup -1.921 ns (TNS
-3.334) and hold +0.054 ns at the slow corner, and hold -0.018 ns at the
fast corner.

.. list-table::
   :header-rows: 1

   * - step
     - round 1
     - round 2
   * - clock-pin slew
     - 49 ``clkbuf_8`` and 2 drivers to ``clkbuf_16`` for 106 pins
     - not run
   * - SRAM and port-register clock delay
     - 20 ``clkbuf_2``; no port register over 0.4 ns early
     - not run
   * - setup repair, capture clock step
     - 63 endpoints, 59 cells resized; no register left for the capture step
     - 61 endpoints, 33 resized, 2 buffers; none left
   * - hold repair
     - 653 endpoints, 611 buffers
     - 78 endpoints, 78 buffers
   * - cells added, nets taken off
     - 680, 2,471
     - 80, 231
   * - reroute, violations by iteration
     - 19,517 to 853 in 11 (35 minutes)
     - 10,822 to 1,708 in 11 (32 minutes)
   * - slack after the round, extracted (slow setup, slow hold, fast hold)
     - -2.269, -0.009, -0.024 ns
     - +0.115, +0.338, +0.092 ns

After the first round the worst endpoint was ``u_regs/access_rdata[17]``
(-2.269 ns): setup repair had sized ``u_coef/_4031_`` up from ``nand2_4``
to ``nand2_8``, legalization moved it about 23 um, and the reroute took its net
``coef_rd_data[13]`` (to ``u_regs/_3205_``, 650 um west) through the band
by the notch in 3,450 um of wire where the route stage had used 1,153 um
(0.563 pF). The second round repaired it on the extracted wires. The second
round's reroute of 231 nets took the whole design's router violations from
853 to 1,708.

Run K2 (the same commit with ``ECO_REPAIR_DESIGN = 2``, 4 threads) found
1,842 limit violations on 401 nets, resized 279 cells and added 22 buffers
for them before setup repair; its first round added 712 cells, took the
wires off 3,439 nets, and its reroute ended at 2,328 violations. Extracted,
it read setup -3.160 ns (TNS -7.784) at the slow corner and 801 limit
violations on 203 nets. Its second round repaired 200 of those nets
again (55 cells resized, 3 buffers), added 72 cells and took the wires off
628 nets; the stage ended after 139 minutes at setup -1.024 ns (TNS -2.755)
and hold +0.384 ns at the slow corner, hold +0.099 ns at the fast one, with
571 lines in its limit report, 4,038 router violations and 190 nets over an
antenna rule. Its database was not judged by sign-off. Slew repair stays
out of the stage's default.

Run K's sign-off run
--------------------

``make signoff-run NUM_CORES=8`` in the clone built the final database,
the GDS and the views from run K's stage and ran ``signoff run --record``
(about 25 minutes): SIGNOFF FAIL, 21 checks passed; failed: slack, whose
only miss is that its pending row had nothing left to cover ("nothing fails
under the pending row wompoo_dpd:slack: remove the row"; the row is
removed); open: rtl, routing, antenna, drc, lvs, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - figure
     - Full pass 3, run B
     - Full pass 4, run G
     - run K
   * - setup, func, ss / tt / ff (ns)
     - -0.056 / +3.047 / +3.935
     - -0.432 / +3.055 / +3.951
     - +0.088 / +2.861 / +3.755
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.168 / -0.006 / +0.009
     - +0.287 / +0.050 / +0.060
     - +0.313 / +0.094 / +0.070
   * - setup, shift, ss (ns)
     - +7.254
     - +7.150
     - +6.361
   * - clock-pin slew at tt
     - 520 ps, 52 pins over
     - 144.3 ps, none over
     - 145.07 ps, none over
   * - port register skew at ss
     - 0.516 ns, core_clk (``u_act/sample[0]``)
     - 0.546 ns, core_clk (same register)
     - core_clk passes; apb_clk 1.033 ns against 0.75
       (``u_apb/u_irq_sync/out``, 3 of 86 over)
   * - router violations
     - 724
     - 1,363
     - 829 (180 shorts)
   * - DRC markers
     - 137 in 6 rules
     - 259 in 5 rules
     - 248 in 7 rules (m2.2 131, m1.2 68, m3.2 34, m1.7 5, m2.7 5,
       m4.2 3, m1.1 2)
   * - LVS
     - 33 shorts, 11 SRAM-edge faults
     - 36 shorts, 13 SRAM-edge faults
     - 24 shorts (one VDD to VSS), 487 SRAM-edge faults
   * - antenna
     - 189 nets
     - 201 nets
     - 187 nets, worst 2,676.13 against 400
   * - slew / capacitance misses at ss
     - 1,957 / 43 pins
     - 2,024 / 46 pins
     - 1,782 / 64 pins
   * - placed cells, cell area, utilization
     - 93,039, 669,677 um2, 60.55%
     - 93,365, 672,985 um2, 60.62%
     - 93,313, 673,368 um2, 60.63%
   * - power, IR drop
     - 122.87 mW, 0.07%
     - 123.40 mW, 0.07%
     - 123.00 mW, 0.07%

Run K is the first routed database on which setup and hold pass at every
corner in both modes. Of its 829 router violations, 516 lie in the 200 um
tile at the north end of the APB strip beside u_sum2 and 206 in the band
by the notch (2,400 to 2,600 um by 600 to 800 um); of its 248 DRC markers,
97 lie in that strip's tile, 82 over u_cap_tx0 near (265, 1,076) um and 57
in the band. The rtl check gave the same 23 differences as before, under
signoff 1.6d. The new port-skew miss is on apb_clk, whose registers the
port-register step does not measure; it was not traced further.

.. image:: full_pass_5.png
   :width: 100%

Run K's final database (met1 to met4, no power nets).

Own checks on run K's final database
------------------------------------

Each own check was run with every built file named old (as in Full passes 3
and 4), on 4 threads: the model tests, the four-state reset check, the
floorplan check, the shift simulation through all eight chains and the
register copy check passed. The clock-tree check failed at the slow corner
in ``func`` and ``shift``: u_sum1 ``clk0`` arrives 0.598 ns after the mean
of its 124 registers (limit 0.5); the fast corner passed. The repair stage
had given that pin's driver a ``clkbuf_16`` (0.361 ns of slew at the slow
corner, 0.250 estimated after) and then two delay buffers, after which it
estimated the pin 0.131 ns ahead of its registers; the pin sits low on
u_sum1's edge that faces the channel without rows. Where the extra delay
comes from was not traced.

With ``signoff/pending`` without its slack row, ``signoff run --only
slack,clocks`` on run K's final database passed slack (45 of 45 items) and
left clocks open on the apb_clk port register.

Not done here
-------------

* Run K2's database was not judged by sign-off.
* The capture clock step has run only in a probe session.
* ``make signoff`` has not run in one go from a clean checkout.

Full pass 6: a last router run and an antenna round in the repair stage, and the one-go run
============================================================================================

Run K (Full pass 5) left 829 router violations, most of them at the north
end of the APB strip beside u_sum2, and its repair stage had stopped its
second reroute after 11 iterations while the count was still falling. This
pass routes on from run K's repaired database, traces the two clock misses
of run K, and runs ``make signoff`` in one go from a clean checkout.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - from
     - what it changes
     - how it ended
   * - one-go
     - e8adc27
     - a clean checkout with an empty build folder, 11 threads
     - none: ``make signoff NUM_CORES=11``
     - see below
   * - K3
     - e8adc27, with a probe script
     - run K's repaired database (``5_3_eco.odb``), 4 threads
     - ``detailed_route -droute_end_iter 20`` on the whole database
     - see below
   * - K4
     - a71e501, with a probe script
     - K3's router database, 4 threads
     - antenna repair with every placed cell locked, then
       ``detailed_route -droute_end_iter 20``
     - see below
   * - S1
     - e8adc27, with a changed ``pins.tcl``
     - P2's synthesis and macro placement, 3 threads
     - APB read side in the gap between u_sum1 and u_sum2, write side in
       the strip, pins closer together
     - global route (below)

Run K3: routing on after the repair stage
-----------------------------------------

A probe session read run K's ``5_3_eco.odb`` (its guides were stored with
it, 89,120 nets) and ran the router once more with 20 as the last
iteration, the same command that the repair stage now runs at its end
(``ECO_CLEANUP_ITERATIONS``). Its count by iteration:

.. list-table::
   :header-rows: 1

   * - iterations
     - violations
   * - 0 to 3
     - 855, 854, 853, 839
   * - 4 to 9
     - 836, 801, 790, 759, 711, 705
   * - 10 to 16
     - 505, 490, 481, 481, 475, 464, 460
   * - 17 to 20
     - 1,075, 652, 400, 356

The first three iterations route only what has no wire, so they change
little; the later ones rip up more, and the 18th (iteration 17) first
raised the count and then cleared it. The run took 83 minutes on 4 threads
(2 hours 9 minutes of processor time) and changed no cell. The antenna
count stayed at 187 nets.

``make signoff-run NUM_CORES=4`` in a clone, with run K's earlier stages
and K3's database as the repair stage's output, built the final database,
the GDS and the views and ran ``signoff run --record``: SIGNOFF OPEN, 22
passed; open: rtl, routing, antenna, drc, lvs, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - figure
     - run K
     - run K3
   * - setup, func, ss / tt / ff (ns)
     - +0.088 / +2.861 / +3.755
     - +0.088 / +2.861 / +3.755
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.313 / +0.094 / +0.070
     - +0.313 / +0.094 / +0.069
   * - setup, shift, ss (ns)
     - +6.361
     - +6.383
   * - router violations (sign-off)
     - 829 (180 shorts)
     - 350 (84 shorts)
   * - DRC markers
     - 248 in 7 rules
     - 68 in 6 rules (m2.2 32, m1.2 17, m2.7 7, m3.2 6, m1.7 4, m4.2 2)
   * - LVS
     - 24 shorts, 487 SRAM-edge faults
     - 7 shorts (one VDD to VSS at 1,459.81, 694.96 um), 466 SRAM-edge
       faults
   * - antenna
     - 187 nets
     - 187 nets, worst 2,676.13 against 400
   * - port register skew, apb_clk, ss
     - 1.033 ns, 3 of 86 over
     - 1.012 ns (``u_apb/u_irq_sync/out``), 3 of 86 over
   * - slew / capacitance misses at ss
     - 1,782 / 64 pins
     - 1,797 / 64 pins
   * - placed cells, cell area, utilization
     - 93,313, 673,368 um2, 60.63%
     - 93,313, 673,368 um2, 60.63%
   * - power, IR drop
     - 123.00 mW, 0.07%
     - 123.00 mW, 0.07%

Of K3's 350 router violations, 252 lie at the north end of the APB strip
(2,800 to 3,000 um by 380 to 600 um) and 78 along u_cap_tx0's east edge
(x about 262 to 266 um); of the 69 entries in the DRC report database, 53
lie in the strip and 16 at that edge. Lines from the run::

    OPEN  routing      3 of 13 items passed
        fail shorts: 84 shorts: VSS to u_act/_05333_ on met1 at 2235.370 500.480 um,
        pwdata[15] to pwrite on met1 at 2918.555 477.870 um, ...
    OPEN  drc          3 of 9 items passed
        fail rule/m2.2: 32 of 'm2.2 : min. m2 spacing : 0.14um' at (266.24, 1352.89) ...
    PASS  slack        45 of 45 items passed
    SIGNOFF OPEN wompoo_dpd (not signed off): 22 passed; open: rtl, routing,
        antenna, drc, lvs, clocks, electrical

The repair stage now ends with this router run (``ECO_CLEANUP_ITERATIONS =
20``), after it saves ``5_3_eco_before_cleanup.odb``. K3 ran it as a probe
on the stage's saved output, not inside the stage; the stage has not yet
run with it.

Each own check was run on K3's final database with every built file named
old, on 2 threads: the model tests, the four-state reset check, the
floorplan check, the shift simulation through all eight chains and the
register copy check passed; the clock-tree check failed at the slow corner
in ``func`` and ``shift`` on u_sum1 ``clk0``, +0.598 ns from the mean of its
124 registers, as on run K's.

Run K4: antenna repair after the last router run
------------------------------------------------

The repair stage's antenna round was left out after run C (Full pass 3),
whose reroute of 11 iterations ended at 2,824 violations. A probe session
read K3's database (187 nets over the rule), locked every placed cell, ran
``repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
-allow_congestion`` (908 diodes, no cell that was there before moved) and
then the router with 20 as the last iteration: 11,003, 4,057 and 3,479
violations in the first three iterations, 1,184 after the tenth, 633 after
the 17th, 1,411 after the 18th and 373 after the 21st. It took 2 hours 15
minutes on 4 threads, with run S1 and the one-go run beside it. The repair
stage now runs this antenna round after its last router run, with that
router run's iterations (``ECO_ANTENNA_REPAIR = 1``); the stage itself has
not yet run with it.

``make signoff-run NUM_CORES=4`` on K4's database: SIGNOFF OPEN, 22 passed;
open: rtl, routing, antenna, drc, lvs, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - figure
     - run K3
     - run K4
   * - setup, func, ss / tt / ff (ns)
     - +0.088 / +2.861 / +3.755
     - +0.123 / +2.837 / +3.741
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.313 / +0.094 / +0.069
     - +0.337 / +0.114 / +0.060
   * - setup, shift, ss / tt / ff (ns)
     - +6.383 / +9.452 / +10.744
     - +6.378 / +9.449 / +10.742
   * - antenna
     - 187 nets
     - 33 nets, worst ``sum2_p0_addr[2]`` on met4 at 8,834.53 against
       3,130.28
   * - router violations (sign-off)
     - 350 (84 shorts)
     - 370 (101 shorts); 260 in the APB strip, 88 along u_cap_tx0's east
       edge
   * - DRC markers
     - 68 in 6 rules
     - 87 in 7 rules (m2.2 42, m1.2 24, m3.2 9, m1.7 7, m2.1 2, m3.1 2,
       m2.7 1); 51 in the APB strip, 30 along u_cap_tx0's east edge
   * - LVS
     - 7 shorts, 466 SRAM-edge faults
     - 18 shorts (the VDD to VSS short at 1,459.81, 694.96 um among them),
       381 SRAM-edge faults
   * - port register skew, apb_clk, ss
     - 1.012 ns, 3 of 86 over
     - 0.963 ns (``u_apb/u_irq_sync/out``), 3 of 86 over
   * - slew / capacitance misses at ss
     - 1,797 / 64 pins
     - 1,818 / 59 pins
   * - placed cells, cell area, utilization
     - 93,313, 673,368 um2, 60.63%
     - 94,221, 675,640 um2, 60.68%
   * - power, IR drop
     - 123.00 mW, 0.07%
     - 122.96 mW, 0.07%

Each own check on K4's final database, run the same way on 2 threads,
passed except the clock-tree check: u_sum1 ``clk0`` +0.587 ns at the slow
corner in ``func`` and ``shift``.

K4 trades 154 nets over an antenna rule and 85 SRAM-edge faults for 20
more router violations, 19 more DRC markers and 11 more LVS shorts, most
of them at the two places where K3's lay. The README table follows K4.

.. image:: full_pass_6.png
   :width: 100%

Run K4's final database (met1 to met4, no power nets).

The two clock misses of run K
-----------------------------

A probe session read sign-off's final database with its slow-corner
parasitics and SDC (its 6,559 register clock arrivals equal sign-off's).

The apb_clk port registers ``u_apb/u_irq_sync/out`` (+1.033 ns from the
mean of 2.410 ns), ``u_apb/held_wdata[4]`` (+1.016) and
``u_apb/held_wdata[5]`` (+1.007) all hang on the leaf ``clknet_3_6_0_pclk``,
whose driver stands at (2,630.3, 571.2) um while these registers lie 330 to
500 um west of it. The leaf's wire grew in the repair stage:

.. list-table::
   :header-rows: 1

   * - database
     - wire of ``clknet_3_6_0_pclk``
     - ``u_apb/u_irq_sync/out`` from the mean
   * - after the tree (estimate)
     - 232 fF, slew 0.37 ns
     - +0.13 ns
   * - routed (route stage)
     - 1,403 um, 368 fF, slew 0.58 ns
     - +0.23 ns
   * - after the repair stage's first round
     - 3,080 um, 675 fF
     - +0.98 ns
   * - final (sign-off)
     - 3,100 um
     - +1.03 ns

The clock-pin slew step put ``clkbuf_8`` cells beside the registers on that
leaf, so its wires were taken off, and the reroute took the leaf down met4
at x = 2,211 um to y = 47 um, along met3 through the pin channel under the
south SRAM row to x = 2,961 um and back: about 1,200 um of detour. The slew
at the far buffers reached 1.31 ns, and the buffers added 0.64 ns of their
own.

u_sum1 ``clk0`` arrives 0.725 ns after the mean of its 124 registers on
sign-off's parasitics (the clock-tree check read +0.598 ns on the views'
parasitics). Of its path, the second of the two SRAM delay buffers
(``clkbuf_2``) takes 0.663 ns with an output slew of 0.759 ns, and the
resized driver (``clkbuf_16``) then 0.556 ns. Legalization had moved the
driver 27 um north, and the two delay buffers took its old site; the 27 um
net between the second buffer and the driver was routed round the SRAM's
top edge in 391 um (91 fF). On placement estimates the same two cells take
0.236 and 0.325 ns, so the reroute added about 0.66 ns. An estimate with
the routed wires kept puts the pin at +0.250 ns with that delay buffer
resized to ``clkbuf_8``; no such change has been made.

Both misses come from reroutes that detour short nets, which the repair
stage's estimates do not see. Neither fix has been run.

The APB strip at global route
-----------------------------

The 88 APB and interrupt pins stand on met2 on the south edge from x =
2,789 to 2,963 um: 72 under u_sum2, in the pin channel without rows, and 16
in front of the 61.4 um strip east of it. On P2's routed database the 72
run east along the channel and all 88 rise up the strip; 118 nets cross the
strip's top (y = 470 um), 86 of them APB nets. The port buffers are created
at the pins, where there are no rows, and legalized into the first rows
above the strip's corner (54 of 88 in 2,863 to 2,994 um by 476 to 534 um),
next to the slave's port registers at y = 484 to 528 um, so many nets turn
back on themselves: ``pwdata[10]`` runs east from its pin, up the strip,
west to its buffer at x = 2,867 um and east again to its register at x =
2,969 um. The cell density in that box is 62% after placement and 87%
after the tree. Of P2's 327 router markers, 199 lie there, 143 of them at x
= 2,920 to 2,940 um on u_sum2's north-east corner; global routing shows
only 36 overflow there, so it does not see the hot spot. Only 10 of run K's
311 hold buffers near the corner lie in that box.

Run S1 moves the read side (``pclk``, ``presetn``, ``prdata``, ``pready``,
``pslverr``, ``irq``; 37 pins at 1.56 um) into the mouth of the gap between
u_sum1 and u_sum2, since read data comes from the register file to the
west, and the write side (51 pins at 1.15 um) into the strip's mouth. A
control run of the unchanged flow on 3 threads repeated P2 exactly (the
same placement, tree and overflow), so the differences below are the
change's.

.. list-table::
   :header-rows: 1

   * - figure
     - P2
     - S1
   * - overflow (met1 / met2 / met3 / met4)
     - 1,405 (190 / 625 / 444 / 146)
     - 871 (127 / 310 / 358 / 76)
   * - overflow at the strip's corner
     - 36
     - 5
   * - density: strip corner / gap end
     - 87.5% / 78.3%
     - 84.1% / 94.5%
   * - setup / hold at the slow corner, after the tree
     - +0.007 / +0.110 ns
     - +0.061 / +0.207 ns
   * - setup / hold at the slow corner, after global route
     - +0.203 / +0.086 ns
     - -4.167 (TNS -15.58) / -0.398 ns
   * - after antenna repair
     - -1.410 / +0.097 ns
     - -2.716 / -0.346 ns

The west half's overflow halved too (653 to 334), where the pins cannot
reach, so most of the drop is the whole placement shifting, and only the
strip's own figures can be credited to the change. The 36 read-side port
buffers crowd the gap's end (94.5%). Setup collapsed on global-route
parasitics on the APB read path (``u_apb/access_addr[3]`` to
``u_regs/access_rdata[10]``), where ``u_coef/_4295_`` now drives 0.46 pF
with 3.7 ns of slew and 11 diodes. S1 has not been routed in detail, and
the change is not taken.

The one-go run
--------------

``make signoff NUM_CORES=11`` ran from a fresh clone of e8adc27 with an
empty build folder, beside the runs above. Stage ends, from the start at
04:48:47:

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - took
   * - SRAM views and synthesis
     - 04:50:06
     - 1 minute
   * - floorplan, pins, taps, grid
     - 04:50:15
     - under 1 minute
   * - placement and scan stitching
     - 05:07
     - 17 minutes
   * - tree stage
     - 05:29
     - 22 minutes
   * - global routing and antenna repair
     - 05:50
     - 21 minutes
   * - detailed routing, 20 iterations
     - 08:41
     - 2 hours 51 minutes
   * - repair stage, two rounds
     - 10:00
     - 79 minutes
   * - final database, GDS, views, whole ``signoff`` run
     - 10:22:42
     - 23 minutes
   * - own checks
     - 10:26:26
     - 4 minutes

The tree stage and global routing printed the same slacks as P2 (+0.007 ns
after the tree, -1.410 ns after antenna repair at global route), as the
control run at 3 threads had. The router on 11 threads did not repeat P2's
on 8: 86,055 violations after its first iteration where P2 had 86,125, and
226 after its 21st where P2 had 351. Its repair stage then ended at 1,690
router violations and +0.078 ns of setup at the slow corner on its own
extraction.

Its sign-off: SIGNOFF OPEN, 22 passed; open: rtl, routing, antenna, drc,
lvs, clocks, electrical. Setup +0.047 / +2.780 / +3.728 ns and hold +0.354
/ +0.132 / +0.067 ns in ``func`` (ss / tt / ff), setup +6.334 ns in
``shift`` at ss; 731 router violations (194 shorts), 299 DRC markers (m1.2
151, m2.2 104, m3.2 19, m1.7 17, m2.7 5, m4.2 3), 16 LVS shorts and 376
SRAM-edge faults, 187 antenna nets, 1,750 slew and 61 capacitance misses
at ss, 93,301 placed cells, 673,232 um2, 60.63%, 123.09 mW. The apb_clk
port registers missed at two corners and in ``shift``: 1.493 ns at ss (5
of 86 over), 0.860 ns at tt, and 1.498 ns against 1.2 in ``shift`` at ss
(``u_apb_reset_sync/first_stage``). All own checks passed, the clock-tree check among them. ``make signoff`` printed "signoff: 337 minutes on 11 threads" and ended with status 0, since every sign-off miss stands under a pending row.

That commit's repair stage had neither the last router run nor the antenna
round. As probes on 4 threads beside other runs they took 83 and 135
minutes (K3, K4); the current flow has not been run in one go.

Not done here
-------------

* The repair stage has not run with its new router run and antenna round
  inside it; K3 and K4 are those steps run by a probe on the stage's saved
  output.
* The two clock misses have causes but no fix.
* S1 has not been routed in detail, so its effect on the router's
  violations at the strip is not known.

Full pass 13: run W1 to sign-off, and why its nets miss the slew limit
=====================================================================

The machine of *Full pass 12* was kept, with its build folders. Run W1R,
the repair stage on run W1's routed database, had been stopped by the
session's end in its last router run; it left its saved databases. This
pass takes it to its end, signs the result off, reads why nets still miss
the slew limit, and tries a repair of them after the route.

Run W1R to its end
------------------

The repair stage saves its database before its last router run
(``5_3_eco_before_cleanup.odb``). Run W1R had saved it at 09:24, after its
two repair rounds and its first antenna round (384 diodes on 107 nets), and
was stopped in that router run. ``ECO_RESUME = 1`` (commit ``f693ef2``)
lets the stage read that database, with the count of antenna rounds done
beside it, and run only what follows the save: the last router run, further
antenna rounds and the final reports. make never sets it. The count file
for run W1R's save was written by hand as 1, from the stage's log
(``eco: antenna round 1, routed by the last router run``).

Taken on at 15:17 by hand from ``/work/main`` at ``f693ef2`` on 12
threads (output in run W1R's folder), the stage ended at 17:03:

* last router run (20 iterations at most), violations after each: 19,268
  7,467 ... 1,011 730 575 460 425 268 155 111 30 12 12 0;
* antenna round 2: 35 nets over a rule at global route, 51 diodes; its
  router run: 2,519 625 424 171 30 25 25 0;
* on the stage's extraction after it: setup +0.495 ns and hold +0.350 ns at
  the slow corner, hold +0.101 ns at the fast one; one net over an antenna
  rule (``u_coef/_0017_``); 544 lines over a slew or capacitance limit at
  the slow corner (``eco_electrical_after.rpt``).

Run W1S: sign-off of run W1
---------------------------

Run W1S is a clone at commit ``f693ef2``, with ``WRITE_FACE_ROWS=3`` on
make's command line (the default became 3 only at ``3e98012``), whose build
folder holds run W1's
databases: the stages to global route as made on 3 threads (*Full pass
11*), the route stage and the repair stage as run by hand on 12 threads
(*Full pass 12* and above). Their stage keys are those of 3 threads, so
make was told to hold every stage up to the repair stage as built
(``make -o`` on each stage file, passed to the sub-makes through
``MAKE``), and ``make signoff NUM_CORES=12 WRITE_FACE_ROWS=3`` made the rest: the final
database, the GDS, the views, the sign-off run, the own checks and rev B.
It started at 17:04.

.. figure:: full_pass_13_w1s_final.png

   Run W1S's final layout: cells coloured by unit (actuator blue, Gram
   engine orange, coefficient store green, registers violet, APB slave red,
   capture teal), SRAMs dark grey, pins blue, wiring density as shading.

Rev A sign-off (``signoff run``, 48 minutes, DRC 43.5 of them)::

   PASS  routing      5 of 5 items passed
   PASS  slack        45 of 45 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   OPEN  antenna      0 of 1 items passed
         fail nets: 1 nets break an antenna rule: u_coef/_0017_ on met3 at
         u_coef/_3172_/A (ratio 671.30, at most 400.00)
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 525 pins over; worst u_act/wire29824/A 3.38 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 27 pins over; worst
         u_act/g_gain[0].g_part[0].g_level[1].g_group[2].c[18]$_DFF_P_/Q 568 fF (at most 341.5),
         u_sum1/u_macro/dout1[9] 251.2 fF (at most 27.56)
         (typical: 87 and 17; fast: 32 and 11)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row wompoo_dpd:clocks: remove the row
   figures: ... cell_area_um2=6.6883e+05 wire_length_um=3.5569e+06 power_mw=119.11
            period_ns=13.02 setup_slack_ns=0.45085 hold_slack_ns=0.097897 ...
   SIGNOFF FAIL wompoo_dpd (not signed off): 26 passed; failed: clocks;
   open: antenna, electrical; not applicable: frozen, rebuilt, levels, faults, record

Against run X7 (*Full pass 9*), the last signed-off layout: routing, DRC
and LVS pass again; the clock-pin slew at the typical corner passes (run
X7: 7 pins over 150 ps), so its pending row is removed; the antenna nets
fall from 18 to 1 and the slow corner's slew misses from 2,184 pins to
525. The own checks (``model-test xcheck check-floorplan scan-sim
check-clock-tree check-views``) all pass on this final database.

Why nets still miss the slew limit
----------------------------------

The detour probe (``scripts/detour_probe.tcl``, commit ``bd97f89``) lists
each net over the slew limit with its pins' spread (half perimeter) and its
routed length. On run W1R's database after its first round, with the
stage's own slow extraction, 138 nets were over the limit, and 57 of them
are routed at three times their pins' spread or more:

::

   net                                  slew_ns  hpwl_um routed_um  ratio  pins' box (um)
   u_act/net25195                          2.34    271.3    3005.5   11.1  2401,695 2664,703
   u_act/net25213                          2.12    244.6    2687.3   11.0  2421,586 2665,586
   u_act/net25181                          2.38    303.5    2912.4    9.6  2423,556 2691,592
   u_act/net27744                          2.40    299.4    2857.2    9.5  2393,665 2689,668
   u_gram/net25379                         2.39    317.3    2770.2    8.7  2232,485 2549,485

Each is a short net in the band under the notch (x 2,230 to 2,740 um,
y 480 to 740 um), driven by a ``buf_12`` or larger repeater, with a wire of
2.5 to 3 mm. Their global routes (``route.guide`` of the route stage) run
from the band down the channels on either side of u_sum2 and along the
south channel under it: ``u_act/net25195``'s guides span x 2,173 to
2,993 um and y 13 to 752 um for pins within 271 um of each other. The
band's horizontal tracks are full (*Full pass 7*: met3 366 to 372 of 399
used at x 2,395 and 2,694 um), the SRAM blocks met1 to met4, and global
routing takes the way round u_sum2 in place of an overflow. The repeaters
that repair at global route puts on these nets are sized for their pins'
spread, not for the way round. The antenna diodes follow the same wires:
``u_act/net25181`` carries 11.

So the slew misses come from the band's crowding, not from the nets' own
drivers. A repair after the route can size drivers and add buffers on the
nets over a limit (next section), but it leaves their wires as routed.

Rev B of run W1S
----------------

``make signoff`` then ran rev B's ECO on run W1S's final database: the
observation pins to the south slot (x 703.10 to 763.10 um), 50 buffers,
delay cells and diodes of the old path removed, 158 ``buf_16`` added on
183 nets (legalization moved a new buffer by at most 221.17 um), its own
router run ending at 0 violations. Rev B sign-off (``signoff run`` with
``signoff/wompoo_dpd_revb.toml``)::

   PASS  slack        45 of 45 items passed
   PASS  frozen       7 of 7 items passed
         clock_tree 0 changes, placement 0 changes, pins 0 changes,
         outline 0 changes, layer/met5 0 changes, layer/via4 0 changes
   PASS  routing      5 of 5 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        6 of 6 items passed
         eco_cells_changed 158 (at most 1500), observation_budget_slack_ns 0.45085
   OPEN  antenna      0 of 1 items passed   (rev A's u_coef/_0017_)
   OPEN  electrical   7 of 19 items passed  (525 and 27 at the slow corner, as rev A)
   FAIL  clocks       16 of 17 items passed
         fail pending/*: nothing fails under the pending row wompoo_dpd_revb:clocks: remove the row
   figures: ... cell_area_um2=6.7275e+05 wire_length_um=3.5958e+06 power_mw=120.15 ...
   SIGNOFF FAIL wompoo_dpd_revb (not signed off): 27 passed; failed: clocks;
   open: antenna, electrical; not applicable: rebuilt, levels, faults, record

The frozen check now holds met5 and via4, which carry only the power grid,
and finds no change there. Both ``clocks`` rows in ``signoff/pending`` are
removed, since nothing fails under them on this layout.

Own checks and the view checks' faults
--------------------------------------

In the same ``make signoff`` (137 minutes on 12 threads from the final
database to the end, beside run W1L below), rev A's own checks passed
(``model-test xcheck check-floorplan scan-sim check-clock-tree
check-views``), and so did rev B's (``xcheck check-floorplan-revb
scan-sim-revb check-clock-tree-revb check-views-revb``). The shift
simulation flushed all eight chains (819 to 820 flops each); the SRAM clock
pins in use lie 0.007 to 0.427 ns ahead of the mean of their registers in
``func`` at both corners (limit 0.5 ns); the mean insertion delay is 5.064 ns for ``core_clk`` and
2.437 ns for ``apb_clk`` at the slow corner (1.838 and 0.864 ns at the fast
one).

``make check-views-faults`` (rev A's views of run W1S, after the run) wrote
three faulty copies of the views, and the view check failed on each::

   faults: LEF obstruction in the notch: check-views: FAIL: LEF met1: obstruction (2973.8, 1476.9, 2983.8, 1486.9) reaches into the notch
   faults: observation pins on the wrong edge: check-views: FAIL: pin order: obs_tvalid at (738.990, 0.000) on met2, database [('met2', 738.99, 1496.4)]
   faults: observation budget of the SDC view: check-views: FAIL: SDC view of func times 25 port slacks otherwise than the mode's own constraints, first obs_tdata[0] setup 2.9674 against 3.9674
   check-views-faults: PASS (the view check failed and reported each fault)

``make check-views-revb-faults`` did the same with rev B's views, moving
the observation pins back to the north edge in the faulty pin order::

   faults: LEF obstruction in the notch: check-views: FAIL: LEF met1: obstruction (2973.8, 1476.9, 2983.8, 1486.9) reaches into the notch
   faults: observation pins on the wrong edge: check-views: FAIL: pin order: obs_tvalid at (709.090, 1496.900) on met2, database [('met2', 709.09, 0.5)]
   faults: observation budget of the SDC view: check-views: FAIL: SDC view of func_revb times 25 port slacks otherwise than the mode's own constraints, first obs_tdata[0] setup 2.0181 against 3.0181
   check-views-faults: PASS (the view check failed and reported each fault)

The frozen check's met5 and via4 items are the command's own, and the
project does not test them; on rev B of run W1S they ran and passed.

Run W1L: slew and capacitance repair on the repaired database
-------------------------------------------------------------

Run W1R's repaired database met setup and hold on its extracted wires, so
the repair stage would have run no round on it, whatever
``ECO_REPAIR_DESIGN`` said. With commit ``901e642`` a round also runs,
where ``ECO_REPAIR_DESIGN`` is set, while a pin is over its slew or
capacitance limit. Run W1L is the repair stage of that commit run by hand
on run W1R's output (``5_3_eco.odb``) with ``ECO_REPAIR_DESIGN = 2`` (only
the nets over a limit, every other net dont_touch), on 8 threads beside
run W1S's sign-off, from 17:29 to 19:32:

.. list-table::
   :header-rows: 1

   * - step
     - round 1
     - round 2
   * - pins over the slew / capacitance limit before the round (the stage's
       extraction, both corners)
     - 517 / 27
     - 288 / 27
   * - limit repair
     - 150 nets; 60 cells resized, 18 buffers
     - 103 nets; 13 cells resized
   * - setup repair, hold repair
     - 1 cell resized; no hold miss
     - 1 pin swap; no hold miss
   * - nets unwired, router violations after each iteration
     - 234: 3,833 967 734 228 136 95 72 72 1 1 1
     - 2: 1,838 444 375 186 99 66 47 46 46 1 1
   * - extracted after the round, setup / hold (ss) / hold (ff), ns
     - +0.386 / +0.338 / +0.102
     - (see the end)

The antenna rounds then put 27 diodes on 19 nets (last router run: 1,901
632 576 301 178 112 63 40 40, then eleven iterations at 1) and 3 on 3
(134 26 8, then eleven at 1). The stage ended with no net over an antenna
rule by its own check and setup +0.368 ns, hold +0.338 / +0.102 ns, but
its router left one met2 short at (2454.72, 479.84) um, at u_sum2's top
edge, between ``sum2_p1_rdata[9]`` and
``u_act/g_gain[1].g_part[0].g_level[1].g_group[2].c[19]``, which the late
iterations of both router runs did not clear. The worst slew misses are those of the
detoured nets above (``u_act/wire29824/A`` at 3.30 ns before and after):
limit repair sizes and buffers a net for its pins' spread, and leaves its
wire as routed.

Sign-off on run W1L's final database, in part (``signoff run --only
antenna,electrical,slack,routing``, 12 threads)::

   FAIL  antenna      1 of 2 items passed
         fail pending/*: nothing fails under the pending row wompoo_dpd:antenna: remove the row
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 224 pins over; worst u_act/wire29824/A 3.388 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 23 pins over; worst
         u_act/g_gain[0].g_part[0].g_level[1].g_group[2].c[18]$_DFF_P_/Q 568.8 fF (at most 341.5),
         u_sum1/u_macro/dout1[9] 251.1 fF (at most 27.56)
         (typical: 84 and 16; fast: 37 and 10)
   PASS  slack        45 of 45 items passed
   PASS  routing      5 of 5 items passed
   figures: wire_length_um=3.5623e+06 period_ns=13.02 setup_slack_ns=0.32414 hold_slack_ns=0.094757

Sign-off's routing check passed with the router's short still in the
database; DRC and LVS were not run in this part.

The repair stage now takes the wires off the nets of its last router run's
remaining violations and routes them again, up to
``ECO_VIOLATION_REROUTES`` (2) times (commit ``16120e3``,
``flow/scripts/eco_route.tcl``), and ``flow/scripts/eco_reroute.tcl`` runs
the same step as a stage of its own on a routed database. The step reads
the router's report and fails on a source that it cannot read, on a net
that the database does not have and on a missing report; each was seen
once on a hand-made report against run W1L's database::

   FAILED as expected on unread.rpt: eco: cannot read the source 'wire:odd' in /tmp/rrtest/unread.rpt
   FAILED as expected on missing.rpt: eco: the router's report names no_such_net, which is not a net of the database
   FAILED as expected on nofile.rpt: eco: no router report /tmp/rrtest/nofile.rpt

``ECO_REPAIR_DESIGN`` is now 2 by default. That default has not yet run as
one repair stage from a route: run W1L ran it as a second pass.

Run W1LR: the reroute stage on run W1L
--------------------------------------

``flow/scripts/eco_reroute.tcl`` (commit ``16120e3``), run by hand on run
W1L's final repair database with its last router report, 8 threads, from
19:44 to 19:58: the report's one violation named 2 nets, whose wires were
taken off; incremental global routing and the router (10 iterations at
most) laid them again: 102 60 34 22 22 0. The stage's antenna check found
no net over a rule. ``make signoff-run`` (12 threads, stages up to the
repair stage held as built, as for run W1S, in a clone at ``0023987`` with
the antenna row taken out of its ``signoff/pending``, since the stage's
check found no net over a rule) then built the final database, the GDS and
the views, and ran sign-off:

::

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 224 pins over; worst u_act/wire29824/A 3.388 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 23 pins over; worst
         u_act/g_gain[0].g_part[0].g_level[1].g_group[2].c[18]$_DFF_P_/Q 568.8 fF (at most 341.5),
         u_sum1/u_macro/dout1[9] 251.1 fF (at most 27.56)
         (typical: 84 and 16; fast: 37 and 10)
   PASS  slack        45 of 45 items passed   (func: setup +0.324 / +3.374 / +4.026 ns,
                                              hold +0.329 / +0.127 / +0.095 ns, ss / tt / ff)
   PASS  clocks       16 of 16 items passed   (clock slew 130.14 ps at tt; port skew 0.469 ns
                                              core_clk, 0.491 ns apb_clk at ss)
   PASS  routing      5 of 5 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: cell_area_um2=669359 wire_length_um=3.5624e+06 power_mw=119.19 ir_drop_pct=0.0705
   SIGNOFF OPEN wompoo_dpd (not signed off): 28 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

Rev A of run W1LR passes every check but ``electrical``, which stays open
with its row in ``signoff/pending``; the ``wompoo_dpd:antenna`` row is
removed. Its own checks and rev B have not run on it (they ran on run W1S,
above), and its sign-off figures replace run W1S's rev A figures in
``runs/signoff.csv`` (rev B's stay those of run W1S). The sign-off run took
about 39 minutes on 12 threads (DRC 2,315 s).

.. figure:: full_pass_13_w1l_final.png

   Run W1LR's final layout, coloured as above.

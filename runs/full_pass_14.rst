Full pass 14: run W1LR's own checks and rev B, and repeaters along detoured wires (run D1)
=====================================================================================

The machine of *Full pass 13* was kept, with its build folders; the clones
of that pass were not. This pass runs the own checks and rev B on run
W1LR's final database, and tries a fourth repair of the nets over the slew
and capacitance limits: repeaters placed along each long net's routed wire
(run D1).

Run W1LR: own checks and rev B
------------------------------

A clone of main at ``0efbf85`` was given run W1LR's build folder. Make was
told to hold every stage up to the repair stage as built (``make -o`` on
each stage file, passed to the sub-makes through ``MAKE``), on 6 threads.
A first start without the ``MAKE`` setting let the shift simulation's
sub-make see the repair stage's changed key and start the stage again from
the route; that stage was stopped within minutes, and the run started afresh
at 22:28 (its left-over make processes are the subject of *A stray run
beside these* below).

* ``make own-checks`` (16 minutes): ``model-test xcheck check-floorplan
  scan-sim check-clock-tree check-views`` all pass. The shift simulation
  flushed all eight chains (819 to 820 flops each).
* ``make signoff-revb`` (92 minutes, rev B's ECO and its sign-off): 28
  passed; failed: antenna, only for the pending row
  ``wompoo_dpd_revb:antenna``, under which nothing fails (rev A of run W1LR
  has no net over an antenna rule); open: electrical (225 slew and 23
  capacitance pins at the slow corner, 84 and 16 typical, 37 and 10 fast,
  worst ``u_act/wire29824/A`` at 3.388 ns and ``u_sum1/u_macro/dout1[9]`` at
  251.1 fF, rev A's). Frozen passes 7 of 7 (clock tree, placement, pins,
  outline, met5 and via4 unchanged); goals pass with 158 ECO cells;
  ``func_revb`` setup +0.324 / +3.368 / +4.026 ns and hold +0.329 / +0.127
  / +0.095 ns (ss / tt / ff); routing, DRC and LVS pass.
* With the antenna row removed, ``signoff run signoff/wompoo_dpd_revb.toml
  --only antenna``: PASS, 1 of 1.
* ``make own-checks-revb`` (20 minutes): ``xcheck check-floorplan-revb
  scan-sim-revb check-clock-tree-revb check-views-revb`` all pass.
* ``make check-views-faults`` and ``make check-views-revb-faults``: the view
  check failed on each of the three faults (an obstruction in the notch,
  observation pins on the wrong edge in the pin order, a wrong observation
  budget in the SDC view) on both revisions' views, and both targets pass.

``runs/signoff.csv`` now holds run W1LR's figures for both revisions, and
the rev B pending rows follow run W1LR.

Why the sum SRAMs' read outputs miss the capacitance limit
---------------------------------------------------------

A copy of the detour probe of *Full pass 13* that leaves out the antenna
diodes' pins (a probe session, not committed), on run W1LR's final database
and sign-off's slow extraction: 74 nets have a pin over the slew limit, 43
of them routed at 3 times their pins' spread or more. The trial of the step
below, which also reads the capacitance report, shows that the sum SRAMs'
read outputs are detours too: ``sum1_p1_rdata[9]``
(``u_sum1/u_macro/dout1[9]``, 251.1 fF against 27.56 fF) has its pins
67 um apart and 1,336 um of wire; ``sum0_p1_rdata[24]``, 14 um and 765 um.
The read faces open on the band above the sum row, whose horizontal tracks
the Gram engine's and the actuator's nets fill, so the router leaves the
pin the long way round.

Run D1: repeaters along the routed wire
---------------------------------------

Limit repair buffers a net along a tree that it builds from the net's pins,
so a net that global routing sent round ``u_sum2`` keeps repeaters sized
for a tenth of its wire. The repair stage now has a step that reads each
net's detailed-route wire instead (``flow/scripts/detour_split.tcl``,
commit ``d4ca74f``, ``ECO_DETOUR_SEGMENT``, off by default): for every
signal net with a pin over its slew or capacitance limit and a wire longer
than ``ECO_DETOUR_SEGMENT`` um, it builds the wire's graph from its
segments, finds each load's way along it from the driver, and puts a
``buf_8`` wherever a load would lie further than that along the wire from
its driver, at the point of the way nearest to a row; a net driven by an
SRAM output over its capacitance limit gets its first buffer within
``ECO_DETOUR_STUB`` (30) um of wire from the pin. The round then runs its
limit repair, setup and hold repair, legalizes the new cells and routes
the touched nets again, as before.

A trial session on run W1LR's final database with sign-off's slow
parasitics put 145 buffers on 47 nets in one minute. Two faults of the
tools were met on the way: ``insert_buffer -location`` stopped the session
with a segmentation fault in its legalization at one point of a wire
(x 1,471.77, y 744.97 um), so the step lets the resizer place the buffer and
then moves it; and ``odb::delete_dbWireDecoder`` left the decoder's Tcl
command behind and the session later stopped on a corrupted heap, so the
decoder is freed with its command.

Run D1 is the repair stage at ``d4ca74f`` with ``ECO_DETOUR_SEGMENT = 600``
and ``ECO_REPAIR_DESIGN = 2``, run by hand on run W1LR's final repair
database (``5_3_eco.odb``) on 8 threads, from 22:28:

.. list-table::
   :header-rows: 1

   * - step
     - round 1
     - round 2
   * - before the round (the stage's extraction): setup / hold (ss) / hold (ff), ns; pins over the slew / capacitance limit
     - +0.368 / +0.338 / +0.102; 214 / 23
     - +0.008 / +0.336 / +0.100; 144 / 16
   * - repeaters along the wire
     - 143 on 46 nets
     - 29 on 13 nets
   * - limit repair, setup and hold repair
     - 42 nets; 2 buffers for setup (19 endpoints within the 0.5 ns margin left)
     - 45 nets, 1 cell resized and 1 buffer; 1 buffer for setup, 1 for hold
   * - new cells on an SRAM, moved out to their driver's side
     - 6
     - 2
   * - nets unwired, router violations after each iteration
     - 170: 4,498 812 584 125; the router stopped on a pin without an access
       point (``u_coef/g_shadow[17].word[17]$_DFF_PN0_/RESET_B``), whose net
       lost its wires, and ran again: 4,379 679 436 264 167 133 133 133 131 125 125
     - 55: 1,869 615 565 169 137 131 130 125 125 125 125

The antenna round put 38 diodes; the last router run went 1,348 393 284 222
206 188 188 173 143 143 128 and then ten iterations at 125 (35 metal
spacing, 89 shorts, 1 cut short, most at ``u_sum0``'s read face near
x 1,125 to 1,160 um, y 488 to 504 um, and in the band under the notch, on
nets that the new buffers drive or cross); its antenna check found no net
over a rule. The stage then stopped in its reroute of those nets: it read
the router report's sources as a Tcl list, which took the backslashes out
of ``clknet_1_0__leaf_u_coef\/g_shadow\[25\].word_clk``, and found no such
net. Commit ``f736232`` splits the sources on blanks. Six of the 143 buffers
of round 1 lay on an SRAM, where the wire crosses it on met4; commit
``3b6f4e0`` keeps the buffers off the SRAMs (a trial on run W1LR's
database put none there).

Run D1R: the reroute stage (``flow/scripts/eco_reroute.tcl`` at
``f736232``) on run D1's database saved after its last router run
(``5_3_eco_before_antennas.odb``), with that run's report, 12 threads, from
01:03: the report's 125 violations named 72 nets, 70 of which had wires;
first reroute: 1,529 381 236 159 126 117 92 91 46 46 27; second, on the 11
nets of the 27 left: 464 164 142 101 81 72 52 47 47 40 30. The stage
ended at 01:53 with 30 router violations and no net over an antenna rule.

Sign-off on run D1R's final database, in part (``make final gds`` with the
earlier stages held as built, then ``signoff run --only
antenna,electrical,slack,routing`` on 5 threads)::

   PASS  antenna      1 of 1 items passed
   OPEN  electrical   7 of 19 items passed
         fail slew/func/ss_100C_1v60: 163 pins over; worst u_act/wire25195/A 2.158 ns (at most 1)
         fail capacitance/func/ss_100C_1v60: 14 pins over; worst
         u_sum0/u_macro/dout1[2] 185.1 fF (at most 27.56), u_sum0/u_macro/dout1[26] 111.7 fF
         (typical: 11 and 10; fast: 2 and 6)
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.34924 ns (at least 0),
         u_apb/access_addr[2]$_DFFE_PP_/Q to u_regs/access_rdata[22]$_DFF_PN0_/D;
         6 of 15421 endpoints miss, by 0.6716 ns in all
   FAIL  routing      4 of 5 items passed
         fail rules/Metal_Spacing/met1: 3 (coef[756] at 2448.503 512.525 um)
   figures: wire_length_um=3.5778e+06 setup_slack_ns=-0.34924 hold_slack_ns=0.086875

Against run W1LR (224 and 23 at the slow corner, 84 and 16 typical, 37 and
10 fast), the misses fall to 163 and 14, 11 and 10, and 2 and 6, and the
worst slew from 3.388 to 2.158 ns; but setup now misses by 0.349 ns and
the router left 3 spacing faults. DRC, LVS, clocks and the rest were not
run on it.

What it shows:

* The worst slew left, ``u_act/wire25195/A``, is on ``u_act/net25195``,
  3 mm of wire for pins 271 um apart, which the step passed over: its
  driver is a ``clkbuf_16`` that limit repair chose as a data buffer, and
  the step took every net driven by a clock buffer for a clock net (1,075
  signal nets are so driven). Commit ``1ad9174`` keeps only nets of signal
  type CLOCK, or that reach a clock pin, out of the step; a trial on run
  W1LR's database then splits 63 nets with 185 buffers, against 47 with
  145.
* The setup miss is the APB read path from ``u_apb/access_addr[2]``: round
  2 split that net (625 um of wire) with one buffer 600 um along it, so the
  register's ``sedfxbp_2`` now drives 173 fF at a 1.34 ns slew before the
  new buffer (1.745 ns from clock to Q). Round 2 is the last round, so only
  its setup repair on estimated wires stood between the split and the
  route. The step puts its first buffer at the segment length from any
  driver; a driver as weak as a scan flop needs its first buffer nearer.
* The capacitance misses left are all sum SRAM read outputs: after the
  first round's stub buffers, the router again took the stub of
  ``sum0_p1_rdata[26]`` (16 um between its pins) over 1,361 um. The read
  face's own crowding, not the wire beyond the first buffer, makes these
  misses.

.. figure:: full_pass_14_d1r_final.png

   Run D1R's final layout, coloured as in *Full pass 13* (actuator blue,
   Gram engine orange, coefficient store green, registers violet, APB slave
   red, capture teal).

Electrical stays pending; run D1 is its fourth attempt, and run W1LR stays
the layout that the README follows, since run D1R fails slack and routing.
``ECO_DETOUR_SEGMENT`` stays 0 by default.

A stray run beside these
------------------------

The first, stopped start of run W1LR's own checks left its make processes
behind: the shift simulation's sub-make had stopped with its stage, but
the own-checks loop went on to the clock-tree check, whose sub-make, also
without the ``-o`` settings, started the repair stage again from the route
on 6 threads at about 22:27, as soon as the first stage was stopped. It was found and stopped at 02:00 before its
last router run ended; it wrote only its own working databases into run
W1LR's build folder (``5_3_eco_input.odb``, ``5_3_eco_round_1.odb``,
``5_3_eco_before_cleanup.odb``, ``5_3_eco_before_antennas.odb``, since
deleted), and run W1LR's ``5_3_eco.odb`` and final database kept their
times of 19:58 on 28 December, so every check above read run W1LR's
layout. It shared the machine with runs D1 and D1R, so their times are
longer than on a quiet machine.

Run D2
------

Run D2, the repair stage at ``1ad9174`` (the step with clock-buffer-driven
nets) with ``ECO_DETOUR_SEGMENT = 600`` on run W1LR's final repair
database, 10 threads, started at 02:03 and had not ended when this record
was written; its databases are in the machine's build cache, and it is
recorded when it has run.

Its first round put 10 of its 185 buffers within 2 um of an SRAM's read
face, inside the halo from which the round pulls new cells out (they moved
by 28 um). Commit ``1e10216`` keeps the step's buffers out of that halo and,
where the whole window lies there, takes the first point past it; a trial
on run W1LR's database then put none of 183 buffers within 2 um of an SRAM.
Run D2 runs the step without it.

CI
--

``.ci/run`` in a fresh clone at ``b589493`` with an empty HOME on 3
threads, beside runs D1R and D2: rc 0, from 02:17 to 03:25 (68 minutes).

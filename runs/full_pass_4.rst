Full pass 4: thinned channel mouths, and a reworked repair stage
================================================================

Full pass 3 left 724 router violations after the repair stage (run B), and
760 of the route stage's 864 lay in one 80 um square: the east end of the
transmit entry gap, where the gap's wires turn among the term former's rows
right beside the SRAM edges. Its repair stage also timed every net that it
changed by wire-load models (EST-0027), which cost run E 0.677 ns of setup,
and sign-off found 52 clock pins over the 150 ps slew limit at the typical
corner. This pass attacks the corner at placement and reworks the repair
stage. None of it is the one-go run from a clean checkout that
``make signoff`` is meant for.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - from
     - what it changes
     - how it ended
   * - P1
     - 93784cb
     - Full pass 2's floorplan (``2_6_pdn.odb``), 8 threads
     - placement screens at the channel mouths; tree-stage slew and
       capacitance margins 50% (from 20%)
     - stopped in the router's sixth iteration (below)
   * - P2
     - 8d13ca3
     - P1's placement and scan stitching, 8 threads
     - margins back to 20%
     - see below
   * - F
     - 5db2015
     - Full pass 2's routed database, 4 threads
     - repair stage: global routes as the parasitics source of changed
       nets, up to two rounds
     - stopped in its second round (below)
   * - G
     - 2375a79
     - Full pass 2's routed database, 4 threads
     - repair stage: placement as the parasitics source, clock-pin slew
       step, SRAM delay buffers at the pin's driver, up to two rounds
     - see below

The thinned mouths
------------------

``flow/scripts/place.tcl`` now puts a partial placement blockage over each
open end of a channel between SRAMs that opens onto rows: 60 um deep and 20
um wider than the channel on either side, capping global placement at 60%
of the sites there (``MOUTH_SCREEN_*``; legalization ignores it, as it
ignores the channels' own blockages). Seven mouths were screened, among them
the transmit entry gap's east end (703.10 to 763.10, 905.40 to 1,011.86 um)
and both ends of the north channel. The same screen also lies over a 14.5 um
strip at the gap's west end beside the ports, where the channel's own
blockage stops short of the pins; that strip was not meant and is left as
it is.

Cells at the gap's mouth after placement (703 to 763 um by 900 to 1,010 um,
from the placed databases):

.. list-table::
   :header-rows: 1

   * - figure
     - Full pass 2
     - P1
   * - cell density
     - 57.4%
     - 47.7%
   * - signal pins per 100 um2
     - 28.0
     - 15.7
   * - nets
     - 709
     - 426

.. image:: full_pass_4_mouth_before.png
   :width: 48%
.. image:: full_pass_4_mouth_after.png
   :width: 48%

Placed cells from 560 to 960 um by 800 to 1,120 um, Full pass 2 (left) and P1
(right); the gap enters from the left between the two SRAMs.

Run P1: the margins of 50%
--------------------------

P1 also raised the tree stage's slew and capacitance margins from 20% to
50%, since sign-off had found 1,957 slew misses on long nets at the slow
corner. The tree stage then added 4,679 long-wire buffers where Full pass 2
had 2,651 (107,358 cells against 105,398). Global routing ended at 1,923
overflow (Full pass 2: 1,157) and 5.47 m of wire (5.30 m). The overflow left
the gap's mouth (289 to 17 in the 200 um tiles around it) and rose in the band
between the south SRAM row and the notch, from about 400 to about 1,000,
where cell density after the tree went from 71.4% to 75.3%
(2,200 to 2,800 um by 480 to 748 um).

Router violations by iteration (minutes each, 8 threads):

.. list-table::
   :header-rows: 1

   * - iteration
     - Full pass 2
     - P1
   * - 0
     - 84,618
     - 94,735 (11)
   * - 1
     - 60,914
     - 71,765 (11)
   * - 2
     - 57,571
     - 67,587
   * - 3
     - 22,083
     - 30,684
   * - 4
     - 8,984
     - 17,402
   * - 5
     - 5,034
     - 12,613

Violations after the fifth iteration by 200 um tile: the tiles at the gap's
mouth (600 to 800 um by 800 to 1,200 um) held 1,575 in Full pass 2 and 64
in P1; the band (1,400 to 3,000 um by 400 to 800 um) held 2,480 in Full
pass 2 and 10,738 in P1. P1
was stopped in its sixth iteration. The screens do what they were meant
to; the margins of 50% do not pay for themselves in this band, and went
back to 20% (8d13ca3). The slew misses stay a listed miss.

Run P2: the screens alone
-------------------------

P2 takes P1's placed and stitched database (the placement does not read the
margins) through the tree stage and global routing again with the margins
at 20% (8 threads). The tree stage ended at setup +0.007 ns (slow) and hold
+0.050 ns (fast), with 105,219 cells and 2,660 long-wire buffers (Full pass
2: 105,398 and 2,651). Global routing ended at 1,405 overflow (met1 190, met2
625, met3 444, met4 146) and 5.32 m of wire. By 200 um tile the overflow at
the gap's mouth fell from 289 to 83, and the band held about what it held in
Full pass 2; about 400 of the rest lie at the north-west, over and beside
the u_cap_tx0 SRAM (0 to 400 um by 1,000 to 1,400 um), where Full pass 2 had
48. Antenna repair at global route took 5 minutes; the stage's own timing on
global-route parasitics read setup -1.410 ns at the slow corner after it
(+0.203 ns before it).

The router's first iterations (8 threads): 86,125, 63,237, 59,777,
22,307, 8,455 and 4,577 violations (Full pass 2: 84,618, 60,914, 57,571,
22,083, 8,984 and 5,034). After the fifth, the tiles at the gap's mouth (600
to 800 um by 800 to 1,200 um) held 291 (Full pass 2: 1,575; P1: 64) and the
band 3,042 (2,480; P1: 10,738). Iterations 6 to 11 left 3,286, 2,471,
2,042, 1,772, 1,127 and 930 (Full pass 2: 3,598, 2,921, 2,454, 2,248,
1,737 and 1,555), about 5 minutes each to the ninth. The router had not ended when this record was written; P2 has no routed
database yet, and its global-route database is the start for the next
attempt.

The repair stage
----------------

Three changes, each found on Full pass 2's routed database:

* The resizer had no parasitics source once the stage read its extracted
  SPEF, so it timed every net that it changed or added by wire-load models,
  which have no wire here (EST-0027). Run F gave it the global routes as the
  source (``est::set_parasitics_src detailed_routing``): the SRAM clock
  step's ``insert_buffer`` then stopped the session on a floating-point
  exception (it legalizes each buffer without the legalizer's grid), and
  once that step came first, setup repair stopped on its first pass with
  RSZ-0074. With placement as the source, a probe session kept the
  extracted slack (-1.584 ns setup at the slow corner before repair),
  repaired setup to +0.103 ns and held it through 308 hold buffers; run G
  uses it.
* Two SRAM clock pins, u_sum1 and u_sum2 ``clk0``, sit low on an edge that
  faces a channel without rows. A delay buffer inserted at such a pin was
  legalized 415 um away and drove the whole wire; after run F's first round
  u_sum2's address pins missed hold by 0.755 ns at the slow corner. The
  delay buffers now go in front of the pin's own driver buffer.
* A new step (``flow/scripts/clock_pin_slew.tcl``) buffers clock pins over
  ECO_CLOCK_PIN_SLEW = 0.23 ns at the slow corner. A probe of run B's final
  database with sign-off's parasitics found the pins over 150 ps at the
  typical corner 1.55 to 1.62 times slower at the slow corner, each at the
  far end of a long tree net with few sinks (up to 740 um). Each group of up
  to 6 pins within 40 um gets a ``clkbuf_8`` at its centre; a lone SRAM
  clock pin gets a ``clkbuf_16`` driver instead. On run B's database it gave
  42 buffers and 2 stronger drivers for 85 pins, with one pin still over on
  the stage's estimates (u_sum1 ``clk0``, 0.277 ns).

The stage now repairs in up to two rounds: a second round starts from the
first round's wires, extracted again, and runs while setup at the slow corner
or hold at the fast one still misses. A setup repair that stops on RSZ-0074
keeps the net that the message names and runs again.

Run G
-----

Run F (5db2015, then stopped) gave the resizer the global routes as its
source. Setup repair stopped on RSZ-0074 in both rounds, hold repair put in
111 buffers, and after its first round, extracted, the stage read setup
-0.289 ns and hold -0.755 ns at the slow corner, on u_sum2's address pins
behind a delay buffer 415 um from its pin. It was stopped in its second
round's reroute.

Run G (2375a79) ran the stage as it now stands, up to the changes after it
(below), on Full pass 2's routed database in 111 minutes on 4 threads:

.. list-table::
   :header-rows: 1

   * - step
     - round 1
     - round 2
   * - SRAM clock delay
     - 26 ``clkbuf_2`` on 10 pins (-0.872 to -0.380 ns before, -0.241 to
       -0.102 ns after, estimates)
     - not run
   * - clock-pin slew
     - 42 ``clkbuf_8`` for 83 pins, 2 drivers to ``clkbuf_16``
     - not run
   * - setup repair
     - 32 endpoints, 5 cells resized
     - 9 endpoints; stopped on RSZ-0074 (``u_coef/_0003_``)
   * - hold repair (0.1 ns margin)
     - 420 endpoints, 417 buffers
     - 31 endpoints, 31 buffers
   * - cells added, nets taken off
     - 487, 1,910
     - 31, 107
   * - reroute, violations by iteration
     - 16,387 to 1,188 in 11
     - 5,314 to 2,632 in 11
   * - slack after the round, extracted (slow setup, slow hold, fast hold)
     - -0.401, +0.011, +0.025 ns
     - -0.414, +0.320, +0.096 ns

The second round's setup repair read no net from the stage's log, which had
not been written yet; the stage now takes the net from the repair's own
messages (9ce2426). A trial of that on run G's first-round database (3
threads, stopped after its reroute began) marked ``u_coef/_0003_``
``dont_touch`` and ran the repair five times; RSZ-0074 came every time on the
same net, so the setup repair there did nothing. A probe session on the
same database that took the net's wire off between two incremental global
routes repaired setup on its second attempt (8 cells resized, -0.401 to
+0.130 ns on the stage's estimates); the stage does that now (cca16cf), but
has not run to its end with it. The path that misses setup
runs through that net: ``u_apb/access_addr[3]`` to
``u_regs/access_rdata[11]`` through ``u_coef/_2779_`` and a ``buf_2``
driving 14 loads at 1.445 ns slew, with the capture clock 1.254 ns earlier
than the launch clock.

Run G's sign-off run
--------------------

``make signoff-run NUM_CORES=4`` in the clone built the final database, the
GDS and the views from run G's stage and ran ``signoff run --record`` (24
minutes): SIGNOFF OPEN, 21 checks passed; open rtl, routing, antenna, drc,
lvs, slack, clocks, electrical.

.. list-table::
   :header-rows: 1

   * - figure
     - Full pass 3, run B
     - run G
   * - setup, func, ss / tt / ff (ns)
     - -0.056 / +3.047 / +3.935
     - -0.432 / +3.055 / +3.951 (9 endpoints at ss, 2.023 ns in all)
   * - hold, func and shift, ss / tt / ff (ns)
     - +0.168 / -0.006 / +0.009
     - +0.287 / +0.050 / +0.060, none missed
   * - setup, shift, ss (ns)
     - +7.254
     - +7.150
   * - clock-pin slew at tt
     - 520 ps, 52 of 6,559 pins over
     - 144.3 ps, none over
   * - port register skew at ss
     - 0.516 ns (``u_act/sample[0]``)
     - 0.546 ns (same register), 1 of 90 over
   * - router violations
     - 724
     - 1,363
   * - DRC markers
     - 137 in 6 rules
     - 259 in 5 rules (m1.2 127, m2.2 97, m3.2 25, m2.7 6, m1.7 4)
   * - LVS
     - 33 shorts, 11 SRAM-edge faults
     - 36 shorts (the same VDD to VSS one among them), 13 SRAM-edge faults
   * - antenna
     - 189 nets
     - 201 nets, worst 744.91 against 400
   * - slew / capacitance misses at ss
     - 1,957 / 43 pins
     - 2,024 / 46 pins
   * - placed cells, cell area, utilization
     - 93,039, 669,677 um2, 60.55%
     - 93,365, 672,985 um2, 60.62%
   * - power, IR drop
     - 122.87 mW, 0.07%
     - 123.40 mW, 0.07%

Run G is the first routed database on which hold passes at every corner
and no clock pin is over the slew limit; it trades that for 0.376 ns of
setup on the APB read path and 639 more router violations; 1,271 of its
1,363 lie in the crowded corner at the gap's mouth (600 to 800 um by 800 to
1,200 um), which the routed database of Full pass 2 keeps. The README's table stays on run B.

.. image:: full_pass_4.png
   :width: 100%

Run G's final database (met1 to met4, no power nets).

Own checks on run G's final database
------------------------------------

Each own check was run with every built file named old (as in Full pass 3),
on 3 threads: the model tests, the four-state reset check, the floorplan
check, the shift simulation through all eight chains and the register copy
check passed. The clock-tree check failed at the slow corner in ``func`` and
``shift``: u_cap_obs0, u_cap_obs1 and u_cap_tx1 ``clk0`` arrive 0.649, 0.517
and 0.509 ns ahead of the mean of their registers (limit 0.5); the fast
corner passed. The clock-pin step had put a ``clkbuf_8`` in front of the
capture unit's clock gate (``u_capture/u_clock_gate/u_cell``), which
delayed the capture SRAMs' registers after the SRAM clock step had measured
them. The clock-pin step now runs first (a78d30b); that has not run yet.

Not done here
-------------

* P2 has not been routed to its end, so the screens' effect on a finished
  route, and on the repair stage after it, is not known.
* The repair stage with the RSZ-0074 change (cca16cf) has not run to its
  end; a run of it on Full pass 2's routed database was still going when
  this record was written.
* ``make signoff`` has not run in one go from a clean checkout.

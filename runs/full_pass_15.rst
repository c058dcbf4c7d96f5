Full pass 15: closing the route after the repair stage
======================================================

The machine of *Full pass 14* was replaced: no build folder was left, and
every database of this pass was built afresh from committed files.

What a clean checkout's sign-off found
--------------------------------------

A report of a clean checkout's ``make signoff`` of commit ``28d185a``, run
on two other machines, gives failures on items outside the pending list
(figures as the report gives them; it does not give the thread count):

* routing: met2 spacing 3, met1 short 5, met2 short 1 and one more item,
  all at x 2,509.5 to 2,512.0 um, y 563.4 to 565.3 um, among
  ``u_act/_34650_``, ``u_coef/_1984_``, ``u_coef/net26789``,
  ``u_apb/net26960`` and ``u_coef/g_shadow[33].word[6]``;
* DRC: 2 of m2.2 (min. m2 spacing 0.14 um) at (2509.46, 565.34) and
  (2511.98, 563.38);
* LVS: 1 short among ``u_act/_34650_``, ``u_coef/_1984_`` and
  ``u_coef/net26789``;
* antenna, in both revisions: ``u_coef/net26884`` on met3 at
  ``u_coef/g_shadow[22].word[10]$_DFF_PN0_/D``, ratio 1543.89 against at
  most 400.

The place lies in the band under the notch, among the coefficient store's
shadow registers. Rev B's list holds the antenna net alone, so rev B's
router run on rev A's database, which routes the whole database again
from its wires, left no routing, DRC or LVS fault there.

The change (commit ``fa69c78``)
-------------------------------

``close_route`` in ``flow/scripts/eco_route.tcl`` now ends the repair stage
and the reroute stage. While the last router run leaves a violation or a
net breaks an antenna rule, and for at most ``ECO_VIOLATION_REROUTES`` +
``ECO_VIOLATION_MOVES`` passes (2 + 2), a pass

1. puts diodes on the nets over an antenna rule (``repair_antennas`` with
   every placed cell locked, as before),
2. takes the wires off the nets that the router report names, and, from the
   third pass on, moves each standard cell whose outline lies within
   ``ECO_VIOLATION_CLEARANCE`` (1.0 um) of a violation's box to the nearest
   place with ``ECO_VIOLATION_PADDING`` (2) free sites on each side, every
   other cell locked (tie cells, physical cells, clock buffers, clock gates
   and drivers of clock nets stay), and takes the wires off those cells'
   nets too,
3. routes the unwired nets globally and runs the router for
   ``ECO_ROUTE_ITERATIONS`` (10).

The router report is read strictly: each violation must have its type,
sources of a known kind and a box, and any other line fails the stage.
The stage prints the router violations and antenna nets that are left; it
does not stop on them, since sign-off judges them.

The test: ``make eco-route-test``
---------------------------------

``tests/eco/routed_design.tcl`` builds a small routed database on one
thread: 240 registers with exclusive-OR feedback from far stages and one
net from the west end of the core to the east, 482 cells in a core of
287.04 x 32.64 um at 70% utilization, under the platform's power grid,
routed on met1 to met3 with one router iteration. It ends with 32 router
violations and one net over an antenna rule. ``tests/eco/close_route_test.tcl``
then checks, on one thread:

* the reader takes the 32 violations from the report's 96 lines, and fails
  on a copy with a box line that it cannot read, on one with a source of an
  unknown kind, on one whose last violation has no box and on a missing
  report; ``unwire_nets`` fails on a net that is not in the database;
* ``free_violation_sites`` on the first ten violations chose 15 cells and
  moved 11 of them (0.92 to 16.56 um), and no other cell;
* ``close_route`` with move passes from the first pass
  (``ECO_VIOLATION_REROUTES = 0``): its first pass put 25 diodes, moved 13
  of the 26 cells at the violations and unwired 68 nets, and its router run
  left 0 violations and 0 antenna nets; every net is routed, and no cell
  but diodes was added.

The test failed, as it must, on two faulty copies of the step: without
the padding (no cell moved: 2 checks failed) and without the antenna repair
(one antenna net left and no diode: 2 checks failed). It takes about a
minute and is part of ``make ci``.

This shows the passes working on a small database. Whether they clear the
reported place in this design is shown only by a run of the design that
reaches the end of the repair stage; none has yet (below).

Runs of this pass
-----------------

Two clones of ``28d185a`` started the flow from an empty build folder at
02:40, run F10 on 10 threads and run R4 on 4 threads (the Makefile's
default). The stages up to the placement are the same on both: ``1_synth``,
``2_6_pdn`` and ``3_place`` are byte for byte equal, and both placements
ended at 03:30.

CI
--

``.ci/run`` in a fresh clone of ``fa69c78`` with an empty HOME, on 3
threads beside runs F10 and R4: rc 0 in 67 minutes (03:04 to 04:12), with
``make eco-route-test`` giving the figures above.

Route stages of runs F10 and R4
-------------------------------

Both runs went on from the same placement. The tree and global-route
stages' logs agree line for line but for thread counts and run times (tree
done at 04:00 and 04:01, global route at 04:32 and 04:47); the two
``4_cts.odb`` files differ in bytes, so the stages are taken as the same
layout by their logs only. The route stage then differs with the thread
count:

* run F10 (10 threads): 2 hours 1 minute (04:32 to 06:33), router ended at
  0 violations, 108 nets over an antenna rule (``detailed_route_antennas``,
  which the repair stage repairs);
* run R4 (4 threads, the default): 3 hours 15 minutes (04:47 to 08:02),
  router ended at 1 violation (a met1 short between ``u_act/_05273_`` and
  VSS at (2138.24, 554.64) um), 111 nets over an antenna rule.

Neither run reached the repair stage in this pass. Run R4 is, by the logs,
the flow of a clean checkout on the default thread count up to the route
stage; its repair stage on 4 threads with ``28d185a``'s scripts would show
whether it is the reported layout, and the same stage with ``fa69c78``'s
whether the closing passes clear it. Both databases stay in this machine's
build cache.

Probe: the moves at the reported place
--------------------------------------

``scripts/move_probe.tcl`` (committed; run by hand on 8 threads) read run
F10's ``5_2_route.odb`` and a report written by hand in the router's form
with a box of 0.14 x 0.14 um at each of the seven places that report
gives for the routing faults, and no nets (the reported nets of the repair
stage do not exist before it). ``free_violation_sites`` chose the four
cells within 1 um of them: ``u_coef/_3347_``, ``u_coef/_4775_``,
``u_coef/_4776_`` (the driver of ``u_coef/_1984_``, one of the shorted
nets) and the register ``u_coef/g_active[2].tap_words[6]``, and moved them
by (0.92, 0), (2.30, -2.72), (0, -5.44) and (22.54, 10.88) um; no other
cell moved. The register's move of 25 um is the nearest room with two free
sites each side in the band; the stage's timing report after the passes
would show its cost, which this probe does not measure. The wires of 14
nets were taken off and routed again. The router's violations after its
iterations were 363, 219, 173, 165, 161, 90 (optimization iterations 0
to 5), 36, 36 (guide-tile iterations) and 0 (stubborn tiles); the probe
ended at 08:33 with 0 violations and every net routed (its log's last
lines: "probe: the router leaves 0 violations", "probe: every net routed:
1"). The probe ran no antenna check, timing report or sign-off check, so it
shows only that the moved cells route again in this layout.

Repair stage with the closing passes on runs F10 and R4
-------------------------------------------------------

Two clones of ``0c9b733`` (the flow scripts of ``fa69c78``) ran ``make
eco`` on the build folders of runs F10 (10 threads, run F10E) and R4
(4 threads, run R4E) from 14:21; the stage keys up to the route stage
were unchanged, so only the repair stage ran. Figures are from the
stages' logs (``logs/5_3_eco.log``) and router reports.

* Run F10E: after the repair rounds and the antenna rounds the last
  router run left 86 violations and 3 nets over an antenna rule. Closing
  pass 1 (antenna repair, the wires of 19 of 21 nets taken off and routed
  again) left 86 violations and 1 antenna net; pass 2 left 86 and 0
  (report written 17:55). Of the 86, 57 are on one net, ``u_coef/_0810_``,
  with ``u_sum2/u_macro`` (31), VDD (13), ``sum2_p1_rdata[5]`` (5) and VSS
  (4); the rest are met1 and met2 shorts and spacing faults among a few
  ``u_act`` and ``u_coef`` nets. Pass 3's moves then stopped the stage:
  the detailed placement of the 20 cells chosen gave a largest
  displacement of 244.3 um, ``DPL-0011 Padding check failed (1)`` and
  ``DPL-0033 detailed placement checks failed`` (``eco.tcl`` line 384);
  make failed and no ``5_3_eco.odb`` was written.
* Run R4E: the last router run left 33 violations and 4 antenna nets;
  pass 1 left 53 and 0, pass 2 left 61 and 1 (19:14). Pass 3 moved 10
  cells (largest move (-17.02, -27.20) um, ``u_act/hold30341``) with no
  placement failure and took the wires of 39 of 41 nets off: 61 and 0.
  Pass 4 chose 4 cells and moved none, took 26 of 28 nets' wires off:
  61 and 0. The stage ended at 20:13 with 61 router violations and no net
  over an antenna rule (``5_3_eco.odb`` written); setup WNS -2.409 ns (TNS
  -2.409 ns) at the slow corner and 4.010 ns at the fast, hold WNS 0.341
  and 0.098 ns, on the stage's extracted wires. Of the 61, 48 are shorts
  and spacing faults of one net, ``u_coef/net24800``, with
  ``u_sum2/u_macro`` (22), VSS (8), VDD (8) and ``sum2_p1_rdata[6]`` and
  ``[4]`` (10); the rest are a few ``u_act`` shorts, among them
  ``u_act/_05273_`` to VSS, the route stage's one violation.

So on this design the closing passes do not do what the small test
shows: rerouting the violation nets left the count at 86 on run F10E and
raised it from 33 to 61 on run R4E, and the move step fails its own
placement check on run F10E. In both runs most of what is left is one
``u_coef`` net driven through ``u_sum2``'s macro, its supply and its read
pins, which no reroute or move of nearby cells has changed. No sign-off
check has run on the current flow, and the reported faults are
neither shown cleared nor measured again. Causes not yet read: why the
router puts ``u_coef/_0810_`` and ``u_coef/net24800`` into ``u_sum2``'s macro and supply pins
(pin access at the macro's edge is the first place to look), and which of
the 20 cells broke the padding and moved 244 um (a cell whose padded
width has no room within the band, for which the step should fail before
placement or choose again).

Sign-off checks on run R4E's final layout
-----------------------------------------

``make final gds`` (4 threads) then wrote run R4E's final database and
GDS, and ``signoff run signoff/wompoo_dpd.toml`` ran on them in two parts,
each with its own output folder: ``--only routing,antenna`` (4 threads)
and ``--only drc,lvs`` (10 threads). Results as ``signoff`` printed them
(SIGNOFF PARTIAL, not signed off, since every other check was left out):

* antenna: PASS, 1 of 1 items (153 s);
* routing: PASS, 5 of 5 items (360 s), with the note that the router's
  checker skips some LEF58_ENCLOSURE rules; wire length 3,563,600 um;
* LVS: PASS, 10 of 10 items (990 s; the SRAMs are black boxes);
* DRC: PASS, 3 of 3 items (2116 s; SRAMs black boxes; density was not
  checked).

So on this layout sign-off's routing, antenna, DRC and LVS checks find none of
the reported faults, although the router's own report after the repair
stage lists 61 violations (sign-off's routing check does not count what
the router's report counts, as in *Full pass 8*). This is one layout at
4 threads; it does not show that every thread count gives a clean layout,
and run F10E's stage failed before a final database.

Full pass 12: run OG4 taken on from its route, and the hot spot over u_sum2
=========================================================================

The machine of *Full pass 11* was kept, with its build folders. Run OG4 of
that pass had not been cut short by the session's end, as its record first
said: its log shows that its repair stage stopped the run three minutes in,
345 minutes after the start, with RSZ-2008 (below). This pass mends that
stop, takes run OG4 on from its route stage's database (run OG4R), and reads
why its router spent so long and ended with so many violations.

Run OG4R: the repair stage past RSZ-2008
----------------------------------------

Run OG4R is run OG4's clone and build folder, at commit ``c26f39b`` with
two later changes on top: the view check's files of commit ``7307b2f``
(``scripts/check_views.py``, ``check_views_database.tcl``,
``check_views_faults.py``, ``mk/views.mk``, which no stage's key reads) and
the repair-stage change of commit ``442d4cb``. The other changes since
``c26f39b`` (``band_offsets`` in ``flow/scripts/slots.tcl``, which returns
nothing while ``WRITE_FACE_ROWS`` is 0, and documents) were left out, since
``slots.tcl`` is in the floorplan's and the tree's keys and would have
started the flow again from the floorplan. ``make signoff NUM_CORES=12``
then reran only the repair stage and what follows it.

The stop
~~~~~~~~

Run OG4's repair stage extracted its route, read -1.516 ns of setup at the
slow corner, and stopped at the first move of setup repair::

   [CRITICAL RSZ-2008] buffering pin u_cap_obs0/u_macro/dout0[14]: wire step options empty
   signoff: the flow stopped before the final database, after 345 minutes on 12 threads

A critical message ends the session; the stage's ``catch`` round the repair
(for RSZ-0074) never sees it. The net on that pin (``obs0_rdata[14]``) runs
10 um from the SRAM output to one ``clkbuf_2`` and carries eight antenna
diodes from global route; the SRAM output's limit is 27.56 fF. The
resizer's rebuffer found no wire step that a buffer there could drive
within the limits, which its own comment calls an internal error. The same
stop reappeared at the same move when the stage was started again
unchanged (3 minutes 48 seconds).

The change (commit ``442d4cb``): the repair stage marks the 448 nets that
SRAM outputs drive (``dout0``/``dout1`` of seven SRAMs) dont_touch for the
length of its setup repair and clears the mark after it, before hold
repair. Their drivers and loads stay sizable. With it the setup repair
ran.

The repair stage
~~~~~~~~~~~~~~~~

The stage started at 03:56. On the route stage's wires (the same
extraction as run OG4's):

.. list-table::
   :header-rows: 1

   * - step
     - round 1
     - round 2
   * - setup repair (estimates)
     - 110 endpoints; one RSZ-0074 stop (``access_wdata[6]``, routed afresh);
       then 29 cells resized, 1 buffer, 2 pin swaps; -1.516 to +0.071 ns,
       one endpoint left
     - 178 endpoints; 69 resized, 3 buffers, 5 pin swaps; -0.138 ns left at
       ``u_apb_reset_sync/second_stage``, which 4 capture clock buffers did
       not mend (-0.144 ns estimated)
   * - hold repair
     - 37 buffers
     - 5 buffers
   * - cells added, nets touched, nets unwired
     - 38, 340, 275
     - 12, 188, 43
   * - router (10 iterations at most), violations after each
     - first call stopped in iteration 0 with DRT-1231 on
       ``u_coef/g_shadow[9].word[23]$_DFF_PN0_/RESET_B``; its net
       (``u_coef/net26083``) lost its wires and the router ran again:
       8,151 4,398 4,089 3,603 3,418 3,283 3,230 3,207 3,164 3,155 3,115
     - 10,627 6,372 5,880 5,000 4,516 4,239 4,134 4,065 4,033 3,979 3,837
   * - extracted after the round, setup / hold (ss) / hold (ff), ns
     - -2.620 (TNS -31.724) / +0.333 / +0.096
     - not extracted (the stage extracts only before a further round)

The route stage had left 572 violations; each of the stage's router runs
left over 3,000, and the first round's reroute made setup worse (-1.516 to
-2.620 ns). The router's report of round 2 (``eco_route_drc.rpt``, read
by the same script) puts 2,954 of its 3,837 violations within x 2,189 to
2,992 um and y below 700 um, over and inside u_sum2, and 820 of them
against u_sum2's SRAM on 10 nets; 3,264 are shorts. The antenna round then
found 154 nets over a rule and put in 861 diodes (GRT-0243: "Unable to
repair antennas on net with diodes"). The last router run (20 iterations
at most) had started on them when the run was stopped by hand at 06:16,
2 hours 20 minutes into the stage: with over 3,000 violations to clear
(the route stage's router had taken 87 minutes to go from 1,249 to 572 in
the same place), the final database, sign-off and rev B could not have
come within this session. The cores went to
run W1's detailed route (below). No final database, sign-off or own check
came out of run OG4R.

The hot spot over u_sum2
------------------------

Run OG4's route stage ended at 572 router violations where run X7's
(*Full pass 9*, no repeaters at global route) ended at one. Its router's
DRC reports (``detailed_route_drc.rpt``, read by a short script over the
violations' boxes and sources) place them:

.. list-table::
   :header-rows: 1

   * - route stage report
     - violations
     - within x 2,189 to 2,992 um, y below 540 um (u_sum2 and the rows above it)
     - with u_sum2's SRAM as a source
     - nets in those
   * - after iteration 10
     - 1,249
     - 641
     - 375
     - 11
   * - at the end (iteration 20)
     - 572
     - 439
     - 315
     - 10

More than half of the last violations are shorts and spacings against
u_sum2's own obstructions, on ten nets: five with both ends in the rows north of the SRAM, two
write-data nets from a repeater north of it to its ``din0`` pins, and
three from APB input buffers or a repeater at the south edge to repeaters
north of it. For example ``u_gram/net25439`` runs from a
``buf_12`` at (2235.6, 486.9) to a ``buf_6`` at (2580.6, 484.2), and its
global route (``route.guide``) goes down the 60 um channel between u_sum1
and u_sum2 to y = 373 um, then east on met3 across the SRAM to x = 2,546 um
and back up on met4. The SRAM's LEF obstructs met1 and met2 over the whole
macro and met3 and met4 over 275,175 and 278,164 of its 284,538 um2, so
no such wire can be legal. Global routing allows congestion
(``GLOBAL_ROUTE_ALLOW_CONGESTION = 1``), and where the rows above the SRAM
are full it sends nets through gcells of capacity 0.

The first global route's congestion report shows the same place: 412 of
its 1,396 overflowed gcells lie inside u_sum2, each ``capacity:0
usage:1``. The picture (``runs/full_pass_12_og4_grt.png``, run OG4's
global-route database with its guides and those overflowed gcells in red)
has the red over the rows above u_sum2 and into the SRAM, and a column of
red down the channel east of it to the south edge:

.. image:: full_pass_12_og4_grt.png

Run W1 of *Full pass 11* (three rows under each sum SRAM's write face) had
48 of its 455 overflowed gcells inside u_sum2. Counting nets whose guides
on met1 to met4 lie more than 7 um inside an SRAM: 17 in run OG4's final
global routes, all in u_sum2, and 3 in run W1's.

The rows above u_sum2 are full. Within x 2,249 to 2,932 um and y 477 to
650 um (118,159 um2, read from run OG4's route database by a short
OpenROAD script), cells without fill and taps take 93,836 um2, 79%:
the coefficient store 53,440 um2, the actuator 15,013, the APB slave 6,152,
571 repeaters from global route 6,941, and 730 antenna diodes 1,827. The
floorplan puts the coefficient store there on purpose (*Wompoo-DPD
Architecture*, "Floorplan": both coefficient copies in the actuator band,
the registers and APB slave under the notch); the repeaters and diodes of
global route come on top of it, and the sum SRAM's write data, driven from
those rows, must reach its south face.

In run W1 the same strip holds about as much (92,825 um2), but only 6 of
u_sum2's repeaters against 81 in run OG4: with rows under the write face,
the write-data repeaters stand south of the SRAM.

Run W1's detailed route
-----------------------

Run W1 (*Full pass 11*: ``WRITE_FACE_ROWS = 3`` with the row area given
back, stages from the floorplan to global route on 3 threads at commit
``ebbc771``) had been stopped in its router's first iteration. Its route
stage ran in this pass by hand with the stage's own script and settings
(``ROUTE_STEP=detail``, ``flow/scripts/route.tcl`` of its clone, through
``make`` for the exported settings, ``NUM_CORES=12 WRITE_FACE_ROWS=3``),
from its global-route database, on 12 threads as run OG4's, with nothing
else running but a 1-thread picture and short scripts. Its stages before
the route ran on 3 threads, so its placement is not the one that 12 threads
would give; the comparison is of two samples. Its output went to a
folder of its own (``t12/``), outside the stage keys.

.. list-table::
   :header-rows: 1

   * -
     - run OG4 (write faces without rows)
     - run W1
   * - router iterations 0 to 4, violations after each
     - 80,249 56,231 53,447 20,123 8,412
     - 73,089 51,407 49,119 16,388 4,832
   * - their elapsed time
     - 16:12 12:54 13:44 18:59 10:36 (72 min)
     - 15:55 14:18 21:14 24:15 9:22 (85 min)
   * - after iteration 10
     - 1,249 (641 over and inside u_sum2, 375 against its SRAM)
     - 66 (none against an SRAM)
   * - at the end (iteration 20)
     - 572
     - 1 (a met1 short between ``u_act/_00939_`` and ``u_act/_00941_`` at
       (2,055.9, 596.5))
   * - router time
     - 3 h 21 min 41 s
     - 1 h 55 min 20 s
   * - route stage (wall clock)
     - 210.5 min
     - 124.5 min
   * - nets over an antenna rule after the route stage
     - 157
     - 107

Run W1's violations after iteration 5 were 2,114 1,138 749 464 338 66 40
37 29 29 25 25 18 1 1 1. The first iterations cost as much as run OG4's
(85 against 72 minutes to iteration 4); the difference is the tail, which
in run OG4 worked on the nets through u_sum2 for 10 iterations without
ending them. The write-face rows thus take about 86 minutes off the route
stage on this machine and leave the router one violation in place of 572.
Their cost stays as measured at global route: -0.371 ns setup at the end
of the global-route stage against -0.112 ns (*Full pass 11*).
``WRITE_FACE_ROWS`` still defaults to 0 in this pass: the repair stage and
sign-off have not yet run on run W1.

.. image:: full_pass_12_w1_route.png

Run W1's repair stage
~~~~~~~~~~~~~~~~~~~~~

Run W1R: the repair stage of commit ``442d4cb`` (SRAM output nets held
out of setup repair), run by hand as above from ``/work/main``'s scripts on
run W1's routed database (``NUM_CORES=12 WRITE_FACE_ROWS=3``), started at
08:24. As recorded at 08:48, while it was still running:

* extracted route: -1.423 ns setup (TNS -3.684) and +0.244 ns hold at the
  slow corner, +3.724 / -0.015 ns at the fast one (run OG4: -1.516 /
  -13.584, +0.358, +0.049);
* round 1: setup repair (no RSZ-2008, no RSZ-0074) to +0.354 ns on its
  estimates with 26 cells resized, one cloned and 2 pin swaps, 58 hold
  buffers, 63 cells added, 439 nets touched, 259 unwired;
* its router, violations after each iteration: 3,980 1,035 978 462 295
  (run OG4R's first round: 8,151 4,398 4,089 3,603 3,418).

As recorded again at 10:21, still running:

* round 1's router ended at 3 violations (3,980 1,035 978 462 295 218 148
  88 70 56 3); extracted, setup read -0.249 ns (TNS -0.249) and hold
  +0.346 ns at the slow corner, +0.100 ns at the fast one (run OG4R after
  its round 1: -2.620 ns and 3,115 violations);
* round 2: setup to +0.501 ns on estimates (8 cells resized), one hold
  buffer, 28 nets touched, 5 unwired; its router ended at 3 violations;
* antenna round 1: 107 nets over a rule, 384 diodes; the last router run
  (20 iterations at most) after them: 19,408 7,649 6,418 3,091 1,694 965
  797 526 421 after its first nine iterations.

Its end, the final database, sign-off and rev B are not in this record:
the session's end came before them.

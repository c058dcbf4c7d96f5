Full pass 11: one make signoff on a new machine, and the write-face rows with their row area given back
========================================================================================================

The build folders of earlier passes did not survive onto this pass's
machine, so every database here was built again from committed files. This
pass runs the flow of commit ``c26f39b`` in one ``make signoff`` from a
clean checkout with an empty build folder on 12 threads (run OG4), and,
beside it on 3 threads, the write-face rows of *Full pass 10* with the row
area that they add taken out of a channel without cells (run W1).

Run OG4: one make signoff from a clean checkout
-----------------------------------------------

Commit ``c26f39b`` carries every default of *Full pass 10*: repeaters on
long nets and repair of nets near the slew limit at global route, buffers
in front of far SRAM inputs, the clock-pin step at 0.17 ns, and the repair
stage's second router call after DRT-1231. Started at 20:03 with
``make signoff NUM_CORES=12``.

Up to the first global route it rebuilt run X7's and run OG3's databases
exactly on this machine: cell area 552,395 um2 with scan flops, starting
utilization 45.58%, first global route overflow 398 and slack -1.906 ns
(ss setup) / -0.278 ns (ff hold), to the last digit. Its global route stage
then matched run Y2 of *Full pass 10*: 171 clock buffers for 445 clock
pins, 782 repeaters, 509 cells resized, 340 hold buffers, 113 SRAM input
buffers (172 inputs with no row within 20 um), diodes 2,342 + 563 + 350,
23 nets over an antenna rule, and -0.112 ns (ss setup) / +0.045 ns (ff
hold) at the stage's end.

Stage times (file times of the stage databases):

.. list-table::
   :header-rows: 1

   * - stage
     - run OG4 (this machine, 12 threads)
     - run OG3 (*Full pass 10*, 12 threads)
   * - synthesis to power grid
     - 3 min
     - 2.5 min
   * - placement and scan stitching
     - 48.5 min
     - 43 min
   * - tree
     - 34.5 min
     - 26 min
   * - global route (with repair and antenna passes)
     - 45 min
     - 24.5 min
   * - route stage (router, 20 iterations at most)
     - 210.5 min, 572 violations at the end, 157 nets over an antenna rule
     - 76 min (router 72, 85 violations at the end), 153 nets
   * - repair stage: extracted route before its rounds, setup / hold (ss) / hold (ff), ns
     - -1.516 (TNS -13.584) / +0.358 / +0.049
     - -8.434 / -0.325 / -0.248

The route stage is where the time went. The router's iterations on run
OG4's database (``5_2_route.log``, elapsed time and violations after
each):

.. list-table::
   :header-rows: 1

   * - iterations
     - elapsed
     - violations after the last of them
   * - pin access and track assignment
     - 8 min
     -
   * - 0
     - 16 min
     - 80,249
   * - 1 to 3
     - 46 min
     - 20,123
   * - 4 to 9
     - 42 min
     - 1,899
   * - 10 to 13
     - 32 min
     - 785
   * - 14 to 19
     - 33 min
     - 572 (1,509 after iteration 17)

From iteration 4 on, the router kept only 3 to 7 of its 12 threads busy
(cpu time against elapsed time). Run Y1 of *Full pass 10*, with the same
repair at global route on 8 threads, had also taken 150 minutes and ended
at 271 violations, where run OG3, without the repeaters, ended at 85 in 72
minutes. Run OG4's route stage took 210.5 minutes and ended at 572
violations and 157 nets over an antenna rule: the 782 repeaters and their nets at global route appear to make
the first iterations' work much larger (both runs with them were slow; no
run has yet tried them on one machine and thread count against a run
without them). The repair stage started 5 h 42 min into the run. Its extracted route
reads -1.516 ns of setup (TNS -13.584) and +0.358 / +0.049 ns of hold at
the slow / fast corner, against run OG3's -8.434 / -0.325 / -0.248: the
clock-pin step at 0.17 ns left no hold miss here. Three minutes into the
repair stage, at the first move of its setup repair, the run stopped with
RSZ-2008, a critical message ("buffering pin u_cap_obs0/u_macro/dout0[14]:
wire step options empty"), and ``make signoff`` ended with "the flow
stopped before the final database, after 345 minutes on 12 threads". No
sign-off came out of it. This record first said that the run was still in
the repair stage when the session ended; the run's log shows the stop.
*Full pass 12* takes the run on from its route.

Run W1: write-face rows with their row area given back
------------------------------------------------------

*Full pass 10*'s run Z1 put three rows under each sum SRAM's write face
(``WRITE_FACE_ROWS`` = 3), which took the starting utilization to 44.96%,
outside the target of 46 +- 0.5%. The SRAM placement stage now gives that
row area back (``band_offsets`` in ``flow/scripts/slots.tcl``): as many
whole rows, rounded up, leave the top of the strip north of
``u_cap_tx0``, which global placement holds free (``COLUMN_TOP_SCREEN``)
and whose rows hold only the tie-offs along that SRAM's face. On run OG4's
floorplan: 16,722 um2 of band rows, nine rows given back from y =
1,466.08 um, row area 1,213,172 um2 against 1,213,540 um2 without bands.
Run W1 ran from run OG4's floorplan database to the end of global routing,
on 3 threads at lowered priority beside run OG4, with ``WRITE_FACE_ROWS=3``.

.. list-table::
   :header-rows: 1

   * -
     - run OG4 (control)
     - run W1
     - run Z1 (*Full pass 10*, no row area given back)
   * - starting utilization (floorplan check on the placed database)
     - 45.58%
     - 45.60%
     - 44.96%
   * - overflow of the first global route
     - 398
     - 248
     - 162
   * - wirelength of the first global route
     - 4.789 m
     - 4.717 m
     - 4.77 m
   * - setup (ss) / hold (ff) after it, ns
     - -1.906 / -0.278
     - -1.078 / -0.239
     - +0.232 / -0.157
   * - clock-pin step (buffers, pins over 0.17 ns)
     - 171, 445
     - 155, 406
     - 133, 321
   * - SRAM clock buffers
     - 19
     - 6
     -
   * - SRAM input buffers (inputs with no row within 20 um)
     - 113 (172)
     - 204 (53)
     - 204 (54)
   * - slew repair: buffers, cells resized; hold buffers
     - 782, 509; 340
     - 814, 520; 471
     - 814, 520; 395
   * - diodes of the three antenna passes
     - 2,342 + 563 + 350
     - 2,029 + 413 + 88
     - 2,172 + 456 + 151
   * - nets over an antenna rule at the stage's end
     - 23
     - 13
     - 15
   * - setup (ss) / hold (ff) at the stage's end, ns
     - -0.112 / +0.045
     - -0.371 / -0.028
     - +0.592 / -0.033
   * - worst setup endpoint at the stage's end
     - ``u_regs/access_rdata[0]``
     - ``u_regs/access_rdata[17]``
     -

Picture of run W1's global route: ``full_pass_11_w1_grt.png``, overflowed
gcells in red (455 against 1,396 in run OG4's, the latter not committed):
the overflow over ``u_sum2`` and in the strip east of it is gone, and what
is left lies over the coefficient store under the notch and at
``u_cap_obs0``'s face. Both runs' worst setup path at the stage's end is
the APB read data from the coefficient store into ``u_regs/access_rdata``.

W1's first global route is better than the control's in overflow,
wirelength, setup and hold, and its antenna passes needed fewer diodes;
but its stage ends 0.26 ns further from setup and misses fast hold by
28 ps, and run Z1's figures, from the same change without the rows given
back, were better still. One pair of runs does not tell the change's
effect from the placer's scatter. W1's route stage ran for 93 minutes on
3 threads without finishing its first iteration and was stopped, to give
run OG4 the cores. ``WRITE_FACE_ROWS`` stays 0 until a detailed route
judges it.

The view check against the database
-----------------------------------

Rev B's own checks now include ``check-views-revb``, and the view check
compares two more views with the database: each pin-order row's layer and
place with the pin's shape in the database (within 10 nm), and each SDC
view with its mode's own constraints, read as the flow reads them on the
built tree, by the setup and hold slack at every port at the slow corner
(within 2 ps). ``scripts/check_views_faults.py`` (``make
check-views-faults``, ``check-views-revb-faults``) copies a revision's
views, puts in three faults, runs the check on the copy and passes only if
the check fails and reports each fault.

No final database was built in this pass, so both were run on views
written by the flow's view scripts from run OG4's route-stage database
(``5_2_route.odb``; no GDS view, and its SPEFs name nodes of the SRAM
clock taps that the database lacks, STA-1652). On the views as written,
the new comparisons passed::

   check-views: SDC view of func: the slack of all 185 ports agrees with the mode's own constraints
   check-views: SDC view of shift: the slack of all 185 ports agrees with the mode's own constraints
   check-views: pin order: west 25, south 106, east 0, notch_horizontal 14, notch_vertical 13, north 25

and the check failed (43 faults) only on the missing GDS view, the
STA-1652 warnings and the parasitic count that those warnings stop. On the
faulty copy each fault was reported::

   faults: LEF obstruction in the notch, 25 observation pins moved, 25 input delays changed
   check-views: FAIL: LEF met1: obstruction (2973.8, 1476.9, 2983.8, 1486.9) reaches into the notch
   check-views: FAIL: pin order: obs_tvalid at (738.990, 0.000) on met2, database [('met2', 738.99, 1496.4)]
   check-views: FAIL: SDC view of func times 25 port slacks otherwise than the mode's own constraints, first obs_tdata[0] setup 2.9986 against 3.9986
   check-views-faults: PASS (the view check failed and reported each fault)

By the old check's code (not run on them), the same faulty pin order and
SDC view would have passed: the pin order was checked only against the edge named in its own
rows, and the SDC views were only timed. Rev B's frozen check now also
holds ``met5`` and ``via4``, the power grid's layers; that check is the
``signoff`` command's and was not run in this pass.

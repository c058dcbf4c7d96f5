Full pass 2: antenna repair at global route, then the router's 21 iterations
============================================================================

Detailed route 2 converged in the router for the first time, but its antenna
round after routing put 3,214 diodes into full rows, the reroute started
again from 41,297 violations, and the route was lost at the end of the
session. This pass repairs antennas on the global routes instead, so that the
router sees the diodes from its start, and is meant to go on through the
repair stage on the extracted routed wires, the final database, the GDS, the
hand-off views and a whole ``signoff`` run.

This record was written while the router was still in its late iterations.
The sections below say which stages had ended; those that had not are listed
at the end.

How it was built
----------------

The pass reuses the databases up to the tree stage of Detailed route 2: the
clean checkout of commit 7ef3422 built synthesis to scan stitching, and the
tree stage ran at commit b0e243b. No script or setting of those stages has
changed since. They were copied into the build folder of a clean clone of
commit 11eb67f, where ``make`` wrote their stage keys and took them as
built, and ``make signoff NUM_CORES=8`` then ran global routing with antenna
repair and the router's 21 iterations. The route script is the same in every
later commit. This is therefore not the one-go run from a clean checkout that
``make signoff`` is meant for.

The picture of Detailed route 2 shows the same placement.

Global routing and antenna repair
---------------------------------

Global routing, on 8 threads here and 6 in Detailed route 2, gave the same
overflow and slack as there: 1,157 overflow at 48.98% usage. Antenna repair
then ran three passes (``repair_antennas -iterations 3 -ratio_margin 30
-allow_congestion``), jumpers first and diodes where a jumper did not serve.
Figures from the stage log:

.. list-table::
   :header-rows: 1

   * - pass
     - violations found
     - jumpers (nets)
     - left after jumpers
     - diodes inserted
   * - 1
     - 1,252
     - 341 (313)
     - 990
     - 2,707
   * - 2
     - 257
     - 46 (43)
     - 218
     - 890
   * - 3
     - 107
     - 14 (14)
     - 95
     - 376

In all, 401 jumpers and 3,973 diodes, in 5 minutes; ``check_antennas`` on
the global routes then found 21 nets (23 pins). The whole stage took
21 minutes. One pass of this repair took over 35 minutes in Full pass 1;
the difference is not explained here.

Slack with the global routes' parasitics, flow SDC (ns):

.. list-table::
   :header-rows: 1

   * - when
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
   * - after global routing
     - +0.091
     - -0.470
     - -0.227
   * - after antenna repair
     - -0.116 (TNS -0.116)
     - -0.158
     - -0.142

The diodes load the nets that they sit on: setup lost 0.21 ns on one path
and hold improved. The repair stage after routing is there for both.

Detailed routing
----------------

Violations after each router iteration, with its time on 8 threads, against
Detailed route 2 (same placement, no diodes):

.. list-table::
   :header-rows: 1

   * - iteration
     - Detailed route 2
     - Full pass 2
     - Full pass 2 time (min)
   * - 0
     - 80,178
     - 84,618
     - 10.2
   * - 1
     - 57,081
     - 60,914
     - 12.0
   * - 2
     - 54,344
     - 57,571
     - 9.9
   * - 3
     - 19,631
     - 22,083
     - 12.9
   * - 4
     - 7,434
     - 8,984
     - 7.0
   * - 5
     - 3,590
     - 5,034
     - 4.9
   * - 6
     - 2,306
     - 3,598
     - 4.5
   * - 7
     - 1,778
     - 2,921
     - 5.8
   * - 8
     - 1,516
     - 2,454
     - 7.5
   * - 9
     - 1,345
     - 2,248
     - 10.3
   * - 10
     - 1,014
     - 1,737
     - 16.1
   * - 11
     - 809
     - 1,555
     - 11.9
   * - 12
     - 612
     - 1,460
     - 42.9
   * - 13
     - 444
     - 1,241
     - 34.1
   * - 14
     - 425
     - 1,207
     - 31.4
   * - 15
     - 373
     - 1,172
     - 18.8

With the diodes in place the router converges more slowly: from the fifth
iteration on it carries 1.4 to 3.1 times the violations of Detailed route 2,
and iterations 12 to 14 took 31 to 43 minutes each against 8 to 24. The
first 16 iterations took 4 hours 0 minutes.

Not yet reached
---------------

When this record was written, the router was in its seventeenth iteration,
and the repair stage, the final database, the GDS, the views and the
sign-off run had not started. Once the route stage has written its database,
the plan is to run the repair stage at commit e1f4a11 (its reroutes bounded
to 3 router iterations each, ``ECO_ROUTE_ITERATIONS``), and to take the
routed database also straight to the final database and a whole sign-off
run, so that a sign-off verdict exists even if the repair stage does not end
in time.

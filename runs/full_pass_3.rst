Full pass 3: the repair stage on the routed database, with sign-off's parasitics
===============================================================================

Full pass 2 ended with a routed database whose repair stage had not run to
its end: its reroute of 4,480 nets stopped at 51,096 violations after one
router iteration, with its reroutes held to 3 iterations. Its sign-off run,
of the routed database without the repair stage, missed setup by 1.604 ns and
hold by up to 0.134 ns. This pass takes the same routed database through a
reworked repair stage, the final database, the GDS, the views and a whole
``signoff`` run, and runs the project's own checks on that final database.

How it was built
----------------

The databases up to the route stage are those of Full pass 2 (see its record:
synthesis to scan stitching from a clean checkout of 7ef3422, the tree stage
at b0e243b, global and detailed routing at 11eb67f). Since then the route
script pads the tie cells before antenna repair at global route (9cef85b); the
routed database here was made before that change. The files were copied into
the build folders of two clean clones of commit 64ce944, and ``make`` was run
with every copied database named with ``-o``, so that it took them as built
and ran the repair stage onward:

* run A: ``make signoff-run NUM_CORES=8`` (the stage's default, slew,
  capacitance, setup and hold repair);
* run B: ``make signoff-run NUM_CORES=4 ECO_REPAIR_DESIGN=0`` (setup and hold
  repair alone).

``signoff-run`` builds the final database, the GDS and the views, then runs
``signoff run signoff/wompoo_dpd.toml --record``. This is not the one-go run
from a clean checkout that ``make signoff`` is meant for.

What the repair stage does now
------------------------------

Three faults of the stage were found on Full pass 2's routed database:

* The router, on a database that already has wires, spends its first three
  iterations routing only the nets that lost their wires; nets that kept
  theirs are obstacles there (26Q2's ``FlexDR``, incremental mode). With the
  reroutes held to 3 iterations, nothing could clear a violation against an
  old wire. The stage now allows 10 (``ECO_ROUTE_ITERATIONS``).
* The stage extracted both corners with the platform's single rule file, and
  read the SDC before the parasitics. A probe session on the routed database
  with sign-off's own SPEF files and the flow's SDC gave setup -1.604 ns at
  the slow corner, which matches sign-off, where the stage's own extraction
  had read -1.150 ns; but the same probe gave hold -0.944 ns at the slow
  corner on ``obs_tdata[23]``, where sign-off read -0.049 ns. The port budgets
  count from the registers' mean clock arrival, which the SDC takes when it
  is read, and there it took the estimated tree (4.502 ns against 5.751 ns
  at the port register). The stage now extracts the slow corner with the
  kit's max rules and the fast corner with its min rules, as sign-off does,
  and reads the SDC once the parasitics are in. The hand-off views use the
  same rules.
* 26 clock-tap nets shared their names with the buffers that drive them, and
  the SPEF reader took their nodes for the buffers' pins (994 STA-1652
  warnings): the port-register and SRAM clock nets had no parasitics in the
  stage's timing. The final stage renamed them only later; the stage now
  renames them first (42 nets on this database).

Slack as the stage read it before repair, extracted wires, flow SDC (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - slow
     - -1.584
     - -2.880
     - -0.098
     - -0.461
   * - fast
     - +3.920
     - 0
     - -0.096
     - -3.179

Sign-off read -1.604 ns setup and -0.068 / -0.070 ns hold (ss / ff) on the
same wires.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - run A (slew, capacitance, setup, hold)
     - run B (setup and hold)
   * - slew / fanout / capacitance misses found
     - 710 / 1 / 33
     - not repaired
   * - slew repair
     - 567 cells resized, 16 buffers on 452 nets
     - none
   * - setup repair
     - none left after slew repair
     - 19 endpoints, 6 cells resized, 1 buffer (-1.584 to +0.009 ns)
   * - hold repair (0.05 ns margin)
     - 193 endpoints, -0.098 to +0.050 ns
     - 193 endpoints, -0.098 to +0.050 ns
   * - cells added / legalization's largest move
     - 209 / 121.9 um
     - 192 / 48.3 um
   * - nets touched / wires taken off
     - 2,898 / 2,625
     - 999 / 599

Router violations after each iteration of the reroute (time in minutes;
run A on 8 threads, run B on 4):

.. list-table::
   :header-rows: 1

   * - iteration
     - run A
     - time
     - run B
     - time
   * - 0
     - 32,931
     - 5.8
     - 8,442
     - 2.9
   * - 1
     - 12,903
     - 3.5
     - 2,924
     - 2.4
   * - 2
     - 11,812
     - 3.0
     - 2,593
     - 0.9
   * - 3
     - 7,210
     - 5.7
     - 1,556
     - 3.2
   * - 4
     - 5,723
     - 4.4
     - 1,228
     - 3.6
   * - 5
     - 5,143
     - 5.6
     - 1,034
     - 3.5
   * - 6
     - 4,708
     - 6.0
     - 971
     - 4.8
   * - 7
     - 4,328
     - 7.4
     - 955
     - 5.7
   * - 8
     - 4,146
     - 9.7
     - 941
     - 5.8
   * - 9
     - 3,885
     - 7.6
     - 909
     - 5.5
   * - 10
     - 3,501
     - 15.2
     - 768
     - 19.6

The first three iterations route only the nets that lost their wires; from
the fourth on, the router also rips up old wires next to a violation. Run B
ended below the route stage's own 864, run A four times above it: its 567
resized cells were legalized up to 121.9 um from where they stood, and every
net on them was routed again.

Antenna round: ``check_antennas`` after run A's reroute found 231 nets (275
pins) and ``repair_antennas`` inserted 987 diodes; the reroute that followed
ended its first three iterations at 45,263, 24,579 and 22,714 violations,
and run A was stopped there. After run B's reroute the check found 189 nets
(227 pins) and the repair inserted 1,060 diodes; run B was stopped in its
antenna reroute's first iteration, at 28,457 violations with 80% of it done. A probe session of the same round on run
B's rerouted database (``repair_antennas`` with its neighbours free) inserted
the 1,060 diodes and moved none of the cells that were there before, so the
violations do not come from moved cells; most are shorts on met1 and met2
(11,942 and 5,336 after the second iteration of run A's round).

Where the slew misses come from
-------------------------------

A probe session on Full pass 2's final database with sign-off's slow-corner
SPEF grouped the input pins over 1.0 ns by net: 384 nets with 1,675 pins
(sign-off counted 1,994 pins there, SRAM pins with the kit view's own limits
among them). Their median half-perimeter is 215 um and the longest 1,304 um;
the longest are driven by the input-port buffers (``input12393``, a
``buf_4`` driving 1,017 um with 31 antenna diodes) and by the buffers that
repair before routing put on long nets (``wire*``, ``fanout*``). 98 of the
384 nets carry diodes from antenna repair at global route, whose pins count
among the misses. Repair at global route is off in the route stage
(``GLOBAL_ROUTE_REPAIR_DESIGN = 0``), so no repair has seen these nets'
routed lengths before the repair stage, and there, slew repair moves too
many cells for the reroute (run A).

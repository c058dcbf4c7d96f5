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

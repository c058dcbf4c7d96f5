Global route 6: u_cap_tx0 at the north edge (rejected)
======================================================

In Detailed route 2, 194 of the router's last 215 violations and about 350 of
the global overflow lay at the west column. The placed design of that run
(its tree-stage database, probed by instance location) had 3,400 cells in the
strip between ``u_cap_tx0`` and the north edge: 1,762 of ``u_gram`` and 1,363
of ``u_act``, with the transmit sample registers among them. Only the macro's
tie-offs face that strip, and it opens on the core only through the north
channel, so every net from it runs around the column.

This run moved ``u_cap_tx0`` up to the north edge's tie-off gap, so that the
strip has no rows and the transmit entry gap below the macro, which its data
face and that of ``u_cap_obs1`` share with the transmit pins, is wider by the
same height. The outline had to stay as frozen at RTL freeze, so the floorplan
step took a new setting with the frozen die and checked the row-area rule
against it. The change is kept in ``global_route_6.patch``, against commit
b5b7b5c; it is not in the flow.

The run started from the scan-inserted database of Full pass 2's build folder
(the same synthesis) and ran the floorplan to global routing with ``make`` on
4 threads. The picture is of its global-route database.

.. image:: global_route_6.png
   :width: 800

Results
-------

Figures from the stage logs. The "north strip" is the area above
``u_cap_tx0``; the "entry gap" the rows between ``u_cap_obs1`` and
``u_cap_tx0``. Cell counts come from a probe of instance locations in the
placed databases.

.. list-table::
   :header-rows: 1

   * - figure
     - Full pass 2 (Detailed route 2's placement)
     - Global route 6
   * - die (um)
     - 2,993.80 x 1,496.90
     - 2,993.80 x 1,496.90 (the rule alone gave 2,994.90 x 1,497.45)
   * - utilization by the row-area rule, planned
     - 45.98%
     - 46.35% (1,200,889 um2 of rows)
   * - ``u_cap_tx0`` top edge (um)
     - 1,408.40
     - 1,470.50
   * - entry gap height (um)
     - 66.46
     - 128.56
   * - cells in the north strip
     - 3,400
     - 0
   * - cells in the entry gap
     - 146
     - 5,649 (3,795 of ``u_gram``, 1,658 of ``u_act``)
   * - setup / hold WNS after the tree, before repair, slow (ns)
     - +0.095 / -0.819 (Detailed route 2)
     - +0.781 / -0.649 (535 hold buffers after)
   * - global route overflow
     - 1,157
     - 3,317 (met2 2,122)
   * - of it in gcells without capacity, congestion report
     - 742 of 1,083
     - 2,900 of 3,192
   * - setup WNS after global route, slow (ns)
     - +0.091
     - -2.103 (TNS -41.693)
   * - antenna repair at global route, 3 passes
     - 5 minutes, 3,973 diodes, 21 nets left
     - 6 minutes, 4,226 diodes, 14 nets left

Verdict
-------

Rejected. The placer filled the wider entry gap with Gram logic instead of
the north strip, with more cells than before, and global routing tripled its
overflow, most of it in the gcells over the SRAM edges around the gap. The
pocket moved; it did not go. The north strip is next kept free of global
placement by a soft blockage, with its rows left in place (Global route 7).

Global route 7: a soft blockage over the strip north of u_cap_tx0 (rejected)
===========================================================================

Global route 6 showed that a pocket of rows beside the column fills with Gram
logic wherever it lies. This run left the floorplan of Full pass 2 as it is
and kept global placement out of the strip between ``u_cap_tx0`` and the north
edge with a soft blockage (5.52 to 703.10 um in x, 1,408.40 to 1,490.56 um in
y). Its rows stay, so the row-area rule and the outline do not change, and
legalization may still use them. The change is kept in
``global_route_7.patch``, against commit b5b7b5c; it is not in the flow.

The run started from the power-grid database of Full pass 2's build folder
and ran placement to global routing with ``make`` on 4 threads. The picture is
of its global-route database.

.. image:: global_route_7.png
   :width: 800

Results
-------

Figures from the stage logs; cell counts from a probe of instance locations
in the placed databases; overflow by area from the congestion reports.

.. list-table::
   :header-rows: 1

   * - figure
     - Full pass 2 (Detailed route 2's placement)
     - Global route 7
   * - cells in the strip north of ``u_cap_tx0``
     - 3,400
     - 4
   * - cells in the 250 um-high band between the south row and the notch's
       edge, x 703 to 1,800 um
     - 36,380
     - 38,133
   * - setup / hold WNS after the tree, before repair, slow (ns)
     - +0.095 / -0.819 (Detailed route 2)
     - +1.238 / -0.722
   * - hold buffers inserted by the tree stage
     - 770 (Detailed route 2)
     - 481
   * - global route overflow
     - 1,157
     - 2,374
   * - of it in gcells without capacity, congestion report
     - 742 of 1,083
     - 1,708 of 2,250
   * - of it at the notch's south edge, x 2,250 to 2,750 um: in the band
       below it (gcells with capacity) / over the notch (without)
     - 196 / 74
     - 331 / 322
   * - setup / hold WNS after global route, slow (ns)
     - +0.091 / -0.470
     - +0.724 / -0.025
   * - antenna repair at global route, 3 passes
     - 5 minutes, 3,973 diodes, 21 nets left
     - 8 minutes, 3,732 diodes, 23 nets left

Verdict
-------

Rejected on overflow, which doubled; timing improved. The cells left the
strip for the core. The band under the notch, already the most crowded part
with capacity, took more overflow, wires detoured over the notch, where no
layer has capacity, and the gcells without capacity over the SRAM edges at
the column and the sum row took the rest. The cells of the strip need room that the core does not have at a
placement density of 0.50, so a blockage over one pocket only moves them.

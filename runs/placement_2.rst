Placement 2: wider column channel, mirrored u_cap_tx0, density 0.50
===================================================================

This placement carries the three changes that Global route 1 called for: a
120 um channel between the west column and ``u_cap_tx1``, ``u_cap_tx0``
mirrored (MY) so that its data face opens toward the logic, and a placement
density of 0.50. It was built with ``make scan-stitch`` (4 threads) and timed
with the placed-timing report, which now repairs the design as the clock tree
stage does (ports buffered, fanout limit 16) and reports at the slow corner
with ideal clocks and placement parasitics.

.. image:: placement_2.png
   :width: 800

Floorplan and routability
-------------------------

``make check-floorplan`` passed 71 of 71, with 558,014 um2 of cells in
1,213,321 um2 of rows (45.99%). The congestion probe
(``scripts/congestion_probe.tcl``) found 73 overflow before scan stitching and
166 after it, against 18,616 for Placement 1.

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup slack (ns)
     - total negative slack (ns)
   * - func
     - -0.762
     - -3.266
   * - shift
     - +8.404
     - 0

::

   u_act/u_magnitude/g_step[2].g_register.remainder_stage[2]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.08   12.84   -0.76 (VIOLATED)
   u_act/u_magnitude/g_step[2].g_register.remainder_stage[1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.09   12.82   -0.74 (VIOLATED)
   u_apb/held_wdata[3]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxbp_2)   24.04   16.17    7.86 (MET)
   u_coef/g_active[2].tap_words[205]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrbp_1)   12.98    5.47    7.51 (MET)

With the fanout limit the reset net is a tree, and recovery has 7.51 ns of
slack (Placement 1's report showed a chain of 30 buffers). The worst setup
path is now the square root's first register stage (A2, steps 0 to 2), 0.76 ns
short, which is just beyond the aim of about 5% of the period (-0.65 ns). The
next root stage has slack to take one step from it; that RTL change and a
rerun are open. Hold is above zero at the fast corner (+0.047 ns) with ideal
clocks.

Not run
-------

The clock tree, global and detailed routing were not rerun on this placement,
so its overflow is the probe's figure only.

Global route 1: clock tree on the first placement, global routing overflows
===========================================================================

The stitched database of Placement 1 went through the clock tree stage and
the global routing stage (``make .../5_1_grt.odb``, 4 threads). Global routing
stopped with an error, so detailed routing was not started.

Clock tree
----------

The stage's own summary, with ``constraints/flow.sdc`` read again once the
tree was built::

   cts: after the tree, before timing repair
   cts: slow  setup wns    0.354 tns      0.000  hold wns   -1.195 tns   -125.196
   cts: fast  setup wns    3.603 tns      0.000  hold wns   -0.559 tns    -85.754
   cts: after legalization
   cts: slow  setup wns    0.220 tns      0.000  hold wns    0.230 tns      0.000
   cts: fast  setup wns    3.609 tns      0.000  hold wns    0.041 tns      0.000
   cts: u_cap_obs1/u_macro/clk0 taps clknet_3_0_0_clk_regs, latency 5.025 ns against 4.350 ns for its registers

Setup and hold close before routing at both corners. The mean insertion delay
of core_clk is about 4.3 ns at the slow corner, most of it in a chain of delay
buffers that the tree builder puts at the root. In an earlier trial on the
same floorplan the port registers lay up to 0.71 ns from the mean arrival at
the slow corner, against the 0.5 ns that sign-off allows with macros; this was
not measured again here.

Global routing
--------------

::

   met1            252725        168923           66.84%            12 /  2 / 10976
   met2            273268        210133           76.90%             1 / 12 / 13349
   met3            289145        173222           59.91%            10 /  1 / 4523
   met4            191917         98062           51.10%             1 /  8 / 2585
   Total          1007055        650340           64.58%            24 / 23 / 31433
   [ERROR GRT-0116] Global routing finished with congestion.

Of the overflow in the congestion report, 61% lies over SRAMs (``u_cap_tx1``
7,443, ``u_cap_tx0`` 7,010, ``u_sum2`` 3,016), where met1 to met3 are blocked
and the global router has no capacity, and 39% in the waist under the notch.
The nets over the SRAMs are the column's own data and control nets
(``tx0_rdata``, ``tx0_wdata``, ``obs0_wdata``), the capture read data to the
engine (``gram_tx_word``) and the actuator's input samples.

Cause
-----

* The 60 um channel between the west column and ``u_cap_tx1`` carries the
  control faces of ``u_cap_tx0`` and ``u_cap_tx1``, the observation port and
  every net that leaves the column's north side. It has about 140 vertical
  tracks after derating, fewer than the nets that need it, so the router
  crosses ``u_cap_tx1`` instead.
* ``u_cap_tx0`` faces north (R180), so its 64 data nets start on the die's
  north strip, away from the logic that they serve, and are routed straight
  across the macro.
* Placement density 0.60 packs the waist under the notch, which the repair
  buffers then fill further.

Fix and the figures that followed
---------------------------------

The placements were compared with ``scripts/congestion_probe.tcl``, which
routes a placed database globally with the same layer adjustments and 20
congestion iterations, before any buffering, so its figures are lower than
those of the real stage and serve only for comparison.

.. list-table::
   :header-rows: 1

   * - placement
     - probe overflow
   * - Placement 1 (density 0.60, 60 um channel)
     - 18,616
   * - density 0.50
     - 14,428
   * - density 0.50, 120 um channel east of the column
     - 4,268
   * - as above, ``u_cap_tx0`` mirrored (MY) so that its data face turns south
     - 73
   * - as above, after scan stitching
     - 166

With the wider channel, 93% of the remaining probe overflow lay over
``u_cap_tx0``, from its own data nets (``tx0_rdata`` and ``tx0_wdata``), so
that macro was mirrored: its data face now opens into the transmit entry gap
toward the logic, its controls still face east, and its unused port faces the
west and north edges. All three changes are now the flow's settings, and the
floorplan check passes 71 of 71 on the new placement (45.99% utilization).

Not run
-------

Detailed routing, antenna repair, the GDS and every check after them were not
run. The clock tree and the real global routing stage were not rerun on the
new placement; only the probe was.

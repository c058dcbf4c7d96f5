Detailed route 1: routing through the overflow of Global route 3 did not converge
=================================================================================

To see where the wires of Global route 3 fail, its clock-tree database was
routed globally through the overflow and then in detail, with repair at
global route and antenna repair there left out and the detailed router
capped at 8 iterations, on 8 threads::

   make GLOBAL_ROUTE_ADJUSTMENTS="met1 0.3 met2 0.25 met3 0.1 met4 0.1" \
     GLOBAL_ROUTE_ALLOW_CONGESTION=1 GLOBAL_ROUTE_REPAIR=0 \
     GLOBAL_ROUTE_ANTENNA_ITERATIONS=0 ANTENNA_ROUNDS=1 DETAIL_ROUTE_ITERATIONS=8 gds

Global routing ended at the same 6,727 overflow. With the detoured global
routes the timing fell to a setup WNS of -2.225 ns and a hold WNS of
-0.726 ns at the slow corner.

The first attempt at the router stage stopped before routing on a gap of 29
sites that the decap widths could not fill (``DPL-0002``), so decap now goes
in with the fill cells after routing.

.. list-table::
   :header-rows: 1

   * - iteration
     - violations
     - elapsed (min)
   * - 0
     - 102,659
     - 14
   * - 1
     - 78,224
     - 15
   * - 2
     - 74,343
     - 14
   * - 3
     - 39,841
     - 21
   * - 4
     - 26,516
     - 15
   * - 5
     - 21,764
     - 12
   * - 6
     - 19,421
     - 13
   * - 7
     - 18,146
     - 15
   * - 8
     - 17,266
     - 17

The router took 2 hours 15 minutes in all. The count fell by less than
1,000 an iteration at the end, so this
placement cannot route clean, and the cause has to be removed before routing
(Global route 5). The route script was edited while the stage ran, and the
stage stopped with a Tcl error when it read on after the router, so no
database was saved and no GDS or sign-off run came from this attempt.

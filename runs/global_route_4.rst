Global route 4: the density screen made the overflow worse
==========================================================

This run repeated Global route 3 with soft stripes over the band between
the south row and the notch, so that global placement would leave part of
the band free and spill cells into the open core::

   make route BAND_SCREEN_PITCH=60 BAND_SCREEN_WIDTH=20 \
     GLOBAL_ROUTE_ADJUSTMENTS="met1 0.3 met2 0.25 met3 0.1 met4 0.1"

It was built in a scratch build folder on 8 threads. Placement drew
``19 soft stripes of 20 um every 60 um over the band from y 481.90 to
748.45 um``.

.. image:: global_route_4.png
   :width: 800

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - Global route 3
     - Global route 4
   * - setup WNS after the tree, slow (ns)
     - +0.002
     - +0.052
   * - hold WNS after the tree, fast (ns)
     - +0.051
     - +0.051
   * - hold buffers
     - 968
     - 1,006
   * - standard-cell area after the tree (um2)
     - 765,816
     - 768,782
   * - global-route overflow
     - 6,727
     - 10,820
   * - overflow in cells without capacity
     - 4,424 (1,626 in the notch)
     - 8,680 (980 in the notch)

::

   met1            324775        192836           59.38%             7 /  1 / 2616
   met2            327311        233862           71.45%             1 /  7 / 6187
   met3            287627        150018           52.16%             6 /  2 / 1422
   met4            190454         70223           36.87%             2 /  3 / 595
   Total          1130167        646939           57.24%            16 / 13 / 10820

The stripes did thin the band, but the cells that they pushed out packed the
channel east of the SRAM column, and most of the new overflow is vertical
met2 over the column's three SRAMs (x below 750 um), where there is no
capacity. The screen is left off (``BAND_SCREEN_PITCH`` stays 0).

Cause found afterwards
----------------------

A global-route probe of Placement 3 before the tree (``scripts/congestion_probe.tcl``,
same layer adjustments) routed with no overflow at 42.3% usage. The overflow
therefore comes from the clock tree stage, which added 208,000 um2 of cells
(557,332 um2 placed, 765,816 um2 after the tree). Its design repair found
9,288 slew misses against the SDC's 0.5 ns limit and inserted 9,589 buffers
and resized 10,228 cells. In the band, buffers on the 1,008 wires from the
coefficient store to the A6 muxes west of it made up most of the growth. The
next runs address both: a placement region that keeps the store beside its
muxes, and a slew limit that does not call for a buffer on every long wire.

Global route 3: 6,727 overflow after the row band and tie cells
===============================================================

This run took the frozen netlist (Placement 3) through the floorplan with the
row band in the observation SRAM gap, one tie cell per tie-off pin, global
placement in its timing mode, scan stitching and the clock tree stage with
port-register drivers and spare leaves. It was built with ``make`` in a
scratch build folder on 4 threads, and global routing was tried with lower
layer adjustments than the flow's default::

   make route GLOBAL_ROUTE_ADJUSTMENTS="met1 0.3 met2 0.25 met3 0.1 met4 0.1"

A second placement of the same netlist in the routability mode did not reach
global routing. The placer raised its target density to 0.65 to hold the
inflated cells, and after hold repair the clock tree stage's legalization
failed (DPL-0036, registers of the coefficient store's active copy). The
tree builder's ``-balance_levels`` option was tried on this placement too and
built the same tree, level for level, so it was dropped.

.. image:: global_route_3.png
   :width: 800

Clock tree
----------

.. list-table::
   :header-rows: 1

   * - figure
     - Global route 2
     - Global route 3
   * - setup WNS, slow (ns)
     - -0.454
     - +0.002
   * - hold WNS, fast (ns)
     - +0.044
     - +0.051
   * - hold buffers
     - 791
     - 968
   * - slew / capacitance violators
     - 255 / 32
     - 98 / 0
   * - transmit and output registers from the mean (ns)
     - +0.80 / +0.72
     - -0.20 to +0.40

The port-register drivers brought the transmit registers to -0.20 to -0.11 ns
and the output registers to +0.07 to +0.40 ns from the mean of 4.860 ns. The
read data pins of ``u_cap_obs0`` now meet their load limit.

Global route
------------

::

   met1            324911        177936           54.76%             5 /  1 / 1906
   met2            327311        211182           64.52%             2 /  5 / 2321
   met3            287627        138238           48.06%             7 /  1 / 1632
   met4            190454         66648           34.99%             1 /  3 / 868
   Total          1130303        594004           52.55%            15 / 10 / 6727

Of the 6,516 overflow in the congestion report, 4,424 lie in cells without
capacity (1,626 inside the notch), again detours. Most of the rest sits in
the band above ``u_sum2`` (x from 2,250 to 2,750 um, y from 500 to 750 um).
That band holds 4,292 cells of the coefficient store, 2,785 of the actuator
and 655 of the 968 hold buffers. The hold buffers serve paths from the gated
coefficient and register clocks into the ungated actuator (443) and the
coefficient store (289), which the tree builder balances only coarsely.

Not done
--------

Global routing still overflows, so detailed routing would not converge. The
causes to remove next are the packing of that band, for which a placement
density screen over it is the first candidate, and the skew between the gated
and ungated branches that calls for most hold buffers there.

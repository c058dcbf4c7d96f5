Global route 5: a 1.0 ns slew limit cut the overflow to 1,178
=============================================================

Global route 4 showed that the placement itself routes: a global-route probe
of Placement 3 before the tree had no overflow at 42.3% usage. The tree
stage added 208,000 um2 of cells, most of them buffers that design repair
inserted against the SDCs' 0.5 ns slew limit on every pin (9,288 slew misses,
9,589 buffers, 10,228 resized cells).

The 0.5 ns limit came from the SRAM Liberty, which gives its inputs 0.5 ns
and its address and mask pins 0.04 ns. It was applied to the whole design
because an SDC cannot name a macro pin. The SDCs now hold every pin to 1.0 ns,
two thirds of the cell tables' range at the slow corner, and the flow's
run-time SRAM view raises the address and mask limit to 0.5 ns instead of
dropping it, so the macro inputs keep 0.5 ns in the flow. Sign-off holds the
address and mask pins to the SDC's 1.0 ns (see `signoff/wompoo_dpd.toml`).

The run was built with ``make`` from an empty build folder on 4 threads, with
``GLOBAL_ROUTE_ADJUSTMENTS="met1 0.3 met2 0.25 met3 0.1 met4 0.1"``.

.. image:: global_route_5.png
   :width: 800

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - Global route 3
     - Global route 5
   * - slew misses found by the tree stage's first repair
     - 9,288
     - 2,882
   * - buffers inserted by that repair
     - 9,589
     - 4,722
   * - setup WNS after the tree, slow (ns)
     - +0.002
     - +0.088
   * - hold WNS after the tree, fast (ns)
     - +0.051
     - +0.050
   * - hold buffers
     - 968
     - 1,107
   * - standard-cell area after the tree (um2)
     - 765,816
     - 681,464
   * - global-route overflow
     - 6,727
     - 1,178
   * - usage
     - 52.55%
     - 49.34%

::

   met1            327020        169864           51.94%             3 /  0 / 249
   met2            327311        200067           61.12%             1 /  4 / 452
   met3            287627        130891           45.51%             3 /  1 / 384
   met4            190454         57908           30.41%             1 /  2 / 93
   Total          1132412        558730           49.34%             8 /  7 / 1178

Of the 1,069 overflow in the congestion report, 687 lie in gcells without
capacity: 320 over the east edges of the SRAM column, where its control pins
are, about 200 along the top edges of the south row, where the read pins are,
and 75 in the notch. Of the rest, 220 lie in the band at x 2,250 to 2,750 um,
where the coefficient store meets the A6 muxes and the 1,008 active
coefficients cross a cut only 270 um high, and about 100 in the north channel
of the SRAM column.

A region to keep the store and its muxes together was tried first. Global
placement sized the region's density from every fixed instance of the die
rather than those inside it (``GPL-0302 ... adjusting to uniform density
-0.0300``), so the region never spread and the timing-driven repair stopped
(``RSZ-2008``). The region was dropped.

The same netlist and limits with the placer's routability mode, run beside
it on 3 threads, did much worse. The placer raised its target density to
0.76 to hold the inflated cells and reverted to its least congested
iteration, and global routing after the tree ended at 18,333 overflow
(55.02% usage), so the mode stays off.

Not fixed in this run
---------------------

The port-register drivers placed two of the three transmit groups about
1.1 ns after the mean arrival (``port_clock_tx_1`` at 6.187 ns and
``port_clock_tx_2`` at 6.234 to 6.290 ns against 5.127 ns), and the clock of
``u_cap_tx1`` 0.578 ns after its registers. Both miss the clock plan.

The transmit registers were placed along the north edge above ``u_cap_tx0``,
up to 1.5 mm from taps with a fitting latency. ``port_clock_tx_0`` tapped a
first-level net of the tree, and its long branch raised that net's load to
0.351 pF, so its buffer took 0.678 ns and delayed the half of the tree below
it, where ``port_clock_tx_1`` had tapped::

   3    0.351    0.537    0.678    4.208 ^ clkbuf_1_0_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
   9    0.312    0.478    0.669    5.936 ^ clkbuf_4_4_0_clk_regs/X (sky130_fd_sc_hd__clkbuf_16)
   8    0.072    0.210    0.566    6.502 ^ port_clock_tx_1/X (sky130_fd_sc_hd__clkbuf_8)

The tap choice takes each net's latency as it was before the driver was
added. Taking it at the net's pin nearest the driver instead gave the same
taps and arrivals in a second run of the tree stage, so that change was
taken back. Keeping port drivers off the upper levels of the tree, or
placing the transmit registers by their pins, is the next step.

==============================
Wompoo-DPD integration notes
==============================

Wompoo-DPD is delivered as one flat sky130hd hard macro, ``wompoo_dpd``, with
seven 512x32 SRAMs inside it. Its outline is an L: a rectangle of
2,993.80 x 1,496.90 um whose northeast corner is left out for the DAC
interface block. Its signals use met1 to met4, and its supply pins are met5
straps that lie on the tracks of the chip's met5 grid. This document tells
you how to place, supply, clock and time the block in the chip. The design
itself is described in *Wompoo-DPD Specification* and its ports and
registers in *Wompoo-DPD Interface*.

The block is not signed off. The views described here are built from run
W1LR's final database (*Full pass 13*), whose whole sign-off run passed
routing, DRC, LVS, antennas, the clock checks and setup and hold at every
corner, and left slew and capacitance misses at 224 and 23 pins at the slow
corner open. Each figure below names the run that made it.


Outline and notch
=================

=======================  =============================================
Item                     Value
=======================  =============================================
bounding box (LEF SIZE)  2,993.80 x 1,496.90 um
notch                    x from 1,796.28 um, y from 748.45 um
                         (1,197.52 x 748.45 um)
L area                   3.585 mm2
signal and clock layers  met1 to met4
supply pins              met5, horizontal
orientation              R0
=======================  =============================================

The notch is outside the block, and you may place the DAC interface block
there and route over it on any layer. The block places no cell, pin or supply
strap in it. On run W1LR's views ``make check-views`` finds no shape of the
GDS inside the notch and no LEF obstruction reaching into it.

LEF describes an outline other than a rectangle with an OVERLAP layer, but
the kit's technology LEF defines none. The abstract therefore keeps SIZE at
the bounding box and conveys the L by its obstructions instead: every layer
from nwell to met5 is obstructed by two rectangles that cover exactly the L
(the south band, 2,993.80 x 748.45 um, and the northwest part,
1,796.28 x 748.45 um), and nothing in the notch. Note that a tool that takes
the block's extent from SIZE alone sees the notch as part of the block. Place
the DAC interface there yourself as a fixed instance, and check overlaps
against the obstructions rather than the bounding box.

Keep the block in R0. A mirror about the x axis moves the supply pins off the
chip grid's tracks, and a mirror about the y axis moves the notch to the
northwest corner.


Pins
====

Every signal pin is a rectangle on one edge of the L, on met2 on the
horizontal edges and met3 on the vertical ones. The pin-order view
(``wompoo_dpd_pins.csv``) lists each pin with its edge, its index along that
edge, its direction, its layer and the centre of its shape. Horizontal edges
are listed west to east and vertical edges south to north. The edges of the
notch are ``notch_horizontal`` (y = 748.45 um) and ``notch_vertical``
(x = 1,796.28 um).

The tables below are generated from the pin-order view and the mode SDC
views by ``scripts/pin_table.py`` (``make doc-pins`` for rev A,
``make doc-pins-revb`` for rev B), so that they follow the database. From
and To are the positions of the first and last pin of a row along its edge,
in the order that the row names its bits. The budget columns give the
external share of each port's path, as the mode's SDC sets it: the input or
output delay against the clock, the bound on an asynchronous input, or the
value that case analysis holds.

Pins of rev A
-------------

.. include:: pins_rev_a.inc

Pins of rev B
-------------

Rev B moves ``obs_tdata`` and ``obs_tvalid`` from the north edge to the slot
on the south edge between the west SRAM column and ``u_sum0``
(x = 703.1 to 763.1 um), and every other pin stays where rev A has it. The
table below comes from rev B of run W1LR (*Full pass 14*, see `Rev B`_). If the ECO is run
again, the observation pins can move within the slot, and
``make doc-pins-revb`` writes the table again from the new views.

.. include:: pins_rev_b.inc


Clocks and resets
=================

==============  ========  =========================  =================================
Clock           Port      Period                     Domain
==============  ========  =========================  =================================
``core_clk``    ``clk``   13.02 ns (76.8 MHz)        everything except the APB slave
``apb_clk``     ``pclk``  25.0 ns (40 MHz)           APB slave and the ``irq`` flop
==============  ========  =========================  =================================

The two clocks are asynchronous, and every path between them inside the
block passes a synchronizer. In the ``shift`` mode you drive ``clk`` and
``pclk`` from one source at 40 ns (25 MHz), in phase, with ``scan_en`` and
``test_mode`` at 1. In functional use hold both at 0.

The block's own clock trees are deep, and the port budgets count from the
mean arrival at the block's registers. ``make check-clock-tree`` measured
these mean insertion delays on run W1LR (*Full pass 14*):

=============  ===========  ===========
Clock          slow corner  fast corner
=============  ===========  ===========
``core_clk``   5.076 ns     1.840 ns
``apb_clk``    2.485 ns     0.883 ns
=============  ===========  ===========

Your tree must therefore reach the ``clk`` and ``pclk`` pins earlier than
the registers that exchange data with the block, by about these delays, as
you would balance any other deep sink. The timing models show it: an
input's setup time is negative and its hold time large (see
`Timing figures`_).

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are
active low, asserted asynchronously and released through synchronizers
inside the block, and the SDC bounds each to 13.02 ns from its pin. Both
clocks must run during every reset. Each reset must be held low for at least
8 ``clk`` cycles and at least 6 ``pclk`` cycles, whichever is longer:

=========  ====================  ==============
Mode       Limit that binds      Minimum length
=========  ====================  ==============
``func``   6 ``pclk`` cycles     150 ns
``shift``  8 ``clk`` cycles      320 ns
=========  ====================  ==============

*Wompoo-DPD Specification*, section "Resets", derives these lengths. Number the
``pclk`` cycles after a release from 1, the first ending at the first rising
``pclk`` edge after it; an access begins in the cycle whose ending edge
samples its setup phase. An APB access that begins while either domain is in
reset, or in cycle 1 after a release, completes with PSLVERR and has no
effect. One that begins in cycles 2 to 9 after the later release either does
so or is executed normally, and one that begins in cycle 10 or later is
executed normally.


Power
=====

The block has two supply nets, ``VDD`` and ``VSS``, and the SRAMs' ``vccd1``
and ``vssd1`` are tied to them inside. The standard-cell rows are fed by met1
rails and vertical met4 straps. The met5 straps are the supply pins, and they
are drawn only on the tracks of the chip grid that the block assumes:

======================  ===================================================
Chip grid (met5)        Value
======================  ===================================================
direction               horizontal
strap width             1.6 um (``CHIP_GRID_WIDTH``)
pitch                   54.4 um for each net (``CHIP_GRID_PITCH``)
``VSS`` strap centres   13.6 um + n x 54.4 um above the block's origin
                        (``CHIP_GRID_OFFSET``), 28 straps
``VDD`` strap centres   40.8 um + n x 54.4 um above the block's origin,
                        27 straps
extent                  the full width in the south band, and from x = 0 to
                        1,794.68 um in the northwest part
======================  ===================================================

The settings are in ``flow/config.mk``, beside the met4 straps
(``PDN_MET4_WIDTH`` 1.6 um, ``PDN_MET4_PITCH`` 54.4 um,
``PDN_MET4_OFFSET`` 13.6 um from the west edge). Place the block so that
your ``VSS`` tracks lie 13.6 um + n x 54.4 um and your ``VDD`` tracks
40.8 um + n x 54.4 um above its origin. The abstract obstructs met5 over
the whole L, with the supply pins inside that obstruction, so your grid must
not run its own straps across the block. Join the block's straps where they
end at its edges, or connect to them from your grid as to a macro's pins.

The requirements allow a static drop of 3% per rail, at the workload's power
plus 5 mW per SRAM, and say that in a hierarchy the limit is shared between
the levels, because their drops add. *Wompoo-DPD Specification*, section
"Power grid", gives the block a share of 3%, measured with its met5 pins held
at the supply, and leaves the chip's drop up to those pins to the chip's
remainder. It states no other split, so read literally it leaves the chip
nothing. What the block measured is far less: sign-off read 0.0705%
(1.27 mV, ``VSS``) on run W1LR, with ideal supplies at the met5 pins and
119.19 mW of power (an estimate, of which 56.50 mW is the SRAMs'). The chip's grid can
therefore have up to 2.93% before the sum reaches 3%, but that split is not
yet written into the specification.


Views
=====

``make views`` builds rev A's views from its final database
(``build/wompoo_dpd/6_final.odb``) into ``build/wompoo_dpd/views``, and
``make views-revb`` builds the same set for rev B from
``build/wompoo_dpd_revb/6_final.odb`` into ``build/wompoo_dpd_revb/views``.
None is committed. ``make check-views`` and ``make check-views-revb`` check
them against their database.

===============================  =====================================================
File                             Contents
===============================  =====================================================
``wompoo_dpd.gds``               the final layout, as streamed with the kit's cell and
                                 SRAM layouts
``wompoo_dpd.lef``               abstract: pins, supply straps, and obstructions that
                                 follow the L on every layer
``wompoo_dpd_slow.lib``,         timing model at each corner, library
``_typical.lib``, ``_fast.lib``  ``wompoo_dpd_CORNER``, cell ``wompoo_dpd``
``wompoo_dpd_slow.spef``,        parasitics of the routed wires at each corner
``_typical.spef``,
``_fast.spef``
``wompoo_dpd.v``                 final netlist, without fill, tap and decap cells
``wompoo_dpd_func.sdc``,         constraints of each mode (rev B:
``wompoo_dpd_shift.sdc``         ``wompoo_dpd_func_revb.sdc`` and the same shift mode)
``wompoo_dpd_pins.csv``          pin order (see `Pins`_)
===============================  =====================================================

=========  ========================  =========================================
Corner     Cell library              Extraction rules
=========  ========================  =========================================
slow       ss, 100 C, 1.60 V         ``rules.openrcx.sky130A.max.calibre``
typical    tt, 25 C, 1.80 V          ``rules.openrcx.sky130A.nom.calibre``
fast       ff, -40 C, 1.95 V         ``rules.openrcx.sky130A.min.calibre``
=========  ========================  =========================================

Each timing model is written in an OpenROAD session of its own, with only its
corner loaded, because with several corners loaded the fast model would take
the slow corner's clock-to-output times. The session extracts the routed
wires with the corner's rules, which gives the SPEF view, and reads the
functional SDC with its driving cells left out. A driving cell at the clock
port would be counted into every arc of the model, which makes hold at the
top look better than it is, and you drive the pins yourself. The models carry
the block's own derates (5% on cells and wires, 10% more on the SRAMs). They
list ``VDD`` and ``VSS`` as plain input pins without capacitance, not as
``pg_pin`` groups, so connect them to your supply nets by name.

The SDC views are the project's mode constraints (``constraints/func.sdc``
and ``constraints/shift.sdc`` for rev A) as read on the final database with
the slow corner's SPEF and written back out. A port budget in the project's
SDC counts from the mean clock arrival at the block's registers, and the
written file names the clock pin of the register nearest that mean at the
slow corner as the reference pin, so it reads without the helper that chose
it. The SDC views assume a ``sky130_fd_sc_hd__buf_4`` driving every input and
a 20 fF load on every output.

A view is not written when its session fails or warns. For example, a corner
without Liberty files stops ``make views`` with
``views: corner nominal has no NOMINAL_LIB_FILES``, and an SDC in which a
port name matches nothing stops it after
``[WARNING STA-0366] port 'tx_data*' not found``.

The check reads each SPEF on the final database and fails if a driver with
loads is left without parasitics. It reads each Liberty file in OpenSTA with
a plain ``read_liberty``, and compares its ports, the LEF's pins, the pin
order and the netlist's ports with the database's. It fails if the LEF's
obstructions reach into the notch or do not cover the L on met1 to met4, if
two corners have the same model, or if any output of the fast model is not
faster than in the slow one. It times each SDC view on the slow corner's
SPEF, and it reads the GDS in KLayout and fails on any shape inside the notch
other than the die's boundary. It was seen to fail on views with one pin taken
out of the LEF, an obstruction widened into the notch, the north part of the
met1 obstruction removed, and the slow and fast models swapped, and
``make check-views-faults`` shows it failing on an obstruction in the notch,
observation pins on the wrong edge in the pin order and a wrong observation
budget in the SDC view (run W1LR's views, *Full pass 14*). It passes every
item on run W1LR's views.

Timing figures
--------------

These are from ``make check-views`` on the views of run W1LR's final database
(*Full pass 14*).
Clock-to-output is read at a 20 fF load, and setup and hold are the larger of
rise and fall.

=========  ==========================  ======================  =====================
Corner     ``dac_tdata[0]`` clock to   ``tx_tdata[0]`` setup   ``tx_tdata[0]`` hold
           output
=========  ==========================  ======================  =====================
slow       6.357 ns                    -2.669 ns               2.879 ns
typical    3.472 ns                    -1.552 ns               1.628 ns
fast       2.274 ns                    -1.054 ns               1.103 ns
=========  ==========================  ======================  =====================

Every one of the 68 outputs with a clock arc is faster in the fast model than
in the slow one. Timed with the SDC views on the slow corner's SPEF, the
worst setup slack is +0.336 ns in ``func`` and +6.884 ns in ``shift``, and
the worst hold slack +0.334 ns in both. Sign-off read +0.324 ns and
+0.329 ns there on the same database with its own extraction.

Figures that rest on the SRAM model
-----------------------------------

The kit gives the SRAM a typical view only, so every corner reads that view
and the SDC derates it by 10%. Every figure that includes an SRAM arc is
therefore an estimate: the block's internal setup and hold slack at every
corner, the SRAMs' share of the power and the drop that it causes, and any
arc of the timing models whose path passes through an SRAM. A search of
run K4's final database with the SDC views found no path from an input port
or to an output port through an SRAM pin in either mode, because every port
is registered at the pin, so the models' arcs do not rest on the SRAM's
view.


Rev B
=====

Rev B is an ECO on rev A's routed database, for the top level's revised
floorplan, which moves the observation decimator. It changes:

* the pins of ``obs_tdata`` and ``obs_tvalid``, which move to the south slot
  between the west SRAM column and ``u_sum0``,
* the observation bus inside the block, which is buffered again from the
  slot to the existing input registers (one stage of flops may be added on
  it if timing needs one, and firmware then absorbs the added cycle in the
  capture alignment delay),
* the sample-bus budgets, in the mode ``func_revb``.

==========================  ===============  ===============
Port group                  Rev A            Rev B
==========================  ===============  ===============
transmit input delay        40% (5.21 ns)    50% (6.51 ns)
predistorted output delay   35% (4.56 ns)    45% (5.86 ns)
observation input delay     45% (5.86 ns)    50% (6.51 ns)
APB and ``irq``             50% (12.5 ns)    50% (12.5 ns)
==========================  ===============  ===============

It leaves alone the outline and the notch, the SRAMs, the power grid and the
supply pins, every pin other than the observation bus, the clock tree (no
clock buffer or gate is added, resized or moved), the resets and their
minimum lengths, and the scan chains apart from any flops that join them.
At most 1,500 standard cells are added, resized or moved. Rev A's flow
already held the transmit input and the predistorted output to the rev B
budgets, so for those pins only the SDC changes.

``make views-revb`` reads the final database, GDS and netlist that
``make eco-revb`` writes in ``build/wompoo_dpd_revb``, with
``constraints/func_revb.sdc`` and ``constraints/shift.sdc``, so its SDC views
are ``wompoo_dpd_func_revb.sdc`` and ``wompoo_dpd_shift.sdc``. Its timing
models are written from ``func_revb``.

``make signoff`` runs ``make check-views-revb`` among rev B's own checks.
On rev B of run W1LR (*Full pass 14*) it passes every item: the observation pins are on the
south edge in the pin order and the database alike, nothing of the GDS or
the LEF lies in the notch, and the ``func_revb`` SDC view times every port
as the mode's own constraints do. ``make check-views-revb-faults`` shows it
failing on the same three faults as rev A's check. Its models differ from
rev A's by at most 0.005 ns in the figures of `Timing figures`_. Rev B's
sign-off read the observation budget at +0.324 ns at the slow corner (the
block's worst path, which rev A shares), and its frozen check found the
clock tree, the placement outside the ECO's list, the other pins, the
outline and the power grid's met5 and via4 unchanged.

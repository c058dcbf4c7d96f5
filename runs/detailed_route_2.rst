Detailed route 2: buffered clock taps, and the router converging
================================================================

Full pass 1 missed hold by 0.58 ns on the routed wires, put the transmit
port registers 1.07 ns from the mean clock arrival and left the supply pins
of the spare clock leaves untied. This run changes the clock tree stage, adds
a repair stage after routing, and takes the design through all of the router's
iterations for the first time. It was meant to be the first run of
``make signoff`` in one go from a clean checkout, and that attempt was
stopped (see below), so this run was built stage by stage.

The clean checkout of commit 7ef3422 built synthesis, the floorplan,
placement and scan stitching with ``make signoff NUM_CORES=8``. The tree stage
of commit b0e243b then ran on that stitched placement on 6 threads, in a build
folder that holds copies of the earlier databases, and global routing followed
on 6 threads with the route script of commit 71f58ad. Detailed routing runs
with commit ed0a509 on 8 threads. Its route script differs from 71f58ad only
in antenna repair, which is off at global route.

The picture shows the placed design after the tree stage, with the SRAMs,
the notch and the strip of cells above ``u_cap_tx0``.

.. image:: detailed_route_2.png
   :width: 800

Clock tree
----------

The SRAM, port-register and spare clock drivers all tap the register tree.
In Full pass 1 a transmit group's driver hung a branch of about 1.5 mm on a
first-level net, whose load then delayed half the tree. Three changes
followed, each built on the same stitched placement:

* Port-register groups close at 150 um of spread. One group of Full pass 1
  spanned 1.2 mm, and a register on it (``u_act/valid[0]``) had the worst
  clock slew that sign-off found at the typical corner, 525 ps against
  150 ps.
* Taps restricted to nets that drive registers or leaf buffers. No upper net
  was loaded any more, but every driver then arrived late, because no such
  net is early enough to make up for the driver's own delay.
* Each driver hung on its tap through a buffer placed at the tap's nearest
  pin, so that the long wire loads the buffer and not the tap net. Upper nets
  serve as taps again, up to three drivers on one net.

Arrivals at the slow corner after the tree, with placement parasitics, from
the tree stage's log:

.. list-table::
   :header-rows: 1

   * - figure
     - Full pass 1
     - leaf taps only
     - buffered taps
   * - SRAM clock pins against the mean of their registers (ns)
     - -0.35 to +0.58
     - +0.09 to +1.21
     - -0.13 to +0.15
   * - port-register groups against the mean register arrival (ns)
     - -0.48 to +1.16
     - +0.40 to +0.81
     - -0.11 to +0.22
   * - hold WNS after the tree, before repair (ns)
     - -2.048
     - -1.165
     - -0.819
   * - hold buffers inserted by the tree stage
     - 1,107
     - 1,007
     - 770
   * - setup and hold WNS after the tree stage's repair, slow / fast (ns)
     - +0.088 / +0.050
     - +0.020 / +0.050
     - +0.095 / +0.050

Routing and repair
------------------

The spare clock leaves now get their supplies before they are made
dont_touch. A new stage, ``5_3_eco``, repairs slew, capacitance, setup and
hold on the extracted routed wires, legalizes only new and resized cells,
takes the wires off every net whose pins changed or moved, and routes them
again. Two tool faults were met while building it on the database of Full
pass 1:

* OpenRCX reorders the wires of the database it extracts, and the detailed
  router of the same session then stopped on 60 of them as non-orthogonal
  (``DRT-1010``). Read again without extraction, the same database routed on
  without the error. Extraction now runs in a session of its own.
* ``repair_antennas`` resets the global router's congestion flag unless it is
  given ``-allow_congestion``, so it marked the guides of the congested route
  as congested and the detailed router after it refused them (``DRT-0352``).
  The route and repair stages now pass the flag.

The second fault would also have stopped the route stage of the clean
checkout after its router iterations, so that run, which had the tree with
leaf taps only and 1,150 global-route overflow, was stopped in its third
router iteration, with 81,242, 56,999 and 55,081 violations after the first
three.

Global routing after the tree ended with 1,157 overflow at 48.98% usage,
much as in Global route 5. With the global routes' parasitics, setup WNS was
+0.091 ns at the slow corner, and hold WNS -0.470 ns at the slow and -0.227 ns
at the fast corner, which the repair stage after routing is there to mend.

The congestion report shows where the worst of the overflow comes from.
About 350 of it lies inside ``u_cap_obs1`` and ``u_cap_tx0``,
where nets cross the macros because their ends lie on both sides::

   net12393: input12394/X at (39, 980), u_act/sample[17]/D at (561, 1421)
   net14795: u_capture/_1111_/A at (437, 942), u_cap_obs0/u_macro/din0[26] at (436, 441)

The transmit input pins enter on the west edge between ``u_cap_obs1`` and
``u_cap_tx0``, while the sample registers that they load lie in the strip
above ``u_cap_tx0``; and the capture logic that writes ``u_cap_obs0`` lies in
the channel north of ``u_cap_obs1``, two macros away from the data face that
it drives. About 190 more lie at the read faces on the top edges of the
south row, in gcells that the macros cover. A probe with the gcell grid
shifted by 5.4 um, so that the column's pin edge falls 0.8 um into its
gcells, gave 1,102 overflow against 1,157 and was not taken.

Detailed routing
----------------

The router converged this time, where Detailed route 1 stalled at 17,266
violations through the overflow of Global route 3. Violations after each
iteration:

.. list-table::
   :header-rows: 1

   * - iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 7
     - 10
     - 13
     - 15
     - 17
     - 19
     - 20
   * - violations
     - 80,178
     - 57,081
     - 54,344
     - 19,631
     - 7,434
     - 3,590
     - 1,778
     - 1,014
     - 444
     - 373
     - 316
     - 224
     - 215

The 21 iterations took 2 h 54 min on 8 threads, the first five 11 to 13
minutes each and the later ones 4 to 24. The 215 violations left are 80
spacing errors and 135 shorts on met1 to met3. Of them, 75 lie over
``u_cap_tx0`` and ``u_cap_obs1`` and 119 in the channel between those two
macros near its east end (x 560 to 730 um, y 900 to 1,000 um), on the nets
that cross the column and on Gram engine nets placed in that channel. The
other 21 lie at one spot above the read face of ``u_sum1`` (x 2,169 um,
y 507 um)::

   violation type: Short
     srcs: net:obs0_wdata\[19\] inst:u_cap_tx0/u_macro
     bbox = (598.1600, 1007.3300) - (598.7600, 1007.4700) on Layer met2

The antenna check after the router found 763 nets over the limit. The
antenna round inserted 3,214 diodes, and the router started on them without
stopping on ``DRT-0352``, but the reroute around the diodes brought back
41,297 violations in its first iteration, so the round would take about as
long as the route itself.

The repair stage on Full pass 1's database
------------------------------------------

The repair stage has so far run only on the database of Full pass 1, whose
route is a single router iteration, with the router held to one iteration
again. On that database, extracted, it read setup WNS -0.503 ns and hold WNS
-0.656 ns at the slow corner (sign-off had read -1.253 and -0.582 ns). Design
repair found 1,051 slew and 64 capacitance misses and resized 917 cells, setup
repair found no miss after it, and hold repair inserted 241 buffers for 240
endpoints. The stage took the wires off 3,746 of the 4,069 nets that these
changes touched and routed them again. Its antenna round then inserted 3,227
diodes and stopped on the second fault above, before that fault was worked
around. The stage has not yet run to its end.

Not done in this run
--------------------

When this record was written the route stage was still routing after its
antenna round. The stage wrote its database only at its end, so the route is
lost when the run stops, and the repair stage, the GDS and the sign-off run
have not run. Sign-off figures are still those of Full pass 1. The route
stage now saves ``5_2_route_before_antennas.odb`` ahead of the antenna
rounds.

What comes next
---------------

* Keep nets off the SRAM column: place the transmit input pins by the sample
  registers, or keep those registers by their pins, and keep the capture
  logic that writes ``u_cap_obs0`` in the channel at its data face.
* Repair antennas at global route instead
  (``repair_antennas -iterations 5 -ratio_margin 30``), now that the flag
  keeps the guides usable, so that the router sees the diodes from its
  first iteration.
* Run ``make signoff`` in one go from a clean checkout. At the times seen
  here, on 8 threads, it needs about six hours, most of it in the router.

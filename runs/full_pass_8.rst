Full pass 8: the APB channel's mouth, and a second global placement
====================================================================

Run E4 (*Full pass 7*) left 502 router violations, 210 of them within 60 um
of where the channel east of ``u_sum2`` opens on the rows above that SRAM.
The netlist is now the one synthesized from the fixed RTL (80,751 cells).
Its first layout, run B below, repeats run E4's flow; runs X1 and X2 change
the floorplan and placement. All three are judged at global route.

The channel's mouth
-------------------

The south channel, the gaps between the sum SRAMs and the channel east of
``u_sum2`` carry no rows. The APB port buffers, which ``buffer_ports`` puts
on their pins, were therefore legalized into the first rows above the
channel's mouth, 500 um from their pins, and global routing's antenna repair
stacked diodes beside them: up to 13 on one buffer input (``paddr[1]``) and
11 on the input of ``u_apb/held_wdata[6]``, whose 650 um net starts at such
a buffer. On run E4's routed database the 188 by 79 um box at the mouth
(x 2,800 to 2,988 um, y 481 to 560 um) held 12,717 um2 of cells in 14,852
um2, 86%:

.. code-block:: text

   diode        366      916 um2
   portbuf       78      623
   other_top    110     1655     (repair and hold buffers)
   u_apb         41     1455
   u_coef       397     6979
   u_act        124      647

The nets with the most router violations there were ``net11618`` (82, the
buffered ``pwdata[6]``), ``paddr[1]`` (71), ``u_sum2/u_macro`` (47) and
``paddr[0]`` (20).

Fix
---

* The APB pin row has a pocket of six rows at the foot of the south channel,
  10 um past its end pins (x 2,779.1 to 2,973.1 um, y 5.44 to 21.76 um). A
  soft blockage keeps global placement out until the tree stage has buffered
  the ports, which then places each APB input buffer beside its pin; the
  output buffers are legalized into the pocket as the nearest rows to their
  pins. Row utilization falls from 45.64% to 45.58% (``make
  check-floorplan`` on run X2's placement: 71 passed).
* The mouth screen (60% of the sites over 60 um) now also covers channels
  that have no rows of their own and the channels between an SRAM and the
  east or west die edge: the two gaps between the sums and the channel east
  of ``u_sum2`` are screened where they open on the rows above the south row.

Three attempts failed on the way:

* A hard blockage over the pocket failed legalization's check (DPL-0004,
  "Placed in rows check failed (42)"): the check counts the 42 tap cells
  under a hard blockage as off their rows. The blockage is soft now.
* A pocket of three rows for each south pin row, scan included, failed
  global routing's antenna repair (DPL-0036 on 17, then 24 cells). The
  output buffers, the repair buffers of the long input nets and six
  ``u_apb`` registers had filled the APB pocket to 78%, and the scan pocket
  under the gap between ``u_sum0`` and ``u_sum1`` to 90% with tie cells and
  drivers of the SRAM pins in the gap above it, so diodes found no site
  within the legalizer's default reach. The scan row has no pocket now (its
  mouth held no router violations in run E4), and the APB pocket has six
  rows: after the tree it was 73% full.
* Moving the coefficient store and the A6 muxes into a box at the notch's
  inner corner and running ``global_placement -incremental`` did nothing
  (GPL-0156, "Identified all instances as placed. Skipping incremental
  mode"), and legalization then spread the cluster with 38% more wirelength.
  That run was stopped before global routing.

Runs
----

All three runs place the same netlist with the same settings otherwise.
Run B is the start of the one-go ``make signoff`` at 2aee238 (8 threads),
run X1 used 4 threads and run X2 3.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - global-route overflow (router's total)
     - setup after global route, slow corner (ns)
     - hold, fast corner (ns)
     - wirelength (m)
     - diodes, nets left over the rule
   * - B
     - flow of run E4
     - 1,846
     - -0.970
     - -0.263
     - 5.05
     - 4,116, 47
   * - X1
     - APB pocket and channel-mouth screens
     - 978
     - -1.294
     - -0.326
     - 5.06
     - 4,491, 48
   * - X2
     - X1, and a second global placement started from the first with the
       coefficient store and the A6 muxes moved into a 500 by 500 um box
       west of the notch's inner corner
     - 398
     - -1.513
     - -0.239
     - 4.79
     - 4,776, 24

Overflow by place, from the congestion reports (units of overflow, gcells grouped
by their centre, as in *Full pass 7*):

.. code-block:: text

   run   total  in gcells without capacity  over notch  band east  south row top  band west  other
   B     1,703  1,218                        685         517        170            88         243
   X1      917    515                        262         442        130            38          45
   X2      352    218                         69         196         61            26           0

The box at the channel's mouth, after global routing: run B 12,308 um2 of
cells (83%), run X1 11,092 (75%, 194 diodes), run X2 10,883 (73%). The
coefficient store still takes 6,000 um2 of it.

Run B's global routes: red lines run across ``u_sum2`` to the south channel
and over the notch.

.. image:: full_pass_8_base.png
   :width: 800

Run X1's: no route crosses ``u_sum2``; the band's east end still overflows.

.. image:: full_pass_8_x1.png
   :width: 800

Run X2's:

.. image:: full_pass_8_x2.png
   :width: 800

In run X2 the second global placement started at 23% overflow with a
density penalty of 6.5e-13, so it first pulled the cells together (HPWL
1.64 m at its 80th iteration) and then spread them again as in a first run.
It ended at 2.236 m of HPWL against the first run's 2.316 m, and the store
ended back at the band's east end (centroid 2,645, 620 um against 2,647, 619
in run X1). Whether the move of the store or the second run itself gives the
gain was not separated: a run with a second placement and no move has not
been made.

The worst setup path at global route in runs X1 and X2 ends on
``u_capture/gram_obs_word`` (-1.297 and -1.513 ns), a read of the
observation capture SRAMs by the Gram engine; run B's worst was -0.970 ns.
The repair stage after detailed routing repairs setup; it has not run on
these layouts.

Run B in the detailed router
----------------------------

Run B's global routes went on into the route stage on 8 threads. Counts after
each iteration, with each iteration's time:

.. code-block:: text

   87,356 (11 min)  65,582 (10)  61,385 (10)  26,184 (14)  12,976 (8)
    9,273 (5)        7,411 (4)    6,371 (5)    5,766 (5)    4,955 (10)
    3,210 (9)        2,802 (10)   2,502 (19)   2,288 (31)

The 13th iteration took 31 minutes with about two threads busy (59 minutes
of processor time), as the late iterations of earlier runs did in the
crowded corners. The run was stopped 3 hours 30 minutes in, during its 14th
iteration, since the flow had changed under it and its threads served run
X2's route better.

Run X2 in the detailed router
-----------------------------

Run X2's global routes went through the route stage's 20 router iterations
on 12 threads in 35 minutes, against run B's 3 hours 30 minutes for 13
iterations on 8:

.. code-block:: text

   73,377 (5 min 48 s)  51,013 (5:52)  48,341 (5:42)  16,992 (6:55)  4,879 (2:43)
    1,880 (1:26)           953 (1:15)     595 (1:15)     289 (1:16)    171 (1:38)
       47 (0:36)    24   24   18   18   18   16   47   40   40

All 40 left lie inside the notch, between x = 2,366 and 2,521 um and up to
60 um above its edge: two nets, ``coef_rd_data[0]`` and ``u_act/net25278``,
whose global routes cross the notch (69 units of run X2's overflow lie
there), short against the notch's obstructions on met1, met2 and via.

Sign-off's routing, DRC, LVS, antenna and `rtl` checks then judged this route
with the final stage's fill and the GDS but without the repair stage
(``signoff run --only routing,drc,lvs,antenna,rtl``, 12 threads, 15
minutes):

.. code-block:: text

   OPEN  routing  41 router violations: Short/met1 27, Short/met2 10, Cut_Short/via 4,
                  all on coef_rd_data[0] and u_act/net25278 against the notch's obstructions
   FAIL  drc      nothing fails under the pending row wompoo_dpd:drc: remove the row
   FAIL  lvs      nothing fails under the pending row wompoo_dpd:lvs: remove the row
   FAIL  rtl      nothing fails under the pending row wompoo_dpd:rtl: remove the row
                  (compared with scan_en = 0 and test_mode = 0; 1 of 20,383 compare
                  points rests on 20,000 random cycles)
   OPEN  antenna  144 nets, worst coef_wr_data[5] on met2 at u_coef/fanout26798/A
                  (448.59 against 400)

DRC and LVS are clean on this route, the SRAM edges included, and the `rtl`
check passes on a routed layout of the fixed RTL for the first time. The
three FAIL lines are the pending rows that the route has made stale. The
antenna count is the route stage's; the repair stage's antenna round has
not run on it.

Run X2's repair stage
---------------------

``make signoff`` then went on from run X2's route on 8 threads (repair
stage, final database, views, sign-off, own checks, rev B). The repair stage
put 17 clock buffers in front of SRAM clock pins and 35 in front of slow
clock pins, and its first round added 244 cells, touched 1,311 nets and
rerouted them. Extracted, that round read:

.. code-block:: text

   eco: slow  setup wns   -1.738 tns     -9.549  hold wns    0.376 tns      0.000
   eco: fast  setup wns    3.266 tns      0.000  hold wns    0.063 tns      0.000

against -1.898 and -0.184 ns before it. At global route the worst setup
paths started at ``u_cap_obs0``'s read data (the stage's log names no
endpoint after its rounds), launched on the falling edge, and run through
clock buffers used as wire repeaters and a mux of ``u_capture`` in the
transmit entry gap (x = 434 um, y = 933 um) to ``u_capture/gram_obs_word``.
With ideal clocks and placement estimates the same path has +2.203 ns, so
the loss comes from the clock arrivals and the wires: the repair stage
delays ``u_cap_obs0``'s ``clk0`` by two buffers because it arrives 0.546
ns ahead of its registers, which also delays this launch. Run B read
-0.970 ns on these paths at global route; run K4 met setup. The second
round added 8 cells, and the antenna round found 313 violations after the
reroutes. The stage ended after 85 minutes on 8 threads:

.. code-block:: text

   eco: after the repair, extracted
   eco: slow  setup wns    0.229 tns      0.000  hold wns    0.419 tns      0.000
   eco: fast  setup wns    3.673 tns      0.000  hold wns    0.097 tns      0.000

Setup and hold are met on the stage's own extraction. Its last router run
left 75 violations: 42 in the notch on the same two nets, about 30 above
``u_sum1``'s read face at x = 1,640 um, y = 500 to 510 um (nets of
``u_gram`` that the reroutes moved there), and 3 elsewhere. Its slew report
still lists misses at the slow corner (worst ``u_cap_obs1/u_macro/din0[11]``,
2.93 ns against 1.0 ns). The final stage, the views and sign-off were still
running when this record was written.

Run X2's sign-off
-----------------

The final stage, the GDS, the views, sign-off, the own checks and rev B
then ran on in the same clone (8 threads; the session that started them
ended while the views were written, and the next one resumed ``make
signoff`` there, where the stage keys reran only the views and what follows).
``signoff run`` on run X2's final database:

.. code-block:: text

   FAIL  macros       6 of 7 items passed
           fail lef/sky130_sram_2kbyte_1rw1r_32x512_8: 2 differences from the LEF
           that the layout was made with: the obstructions on met1, the obstructions on met2
   OPEN  antenna      0 of 1 items passed
           fail nets: 35 nets break an antenna rule: access_wdata[8] on met3 at
           u_regs/wire27476/A (ratio 786.01, at most 400.00), net24283 on met3 at
           u_act/sample[17]$_DFF_P_/D (ratio 9907.62, at most 6607.88), ...
   OPEN  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 2174 pins over; worst fanout26053/A 4.329 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 64 pins over; worst u_sum0/u_macro/dout1[14]
           224.1 fF (at most 27.56)
   PASS  slack        45 of 45 items passed
   FAIL  clocks       16 of 17 items passed
           fail pending/*: nothing fails under the pending row wompoo_dpd:clocks: remove the row
   FAIL  routing      5 of 6 items passed
           fail pending/*: nothing fails under the pending row wompoo_dpd:routing: remove the row
   FAIL  rtl          7 of 8 items passed
           fail pending/*: nothing fails under the pending row wompoo_dpd:rtl: remove the row
   FAIL  lvs          10 of 11 items passed
           fail pending/*: nothing fails under the pending row wompoo_dpd:lvs: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row wompoo_dpd:drc: remove the row
   PASS  goals        4 of 4 items passed
   figures: ... setup_slack_ns=0.26427 hold_slack_ns=0.078593 ... wire_length_um=3.5313e+06 power_mw=118.71
   SIGNOFF FAIL wompoo_dpd (not signed off): 21 passed; failed: rtl, macros, routing, drc,
   lvs, clocks; open: antenna, electrical

The five FAIL lines on pending rows mean that those classes pass on this
layout: routing, DRC, LVS, the clock checks and ``rtl``. The router's own
count of 75 after the repair stage is not what sign-off's routing check
counts; it finds no open, short or rule break. The clock checks pass with
the repair stage's clock buffers, which are still put in after the route.
``macros`` failed
because the configuration named the kit's abstract while the layout was
made with the flow's run-time copy (gate areas on the inputs, met1 and met2
obstructed to the edge); with the copy named under ``[[macro]]`` the check
passes on the same database (``signoff run --only macros``), and the
antenna count stays at 35 (``--only antenna``).

The own checks (``make own-checks``) all pass on this database: the model
tests, the four-state reset check, the floorplan check, the shift
simulation through all eight chains, the clock-tree check in every mode and
corner, and the view check (its notch fault of run K4 is gone with the
stream's fix).

What stays open for rev A:

* Antennas: 35 nets. The repair stage's one antenna round found 153 nets
  over the rule after its reroutes, put 1,040 diodes on them, and its
  router run (35 min 48 s on 8 threads) left 35.
* Slew and capacitance (``electrical``): 396 nets at the slow corner. Many
  are nets of long-wire and fanout buffers whose routes go round an SRAM
  (``u_capture/wire27372`` in the channel at y = 449 um drives one pin
  484 um north across ``u_cap_obs1``, at 2.75 ns), and the capacitance
  misses are the sum SRAMs' read outputs: ``u_sum0/u_macro/dout1[14]``
  drives a register 34 um from its pin, but its route wanders about 1.5 mm
  through the crowded rows above the read faces.

Rev B on run X2
---------------

``make signoff`` went on to rev B: the ECO script on run X2's final
database (the observation pins moved to the south slot, 25
pins on met2 from x = 709.09 to 756.93 um, each path rebuffered in 5 to 7
stages over about 1.5 mm), then sign-off of rev B and its own checks.

.. code-block:: text

   PASS  frozen       5 of 5 items passed
           (clock_tree, placement, pins, outline: 0 changes outside the ECO's list)
   goals eco_cells_changed | 157 (at most 1500)
   goals observation_budget_slack_ns | 0.26427 (at least 0)
   slack setup/func_revb/ss_100C_1v60 | 0.26427 ns; hold/func_revb/ff_n40C_1v95 | 0.078593 ns
   OPEN  antenna      0 of 1 items passed: 37 nets break an antenna rule
   OPEN  electrical   7 of 19 items passed: slew 2187 pins over at ss, capacitance 64
   FAIL  macros       (the kit abstract named; fixed as for rev A)
   routing, drc, lvs, rtl, slack, clocks, goals: only stale pending rows fail
   SIGNOFF FAIL wompoo_dpd_revb (not signed off)

Rev B now meets its observation budget (run K4's rev B missed it by
3.891 ns, with 13 nets detoured round the column), changes 157 cells, and
leaves the clock tree, every other pin and the outline as they were. Its
own checks pass (four-state reset check, floorplan with the observation
pins on the south edge, shift simulation through all eight chains on the
rev B netlist, clock-tree check in every mode and corner). What stays open
is rev A's: antennas and slew and capacitance.

``make signoff`` from the views on took 76 minutes on 8 threads (views,
sign-off of rev A, own checks, rev B ECO, its sign-off and own checks).
The figures that sign-off wrote (``--record``) are in ``runs/signoff.csv``.

Not run or not checked
----------------------

* Run X1 stops at global route.
* The setup figures of the repair stage are the stage's own; sign-off's
  are in the section above.
* Run X2 was routed on 12 threads; the route stage's count depends on the
  thread count.

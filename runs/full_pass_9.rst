Full pass 9: repair before the route, and the coefficient store held at the corner
===================================================================================

Run X2 (*Full pass 8*) passes routing, DRC, LVS, the clock checks, ``rtl``,
slack and every own check in sign-off, but its repair stage still puts clock
buffers in after the route, 35 nets break an antenna rule, and 396
nets miss the slew or capacitance limit at the slow corner. This pass moves
the repairs to global route and tries the repair stage's slew repair again.
Every run below starts from run X2's databases: the stage keys now hash the
checkout's own paths relative to it, so a second checkout with a copy of a
build folder reruns only the stages whose inputs changed.

.. list-table::
   :header-rows: 1

   * - run
     - starts from run X2's
     - change
     - result
   * - X3
     - tree database
     - repair at global route, setup and hold only, the changed nets timed
       on global-route parasitics (the flow's old setting)
     - setup repair of 10 endpoints made no move and was still at its first
       iteration when it was stopped, about 8 minutes in
   * - X4
     - power grid database
     - the coefficient store and the A6 muxes held in their box at the
       notch's corner during the second global placement
     - global placement stopped at an overflow of about 0.117 and diverged
       (GPL-0305, "invalid step length")
   * - X4b
     - power grid database
     - as X4, with the second global placement stopping at an overflow of
       0.15
     - the store stayed in its box (82,263 um2 of it there), but global
       routing overflowed 139,396 times with 8.35 m of wire (run X2: 398 and
       4.79 m), and setup read -14.724 ns at the slow corner; stopped and
       rejected
   * - X5
     - route
     - the repair stage with slew and capacitance repair on the nets over a
       limit (``ECO_REPAIR_DESIGN = 2``)
     - see below
   * - X6
     - tree database
     - repair at global route: the clock steps (clock-pin slew, SRAM clock
       delay, port-register clock delay) and setup and hold, the changed
       nets estimated from their placement
     - see below
   * - X7
     - tree database
     - as X6, with slew and capacitance repair on the nets over a limit at
       global route (``GLOBAL_ROUTE_REPAIR_DESIGN = 2``)
     - see below

Run X5: slew repair after the route
-----------------------------------

Run X5 reran the repair stage on run X2's route with slew and capacitance
repair on the nets over a limit (8 threads, beside other runs). On the
stage's own extraction:

.. list-table::
   :header-rows: 1

   * - 
     - run X2 (no slew repair)
     - run X5
   * - limit violations before the stage (pins)
     - 2,358
     - 2,358
   * - repaired in round 1
     - none
     - 248 cells resized, 46 buffers, on 366 nets
   * - cells added, nets rerouted in round 1
     - 244, 1,067
     - 296, 1,797
   * - limit violations after the stage (pins)
     - 2,237
     - 593
   * - setup at the slow corner after the stage
     - +0.229 ns
     - +0.455 ns
   * - hold at the fast corner after the stage
     - +0.097 ns
     - +0.094 ns
   * - nets over an antenna rule (stage's check)
     - 35
     - 34
   * - router violations at the end
     - 75
     - 1,442

The last router run (20 iterations) stalled between 1,297 and 1,220
violations, and the antenna round's router run (39 minutes) ended at 1,442.
Slew repair after the route takes three quarters of the limit misses away
but breaks the route, as it did in *Full pass 5* (run K2): the repaired
nets are rerouted among the wires that stay. It stays off; the misses have
to be repaired before the detailed route.

Runs X6 and X7: repair at global route
--------------------------------------

Both start from run X2's tree database, route globally as run X2 did (398
overflow, 4.79 m), and then repair inside one incremental global route:
the clock steps that the repair stage ran after the route (buffers for slow
clock pins, delay buffers for SRAM clock pins that arrive early against
their registers, and for early port registers), then, in run X7 only, slew
and capacitance on the nets over a limit, then setup (0.3 ns margin) and
hold (0.1 ns). The nets that the repair leaves alone keep their global-route
parasitics; the ones that it changes are estimated from their placement, as
in the repair stage. The clock steps ran without the crash of run G2
(*Full pass 7*), which had estimated the changed nets from the global routes.

.. list-table:: Worst slack at global route, slow corner setup / fast corner hold (ns)
   :header-rows: 1

   * - step
     - run X6
     - run X7
   * - after global routing
     - -1.906 / -0.278
     - -1.906 / -0.278
   * - after the clock steps (39 clock buffers, 2 drivers sized up)
     - -2.208 / -0.237
     - -2.208 / -0.237
   * - slew and capacitance on 166 nets over a limit (339 pins)
     - not run
     - 75 cells resized, 5 buffers
   * - after setup and hold repair
     - -1.606 / -0.017 (276 hold buffers)
     - -0.449 / -0.077 (277 hold buffers)
   * - after antenna repair (jumpers and 4,801 diodes in run X7)
     - -1.713 / -0.053
     - +0.051 / +0.072

In run X6 setup repair resized 6 cells and stopped: the worst path runs
from ``u_cap_obs0``'s read data, launched on the falling edge, through a
``buf_2`` long-wire buffer (``u_capture/wire27380``) that drives 0.516 pF
with a 3.92 ns edge, round ``u_cap_obs1`` to ``u_capture``'s mux in the
transmit entry gap. Run X7's slew repair sized that buffer up, and the path
met timing.

Run X7 routed in detail
-----------------------

``make signoff`` went on from run X7's global route on 12 threads. The
route stage's 20 router iterations took 47 minutes 30 seconds (beside other
runs) and ended at one violation (a met2 spacing on ``u_act/_17718_`` at
x = 2,153 um, y = 510.7 um). Its guides still enter the notch on 8 nets
(more than 5 um inside it both ways; 9 in run X2, 12 in run X6), but none
of the router's remaining violations lies there: run X2's route stage had
left 40 over the notch, run X6's 77 (72 over the notch, on two nets).

.. code-block:: text

   run X2 route stage: 73377 51013 48341 16992 4879 1880 953 595 289 171 47 24 24 18 18 18 16 47 40 40 40
   run X6 route stage: 74305 52405 47541 15756 4657 1802 988 612 530 416 190 74 44 33 33 33 25 98 77 77 77
   run X7 route stage: 72336 50998 48092 16814 5164 1811 1049 677 566 423 114 88 49 40 40 37 37 89 25 25 1

The repair stage then extracted the routed wires. Setup read -1.538 ns at
the slow corner, worse than the +0.051 ns of global route, on APB read data
into ``u_regs/access_rdata[17]`` and on ``u_sum1``'s write data
(``din0[11]``, -0.696 ns): the detailed routes of these nets are longer
than their global routes. Its first round added 22 cells and took the wires
off 102 nets; rerouted and extracted again it read +0.376 ns setup and
+0.097 ns hold, so no second round ran. The run X2 repair stage's first
round had added 244 cells and rerouted 1,067 nets.

The antenna repair then ran in its new order: 153 nets over the rule got
1,161 diodes before the last router run, which routed them with the rest
(28 minutes 20 seconds, ending at 24 violations); 55 nets were still over,
and a second round put 507 diodes on them, whose router run (21 minutes 30
seconds) ended at 24 violations with 18 nets still over the rule by the
stage's check. Extracted at the end: setup +0.383 ns (slow), hold +0.100 ns
(fast). The stage took 73 minutes on 12 threads (run X2's: 85 on 8).

Run X7's sign-off
-----------------

``make signoff`` went on from the repair stage (final stage, GDS, views and
a whole ``signoff run`` on 12 threads):

.. code-block:: text

   OPEN  antenna      0 of 1 items passed
           fail nets: 18 nets break an antenna rule: net24275 on met3 at
           u_act/sample[0]$_DFF_P_/D (ratio 9776.10, at most 9407.24), ...
   OPEN  electrical   7 of 19 items passed
           fail slew/func/ss_100C_1v60: 2184 pins over; worst u_sum0/u_macro/din0[18] 3.001 ns (at most 1)
           fail capacitance/func/ss_100C_1v60: 33 pins over; worst u_sum1/u_macro/dout1[4] 265.3 fF (at most 27.56)
   PASS  slack        45 of 45 items passed
   FAIL  clocks       14 of 16 items passed
           fail slew/func/tt_025C_1v80: 192.34 ps (at most 150), u_gram/read_data[0][47]$_DFFE_PP_/CLK; 7 of 6554 pins over
   PASS  routing      5 of 5 items passed
   PASS  rtl          7 of 7 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   figures: ... setup_slack_ns=0.36157 hold_slack_ns=0.086144 ... wire_length_um=3.5182e+06 power_mw=118.69
   SIGNOFF FAIL wompoo_dpd (not signed off): 26 passed; failed: clocks; open: antenna, electrical

.. list-table:: Runs X2 and X7 in sign-off
   :header-rows: 1

   * - 
     - run X2 (repairs after the route)
     - run X7 (repairs at global route)
   * - setup ss / tt / ff (``func``, ns)
     - +0.264 / +2.594 / +3.606
     - +0.362 / +2.891 / +3.777
   * - hold ss / tt / ff (``func``, ns)
     - +0.392 / +0.154 / +0.079
     - +0.278 / +0.094 / +0.086
   * - router violations after the route stage
     - 40 (35 min, 12 threads)
     - 1 (47 min, 12 threads, beside other runs)
   * - repair stage: cells added in round 1, nets rerouted
     - 244, 1,067
     - 22, 102
   * - antenna nets
     - 35
     - 18
   * - slew / capacitance pins over, slow corner
     - 2,174 / 64
     - 2,184 / 33
   * - clock-pin slew, typical corner
     - 138.26 ps, none over
     - 192.34 ps, 7 pins over
   * - routing, DRC, LVS, ``rtl``
     - pass
     - pass

Repair at global route takes the clock buffers and all but 22 repair
cells out of the repair stage, and the route stage leaves almost nothing to
clean, but it moves the clock-pin slew step onto the global routes'
estimates, which were at least 28% optimistic for 7 pins: the step's
threshold is now 0.17 ns at the slow corner in place of 0.23 ns (not yet
run). The slew misses did not change: the global routes' parasitics showed
only 339 pins over a limit, while sign-off finds 2,184 on the routed wires.

The own checks (``make own-checks``) all pass on run X7's final database:
the model tests, the four-state reset check, the floorplan check, the shift
simulation through all eight chains, the clock-tree check in every mode and
corner, and the view check.

Rev B of run X7 (the ECO script now takes its pin slots from the floorplan's
own procedures; it ran here for the first time since that change) changed
157 cells with nothing frozen touched, and its sign-off passed 27 checks,
DRC, LVS, routing, ``rtl``, ``frozen`` and the goals among them
(observation budget +0.360 ns at the slow corner; setup +0.360 / +2.871 /
+3.764 ns and hold +0.277 / +0.094 / +0.086 ns in ``func_revb`` at ss / tt
/ ff). It failed the same 7 clock pins as rev A and left 18 antenna nets
and 2,207 slew and 34 capacitance pins at the slow corner open. The figures
that sign-off wrote for both revisions (``--record``) are in
``runs/signoff.csv``. Rev B's own checks pass (four-state reset check,
floorplan with the observation pins on the south edge, shift simulation
through all eight chains on the rev B netlist, clock-tree check).

``make signoff`` from the route stage to the end of rev B's own checks took
210 minutes on 12 threads, beside other runs; with the global route stage
(25 minutes on 4 threads) that is about 235 minutes from the tree database.

.. figure:: full_pass_9_x7_final.png

   Run X7's final layout: cells coloured by unit (actuator blue, Gram
   engine orange, coefficient store green, registers violet, APB slave red,
   capture teal), SRAMs dark grey, pins blue, wiring density as shading.

Run X8: screens along the sum SRAMs' read faces
-----------------------------------------------

Run X8 repeats run X7's flow from placement with a 50% cell cap over the
20 um of rows above each sum SRAM's read face (``FACE_SCREEN_DEPTH``), so
that the read pins find tracks up through the Gram engine's rows. At global
route it overflowed 319 times with 4.75 m of wire (run X2's placement: 398
and 4.79 m), and after the repairs there setup read +0.295 ns at the slow
corner and hold -0.025 ns at the fast one. Its ``make signoff`` from the
route on (8 threads) started at the end of the pass and had not finished
when it was recorded; the screen stays off by default until a routed run
judges it. Its
global-route picture still shows overflow (red) along the tops of the sum
SRAMs and in a column at the east end of the band under the notch, where
the coefficient store sits.

.. figure:: full_pass_9_x8_grt.png

   Run X8 at global route: cells by unit as above, global routes as
   shading, overflowing gcells in red.

Not run or not checked
----------------------

* No run of this pass started from a clean checkout; each reused run X2's
  databases up to the stage named in the table, so the new defaults
  (repair at global route, the clock-pin slew threshold of 0.17 ns, the
  repair stage's first round only where timing misses) have not run in one
  ``make signoff``, and the last two not at all.
* Runs X7 and X8 ran beside other runs; their stage times are not the
  flow's times on an idle machine.
* Run X8's route and sign-off had not finished when this pass was recorded.

Full pass 9: repair before the route, and the coefficient store held at the corner
===================================================================================

Run X2 (*Full pass 8*) passes routing, DRC, LVS, the clock checks, ``rtl``,
slack and every own check in sign-off, but its repair stage still puts clock
buffers in after the route (issue items 2 and 5 ask for the tree and the
repairs to be finished before it), 35 nets break an antenna rule, and 396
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


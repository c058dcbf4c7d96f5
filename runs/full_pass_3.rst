Full pass 3: the repair stage on the routed database, with sign-off's parasitics
===============================================================================

Full pass 2 ended with a routed database whose repair stage had not run to
its end: its reroute of 4,480 nets stopped at 51,096 violations after one
router iteration, with its reroutes held to 3 iterations. Its sign-off run,
of the routed database without the repair stage, missed setup by 1.604 ns and
hold by up to 0.134 ns. This pass takes the same routed database through a
reworked repair stage, the final database, the GDS, the views and a whole
``signoff`` run, and runs the project's own checks on that final database.

How it was built
----------------

The databases up to the route stage are those of Full pass 2 (see its record:
synthesis to scan stitching from a clean checkout of 7ef3422, the tree stage
at b0e243b, global and detailed routing at 11eb67f). Since then the route
script pads the tie cells before antenna repair at global route (9cef85b); the
routed database here was made before that change. The files were copied into
the build folders of clean clones of the commits below, and ``make`` was run
with every copied database named with ``-o``, so that it took them as built
and ran the repair stage onward. ``signoff-run`` builds the final database,
the GDS and the views, then runs ``signoff run signoff/wompoo_dpd.toml
--record``. None of this is the one-go run from a clean checkout that
``make signoff`` is meant for.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - command
     - what it changes
     - how it ended
   * - A
     - efa9900
     - ``make signoff-run NUM_CORES=8``
     - slew, capacitance, setup and hold repair (then the default)
     - stopped in its antenna round's reroute
   * - B
     - 64ce944
     - ``make signoff-run NUM_CORES=4 ECO_REPAIR_DESIGN=0``
     - setup and hold repair alone
     - stopped in its antenna round's reroute; its reroute, saved before the
       round, was taken on to sign-off (below)
   * - C
     - 3b82056
     - ``make signoff-run NUM_CORES=8``
     - as B, with the antenna round's cells locked
     - see below
   * - D
     - 2fb060f
     - ``make signoff-run NUM_CORES=4 ECO_ANTENNA_REPAIR=0``
     - as B, with 0.1 ns setup and hold margins and no antenna round
     - stopped in setup repair by RSZ-0074
   * - E
     - 9422618
     - ``make signoff-run NUM_CORES=3 ECO_ANTENNA_REPAIR=0``
     - as D, with the SRAM clock pins delayed
     - see below

Run B's rerouted database (``5_3_eco_before_antennas.odb``) was copied as
the stage's output into a clean clone of 3b82056, and ``make signoff-run
NUM_CORES=4 ECO_ANTENNA_REPAIR=0`` built the final database, the GDS and the
views from it and ran ``signoff``. With the antenna round left out, the
stage writes that same database: after the reroute it only reports the
antennas. This is run B's sign-off run below.

What the repair stage does now
------------------------------

Three faults of the stage were found on Full pass 2's routed database:

* The router, on a database that already has wires, spends its first three
  iterations routing only the nets that lost their wires; nets that kept
  theirs are obstacles there (26Q2's ``FlexDR``, incremental mode). With the
  reroutes held to 3 iterations, nothing could clear a violation against an
  old wire. The stage now allows 10 (``ECO_ROUTE_ITERATIONS``).
* The stage extracted both corners with the platform's single rule file, and
  read the SDC before the parasitics. A probe session on the routed database
  with sign-off's own SPEF files and the flow's SDC gave setup -1.604 ns at
  the slow corner, which matches sign-off, where the stage's own extraction
  had read -1.150 ns; but the same probe gave hold -0.944 ns at the slow
  corner on ``obs_tdata[23]``, where sign-off read -0.049 ns. The port budgets
  count from the registers' mean clock arrival, which the SDC takes when it
  is read, and there it took the estimated tree: a reference of 4.502 ns,
  where sign-off's mean register arrival is 5.681 ns. The stage now extracts the slow corner with the
  kit's max rules and the fast corner with its min rules, as sign-off does,
  and reads the SDC once the parasitics are in. The hand-off views use the
  same rules.
* 42 nets, most of them made by the tree stage, shared their names with
  instances, and the SPEF reader took the nodes of 26 of them, clock-tap
  nets of the port registers and the SRAMs, for instance pins (994 STA-1652
  warnings), so those nets lost their parasitics in the stage's timing. The
  final stage renamed them only later; the stage now renames them first.

Slack as the stage read it before repair, extracted wires, flow SDC (ns):

.. list-table::
   :header-rows: 1

   * - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - slow
     - -1.584
     - -2.880
     - -0.098
     - -0.461
   * - fast
     - +3.920
     - 0
     - -0.096
     - -3.179

Sign-off read -1.604 ns setup and -0.068 / -0.070 ns hold (ss / ff) on the
same wires.

The repairs
-----------

.. list-table::
   :header-rows: 1

   * - figure
     - run A (slew, capacitance, setup, hold)
     - run B (setup and hold)
   * - slew / fanout / capacitance misses found
     - 710 / 1 / 33
     - not repaired
   * - slew repair
     - 567 cells resized, 16 buffers on 452 nets
     - none
   * - setup repair
     - none left after slew repair
     - 19 endpoints, 6 cells resized, 1 buffer (-1.584 to +0.009 ns)
   * - hold repair (0.05 ns margin)
     - 193 endpoints, 193 buffers, -0.098 to +0.050 ns
     - 193 endpoints, 191 buffers, -0.098 to +0.050 ns
   * - cells added / legalization's largest move
     - 209 / 121.9 um
     - 192 / 48.3 um
   * - nets touched / wires taken off
     - 2,898 / 2,625
     - 999 / 599

Router violations after each iteration of the reroute (time in minutes;
run A on 8 threads, run B on 4):

.. list-table::
   :header-rows: 1

   * - iteration
     - run A
     - time
     - run B
     - time
   * - 0
     - 32,931
     - 5.8
     - 8,442
     - 2.9
   * - 1
     - 12,903
     - 3.5
     - 2,924
     - 2.4
   * - 2
     - 11,812
     - 3.0
     - 2,593
     - 0.9
   * - 3
     - 7,210
     - 5.7
     - 1,556
     - 3.2
   * - 4
     - 5,723
     - 4.4
     - 1,228
     - 3.6
   * - 5
     - 5,143
     - 5.6
     - 1,034
     - 3.5
   * - 6
     - 4,708
     - 6.0
     - 971
     - 4.8
   * - 7
     - 4,328
     - 7.4
     - 955
     - 5.7
   * - 8
     - 4,146
     - 9.7
     - 941
     - 5.8
   * - 9
     - 3,885
     - 7.6
     - 909
     - 5.5
   * - 10
     - 3,501
     - 15.2
     - 768
     - 19.6

The first three iterations route only the nets that lost their wires; from
the fourth on, the router also rips up old wires next to a violation. Run B
ended below the route stage's own 864, run A four times above it: its 567
resized cells were legalized up to 121.9 um from where they stood, and every
net on them was routed again.

Antenna round: ``check_antennas`` after run A's reroute found 231 nets (275
pins) and ``repair_antennas`` inserted 987 diodes; the reroute that followed
ended its first three iterations at 45,263, 24,579 and 22,714 violations,
and run A was stopped there. After run B's reroute the check found 189 nets
(227 pins) and the repair inserted 1,060 diodes; run B was stopped in its
antenna reroute's first iteration, at 28,457 violations with 80% of it done. A probe session of the same round on run
B's rerouted database (``repair_antennas`` with its neighbours free) inserted
the 1,060 diodes and moved none of the cells that were there before, so the
violations do not come from moved cells; most are shorts on met1 and met2
(11,942 and 5,336 after the second iteration of run A's round).

Where the slew misses come from
-------------------------------

A probe session on Full pass 2's final database with sign-off's slow-corner
SPEF grouped the input pins over 1.0 ns by net: 384 nets with 1,675 pins
(sign-off counted 1,994 pins; the probe read input pins alone, with the
flow's SRAM view). Their median half-perimeter is 215 um and the longest 1,304 um;
the longest are driven by the input-port buffers (``input12393``, a
``buf_4`` driving 1,017 um with 31 antenna diodes) and by the buffers that
repair before routing put on long nets (``wire*``, ``fanout*``). 98 of the
384 nets carry diodes from antenna repair at global route, whose pins count
among the misses. Repair at global route is off in the route stage
(``GLOBAL_ROUTE_REPAIR_DESIGN = 0``), so no repair has seen these nets'
routed lengths before the repair stage, and there, slew repair moves too
many cells for the reroute (run A).

Run B's sign-off run
--------------------

``signoff run --record`` on run B's final database took 24 minutes on 4
threads: SIGNOFF OPEN, 21 checks passed; open (each with its pending row):
rtl, routing, antenna, drc, lvs, slack, clocks, electrical. Against Full
pass 2's run on the unrepaired database:

.. list-table::
   :header-rows: 1

   * - figure
     - Full pass 2
     - run B
   * - setup, func, ss / tt / ff (ns)
     - -1.604 / +3.048 / +3.936
     - -0.056 / +3.047 / +3.935
   * - setup misses at ss
     - 24 endpoints
     - 4 endpoints (0.129 ns in all), ``u_apb/access_addr[4]`` to ``u_regs/access_rdata[7]``
   * - hold, ss / tt / ff (ns), func and shift
     - -0.068 / -0.134 / -0.070
     - +0.168 / -0.006 / +0.009
   * - hold misses
     - 19 to 77 endpoints
     - 5 endpoints at tt (0.021 ns in all), ``u_act/sample[183]`` to ``u_capture/tx0_wdata[31]`` (SCD)
   * - setup, shift, ss
     - +7.248
     - +7.254
   * - router violations (sign-off's count)
     - 822
     - 724
   * - DRC markers
     - 167 in 6 rules
     - 137 in 6 rules (m1.2 76, m2.2 45, m1.7 7, m1.1 4, m2.7 3, via2.1a_b 2)
   * - LVS
     - 28 shorts, 108 wires on an SRAM's inner met1
     - 33 shorts (one of them VDD to VSS, at 1416.57, 760.24), 11 faults at an SRAM's edge
   * - antenna
     - 178 nets, worst 751.60
     - 189 nets, worst 751.60 (``access_rdata[28]``)
   * - slew / capacitance misses at ss
     - 1,994 / 44 pins
     - 1,957 / 43 pins
   * - clock-pin slew at tt
     - 519 ps, 51 pins
     - 520 ps, 52 pins
   * - port register skew at ss
     - 0.516 ns (``u_act/sample[0]``)
     - 0.516 ns (same register)
   * - power
     - 122.79 mW
     - 122.87 mW
   * - placed cells, cell area, utilization
     - 92,847, 667,730 um2, 60.5%
     - 93,039, 669,677 um2, 60.55%
   * - IR drop
     - 0.07%
     - 0.07%

The setup stage read +0.009 ns after its repair, sign-off -0.056 ns; the
hold at tt, which the stage does not time, missed by 6 ps. Those two gave
the stage margins of its own (0.1 ns each, run D and E). The rtl check gave
the same 23 random-run differences as before (its 'tool:' row).

Own checks on run B's final database
------------------------------------

``make own-checks`` cannot be run in a folder whose databases were copied
in, since its sub-makes would rebuild them; each check was run instead with
every built file named with ``-o`` and the final database given, on 2
threads: the model tests, the four-state reset check, the floorplan check
(on the placed database) and the register copy check passed, and the shift
simulation passed through all eight chains once its netlist left out the
fill cells (on Full pass 2's final database Verilator had stopped at the
first ``fill_1``). The clock-tree check failed at the slow corner in both
modes: eight of the ten SRAM clock pins in use arrive 0.535 to 0.878 ns
ahead of the mean of their registers (limit 0.5 ns); the fast corner passed.
On Full pass 2's final database, with the views extracted by the platform's
single rule file, five pins had failed (0.542 to 0.808 ns) and the check had
stopped there; it now goes on through all four runs. This gave the repair
stage its SRAM clock step (run E).

Run C: the antenna round with every cell locked
-----------------------------------------------

Run C repeats run B with the antenna round's cells locked. Its first reroute,
on 8 threads, gave run B's counts at every iteration (8,442 to 768). The
round then found the same 189 nets, inserted the same 1,060 diodes and moved
no cell that was there before (the stage's own check). Its reroute, by
iteration: 37,841, 18,739, 16,764, 10,220, 6,603, 5,274, 4,427, 4,198,
3,935, 3,717 and 2,824 (against 768 before the round). ``check_antennas``
then found 47 nets (59 pins), against 189 before the round, and the stage,
extracted afterwards, read setup -0.018 ns (slow) and hold +0.046 ns
(fast). Its ``signoff run --record`` (8 threads, 20 minutes): SIGNOFF OPEN,
21 checks passed, the same eight open; setup -0.100 / +3.081 / +3.953 ns
(ss / tt / ff; 15 endpoints at ss, 0.554 ns in all), hold +0.180 / -0.0003 /
+0.019 ns (1 endpoint at tt), 1,979 router violations, 364 DRC markers, 67
LVS shorts and 57 faults at an SRAM's edge, 47 antenna nets (worst ratio
439.02), 94,099 placed cells, 122.82 mW. Against run B it trades 142
antenna nets for 1,255 more router violations, 227 more DRC markers and 34
more shorts. Locking changes nothing
here: the cost of the round is in routing the nets that get diodes among
wires that stay, most of them long nets through the crowded corners. The
round is now left out by default (``ECO_ANTENNA_REPAIR = 0``), and antennas
stay a listed miss.

Run D: margins of 0.1 ns
------------------------

Run D gave the stage 0.1 ns setup and hold margins and no antenna round. Its
setup repair found 32 endpoints and stopped on its first pass:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_coef/_2779_/X'
   and net 'u_coef/_0003_' at grid (2515050, 610650): found route to 1 pins, expected 6
   Error: eco.tcl, 69 RSZ-0074

Run E, on the same database with the SRAM clock buffers added first, passed
the same step. The stage does not catch this error.

Run E: margins and the SRAM clock step
--------------------------------------

Run E (3 threads) measured the ten SRAM clock pins in use at -0.872 to
-0.380 ns from their registers at the slow corner, as the clock-tree check
does, and put 24 ``clkbuf_2`` in front of them (1 to 4 a pin; -0.246 to
-0.132 ns after, on the stage's estimates). Setup repair then found 32
endpoints (12 cells resized, 1 buffer, +0.110 ns on estimates) and hold
repair 307 (308 buffers, +0.101 ns). Legalization moved one new cell
420.9 um. 333 cells were added, 2,411 nets touched and 1,854 unwired; the
reroute ran 14,424, 4,468, 3,979, 2,309, 1,879, 1,632, 1,483, 1,367, 1,351,
1,314 and 951 violations. The stage took 74 minutes. Extracted afterwards,
the stage read setup -0.655 ns at the slow corner and hold -0.012 ns at the
fast one.

The own checks on run E's final database all passed, the clock-tree check
in all four runs: the SRAM clock pins lie -0.195 to +0.202 ns from their
registers at the slow corner and -0.011 to +0.136 ns at the fast one.

Run E's own ``signoff run --record`` (3 threads, 31 minutes): SIGNOFF OPEN,
21 checks passed, the same eight open. Against run B:

.. list-table::
   :header-rows: 1

   * - figure
     - run B
     - run E
   * - setup, func, ss / tt / ff (ns)
     - -0.056 / +3.047 / +3.935
     - -0.677 / +2.752 / +3.738 (7 endpoints at ss, 2.049 ns in all)
   * - hold, func, ss / tt / ff (ns)
     - +0.168 / -0.006 / +0.009
     - +0.163 / +0.082 / +0.001
   * - router violations (sign-off's count)
     - 724
     - 918
   * - DRC markers
     - 137 in 6 rules
     - 204 in 8 rules
   * - LVS
     - 33 shorts, 11 SRAM-edge faults
     - 34 shorts, 96 SRAM-edge faults
   * - antenna
     - 189 nets
     - 190 nets
   * - slew / capacitance misses at ss
     - 1,957 / 43
     - 1,992 / 45
   * - clock-pin slew at tt; port skew at ss
     - 520 ps on 52 pins; 0.516 ns
     - 523 ps on 53 pins; 0.509 ns
   * - SRAM clock pins from their registers, slow (own check)
     - -0.878 to -0.388 ns, 8 over
     - -0.195 to +0.202 ns, none over
   * - placed cells, cell area
     - 93,039, 669,677 um2
     - 93,180, 670,984 um2
   * - power
     - 122.87 mW
     - 123.03 mW

Run E's worst setup path is run B's (``u_apb/access_addr[4]`` through the
coefficient read mux to ``u_regs/access_rdata[7]``), 0.62 ns slower: the
load on ``u_coef/_2822_/X`` rose from 184 to 247 fF and on
``u_coef/_2863_`` from 44 to 102 fF, where hold buffers of the larger margin
(308 against 193) joined those nets. Hold repair may not make setup worse,
but it judged the new buffers' wires by wire-load models, since the resizer
has no parasitics for a wire that it makes (EST-0027, warned at each repair
step). The stage read +0.110 ns before its reroute and -0.655 ns after it.

Which run stands
----------------

Run B stands as this pass's sign-off run: its setup miss is 0.056 ns, it
routes with the fewest violations, and its figures are the ones in the
README's table, in ``runs/signoff.csv`` and in ``signoff/pending``. Run E's
settings are the stage's defaults from commit 325af5a on, since they mend the
SRAM clock balance that the clock-tree check requires; its setup loss has
the cause above, and a second repair round on the rerouted database, which
would see the new wires, has not been tried. At 325af5a, run B is rebuilt by
``make signoff-run ECO_SETUP_MARGIN=0.0 ECO_HOLD_MARGIN=0.05
ECO_SRAM_CLOCK_STAGES=0`` (its stage ran on 4 threads), run E by ``make
signoff-run`` (3 threads), both from Full pass 2's routed database.

What was not done
-----------------

* No run here is the one-go ``make signoff`` from a clean checkout.
* The router's count on a routed database depends on the reroute's thread
  count only as far as runs B and C show (4 and 8 threads, equal counts);
  no other repeat was made.
* The probe sessions named above (sign-off's SPEF in the flow's session, the
  antenna round without its lock, the slew-miss grouping) are not part of
  the flow and were run once each.

Full pass 2: antenna repair at global route, the full route and a whole sign-off run
====================================================================================

Detailed route 2 converged in the router for the first time, but its antenna
round after routing put 3,214 diodes into full rows, the reroute started
again from 41,297 violations, and the route was lost at the end of the
session. This pass repairs antennas on the global routes instead, so that the
router sees the diodes from its start, and is meant to go on through the
repair stage on the extracted routed wires, the final database, the GDS, the
hand-off views and a whole ``signoff`` run.

The router ended its 21 iterations with 864 violations. The repair stage had
not ended when this record was written, so the routed database was also
taken without it to the final database, the GDS, the views and a whole
``signoff`` run, which judged it SIGNOFF FAIL. That run is the pass's
sign-off run; its figures are in ``runs/signoff.csv``.

How it was built
----------------

The pass reuses the databases up to the tree stage of Detailed route 2: the
clean checkout of commit 7ef3422 built synthesis to scan stitching, and the
tree stage ran at commit b0e243b. No script or setting of those stages has
changed since. They were copied into the build folder of a clean clone of
commit 11eb67f, where ``make`` wrote their stage keys and took them as
built, and ``make signoff NUM_CORES=8`` then ran global routing with antenna
repair and the router's 21 iterations. The route script is the same in every
later commit. This is therefore not the one-go run from a clean checkout that
``make signoff`` is meant for.

When the route stage had written its database, that make was stopped and
two runs started from the routed database: ``make signoff NUM_CORES=6`` in
the same clone at commit 56d765c, for the repair stage onward (its reroutes
bounded to 3 router iterations each), and, in a second clean clone at the
same commit with a copy of the build folder, the routed database copied as
the repair stage's output and ``make signoff-run NUM_CORES=8`` (final
database, GDS, views, then ``signoff run signoff/wompoo_dpd.toml -j 8
--record``). The picture is of that final database.

.. image:: full_pass_2.png
   :width: 800

Global routing and antenna repair
---------------------------------

Global routing, on 8 threads here and 6 in Detailed route 2, gave the same
overflow and slack as there: 1,157 overflow at 48.98% usage. Antenna repair
then ran three passes (``repair_antennas -iterations 3 -ratio_margin 30
-allow_congestion``), jumpers first and diodes where a jumper did not serve.
Figures from the stage log:

.. list-table::
   :header-rows: 1

   * - pass
     - violations found
     - jumpers (nets)
     - left after jumpers
     - diodes inserted
   * - 1
     - 1,252
     - 341 (313)
     - 990
     - 2,707
   * - 2
     - 257
     - 46 (43)
     - 218
     - 890
   * - 3
     - 107
     - 14 (14)
     - 95
     - 376

In all, 401 jumpers and 3,973 diodes, in 5 minutes; ``check_antennas`` on
the global routes then found 21 nets (23 pins). The whole stage took
21 minutes. One pass of this repair took over 35 minutes in Full pass 1;
the difference is not explained here.

Slack with the global routes' parasitics, flow SDC (ns):

.. list-table::
   :header-rows: 1

   * - when
     - setup WNS, slow
     - hold WNS, slow
     - hold WNS, fast
   * - after global routing
     - +0.091
     - -0.470
     - -0.227
   * - after antenna repair
     - -0.116 (TNS -0.116)
     - -0.158
     - -0.142

The diodes load the nets that they sit on: setup lost 0.21 ns on one path
and hold improved. The repair stage after routing is there for both.

Detailed routing
----------------

Violations after each router iteration, with its time on 8 threads, against
Detailed route 2 (same placement, no diodes):

.. list-table::
   :header-rows: 1

   * - iteration
     - Detailed route 2
     - Full pass 2
     - Full pass 2 time (min)
   * - 0
     - 80,178
     - 84,618
     - 10.2
   * - 1
     - 57,081
     - 60,914
     - 12.0
   * - 2
     - 54,344
     - 57,571
     - 9.9
   * - 3
     - 19,631
     - 22,083
     - 12.9
   * - 4
     - 7,434
     - 8,984
     - 7.0
   * - 5
     - 3,590
     - 5,034
     - 4.9
   * - 6
     - 2,306
     - 3,598
     - 4.5
   * - 7
     - 1,778
     - 2,921
     - 5.8
   * - 8
     - 1,516
     - 2,454
     - 7.5
   * - 9
     - 1,345
     - 2,248
     - 10.3
   * - 10
     - 1,014
     - 1,737
     - 16.1
   * - 11
     - 809
     - 1,555
     - 11.9
   * - 12
     - 612
     - 1,460
     - 42.9
   * - 13
     - 444
     - 1,241
     - 34.1
   * - 14
     - 425
     - 1,207
     - 31.4
   * - 15
     - 373
     - 1,172
     - 18.8
   * - 16
     - 278
     - 1,161
     - 15.6
   * - 17
     - 316
     - 2,407
     - 4.7
   * - 18
     - 277
     - 1,106
     - 28.2
   * - 19
     - 224
     - 905
     - 31.4
   * - 20
     - 215
     - 864
     - 24.5

With the diodes in place the router converges more slowly: from the fifth
iteration on it carries 1.4 to 7.6 times the violations of Detailed route 2,
and its late iterations took up to 43 minutes each. The 21 iterations took
5 hours 45 minutes on 8 threads, the route stage 5 hours 49 minutes
(Detailed route 2: 2 hours 54 minutes for the iterations).

Of the 864 violations, 810 lie in one 250 um square at the mouth of the
transmit entry gap, between the north-east corner of ``u_cap_obs1`` and the
north channel (x 700 to 740 um, y 920 to 1,000 um), on Gram former, capture
and transmit nets; by type, 618 shorts and 244 spacing violations on met1 to
met4. This is the corner where the logic that fills the pockets beside the
column leaves them (Global routes 6 and 7). ``check_antennas`` on the routed
wires found 178 nets (217 pins); the repair stage is there to repair them.

Sign-off of the routed database, without the repair stage
---------------------------------------------------------

::

   SIGNOFF FAIL wompoo_dpd (not signed off): 19 passed; failed: grid, ir;
   open: rtl, routing, antenna, drc, lvs, slack, clocks, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

``grid`` and ``ir`` failed only because nothing failed under their pending
rows any more: the spare clock leaves' supply pins are now tied, and the
drop was computed. Both rows are removed. The ``rtl`` check was tried again
and gave the same 23 random-run differences in ``u_gram.operand_b_im`` as in
Full pass 1 (the 'tool:' row stands). The run took 23 minutes on 8 threads.

Timing, from the run's report (ns):

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
   * - func
     - ss_100C_1v60
     - -1.604 (24 of 15,444 endpoints, TNS -3.517)
     - -0.068 (19 endpoints)
   * - func
     - tt_025C_1v80
     - +3.048
     - -0.134 (77 endpoints)
   * - func
     - ff_n40C_1v95
     - +3.936
     - -0.070 (72 endpoints)
   * - shift
     - ss_100C_1v60
     - +7.248
     - -0.068
   * - shift
     - tt_025C_1v80
     - +9.979
     - -0.134
   * - shift
     - ff_n40C_1v95
     - +11.059
     - -0.070

The worst setup path is ``u_apb/access_addr[3]`` to
``u_regs/access_rdata[11]``, and the worst hold paths run into scan inputs
(``u_coef/g_shadow[38].word[23]/SCD``, ``u_capture/gram_tx_word[26]/SCD``).
No repair ran after the tree on these wires.

Layout and other checks, from the run's report:

.. list-table::
   :header-rows: 1

   * - check
     - Full pass 1
     - Full pass 2
   * - DRC markers (kit deck)
     - 13,148 in 14 rules
     - 167 in 6 rules: m1.2 92, m2.2 60, m3.2 6, m2.7 5, m1.7 3, ct.2 1
   * - router violations counted by sign-off
     - 80,050
     - 822 (313 met1 and 214 met2 shorts)
   * - LVS
     - 4,477 shorts, 217 wires on an SRAM's inner met1
     - 28 shorts, 108 wires on an SRAM's inner met1
   * - antenna
     - 800 nets, worst ratio 997.58
     - 178 nets (``access_rdata[28]`` 751.60 against 400)
   * - static IR drop
     - not computed
     - 0.07% (1.27 mV), with ideal supplies at the met5 pins
   * - slew and capacitance misses, func, ss
     - 1,211 and 60
     - 1,994 and 44 (worst ``u_coef/_4280_/A`` 3.228 ns against 1.0)
   * - port-register skew, func, ss
     - 1.069 ns
     - 0.516 ns against 0.5 (1 of 90 registers, ``u_act/sample[0]``)
   * - clock-pin slew, tt
     - 525 ps on 90 pins
     - 519 ps on 51 of 6,559 pins against 150
   * - power on the workload
     - 122.88 mW
     - 122.79 mW (56.50 mW SRAMs)
   * - cells, standard-cell area, sign-off utilization
     - 81,542 synthesized; 660,606 um2; 60.3%
     - 81,542 synthesized, 92,847 placed; 667,730 um2; 60.5%

Of the DRC report's 169 markers, 143 lie in the crowded corner named above
(x 550 to 730 um, y 900 to 1,000 um), 23 more within 150 um of it over the
top of ``u_cap_obs1``, and 3 at (1,444, 502 um) above the read face of
``u_sum1``. The LVS report names each short by pins of the nets it joins;
most of those it lists belong to nets of that corner, and one short joins
VDD and VSS through ``u_act/_16945_``, which the router left shorted to VDD
on met1 at (1,353.32, 949.28 um).

The repair stage
----------------

The repair stage started on the routed database at 09:40 on 6 threads. On
the extracted wires it found setup WNS -1.150 ns (TNS -1.387) and hold WNS
-0.796 ns at the slow corner and -0.414 ns at the fast corner. Design repair
found 1,146 slew misses, resized 987 cells and inserted 43 buffers on 462
nets; hold repair found 319 endpoints and inserted 347 hold buffers. The
legalization of the new and resized cells then stopped at the placement
check (``DPL-0033``, "Padding check failed (47)"): antenna repair at global
route had legalized its diodes without the tie cells' one-site padding, and
the repair stage had locked those 47 tie cells with every other unchanged
cell, so they could not move. The repair stage now leaves tie cells free
(commit a00eafa), and the route stage sets the padding before antenna repair
(commit 9cef85b, not used by this pass). The stage was started again at
commit a00eafa on 8 threads. It repaired as before, and its legalization now
passed the check: 390 cells added, none removed, 4,966 nets touched, of which
4,480 had their wires taken off. The reroute's first router iteration then
ended with 51,096 violations: rerouting those nets on top of the route
disturbs it almost as widely as the antenna round of Detailed route 2 did
(41,297), and three more iterations cannot bring that count down to the
route's 864. The stage was still in that reroute when this record was
written; the final database after it and a sign-off run of it had not been
reached. The repair stage therefore needs another way to reroute, such as
fewer touched nets or routing all wires again from the kept guides.

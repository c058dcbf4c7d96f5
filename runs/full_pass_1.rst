Full pass 1: the first routed GDS, judged by a whole sign-off run
=================================================================

This pass took the database of Global route 5 (1.0 ns slew limit, 1,178
overflow after the tree) through detailed routing, fill, the final netlist
and the GDS, and ran ``signoff run signoff/wompoo_dpd.toml`` on it whole, in
``func`` and ``shift`` at all three corners. It was built with ``make`` on
8 threads for routing from the same build folder as Global route 5, and the
router was held to its first iteration so that the pass would end in the
time available::

   make GLOBAL_ROUTE_REPAIR=0 GLOBAL_ROUTE_ANTENNA_ITERATIONS=0 \
     DETAIL_ROUTE_ITERATIONS=0 ANTENNA_ROUNDS=0 gds
   signoff run signoff/wompoo_dpd.toml -j 8 --record

Two earlier attempts on the same database were stopped: repair at global
route (design repair made no progress in 33 minutes, and hold repair had not
finished its first pass over 162 endpoints after 10 minutes), and antenna
repair at global route (its first pass found 1,292 violations, and the
reroute after it had not ended after 35 minutes). Both are now off by
default. A later attempt at the detailed router ran to its first iteration
with 80,050 violations, and the count would have needed far more than the
remaining hours to fall, so the pass was routed with that single iteration.

The first sign-off run stopped reading the final netlist, because the clock
tree stage names each port and spare clock driver and its output net alike
(``Cannot add cell `\port_clock_dac_0' because a signal with the same name
was already created``). The final stage now renames such nets (18 of them),
and the run below is on that netlist.

.. image:: full_pass_1.png
   :width: 800

Verdict
-------

::

   SIGNOFF FAIL wompoo_dpd (not signed off): 9 passed; failed: gatesim, equiv,
   structure, crossings, placement, macros, power, corners, parasitics, record;
   open: rtl, grid, routing, antenna, ir, drc, lvs, slack, clocks, electrical;
   not applicable: lock, frozen, rebuilt, levels, faults

The ten failed checks failed only because their open items had nothing
left to fail under them (``nothing fails under the pending row``): those
checks passed on this layout, and their rows are removed. The run took
25 minutes 48 seconds on 8 threads. Its figures are in ``runs/signoff.csv``,
which ``signoff run --record`` writes.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ns)
     - hold WNS (ns)
   * - func
     - ss_100C_1v60
     - -1.253
     - -0.582
   * - func
     - tt_025C_1v80
     - +2.935
     - -0.363
   * - func
     - ff_n40C_1v95
     - +3.860
     - -0.219
   * - shift
     - ss_100C_1v60
     - +7.278
     - -0.582
   * - shift
     - tt_025C_1v80
     - +9.999
     - -0.363
   * - shift
     - ff_n40C_1v95
     - +11.092
     - -0.219

::

   fail setup/func/ss_100C_1v60: -1.2533 ns (at least 0), u_apb/access_addr[2]$_DFFE_PP_/Q
        to u_regs/access_rdata[11]$_DFF_PN0_/D; 1 of 15431 endpoints miss
   fail hold/func/ff_n40C_1v95: -0.21879 ns (at least 0), u_coef/g_active[2].tap_words[196]$_DFF_PN0_/Q
        to u_coef/g_shadow[38].word[6]$_DFF_PN0_/SCD; 123 of 15373 endpoints miss
   fail port_skew/func/ss_100C_1v60/core_clk: 1.0688 ns (at most 0.5), u_act/sample[21]$_DFF_P_/CLK
        at 4.84, mean 5.909; 35 of 90 port registers over
   fail slew/func/tt_025C_1v80: 525.17 ps (at most 150), u_act/valid[0]$_DFF_PN0_/CLK; 90 of 6559 pins over

The hold misses are on scan paths between neighbouring coefficient words,
whose gated clocks arrive apart. The tree stage had met hold with placement
parasitics (+0.050 ns at the fast corner), and the routed clock wires,
detoured through the overflow, moved the arrivals. The single setup miss is
one register read path in the core. No timing repair ran after the tree.

Layout
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - routing (router rules and shorts)
     - 19 of 22 items fail, 13,933 violations in the twelve rule items listed in the log
   * - DRC (kit deck)
     - 14 of 17 rules fail, 13,148 markers in the twelve rules listed in the log, most of them m1.2 (9,359)
   * - LVS
     - 4,477 shorts, and 217 wires that touch an SRAM's inner met1
   * - antenna
     - 800 nets break a rule (no antenna repair ran)
   * - grid
     - the 8 supply pins of the two spare clock leaves are on no net
   * - IR drop
     - not computed: the current of the spare clock leaves cannot be counted
   * - electrical
     - 1,211 slew and 60 capacitance misses at the slow corner in ``func``
   * - power
     - 122.88 mW on the workload (56.56 mW of it the SRAMs' stated 5 mW each and their Liberty), an estimate
   * - cells and area
     - 81,542 synthesized cells, 660,606 um2 of standard cells, 60.3% by sign-off's own measure

The RTL check found 23 differences from the RTL in 64 random runs of 20,000
cycles, all in the Gram engine's operand registers from cycle 49
(``u_gram.operand_b_im[11]`` and others), while equivalence with the
synthesized netlist passed. The cause has not been looked at yet.

What the pass shows
-------------------

The layout can be judged end to end, and the checks that do not depend on a
clean route pass on it: equivalence, structure, crossings, placement,
macros, corners, parasitics, gate-level simulation, power, bench, coverage
and mutants. The misses that remain come from three causes:

* The route is a single router iteration through 1,178 global-route
  overflow, which gives the DRC, LVS, routing and antenna counts.
* The port-register drivers of the transmit groups tap upper nets of the
  tree, which delays half of it (Global route 5), and no timing repair ran
  on the routed wires.
* The two spare clock leaves, which are kept untouched, did not get their
  supply pins tied by ``global_connect``.

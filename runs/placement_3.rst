Placement 3: two root bits at A2
=================================

Placement 2 missed the placed-timing aim (about -0.65 ns) by 0.11 ns in
``func``, and its worst path was the square root's first register stage: the
24-bit power sum followed by three root steps, all at A2. Timed on the same
database before repair, the stage at A3 had 2.1 ns of slack and the stages at
A4 and A5 had 5.6 ns. The root now resolves two bits at A2, three each at A3
and A4 and two each at A5 and A6 (``STAGE_END`` in ``rtl/dpd_magnitude.sv``).
The power stays valid two cycles after the input and the magnitude six, so the
latency is unchanged. The bench passed unchanged (``make function``, 12 runs,
mutants and coverage).

The floorplan and flow settings are those of Placement 2. The netlist was
synthesized again, placed with ``make scan-stitch`` (8 threads) and timed with
``make report-place`` (4 threads), which repairs the design as the clock tree
stage does and reports at the slow corner with ideal clocks and placement
parasitics.

.. image:: placement_3.png
   :width: 800

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - Placement 2
     - Placement 3
   * - synthesized cells (with the SRAMs)
     - 81,824
     - 81,549
   * - cell area with scan flops (um2)
     - 558,014
     - 556,578
   * - outline (um)
     - 2,995.2 x 1,497.6
     - 2,994.9 x 1,497.45
   * - ``func`` WNS / TNS (ns)
     - -0.762 / -3.266
     - +0.905 / 0
   * - ``shift`` WNS / TNS (ns)
     - +8.404 / 0
     - +8.441 / 0
   * - hold WNS, ideal clocks (ns)
     - +0.047
     - +0.046

The worst ``func`` endpoints::

   u_act/u_magnitude/g_step[1].g_register.remainder_stage[1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.14   11.24    0.90 (MET)
   u_act/u_magnitude/g_step[1].g_register.root_stage[1]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.13   11.19    0.94 (MET)
   u_act/u_magnitude/g_step[1].g_register.remainder_stage[0]$_DFF_P_/D (sky130_fd_sc_hd__sdfxtp_1)   12.14   10.99    1.15 (MET)
   u_capture/gram_obs_word[21]$_DFFE_PP_/D (sky130_fd_sc_hd__sedfxbp_2)   11.68    9.84    1.84 (MET)

The A2 stage is still the worst path, now with 0.90 ns of slack. The named
checks for design review finding B1 gave +7.45 ns from the offset index
fanout and +7.24 ns from the slope index fanout at A6. Recovery from the core
reset synchronizer has 7.77 ns of slack.

Not run
-------

This record judges placed timing only. The floorplan checks and the routing of
this netlist are in later records.

Placement 1: first full-size floorplan and global placement
===========================================================

The whole design at TAPS = 3 was taken through synthesis, scan replacement,
the floorplan stages, timing-driven global placement and scan stitching
(``make scan-stitch``, 4 threads), on ``constraints/flow.sdc``. Placed timing
was then read in each sign-off mode with ``make report-place``, which buffers
the high-fanout nets as the next stage will (``repair_design``, not saved) and
reports at the slow corner with ideal clocks and placement parasitics.

.. image:: placement_1.png
   :width: 800

Floorplan
---------

``make check-floorplan`` on ``3_place.odb`` passed 71 of 71 checks::

   core 3534505 um2 (notch removed), SRAMs 1991769 um2, keep-outs without rows 329563 um2, rows 1213174 um2
   PASS  utilization: 558014 um2 of cells in 1213174 um2 of rows is 46.00%, target 46.0 +- 0.5
   PASS  pins rev B slot free: 183 pins
   PASS  scan flops: 6562 scan flops, allowed without scan: 0
   71 passed, 0 failed

The SRAM slots alone need a die of 2,992.4 x 1,496.2 um, because both short
faces of every sum SRAM carry used pins and the east end of ``u_sum2`` needs
its own 60 um channel. The outline at 46% is 2,995.2 x 1,497.6 um, only 2.8 um
wider than that minimum, so the macro row, not the cells, now sets the width.
The same check failed with 6 items on a copy of the database with ``u_sum1``
turned R90.

Scan stitching gave eight chains of 820 or 821 flops, one lockup latch where
chain 7 passes from the APB flops to the core flops, and four chains that start
in the rows by the rev B slot (design review L3).

Placed timing
-------------

.. list-table::
   :header-rows: 1

   * - mode
     - worst setup slack (ns)
     - total negative slack (ns)
     - worst hold slack (ns), ideal clocks
   * - func
     - -0.315
     - -0.781
     - -0.005
   * - shift
     - +1.049
     - 0
     - -0.005

Both modes are within about 5% of their periods (-0.65 ns at 13.02 ns), which
was the aim for this stage. Hold is repaired after the clock tree is built.

The square-root stages and the segment index fanout (design review B1, and the
known risk at A6) were checked by name::

   report: worst path from root stages (u_act/u_magnitude/*)
   u_act/u_magnitude/g_step[2].g_register.remainder_stage[0]$_DFF_P_/D   12.15    8.26    3.89 (MET)
   report: worst path from offset index fanout (u_act/g_select*offset_index*)
   u_act/g_gain[1].g_part[0].g_level[1].g_group[2].c[14]$_DFF_P_/D      12.15    4.57    7.58 (MET)
   report: worst path from slope index fanout (u_act/g_select*slope_index*)
   u_act/g_gain[2].g_part[1].slope[0]$_DFF_P_/D                         12.15    4.58    7.56 (MET)

The worst paths in ``func`` are not in the actuator::

   u_gram/u_former/align_error$_DFFE_PN0P_/D (sky130_fd_sc_hd__sdfrbp_2)        12.30   12.61   -0.31 (VIOLATED)
   u_regs/coef_wr_data[19]$_DFFE_PP_/DE (sky130_fd_sc_hd__sedfxbp_2)           11.71   11.77   -0.06 (VIOLATED)
   u_coef/g_active[2].tap_words[177]$_DFF_PN0_/RESET_B (sky130_fd_sc_hd__sdfrbp_1)   12.97   12.98   -0.01 (VIOLATED)

* The term former's tag compare starts at ``fetch_valid[2]`` and crosses from
  the capture SRAMs in the west column to the engine above the sum row through
  two chains of about 15 wire buffers each.
* The write-data enable of ``u_regs`` fans out to 24 enable flops.
* The synchronized core reset reaches the coefficient store through a daisy
  chain of 30 buffers that ``repair_design`` built in place of a tree. That is
  a recovery path of 12.98 ns.

Each is a few tenths of a nanosecond, and the clock tree stage's repair is
expected to take them up. The reset net should be rebuilt as a tree
(``repair_design -buffer_gain``) if it is still the worst recovery path after
the tree.

Not run
-------

The fast corner was not judged for setup, and neither mode was timed with a
built clock tree or extracted parasitics. IR drop was not analysed.

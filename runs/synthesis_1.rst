Synthesis 1: first full-size synthesis and the choice of TAPS
=============================================================

The whole RTL was synthesized through the flow's synthesis step (``make synth``,
settings in ``flow/config.mk``: hierarchical Yosys with the slang front end, an
empty adder map, ABC mapped against 13,020 ps) at each accepted tap count. The
design is full size in every run: seven SRAMs, both coefficient copies and the
96-bit sums. Counts were read from each ``1_synth.odb`` in OpenROAD. They are
before scan replacement, and the SRAMs are counted apart.

.. list-table::
   :header-rows: 1

   * - TAPS
     - cells
     - buffers
     - logic cells
     - flip-flops
     - clock gates
     - standard-cell area (um2)
   * - 2
     - 66,062
     - 1,862
     - 64,183
     - 5,169
     - 32
     - 401,853
   * - 3
     - 81,824
     - 2,295
     - 79,512
     - 6,562
     - 47
     - 502,304
   * - 4
     - 97,107
     - 2,709
     - 94,381
     - 7,954
     - 62
     - 599,051

At TAPS = 3 the area splits by unit as follows (Yosys hierarchy report,
``reports/synth_stat.txt``): actuator 0.210 mm2 (39,147 cells without its
magnitude and segment units), Gram engine 0.182 mm2, coefficient store
0.063 mm2, registers 0.031 mm2, capture 0.010 mm2, APB bridge 0.006 mm2.

Choice
------

TAPS stays at 3. Every count is above the estimate of about 40,000 cells,
because the timing-driven mapping builds the adders and multipliers from small
gates (an empty adder map roughly doubles the count for the same logic). The
nearest count is the one at TAPS = 2, but two facts decide against it:

* The planned 0.55 mm2 of cells, from which the outline is derived, is what
  TAPS = 3 gives (0.502 mm2, and about 0.543 mm2 once scan replacement adds
  6.26 um2 to each of the 6,562 flip-flops).
* At TAPS = 2 the outline derived at 46% by the row-area rule is about
  2.88 mm wide, while the south row of three sum SRAMs with its channels needs
  about 2.95 mm. The planned floorplan does not fit.

The size check of sign-off allows 1.5 times the locked 80,000 cells, so
81,824 synthesized cells are within it.

Not run
-------

No timing was judged here: placed timing is in the placement record. Scan
replacement comes at the start of the floorplan stage.

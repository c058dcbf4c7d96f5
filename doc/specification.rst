=========================
Wompoo-DPD specification
=========================

Wompoo-DPD is the digital predistorter of the single transmit chain in a
10 MHz private-LTE transceiver. Every transmit sample passes through a
piecewise-linear memory predistorter (the actuator) on its way to the DAC
interface, one sample per core cycle. For adaptation, a capture unit records
the predistorted output and the observation receiver's samples side by side,
and a Gram engine reduces them to normal-equation sums. Firmware reads the
sums over APB, solves them and writes new segment coefficients back.

The block is one flat hard macro in sky130hd, clocked at 76.8 MHz, with seven
512x32 SRAMs and about 82,000 standard cells at three memory taps. The tap
count is the parameter ``TAPS`` (T below). Three taps are planned, and 2 to 4
are supported. The ports and registers are specified in *Wompoo-DPD
Interface*, and the findings that shaped this design are listed in
*Wompoo-DPD Design Review*.


Function
========

A transmit sample x = I + jQ arrives on ``tx_tdata`` (I in bits 11:0, Q in
bits 23:12, both 12-bit two's complement) when ``tx_tvalid`` is 1. There is no
TREADY, so the block accepts one sample in every cycle. The actuator computes
the magnitude r = \|x\|, places it among six programmable breakpoints, and
applies one complex offset and one complex slope per tap for that segment:

.. code-block:: text

   y(n) = sum over m = 0 .. T-1 of  x(n-m) * ( c[m][k(n)] + a[m][k(n)] * r(n) )

The segment k(n) is the number of breakpoints b1 .. b6 that r(n) has reached,
so k runs from 0 to 6. One segment index serves all taps. The delayed samples
x(n-1) and x(n-2) are the previous valid samples, so a gap in ``tx_tvalid``
neither advances the history nor produces an output.

For adaptation, the Gram engine builds a regressor of 7T complex terms from
each captured observation sample u(n). For each tap m these are u(n-m) itself
and the six terms \|r_u(n) - b_j\| u(n-m), where r_u(n) = \|u(n)\|. The
engine accumulates the upper triangle of their Hermitian Gram matrix and their
cross products with the captured predistorter output. You solve the normal
equations in firmware and convert the solution into per-segment offsets and
slopes (see `Using the sums`_).


Number formats
==============

The arithmetic below is bit-exact. The reference model, the RTL and the
testbench follow it, and ``>>>`` is an arithmetic shift right (a floor).

Actuator
--------

==================  ==========================  ==============================================
Quantity            Format                      Definition
==================  ==========================  ==============================================
I, Q                12-bit signed               ``tdata[11:0]``, ``tdata[23:12]``
power s             24-bit unsigned             I*I + Q*Q, at most 2^23
magnitude r         12-bit unsigned             floor(sqrt(s)), at most 2,896
breakpoint b_j      12-bit unsigned             register field, j = 1 .. 6
square of b_j       24-bit unsigned             b_j*b_j, formed when b_j is written
segment k           3-bit, 0 .. 6               number of j with s >= b_j*b_j
offset c[m][k]      12-bit signed, per part     units of 2^-10, so 1.0 is 1024
slope a[m][k]       12-bit signed, per part     units of 2^-10 per 2048 of r
gain g_m            14-bit signed, per part     c + ((a * r + 1024) >>> 11)
product p_m         26-bit signed, per part     x(n-m) * g_m, re = xI*gR - xQ*gI,
                                                im = xI*gI + xQ*gR
tap sum             28-bit signed, per part     sum of p_m over the T taps
output y            12-bit signed, per part     sat12((sum + 512) >>> 10), clamped to
                                                [-2048, 2047]
==================  ==========================  ==============================================

The gain is formed for the real and imaginary parts separately. Comparing s
with the squared breakpoints gives the same segment as comparing r with b_j,
because both sides are non-negative. Unsorted breakpoints are legal and are
simply counted. A breakpoint above 2,896 cannot be reached.

The identity is c[0][k] = 1024 for every k and every other coefficient 0.
With it, y = x for every sample, and both coefficient copies reset to it.

Regressor and sums
------------------

The Gram engine works on N captured transmit words y(n) and N observation words
u(n), n = 0 .. N-1, with the breakpoints that were active when it started.

==================  ==========================  ==============================================
Quantity            Format                      Definition
==================  ==========================  ==============================================
r_u(n)              12-bit unsigned             floor(sqrt(uI^2 + uQ^2)) of the current sample
term, j = 0         16-bit signed, per part     phi_i = 16 * u(n-m), with i = 7m + j
term, j = 1 .. 6    16-bit signed, per part     phi_i = (\|r_u(n) - b_j\| * u(n-m) + 128) >>> 8
target              16-bit signed, per part     psi = 16 * y(n)
product             33-bit signed, per part     conj(a) * b = (aR*bR + aI*bI)
                                                + j(aR*bI - aI*bR), up to 2^31
entry               2 x 48-bit signed           real sum in bits 47:0, imaginary in 95:48
==================  ==========================  ==============================================

The terms are rounded to 16-bit parts before the multiplier. The real part
of one product can equal 2^31 exactly (both terms at -32,768 - 32,768j), so
the product needs 33 signed bits. A capture of 1,024 samples gives at most
1,023 rows, so every sum stays below 2^41 (the reference model's full-scale
capture reaches 2^40.999 at two taps), and the 48-bit sums keep 6 bits in
reserve. The sums do not wrap for any legal capture.

The entries are stored in this order, entry e at address e:

1. The upper triangle G[i][j] += conj(phi_i) * phi_j for i <= j, row by row
   ((0,0), (0,1), ... (0,7T-1), (1,1), ...), at address
   e = i(14T - i + 1)/2 + (j - i).
2. The cross terms X[i] += conj(phi_i) * psi, i = 0 .. 7T-1, at address
   e = 7T(7T+1)/2 + i.

The entry count E = 7T(7T+1)/2 + 7T is 119, 252 and 434 for 2, 3 and 4 taps.

Rows are accumulated for n = T-1 .. N-1, so a capture of N samples gives
N - T + 1 rows. The first T - 1 words serve only as history for the delayed
terms, because the samples before word 0 were never captured. N is therefore
at least T, and the register file refuses a shorter length.


Actuator pipeline
=================

The actuator is 12 stages long. A sample presented on ``tx_tdata`` in cycle t
appears on ``dac_tdata`` in cycle t + 12, and ``dac_tvalid`` is ``tx_tvalid``
delayed by 12 cycles. ``dac_tdata`` is 0 in every cycle in which
``dac_tvalid`` is 0. The latency limit is 15 cycles, so 3 cycles remain in
reserve for timing fixes.

=========  ================================================================
Stage      Work
=========  ================================================================
A0         input register, placed beside the west pins
A1, A2     I*I + Q*Q, two 12x12 squarers and the 24-bit sum
A3         six comparisons of s against the squared breakpoints, segment
           index registered
A2 .. A6   square root, 12-bit r, 2 + 3 + 3 + 2 + 2 bits a stage
A4, A5     index delay
A6         index fanout to the 7:1 coefficient muxes of every tap, registered
A7, A8     gains c + a*r, two real products per tap
A9, A10    complex products x(n-m) * g_m
A11        tap sum, rounding, saturation, output register beside the notch
           pins
=========  ================================================================

A digit-by-digit root costs 2.0 to 2.6 ns per bit at the slow corner. Two
bits follow the 24-bit sum at A2, three bits each are resolved at A3 and A4,
and the two widest pairs at A5 and A6. The segment comes from the squares, so
the comparison does not wait for the root. The A6 path is the critical one.
It fans the registered index out to the selects of 12T muxes, so the active
coefficient copy must be placed around the muxes. The same ``dpd_magnitude``
unit serves the actuator and the Gram engine. Its power output is valid two
cycles after its input and its magnitude six cycles after.


Coefficient store and swap
==========================

The coefficients and the breakpoints each have a shadow copy, which you
write, and an active copy, which the actuator uses. The coefficient store holds
7 segments x T taps x 2 coefficients x 2 parts x 12 bits, which is 336T bits
per copy (1,008 at three taps). Both copies are flip-flops, and the shadow
words and the active load are clock-gated.

A swap follows these steps:

1. You write the shadow breakpoints and coefficients.
2. You set ``CMD.SWAP_REQ``. ``STATUS.SWAP_PENDING`` becomes 1, and from
   then on a shadow write is refused (PSLVERR, no change).
3. At the next frame boundary (cycle b) the block starts to copy both shadows
   into the active copies. The active breakpoints are loaded on the edge that
   ends cycle b + 2 and the active coefficients on the edge that ends cycle
   b + 5.
4. On that last edge ``SWAP_PENDING`` clears and ``IRQ_STATUS.SWAP_DONE``
   sets. The shadows can be written again from cycle b + 6.

A frame boundary is a core cycle in which the frame counter is 0. The counter
counts core cycles from 0 to ``FRAME_LEN`` - 1 and wraps, and
``CMD.FRAME_RESTART`` sets it to 0 in the next cycle so that you can align it
with the air interface. The reset value of ``FRAME_LEN`` is 76,800 cycles
(1 ms). A boundary with no request pending does nothing, and a request set in
the boundary cycle itself waits for the next boundary.

A swap takes effect on whole output samples. A sample presented on
``tx_tdata`` in the boundary cycle b or later uses the new breakpoints and
coefficients at every tap, and an earlier sample uses the old set. The
breakpoints arrive in time for the A3 comparison of the sample from cycle b,
and the coefficients in time for its A6 mux.

Because ``SWAP_PENDING`` stays 1 until the coefficients have loaded, a shadow
write can never reach the active copy in the middle of a swap. A boundary
that falls while a swap is still loading (``FRAME_LEN`` of 5 or less) starts
no second swap.


Capture and alignment
=====================

The capture unit stores the predistorted output and the observation stream in
two SRAMs each. You set the length N (T to 1,024) and the delay D (0 to
4,095 core cycles) and write ``CMD.CAP_START``. The capture unit latches N and
D when the start takes effect, so later writes apply to the next capture.

The two streams are paired by time, counted in port cycles:

* t_x is the first cycle with ``dac_tvalid`` = 1 from the second cycle after
  the one in which the start executes. The transmit words are the N valid outputs from t_x
  on, with gaps skipped.
* The observation words are the first N valid samples on ``obs_tdata`` in
  cycles t_x + D or later. With D = 0, a sample on the port in cycle t_x
  itself is the first one.
* The capture completes in cycle t_o + 3, where t_o is the port cycle of the
  last observation word, or in t_t + 2 for the last transmit word t_t if that
  is later. On the edge that ends it, ``CAP_BUSY`` clears and
  ``IRQ_STATUS.CAP_DONE`` sets.

Counting D from t_x makes the pairing independent of when the start arrives
and of gaps before it. You set D to the loop delay from the ``dac_tdata``
port through the transmitter, amplifier and observation receiver to the
``obs_tdata`` port.

Each stored word holds the sample in bits 23:0 and an 8-bit tag in bits 31:24:

* A transmit word stored from port cycle t has tag (t - t_x) mod 256.
* An observation word stored from port cycle t has tag (t - t_x - D) mod 256.

When the loop delay equals D and the observation stream has gaps only where
the output stream has them, word n of both streams carries the same tag. The
Gram engine compares the two tags of every word that it uses (n = 0 .. N-1).
Any difference sets ``ALIGN_ERR`` at completion. The sums are still computed,
so you can read them, but they mix unpaired samples. An unmatched run of gaps
whose length is a multiple of 256 cycles gives equal tags and is not detected.

A capture waits for valid samples without a time limit. If either stream
stays idle, ``CAP_BUSY`` stays 1 until a core reset.

Word i of a stream is at capture address i, words 0 .. 511 in the macro
ending in 0 and words 512 .. 1023 in the macro ending in 1. The two streams
write different macros, so each stream writes at most one word per cycle on
the single port of one macro.


Gram engine
===========

The engine starts by ``CMD.GRAM_START``, or automatically in the cycle after a
capture completes when ``CTRL.AUTO_GRAM`` is 1. At its start it latches the
active breakpoints and ``CAP_LEN``. It then runs one complex product per
cycle, entry by entry in address order, and a row takes E cycles.

Schedule
--------

A separate term former (a second ``dpd_magnitude`` and two small real
multipliers) builds the next row's 7T terms from a prefetched capture word in
18 cycles. It fills a second copy of the regressor registers, which is swapped
in at the row boundary, so the complex multiplier only carries the row's
products. Capture words are read on port 0 of the capture macros, one
transmit and one observation word per row. The engine's read request is
registered beside the macros, so the data is valid three cycles after the
request.

A run takes (N - T + 1) * E cycles for the products plus a fixed overhead for
the history words, the first row of terms, the pipeline fill and the last
writes. The overhead is 39 cycles at three taps (32 at two, 46 at four). At
three taps a row takes 252 cycles, and a 256-sample capture takes 64,047
cycles from the engine start to completion, about 250 per captured sample.

Read-modify-write
-----------------

Each sum SRAM is read on port 1 and written on port 0. The engine reads
entry e on port 1 at edge k, and the macro drives the data after the falling
edge that follows. The data is registered beside the macro at edge k + 1, the
product is added, and the sum is written back on port 0 at edge k + 2. An entry is visited again only after at least 119 cycles, so the pipeline
needs no bypass, and the two ports never address the same word in one cycle.
The first row writes its products without reading, so no clearing pass is
needed and the previous run's sums are overwritten. The half-cycle read path
requires the capturing flip-flop within about 100 um of the read pins.

Using the sums
--------------

Write the Gram matrix and cross terms as G w = X and solve for the 7T complex
weights w. The fit is of the predistorter output against the observation,
so its solution is the inverse of the amplifier as seen by the observation
receiver. For tap m, write w_0 for the weight of the plain term and w_j for
the weight of the term with breakpoint b_j, with the breakpoints in ascending
order. In segment k the gain of tap m is

.. code-block:: text

   offset = w_0 + ( sum over j > k of w_j*b_j  -  sum over j <= k of w_j*b_j ) / 4096
   slope  =       ( sum over j <= k of w_j     -  sum over j > k of w_j     ) / 4096

per unit of r. The register values are c = 1024 * offset and
a = 2^21 * slope, per part, rounded half away from zero and saturated to
12 bits. Compute them with the breakpoints that will be
active together with them.

The absolute-value basis ties the two end slopes (*Wompoo-DPD Design
Review*, finding O3). Below b1 the slope is minus the sum of the w_j over
4096, and above b6 it is plus that sum. A gain that is flat at low level and
rises at the top therefore cannot be fitted. When you need independent end
slopes, set b1 = 0. Then \|r - b1\| = r, the lowest
segment is empty, and five breakpoints remain for the shape of the curve.


Memories
========

All seven memories are ``sky130_sram_2kbyte_1rw1r_32x512_8`` (683.1 x
416.54 um) behind the wrapper ``dpd_sram_512x32``. The kit provides a typical
timing view only, so sign-off derates them by 10% and every SRAM timing
figure in the project is an estimate.

===================================  ==============================  ==========================
Instance                             Contents                        Ports used
===================================  ==============================  ==========================
``u_sum0``, ``u_sum1``, ``u_sum2``   bits 31:0, 63:32 and 95:64 of   port 1 read, port 0 write
                                     entry e at address e
``u_cap_tx0``, ``u_cap_tx1``         predistorted words 0 .. 511     port 0 only
                                     and 512 .. 1023
``u_cap_obs0``, ``u_cap_obs1``       observation words 0 .. 511      port 0 only
                                     and 512 .. 1023
===================================  ==============================  ==========================

SRAM contents are not reset. The port of a capture SRAM is used in turn by
the capture, the engine and APB reads, which the register file keeps apart by
refusing commands (*Wompoo-DPD Interface*, section "Where requests meet").
Port 1 of a capture SRAM has its clock held low and is never selected.


Clocks
======

=============  ========  ========  ==================================================
Clock          Port      Period    Domain
=============  ========  ========  ==================================================
``core_clk``   ``clk``   13.02 ns  everything except the APB slave, including all
                                   SRAMs
``apb_clk``    ``pclk``  25.0 ns   APB slave and the ``irq`` flip-flop, asynchronous
                                   to ``core_clk``
=============  ========  ========  ==================================================

The core clock is five times the 15.36 MS/s sample rate of the carrier.
Timing is closed at the slow corner (ss, 1.60 V, 100 C) and the fast corner,
with 0.4 ns setup uncertainty, 50 ps hold uncertainty and 5% OCV.

The two domains meet only through these crossings:

* the APB request and acknowledge toggles, with the address, write data,
  direction, read data and response that the toggles qualify
* the interrupt level, from the core-side ``IRQ_STATUS`` and ``IRQ_ENABLE``
  to the ``irq`` flip-flop
* the reset state of each domain, seen by the other

Each toggle and level passes a two-flop synchronizer (``dpd_sync``). Each
toggle then passes two more flip-flops, so that a reset of the sending domain
always arrives no later than a toggle change. The qualified buses are held
stable while their toggle crosses, so they need no synchronizer.


Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both assert
asynchronously and are released through a two-stage reset synchronizer
(``dpd_reset_sync``) in their own domain. Each domain also tells the other
that it is in reset, through a two-flop synchronizer there. The core passes
the synchronized APB reset, and the APB slave passes a core flag
(``core_ready``) that the core reset clears. Both clocks must run during
every reset.

=============  ===============================================  ================================
Reset          Effect                                           Left unchanged
=============  ===============================================  ================================
``rst_n``      every core register to its reset value,          SRAM contents, the APB slave
               capture and engine stopped, transmit and         apart from its handshake
               observation samples dropped, ``dac_tvalid``
               and ``dac_tdata`` 0, coefficient and
               breakpoint copies to their reset values,
               sample history 0, APB handshake cleared
``presetn``    APB slave idle, ``irq`` 0, APB handshake         core registers, the transmit
               cleared                                          path, a running capture or
                                                                engine
=============  ===============================================  ================================

Either reset clears the request and acknowledge toggles on both sides without
creating a false request. A reset clears the toggles of its own domain at
once. The other domain first sees the reset through its synchronizer, which
blocks access decoding there, and then clears its own toggle and its copy of
the last request taken. The held address, data and direction have no reset,
because the toggle qualifies them. An access that the core had executed
before a reset keeps its effect, and no access is ever executed twice.

Minimum length
--------------

Each reset must be held low for at least 8 ``clk`` cycles and at least
6 ``pclk`` cycles, whichever is longer in time.

The length is set by the toggle that the reset clears at once. A two-flop
synchronizer shows a change 1 to 3 of its own periods later, and each toggle
passes two more stages, so the other domain sees the cleared toggle up to
5 of its periods after the reset falls. It must still be blocked then,
because a toggle change seen while decoding is open would be taken as a new
request or acknowledge. With Tc = 13.02 ns for ``clk`` and Tp = 25 ns for
``pclk``:

* ``presetn``. The core sees the cleared request toggle at most 5 Tc after
  ``presetn`` falls. It is unblocked no earlier than Tp after ``presetn``
  rises (the APB reset synchronizer) plus Tc (its own synchronizer of the APB
  reset). ``presetn`` must therefore be low for at least 4 Tc - Tp, about
  27 ns.
* ``rst_n``. The APB slave sees the cleared acknowledge toggle at most 5 Tp
  after ``rst_n`` falls. It is unblocked no earlier than 2 Tc after ``rst_n``
  rises (the core reset synchronizer and the ``core_ready`` flip-flop) plus
  Tp (its synchronizer of ``core_ready``). ``rst_n`` must therefore be low
  for at least 4 Tp - 2 Tc, about 74 ns.

The 8 ``clk`` and 6 ``pclk`` cycles cover both with margin. In ``func`` the
6 ``pclk`` cycles (150 ns) are the longer limit, and in ``shift``, where both
clocks run at 40 ns, the 8 cycles (320 ns) are.

``test_mode`` bypasses both reset synchronizers, so that scan controls the
resets directly.


Modes, scan and clock gating
============================

=============  ==========  ========================  ===========  =============
Mode           Revision    ``clk``, ``pclk``         ``scan_en``  ``test_mode``
=============  ==========  ========================  ===========  =============
``func``       A           13.02 ns, 25 ns           0            0
``func_revb``  B           13.02 ns, 25 ns           0            0
``shift``      A and B     40 ns, 40 ns (25 MHz)     1            1
=============  ==========  ========================  ===========  =============

``func_revb`` differs from ``func`` only in its port budgets (see `Budgets`_).

The design is fully scanned with eight chains, balanced to within one
flip-flop and ordered by placement. A lockup latch is inserted wherever a
chain passes from one clock domain to the other. In the RTL ``scan_in`` is
unread and ``scan_out`` is tied low, because the chains are stitched after
placement.

Clock gates (``sky130_fd_sc_hd__sdlclkp`` behind ``dpd_clock_gate``) cover the
capture unit, the Gram engine, the shadow coefficient words and the load of
the active copy. Their test enable is ``scan_en``, so every gated clock runs
during shift.


Floorplan
=========

The outline is an L: a 2:1 rectangle W x H with the long side east-west,
with the east 40% of its width and the north 50% of its height notched out
for the DAC interface block, which sits beside the converter. The L's area is
0.8 W H = 0.4 W^2.

Outline derivation
------------------

Utilization is the synthesized standard-cell area, scan flip-flops included,
divided by the row area. The row area is the core area less the SRAMs and
less the keep-out channels that carry no rows. Channels that hold cells (the
transmit entry gap, the rev B spare rows and the port pockets) count as rows. The starting
utilization is 46%:

.. code-block:: text

   A_cells / (0.4 W^2 - A_sram - A_channel) = 0.46
   W = sqrt( (A_cells / 0.46 + A_sram + A_channel) / 0.4 ),   H = W / 2

===============================  ===================  ======================================
Term                             Value                Source
===============================  ===================  ======================================
A_sram                           1.99 mm2             seven macros of 683.1 x 416.54 um
A_channel                        0.38 mm2             channels without rows, drawn below
A_cells                          0.543 mm2            502,304 um2 synthesized at T = 3, plus
                                                      6.26 um2 of scan replacement on each of
                                                      6,562 flip-flops
outline from the rule            2,980 x 1,490 um     L area 3.55 mm2, SRAMs about 56%
===============================  ===================  ======================================

The outline is frozen at RTL freeze. The sign-off figure ``utilisation_pct``
counts the SRAMs and the notch's bounding box, so it is a different number,
and the project measures the figure above with its own floorplan check.

The width has no slack at T = 3. The south row needs 2,992 um: 20 um at the
west edge, then the column SRAM and the three sum SRAMs, each followed by a
60 um channel. The last channel is needed because the port 1 controls of
``u_sum2`` face the east edge. This is 12 um more than the width from the
rule. The floorplan step takes the larger of the two widths, so the die is
2,992.4 x 1,496.2 um (L area 3.58 mm2), and the utilization by its own row
count is then about 45.1%. The west column is 1,390 um tall.

RTL freeze
----------

The RTL is frozen from the netlist of run record *Placement 3* on. Later RTL
changes need a reason from a report, a review or a failing test. The frozen
netlist and the outline that the floorplan step derives from it at 46% are:

==================================  ==========================================
Figure                              Value
==================================  ==========================================
synthesized cells, SRAMs included   81,549
standard-cell area, synthesized     500,566 um2
standard-cell area with scan flops  556,578 um2
die                                 2,993.80 x 1,496.90 um, 4.481 mm2
notch (removed corner)              x from 1,796.28 um, y from 748.45 um,
                                    1,197.52 x 748.45 um
L area                              3.585 mm2
row area                            1,210,380 um2
utilization by the row-area rule    45.98% planned, 46.05% as placed
==================================  ==========================================

The L's south band is 2,993.80 x 748.45 um and its north-west part
1,796.28 x 748.45 um.


Tap count
---------

The first synthesis of the full design (run record *Synthesis 1*) gave these
counts with the flow's timing-driven mapping. They are before scan
replacement, and the SRAMs are excluded.

=====  ========  ===========================
TAPS   Cells     Standard-cell area (um2)
=====  ========  ===========================
2      66,062    401,853
3      81,824    502,304
4      97,107    599,051
=====  ========  ===========================

Every count exceeds the estimate of about 40,000 cells, because the mapping
builds the adders and multipliers from small cells. The area is what the plan
assumed, since the planned 0.55 mm2 of cells is what T = 3 gives. ``TAPS``
therefore stays at 3. T = 2 would not give a smaller block, because its
outline by the rule would be about 2.88 mm wide, too narrow for the south row
of SRAMs.

Macros
------

=================  ===========================  ===========================================
Slot               SRAMs                        Place
=================  ===========================  ===========================================
west column        ``u_cap_obs0``,              20 um from the west and south edges, 60 um
                   ``u_cap_obs1``,              apart, controls east; the two observation
                   ``u_cap_tx0``, bottom to     SRAMs are R180 with data faces north,
                   top                          ``u_cap_tx0`` is MY with its data face south
north row, R0      ``u_cap_tx1``                20 um from the north edge, 120 um east of
                                                the column, data face south
south row, R0      ``u_sum0``, ``u_sum1``,      60 um above the south edge, 60 um apart,
                   ``u_sum2``                   east of the column, read face north toward
                                                the Gram engine, write face south
=================  ===========================  ===========================================

The SRAMs stay in the R0 family (R0, MX, MY, R180). A capture SRAM uses
port 0 only, with data on one long face and controls on one short face, so
its port 1 tie-offs may face the die edge at 20 um. A sum SRAM uses both long
faces, so each needs a channel of at least 60 um. Two faces with used pins
never share a gap narrower than 60 um, and rows narrower than 14 um beside a
macro are blocked.

The gap between the two observation SRAMs carries no rows except a band of
two rows along ``u_cap_obs0``, whose read data pins face the gap. The band
holds only the buffers for those pins, since a soft blockage keeps global
placement out of it. Without it the buffers were legalized about 400 um away
and 32 read data pins missed the SRAM's 0.03 pF load limit (run record
*Global route 2*). Every tie-off pin gets a tie cell of its own before global
placement, because one tie cell per SRAM drove 43 pins around the macro.

The channel between the column and ``u_cap_tx1`` is 120 um wide, twice the
usual channel. It carries the control faces of ``u_cap_tx0`` and
``u_cap_tx1``, the observation port and every net that leaves the column's
north side, and at 60 um global routing had to cross both SRAMs (run record
*Global route 1*). For the same reason ``u_cap_tx0`` is mirrored, so that its
data face opens into the transmit entry gap toward the logic rather than onto
the north edge. The move does not change the outline, which the south row
sets.

.. code-block:: text

   y=H  +----------------------------------------+
        | TX0          TX1            obs pins  |
        |                             (rev A)   |   notch (DAC interface)
   tx ->|   actuator band, coefficient copies  -|-> dac pins
        | OBS1                                  +------------------------+ y=H/2
        |              Gram engine      registers, APB slave, clk pin    |
        | OBS0         SUM0            SUM1            SUM2              |
   y=0  +----------------------------------------------------------------+
        x=0     rev B obs slot      APB, irq and scan pins            x=W

The transmit pins enter between two column SRAMs, and the actuator band runs
east through the L's waist to the output pins near the notch's inner corner.
Both coefficient copies sit in the actuator band around the A6 muxes. The
Gram engine sits above the sum row, and the registers and APB slave sit under
the notch. The observation capture SRAMs' data faces lie 0.5 to 1 mm from the
rev A pins (north edge, just east of the column) and from the rev B slot
(south edge, between the column and ``u_sum0``), so either pin set reaches
them through one registered path. You may change this arrangement after
global routing with a written reason, keeping to the data flow.

Pins
----

==============================================  ==========================================
Ports                                           Edge
==============================================  ==========================================
``tx_tdata``, ``tx_tvalid``                     west, between two column SRAMs
``dac_tdata``, ``dac_tvalid``                   inner edges of the notch
``obs_tdata``, ``obs_tvalid``                   north, just east of the column, in
                                                rev A. South slot between the column
                                                and ``u_sum0`` in rev B.
``clk``, ``rst_n``                              horizontal edge of the notch, near the
                                                inner corner
APB, ``irq``, ``scan_en``, ``test_mode``,       south
``scan_in``, ``scan_out``
==============================================  ==========================================

The rev B slot on the south edge is kept free of pins in rev A.

Channels
--------

Every channel between SRAMs carries the nets of the faces and pins that open
onto it, and every net between logic on its two sides. The table sets the
nets that must pass each channel, counted from the SRAM faces and the pin
plan, against the routing tracks that cross it and against the nets that
global routing sent across it. Tracks are the channel's width over the layer
pitch: met2 (0.46 um) and met4 (0.92 um) across a vertical channel, met1
(0.34 um) and met3 (0.68 um) across a horizontal one. The met4 straps take
3.2 um in every 54.4 um, and inside rows the met1 rails and the cells' pins
take most of met1. The routed counts come from ``scripts/channel_load.py``
on the global routes of run P2 (*Full pass 4*), the placement under every
routed layout so far.

An R0 sum SRAM has its write port on the south face (``din0``, ``wmask0``
and four address bits, 40 nets), its port 0 controls on the west face (10),
its read data on the north face and its port 1 controls on the east face
(6). The write nets come from the Gram engine above the row, so they pass
one of the two gaps beside the SRAM and run along the south channel.

==========================  ======  ===========================================  =======  ========  ======
Channel                     Width   Must pass                                    Planned  Routed    Tracks
                                                                                          (P2)
==========================  ======  ===========================================  =======  ========  ======
column to ``u_sum0``        60 um   ``u_cap_obs0`` and ``u_sum0`` controls,      20       36        195
                                    the rev B observation bus (25) later
``u_sum0`` to ``u_sum1``    60 um   controls of both SRAMs (16), one write       74       97        195
                                    face (40), scan pins (18)
``u_sum1`` to ``u_sum2``    60 um   controls of both SRAMs (16), one write       56       94        195
                                    face (40)
east of ``u_sum2``          61 um   ``u_sum2`` port 1 controls (6), APB and      94       119       199
                                    ``irq`` (88)
south channel               60 um   each sum SRAM's write face (40)              40       13 to 26  265
column to ``u_cap_tx1``     120 um  controls of both SRAMs (20), observation     45       163       390
                                    pins (25), the column's north side
band under the notch        272 um  the APB slave's side of the register file    about    668 to    1,197
                                    and coefficient store (about 100)            100      738       (399 met3)
strip north of              88 um   nothing (``u_cap_tx0``'s tie-offs)           0        972       2,292
``u_cap_tx0``
==========================  ======  ===========================================  =======  ========  ======

Every channel between SRAMs keeps at least 40% of its tracks free, so the
pins stay where the plan puts them: each interface at the mouth of the
channel that leads to its logic, the APB and ``irq`` pins in front of the
strip east of ``u_sum2``, which opens into the APB slave under the notch.
The overflow lies elsewhere. In run P2, global placement laid the
coefficient store and the A6 muxes that it feeds along the east end of the
band under the notch, 660 um long in 272 um of height, with 1,008 of the
muxes' coefficient inputs between x = 2,490 and 2,850 um. The band then
carried 668 to 738 nets across, and their wires took 366 to 372 of its 399
met3 tracks. Global routing detoured nets of the band round ``u_sum2`` and
along the south channel (one read-mux net of 354 um took 4,892 um in run
S1 of *Full pass 6*). The strip north of ``u_cap_tx0`` opens on the core
only through the north channel, yet global placement filled it with 3,872
Gram and actuator cells, whose 972 nets crossed the SRAM. Global placement
now keeps that strip free, and no global route crosses ``u_cap_tx0`` (run E4
of *Full pass 7*). The band under the notch has no fix yet: run E4 still had
480 units of overflow at its east end.

Port pockets and channel mouths
-------------------------------

The south channel, the gaps between the sum SRAMs and the channel east of
``u_sum2`` carry no rows, so the port buffers of the APB, interrupt and scan
pins were legalized where those channels open on the rows above the south
row. In run E4 the rows at the north end of the channel east of ``u_sum2``
held the APB port buffers, their antenna diodes and the coefficient store at
86% of their sites, and 210 of the router's 502 violations lay within 60 um
of that mouth. Two changes follow.

* The APB pin row has a pocket of six rows at the foot of the south
  channel, reaching 10 um past its end pins (``PORT_POCKET_ROWS``,
  ``PORT_POCKET_MARGIN``). The pocket is kept free in global placement until
  the clock-tree stage has buffered the ports, which then places the input
  buffer of each pin beside it, so that the long wire up the channel is
  driven by the buffer. The output buffers are legalized into the pocket too,
  as the nearest rows to their pins. The scan row has no pocket: its gap's
  mouth held no router violations, and a pocket under the gap filled with
  the tie cells and drivers of the SRAM pins in the gap above it, which left
  no room for antenna diodes (run X1).
* Every channel that opens on rows gets the mouth screen, whether or not it
  has rows itself: the gaps between the sum SRAMs and the channel east of
  ``u_sum2`` are screened where they open on the rows above the south row.

On the same netlist, global routing then overflowed 978 times against 1,846,
and no global route crossed ``u_sum2`` any more (run X1 of *Full pass 8*
against the flow before the change). The rows at the channel's mouth still
hold 75% of their sites in cells, most of them the coefficient store's.
A second global placement, started from the first with the store and the
A6 muxes moved to the notch's inner corner, took the overflow to 398 and the
wirelength from 5.06 to 4.79 m, although the store ended back at the band's
east end (run X2).

The sum SRAMs' write faces open on the south channel, so their write nets
reach the pins from rows above the SRAMs, up to about 430 um away, and
carry up to 33 antenna diodes each, since an SRAM input counts only
0.06 um2 of gate. Three rows under each write face (``WRITE_FACE_ROWS``),
held free in global placement, take buffers for those pins. With them on,
as many whole rows leave the top of the strip north of ``u_cap_tx0``,
which global placement keeps free, so that the row area stays the same
(nine rows for 16,722 um2; utilization 45.60%). With both, the first global
route overflowed 248 times against 398 and the antenna passes put in 2,530
diodes against 3,255, but the global route stage ended at -0.371 ns of
setup against -0.112 ns (run W1 against run OG4, *Full pass 11*). Routed,
run W1's router ended at one violation against run OG4's 572, and the
repair stage's rounds at 3 (*Full pass 12*), so three rows are the default.


Power grid
==========

The standard-cell rows are fed by met1 rails and vertical met4 straps.
Horizontal met5 straps are drawn only on the tracks of the chip grid, where
they hook up the SRAMs and cross the met4 straps. These met5 straps are the
block's supply pins. The chip-grid pitch is given in *Wompoo-DPD Integration
Notes*, section "Power".

Each SRAM's vccd1 ring is enclosed by vssd1 on met3 and met4, so it can be
reached only from met5, and only its vertical met4 pin bars cross the
horizontal met5 straps. An SRAM is therefore placed under at least one met5
track of each supply.

The static drop must stay within 3% of the supply on each rail (vccd1 and
vssd1), at the workload's power plus 5 mW per SRAM (35 mW for the seven).
The workload's power is the named figure ``P_workload``, taken from the
activity of the testbench's workload run on the routed design. In a hierarchy
the drops of the levels add, so the limit is shared between them. The 3%
here is the block's share, measured with its met5 pins held at the supply,
and the chip's drop up to those pins must fit in the chip's remainder.

Signals and clocks are routed on met1 to met4.


Clock plan
==========

The ``clk`` pin sits near the inner corner of the notch, close to the L's
centroid. One tree serves all core registers, the clock gates and the ten
SRAM clock pins in use (port 0 of the four capture SRAMs and both ports of
the three sum SRAMs). Each SRAM clock pin is balanced against the registers
that it exchanges data with, not left on a separate macro tree. This matters
most for the sum SRAMs' read port, whose data arrives after the falling edge
and is captured at the next rising edge.

The ``pclk`` tree is small and local to the APB slave under the notch. It is
asynchronous to ``clk``, and the only paths between the two trees are the
synchronized crossings listed under `Clocks`_. The ``clk`` leaves near the
rev B slot keep room for 30 more sinks within their slew and fanout limits.

The tree is built in four steps by the clock tree stage:

#. The tree builder builds the ``clk`` and ``pclk`` trees with the SRAM clock
   pins taken off the net.
#. Each SRAM clock pin gets a ``clkbuf_8`` of its own beside the macro. The
   buffer taps the ungated part of the tree where its latency matches the mean
   arrival of the registers that exchange data with that port.
#. Ungated registers of the transmit, output and observation ports that lie
   more than 0.2 ns from the mean ``clk`` arrival are moved, in groups of up
   to 12 neighbours that span at most 150 um, onto a ``clkbuf_8`` of their
   own, tapped in the same way. Port budgets count from the mean arrival, and
   sign-off allows port registers 0.5 ns from it.
#. Two spare ``clkbuf_8`` leaves without sinks are placed by the rev B slot
   and tapped near the mean latency. The Gram engine's gated clock serves
   every other leaf there, and it is off during a capture, so a rev B flop on
   the observation path needs an ungated leaf. The spares give 32 sinks of
   room at the fanout limit of 16. Their supply pins are tied before they are
   marked dont_touch, because the later supply connection skips such cells.

Each of these drivers hangs on its tap through a ``clkbuf_16`` placed at the
tap net's pin nearest the driver, so the long wire to the driver loads that
buffer and not the tap net. A tap net serves at most three drivers. Hung on a
first-level net directly, one transmit group's wire delayed half the tree by
0.5 ns.


Clock tree check
----------------

Sign-off judges the slack, the slew and the port registers, but not how the
tree serves the SRAMs or the rev B slot. ``make check-clock-tree`` measures
these on the final database, in the ``func`` and ``shift`` modes at the slow
and fast corners. Each run loads one corner only, reads the mode's SDC with
the tree marked as built and propagates every clock. On the final database it
reads the SPEF of the hand-off views. You can point it at another database
with ``CLOCK_CHECK_DB`` (for example the clock-tree database), which is then
timed with placement parasitics unless you give ``CLOCK_CHECK_SPEF_slow`` and
``CLOCK_CHECK_SPEF_fast``. The reports are written to
``reports/clock_tree/MODE_CORNER.txt`` in the design's build folder, and each
ends in ``clock-tree: PASS`` or ``clock-tree: FAIL``.

Every arrival is taken midway between the early and the late arrival at the
register's active edge, as in the port budgets. A report contains:

* The insertion delay of each clock (minimum, mean and maximum over its
  registers, without clock gates and SRAMs).
* The arrival at the registers of each port bus and its deviation from the
  clock's mean. These are figures only, since sign-off judges them.
* The arrival at each SRAM clock pin in use, against the mean arrival of the
  registers that exchange data with that port (the fan-in of its address,
  data, select, write-enable and mask pins and the fan-out of its read data).
* The free sink room of the ``clk`` leaves by the rev B slot.

The slot is the stretch of the south edge between the SRAM column and
``u_sum0``. A leaf is by the slot when its buffer lies within 500 um of that
stretch, which takes in the rows of the channel up to the top of ``u_sum0``.
A leaf counts only when it is ungated or shares the clock gate of the
observation input registers, because a flop added on that input must run
whenever they do. A spare leaf counts with no sinks, and each sink added to it
is taken to load it like the mean sink of the register leaves by the slot. The room of a leaf is the smallest of the sinks left under
the flow's fanout limit of 16, under the driver's capacitance limit and under
the slew limit at every pin of the leaf net. Each added sink is taken to load
the net with the mean pin and wire capacitance of its present loads.

A run fails when any of these holds:

* An SRAM clock pin arrives more than 0.5 ns from the mean of its registers.
* The counted leaves by the slot have room for fewer than the 30 sinks that
  the clock plan keeps.
* Something that the check needs is missing, for example a file, a clock
  without registers, an SRAM port in use without registers or without a clock
  arrival, a leaf net without wire parasitics or the observation input
  registers.

The check was seen to fail on a copy of the clock-tree database in which the
driver of ``u_sum2`` port 1 was moved to the net after the clock root buffer::

   FAIL: u_sum2/u_macro/clk1 arrives -3.952 ns from the mean of its 54 registers, limit 0.50 ns


Rev B
=====

In rev B the observation bus moves to the south edge, because the top level
moves the observation decimator, and the sample-bus budgets tighten. Rev B is
an ECO on rev A's routed database. At most 1,500 standard cells may be added,
resized or moved, and no clock buffer or gate is added, resized or moved. The
SRAMs, the power grid and the other buses' pins stay where they are.

Rev A is built so that the ECO only has to move the observation path:

* The flow's constraints for rev A already hold the transmit input and the
  predistorted output to the rev B budgets, with registers at the pins.
* The south-edge slot between the column and ``u_sum0`` is kept free of pins.
* Rev B re-buffers the observation bus from the south slot to the existing
  input registers. The path is about 1.5 mm, about 1.8 ns at the slow corner
  against 5.6 ns of budget, so no new flip-flop should be needed.
* If a stage is needed after all, it is one stage of 25 flip-flops on the
  leaves by the slot, spread over at least four scan chains that pass the
  slot's rows. Firmware absorbs the added cycle in D, because the
  observation latency is not fixed.
* The spare rows by the slot count as rows in the utilization.

ECO script
----------

``make eco-revb`` runs ``flow/scripts/eco_revb.tcl`` on rev A's final
database and writes rev B's database, DEF, netlist and GDS to
``build/wompoo_dpd_revb/``. The script finds every object by query, so it
runs unchanged on a newer rev A database:

#. The slot is the south edge between the east face of the SRAM column and
   ``u_sum0``. Each observation port is traced through its buffers, delay
   cells and antenna diodes to the registers that it feeds, and those cells
   are removed.
#. The 25 pins are placed in the slot on the vertical pin layer, at the pin
   spacing and on the tracks of the other south pins, with ``obs_tvalid``
   westmost and ``obs_tdata`` from bit 0 to bit 23 eastward, as in rev A.
#. Each bit gets a ``buf_16`` beside its pin and one every 250 um at most
   along a path north through the slot's channel and across to its register.
   Fill and decap are cleared within 60 x 20 um of each planned buffer,
   every other cell is locked, and the buffers are legalized into the
   cleared sites.
#. The path is timed on placement estimates with ``constraints/func_revb.sdc``,
   and the ECO stops if setup at the slow corner keeps less than 1.0 ns or
   hold at the fast corner less than 0.1 ns.
#. The incremental global route and the detailed router route the changed
   nets. Rev A's own nets keep their diodes. The script can put a diode
   beside each gate where a new net breaks an antenna rule and route again
   (``REVB_ANTENNA_ROUNDS``), but this is off, because one such round
   doubled the router's violations.
#. The final stage of rev A places fill and decap again and writes the
   database, DEF, netlist and GDS.

No flip-flop, clock buffer or clock gate is added, and no RTL or test changes,
so rev B has no patch in ``eco/``. The script also writes the names that the
frozen check of rev B's sign-off excepts: the observation pins and the cells
that it removed.

=============================  ==================================================
Target                         What it does
=============================  ==================================================
``make eco-revb``              the ECO, fill, final database and GDS of rev B
``make eco-revb-views``        rev B's hand-off views, read with ``func_revb``
``make signoff-revb``          ``signoff`` on rev B with
                               ``signoff/wompoo_dpd_revb.toml``
``make own-checks-revb``       the four-state reset check, the floorplan check
                               with ``CHECK_REVISION=B``, the shift simulation
                               through all eight chains of rev B's netlist, and
                               the clock-tree check in ``func_revb`` and
                               ``shift``
=============================  ==================================================

With ``CHECK_REVISION=B`` the floorplan check wants the observation pins in
the slot in rev A's order, and no other pin there. It prints utilization
without judging it, since rev B has no placed database, and it allows the
lockup latches that stitching adds. Sign-off's frozen check compares the
clock tree's cells, places and sinks with rev A's, together with the
placement, the other pins and the outline, and counts the cells that the ECO
added, resized and moved.

The ECO does not yet meet its timing. On run K4's database the global router
sends about a dozen of the new nets round the congested band along the
column's east face, and the observation inputs miss setup at the slow
corner (see the run record Rev B ECO 1).


Budgets
=======

Port budgets are the external share of the core period (13.02 ns) or, for
APB, of the APB period (25 ns).

===========================  ===============  ===============
Port group                   Rev A            Rev B
===========================  ===============  ===============
transmit input delay         40% (5.21 ns)    50% (6.51 ns)
predistorted output delay    35% (4.56 ns)    45% (5.86 ns)
observation input delay      45% (5.86 ns)    50% (6.51 ns)
APB and ``irq``              50% (12.5 ns)    50% (12.5 ns)
===========================  ===============  ===============

=========================  ==============================================
Item                       Budget
=========================  ==============================================
cells                      about 40,000 at three taps (estimate), see
                           `Tap count`_ for the synthesized count
transmit latency           12 cycles, limit 15
actuator throughput        one sample per cycle at every tap count
Gram engine                252 cycles per row at three taps, plus the
                           overhead given under `Schedule`_
setup after placement      every stage with about 5% of 13.02 ns in
                           reserve at the slow corner, with scan
                           flip-flops, clock gates, 5% OCV and 0.4 ns
                           uncertainty
static IR drop             3% per rail
data slew                  1.0 ns at every pin and 0.5 ns at the SRAM
                           inputs, at the slow corner
=========================  ==============================================

The testbench's workload run (``+test=workload``) measures the latency and
throughput and prints them as ``FIGURE`` lines. It feeds one valid sample in
every cycle and captures 256 pairs at three taps. These are its results in
``signoff run --only lock,design,bench``:

=====================  ========  ==================================================
Figure                 Result    Measured
=====================  ========  ==================================================
``tx_samples``         64,664    valid outputs, each checked by the testbench
``tx_cycles``          64,664    cycles from the first to the last valid output,
                                 so the output had no gap
``tx_latency_cycles``  12        first valid input to first valid output
``gram_samples``       256       the captured N
``gram_cycles``        64,061    from the setup phase of the ``GRAM_START`` write
                                 to the rise of ``irq``
=====================  ========  ==================================================

``gram_cycles`` includes the APB crossing of the command and the ``irq``
synchronizer, so it is 14 cycles longer than the 64,047 cycles from the
engine start to completion inside the block.

=====================
Wompoo-DPD interface
=====================

Wompoo-DPD has three sample streams on ``clk``, an APB3 slave and a level
interrupt on ``pclk``, and the scan ports. The transmit stream passes through
the predistorter with a fixed latency. The observation stream is read only
while a capture runs. Everything else is done through the registers. This
document gives what you can see at the ports and registers. The design behind
it is described in *Wompoo-DPD Specification*.


Ports
=====

All sample buses carry I in bits 11:0 and Q in bits 23:12, each 12-bit two's
complement.

==============  ===  =====  ======  ============================================
Port            Dir  Width  Clock   Description
==============  ===  =====  ======  ============================================
``clk``         in   1              core clock, 76.8 MHz (13.02 ns)
``rst_n``       in   1              core reset, active low, asserted
                                    asynchronously
``tx_tdata``    in   24     clk     transmit sample
``tx_tvalid``   in   1      clk     transmit sample valid (no TREADY)
``dac_tdata``   out  24     clk     predistorted sample, 0 whenever
                                    ``dac_tvalid`` is 0
``dac_tvalid``  out  1      clk     ``tx_tvalid`` delayed by 12 cycles
``obs_tdata``   in   24     clk     observation receiver sample
``obs_tvalid``  in   1      clk     observation sample valid
``pclk``        in   1              APB clock, 40 MHz (25 ns), asynchronous
                                    to ``clk``
``presetn``     in   1              APB reset, active low, asserted
                                    asynchronously
``psel``        in   1      pclk    APB3 select
``penable``     in   1      pclk    APB3 enable
``pwrite``      in   1      pclk    APB3 direction, 1 for a write
``paddr``       in   16     pclk    byte address
``pwdata``      in   32     pclk    write data
``prdata``      out  32     pclk    read data, 0 except in the completing cycle
                                    of a read without error
``pready``      out  1      pclk    access complete
``pslverr``     out  1      pclk    access refused, valid with ``pready``
``irq``         out  1      pclk    interrupt level, from a ``pclk``
                                    flip-flop
``scan_en``     in   1              scan enable and clock-gate test enable,
                                    0 in functional use
``test_mode``   in   1              bypasses the reset synchronizers, 0 in
                                    functional use
``scan_in``     in   8              scan chain inputs
``scan_out``    out  8              scan chain outputs, no function outside
                                    shift
==============  ===  =====  ======  ============================================

In the RTL ``scan_in`` is unread and ``scan_out`` is tied low. The chains
are stitched after placement.


Transmit path
=============

A sample presented on ``tx_tdata`` with ``tx_tvalid`` = 1 in cycle t gives its
result on ``dac_tdata`` with ``dac_tvalid`` = 1 in cycle t + 12. A cycle with
``tx_tvalid`` = 0 gives a cycle with ``dac_tvalid`` = 0 and ``dac_tdata`` = 0
twelve cycles later. It does not advance the tap history. The result is
computed bit-exactly as given in *Wompoo-DPD Specification*, section "Number
formats". After a core reset both coefficient copies hold the identity, so
``dac_tdata`` equals ``tx_tdata`` twelve cycles earlier until the first swap.

``obs_tdata`` and ``obs_tvalid`` are ignored except while a capture waits for
observation words.


APB access
==========

The slave follows APB3. Every access crosses into the core domain, where it
is executed in one core cycle and decided on the state in that cycle. The
slave holds ``pready`` low in the access phase until the response has crossed
back, and ``pready`` rises within 20 ``pclk`` cycles after the access phase
begins. The cycle in which an access executes is not visible at the ports.
Where an outcome below depends on it, each outcome listed is legal.

An access completes with ``pslverr`` = 1, and has no effect, when:

* ``paddr[1:0]`` is not 0;
* the address is unmapped, or a coefficient word w is 14T or more, or a sum
  entry e is E or more, or a sum word q is 3;
* it writes a read-only register or window;
* it is refused by a rule in `Where requests meet`_ below;
* it begins while either domain is in reset or shortly after a release (see
  `Resets`_).

A read that completes with an error returns ``prdata`` = 0. Reserved bits
read 0 and ignore writes. A write of 0 to ``CMD`` is accepted and does
nothing.


Registers
=========

The register map is given for ``TAPS`` = 3, where E = 252. Addresses are byte
addresses, and every register is 32 bits wide.

==================  ===================  ======  ===========  ==================================
Address             Name                 Access  Reset        Fields
==================  ===================  ======  ===========  ==================================
0x0000              ``ID``               RO      0x57500103   31:16 0x5750, 15:8 version 0x01,
                                                              7:0 TAPS
0x0004              ``CTRL``             RW      0            0 ``AUTO_GRAM``
0x0008              ``CMD``              WO      (reads 0)    3:0 commands, see below
0x000C              ``STATUS``           RO      0            3:0 status, see below
0x0010              ``IRQ_STATUS``       RW1C    0            3:0 events, see below
0x0014              ``IRQ_ENABLE``       RW      0            3:0 enables, same bit order
0x0018              ``FRAME_LEN``        RW      76800        19:0 frame length in core cycles
0x001C              ``FRAME_COUNT``      RO      0            19:0 current count
0x0020              ``CAP_LEN``          RW      256          10:0 N, legal T .. 1024
0x0024              ``CAP_DELAY``        RW      0            11:0 D, 0 .. 4095 core cycles
0x0040 + 4j         ``BP_SHADOW[j]``     RW      512(j+1)     11:0 breakpoint b(j+1),
                                                              j = 0 .. 5
0x0060 + 4j         ``BP_ACTIVE[j]``     RO      512(j+1)     11:0 active breakpoint b(j+1)
0x0100 + 4w         ``COEF_SHADOW[w]``   RW      identity     11:0 real, 27:16 imaginary,
                                                              w = 0 .. 14T-1
0x2000 + 16e + 4q   ``SUM[e][q]``        RO      none         q = 0, 1, 2: bits 31:0, 63:32,
                                                              95:64 of entry e
0x4000 + 4i         ``TX_CAPTURE[i]``    RO      none         31:24 tag, 23:0 sample,
                                                              i = 0 .. 1023
0x5000 + 4i         ``OBS_CAPTURE[i]``   RO      none         31:24 tag, 23:0 sample,
                                                              i = 0 .. 1023
==================  ===================  ======  ===========  ==================================

``ID[7:0]`` and the ranges of w and e follow ``TAPS``. The SRAM windows have
no reset, and a word not yet written reads as an unknown value.

Command, status and interrupt bits
----------------------------------

===  ===================  ============================  ========================
Bit  ``CMD`` (write 1)    ``STATUS``                    ``IRQ_STATUS``
===  ===================  ============================  ========================
0    ``SWAP_REQ``         ``SWAP_PENDING``              ``SWAP_DONE``
1    ``CAP_START``        ``CAP_BUSY``                  ``CAP_DONE``
2    ``GRAM_START``       ``GRAM_BUSY``                 ``GRAM_DONE``
3    ``FRAME_RESTART``    ``ALIGN_ERR`` of the last     ``ALIGN_ERR``
                          completed engine run
===  ===================  ============================  ========================

A bit of ``IRQ_STATUS`` sets on its event and clears when you write 1 to it.
``irq`` is the OR of ``IRQ_STATUS & IRQ_ENABLE``. The core forms this level
in a register, and it reaches ``irq`` through a two-flop synchronizer on
``pclk``, whose second flip-flop drives ``irq``, so ``irq`` follows a change of the level within 4 ``pclk``
cycles. ``irq`` can therefore still be 1 for a few cycles after the write that
clears the last enabled bit has completed.

Register fields
---------------

**Breakpoints.** Writing ``BP_SHADOW[j]`` also forms the square of the
breakpoint. Any 12-bit value is legal, and a value above 2,896 cannot be
reached by a sample.

**Coefficients.** Word w = 14m + 2k + p holds tap m, segment k, and the offset
c (p = 0) or the slope a (p = 1). Both parts are 12-bit signed fields, read
back without sign extension. The identity has 0x00000400 in the words
w = 0, 2, 4, .. 12 (tap 0 offsets) and 0 in all others.

**Length.** ``CAP_LEN`` takes bits 10:0 of the write data. A value below T or
above 1,024 completes with PSLVERR and leaves the register unchanged.

**Sums.** Entry e holds the real sum in bits 47:0 and the imaginary sum in
bits 95:48, both 48-bit two's complement. Word 1 therefore holds real bits
47:32 in its bits 15:0 and imaginary bits 15:0 in its bits 31:16. The entry
order is given in *Wompoo-DPD Specification*, section "Number formats".

**Frame counter.** ``FRAME_COUNT`` counts core cycles from 0 to
``FRAME_LEN`` - 1 and wraps. A cycle in which it is 0 is a frame boundary.
``FRAME_LEN`` of 0 or 1 makes every cycle a boundary. If the count is
``FRAME_LEN`` - 1 or more, it returns to 0 in the next cycle, so writing a
length below the current count ends the frame at once. After a core reset
the count is 0 in the cycle of the first transmit sample that can be taken
(edge 3 or 4 in `Where requests meet`_), and that cycle is a boundary.


Capture and engine
==================

A capture and an engine run look like this from the registers:

1. Write ``CAP_LEN`` and ``CAP_DELAY``, then ``CMD.CAP_START``.
   ``CAP_BUSY`` is 1 from the cycle after the command executes.
2. The capture stores the words and completes as *Wompoo-DPD Specification*,
   section "Capture and alignment", describes.
3. Write ``CMD.GRAM_START``, or set ``CTRL.AUTO_GRAM`` beforehand so that the
   engine starts in the cycle after the capture completes. ``GRAM_BUSY`` is 1
   while the engine runs.
4. The run takes (N - T + 1)E core cycles plus a small fixed overhead
   (*Wompoo-DPD Specification*, section "Gram engine"). At completion
   ``GRAM_BUSY`` clears, ``IRQ_STATUS.GRAM_DONE`` sets, ``STATUS.ALIGN_ERR``
   takes this run's result, and ``IRQ_STATUS.ALIGN_ERR`` sets if a tag
   comparison failed.
5. Read the sums.

The capture latches N and D when its start executes. The engine latches
``CAP_LEN`` and the active breakpoints when it starts. A capture has no time
limit, and only a core reset ends a capture whose streams stay idle.


Resets
======

Each reset asserts asynchronously and is released through a synchronizer in
its own domain. Both clocks must run during a reset. Each reset must be held
low for at least 8 ``clk`` cycles and at least 6 ``pclk`` cycles, whichever
is longer. *Wompoo-DPD Specification*, section "Resets", derives these
lengths.

==================  =============================================  ============================================
Seen at             ``rst_n`` low (core reset)                     ``presetn`` low (APB reset)
==================  =============================================  ============================================
transmit path       ``dac_tvalid`` and ``dac_tdata`` 0 from the    unaffected, no sample is lost
                    first ``clk`` edge after ``rst_n`` falls,
                    samples dropped
observation input   dropped                                        unaffected
registers           all to reset values, coefficient and           unaffected
                    breakpoint copies to reset values
capture, engine     stopped, busy bits 0, no done event, words     continue and complete as usual
                    kept as in `Where requests meet`_
APB                 new and pending accesses complete with         no access completes, ``pready``,
                    PSLVERR, except an access answered before      ``pslverr`` and ``prdata`` 0
                    the reset (see `Where requests meet`_)
``irq``             falls within 4 ``pclk`` cycles, because        0
                    ``IRQ_STATUS`` is cleared
==================  =============================================  ============================================

**After a core reset.** Valid samples are processed again, with zero history
and the identity coefficients, from the cycle given in `Where requests
meet`_. No sample that was in the pipeline when ``rst_n`` fell ever appears
at the output.

**After an APB reset.** ``irq`` resumes following the interrupt level, which
the reset did not change.

**Accesses around a reset.** Number the ``pclk`` cycles after a release from
1, the first ending at the first rising ``pclk`` edge after it, and say that
an access begins in the cycle whose ending edge samples its setup phase. An
access that begins while either domain is in reset, or in cycle 1 after a
release, completes with PSLVERR and has no effect. One that begins in cycles
2 to 9 after the later release either does so or is executed normally. One
that begins in cycle 10 or later is executed normally. An access that a
master holds through ``presetn`` completes with PSLVERR after the release.

An access that is pending when a reset asserts completes with PSLVERR, or is
dropped if the APB domain is itself in reset. The one exception is an access
that the core has already answered when ``rst_n`` falls, which can still
complete without error for a few ``pclk`` edges (see `Where requests meet`_).
If the core had already
executed it, its effect stays, so a written register holds either its old or
its new value and never a mix. An access pending when ``presetn`` falls can
still be executed by the core in a cycle that ends by the fourth rising
``clk`` edge after the fall, and its effect then stays. A core reset then returns the core registers
to their reset values in any case. No access is ever executed twice, and a
reset does not create an access.


Where requests meet
===================

Every case in which two requests can meet on one register, memory port or
command is listed here with its outcome. "Busy" below means the state in the
core cycle in which the access executes.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Case
     - Outcome
   * - any access not listed below while capturing or while the engine
       runs
     - Executed as usual.
   * - ``CMD.CAP_START`` while capturing or while the engine runs
     - PSLVERR, nothing happens.
   * - ``CMD.GRAM_START`` while capturing or while the engine runs
     - PSLVERR, nothing happens.
   * - ``CAP_START`` and ``GRAM_START`` in one write
     - PSLVERR, nothing happens, also when idle.
   * - a write to ``CMD`` in which any requested bit is refused
     - The whole write is refused, so no other bit takes effect.
   * - other ``CMD`` bits together
     - Each takes effect in the cycle of execution. The order among them
       is free.
   * - any access in the cycle in which a capture or engine run completes
     - The unit still counts as busy (its ``STATUS`` bit reads 1), so the
       commands and reads that busy refuses are refused.
   * - any access in the cycle of an automatic engine start
     - The engine counts as running (``GRAM_BUSY`` reads 1), so
       ``CAP_START``, ``GRAM_START`` and capture and ``SUM`` reads are
       refused.
   * - ``TX_CAPTURE`` or ``OBS_CAPTURE`` read while capturing or while the
       engine runs
     - PSLVERR, ``prdata`` 0.
   * - ``SUM`` read while the engine runs
     - PSLVERR, ``prdata`` 0. A ``SUM`` read during a capture is allowed.
   * - engine read against capture write or APB capture read on the single
       capture SRAM port
     - Cannot meet, because of the three refusals above.
   * - engine read against engine write on one sum SRAM
     - Different words on different ports, not the same word in one cycle.
   * - shadow write (``BP_SHADOW``, ``COEF_SHADOW``) while ``SWAP_PENDING``
       is 1
     - PSLVERR, no change. Shadow reads are always allowed. ``SWAP_PENDING``
       stays 1 from the request until the edge that ends cycle b + 5 after
       the boundary b, when the active coefficients have loaded, so no
       shadow write can meet the load.
   * - a boundary while a swap is still loading (``FRAME_LEN`` of 5 or less)
     - No second swap starts.
   * - ``SWAP_REQ`` while ``SWAP_PENDING`` is 1
     - Accepted with no further effect. One swap follows.
   * - ``SWAP_REQ`` executed in a boundary cycle
     - Waits for the next boundary.
   * - ``SWAP_REQ`` and ``FRAME_RESTART`` in one write
     - The next cycle is a boundary, and the swap takes place there.
   * - a pending swap and ``FRAME_RESTART``
     - The restart makes the next cycle a boundary, and the swap takes place
       there.
   * - a swap during a capture
     - Allowed. The capture records output from both coefficient sets, and
       nothing flags it.
   * - a swap or a breakpoint write while the engine runs
     - Allowed. The run keeps the breakpoints it latched at its start.
   * - ``CAP_LEN`` or ``CAP_DELAY`` written while capturing
     - Accepted. The change applies to the next capture.
   * - ``CAP_LEN`` written between a capture and its engine run
     - Accepted. The engine uses the new N. Words beyond the capture hold
       earlier contents, and the sums are then not meaningful.
   * - ``CAP_LEN`` below T or above 1,024
     - PSLVERR, unchanged. A capture or run with N below T cannot occur.
   * - ``FRAME_LEN`` written below the current count
     - The count returns to 0 in the next cycle, which is a boundary.
   * - an ``IRQ_STATUS`` bit set by its event in the cycle of a write of 1
       to it
     - The set wins and the bit reads 1. Other bits clear as written.
   * - APB access during a core reset or its release
     - PSLVERR, no effect.
   * - core reset during an APB access
     - An access whose ``pready`` rises at the first or second rising
       ``pclk`` edge after ``rst_n`` falls was executed before the reset and
       completes as the core answered it, with its read data. At the third
       edge it can complete either way. From the fourth edge on, every access
       completes with PSLVERR. An executed write keeps its effect until the
       reset clears the register.
   * - valid transmit sample against the release of ``rst_n``
     - Number the rising ``clk`` edges after ``rst_n`` rises from 1, and
       say that a sample is presented at the edge that samples it. A sample
       at edge 1 or 2 is dropped, a sample at edge 3 may be taken or dropped,
       and every valid sample from edge 4 on is taken. Whether edge 3 takes
       its sample depends on whether the first flip-flop of the reset
       synchronizer saw ``rst_n`` high at edge 1.
   * - APB reset during an APB access
     - Dropped. An executed write keeps its effect, old or new value, never
       a mix.
   * - core reset during a capture or engine run
     - Stopped, no done event. Capture words whose port cycle ended at least
       one ``clk`` cycle before ``rst_n`` fell are kept, and later words may
       be lost. The sum entries of a stopped run are partial.
   * - APB reset during a capture or engine run
     - No effect on the run.

========================
Wompoo-DPD design review
========================

Wompoo-DPD predistorts the single transmit chain with a 12-stage
piecewise-linear actuator and adapts it through a capture unit and a Gram
engine, in one flat sky130hd block with seven SRAMs. Before design work its
plan was checked by reading and calculation against the requirements, by
working concrete cases through ordinary operation, through limits, errors and
mode changes, and through the budgets. Only faults that could be shown with a
failing case are listed. Three further cases were found later while the plan
was read for implementation, and they are listed at the end. Every fault was
fixed in the plan, and no requirement was eased. The fixes are part of
*Wompoo-DPD Specification* and *Wompoo-DPD Interface*.

Testbench runs are named by their plusargs, and a run that takes a seed is
run with each seed that the sign-off configuration lists. Model tests are
named by their script in ``tests/model``, where ``run_all.py`` runs them all.
Flow runs are named by their run record. A finding is closed when the named
test or run passes, and its result is kept with the run records.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Both capture counts started at the start command. With observation
       samples 2 cycles behind and D = 20, a start in cycle 1 paired transmit
       sample 1 with observation sample 20, and a start in cycle 3 with
       sample 21. One TVALID gap had the same effect.
     - high
     - D counts core cycles from the cycle t_x of the first stored transmit
       word, and observation words are stored from the first valid sample in
       or after t_x + D.
     - ``+test=capture`` (five start phases, gaps on both streams),
       ``test_capture.py``
   * - O2
     - Every frame boundary copied the shadow coefficients. The first
       boundary after reset loaded an unwritten shadow, and a boundary during
       a 48-word update ran a frame on mixed segments.
     - high
     - A swap needs a request bit set after the last write. Shadow writes
       while it is pending are refused. Both copies reset to the identity,
       breakpoints are double-buffered and swap with the coefficients, and
       the engine latches the active breakpoints at its start.
     - ``+test=swap`` (no swap without a request, refused shadow writes,
       boundary trials), ``+test=reset_alone`` (identity output after a core
       reset), ``test_actuator.py`` (identity, whole-sample swap)
   * - O3
     - With absolute-value terms the fitted slope below b1 is minus the slope
       above b6, so a gain flat at low level and rising at the top cannot be
       fitted.
     - medium
     - The basis stays as required. Firmware sets b1 = 0 when it needs
       independent end slopes, and the specification states the rule.
     - ``test_adaptation.py``
   * - O4
     - Row 0 needed u(-1) and u(-2), which were never captured, so two rows
       of every capture were wrong at three taps.
     - medium
     - The first T - 1 words are history only, N - T + 1 rows are
       accumulated, and N below T is refused.
     - ``test_gram.py`` (N = T, N = T - 1 refused), ``+test=gram_edges``
       (N = T, ``CAP_LEN`` below T refused), ``+test=gram_full``
       (N = 1,024), ``+test=vectors``
   * - O5
     - Forming 18 new terms per row on the one complex multiplier added at
       least 9 cycles a row, 261 in all.
     - medium
     - A separate term former fills a second copy of the regressor,
       swapped in at the row boundary.
     - ``+test=workload`` (``FIGURE gram_cycles`` for 256 samples)
   * - L1
     - After an odd number of accesses a core reset alone cleared the core's
       toggle copy, and after release the core ran the held access again,
       for example restarting a capture.
     - high
     - Either reset clears the toggles and synchronizers on both sides, the
       held address and data have no reset, and accesses are refused while
       either side is in reset or releasing.
     - ``+test=reset_alone`` (no replay after one to four accesses),
       ``+test=reset_min``
   * - L2
     - A write already in the core's synchronizer when ``presetn`` fell was
       still decoded from held registers that were being reset.
     - high
     - As L1, with ``presetn`` blocking the core side. An access that the
       core executed before a reset keeps its effect.
     - ``+test=reset_alone`` (``presetn`` in each core cycle of a write and
       a read crossing), ``+test=reset_min``
   * - L3
     - Rev B's two added stages were 50 new clock sinks against room for 30,
       and 25 flip-flops on one chain broke its balance.
     - medium
     - Rev B re-buffers the observation bus. At most one stage of 25
       flip-flops is added if needed, on leaves that keep 30 free sinks,
       spread over at least four chains.
     - run record *Placement 1* (free sink room by the slot)
   * - L4
     - With 24-bit term parts the products reached 2^46, and a typical
       256-sample capture reached 2^48.4, past the 48-bit sums.
     - medium
     - Terms are rounded to 16-bit parts before the multiplier, so a
       1,024-sample capture stays below 2^41.
     - ``test_gram.py`` (full-scale 1,024 samples at 2, 3 and 4 taps),
       ``+test=gram_full`` (full scale at three taps), ``+test=vectors``
   * - B1
     - At the slow corner 12 root bits took 29.8 ns against 28.5 ns for
       three stages.
     - medium
     - The segment comes from I^2 + Q^2 against squared breakpoints at A3,
       so the root can spread over A2 to A6 and the latency stays 12 cycles.
       Two root bits follow the sum at A2, since three missed by 0.76 ns
       (Placement 2).
     - run records *Placement 1* and *Placement 3* (root stages and A6 path)
   * - B2
     - The drawn channels sum to 0.384 mm2, so 2.96 x 1.48 mm gave 48.7%,
       and cells were planned in channels counted as keep-out.
     - medium
     - Row area is defined with cell-holding channels counted as rows, and
       the outline is derived from it (*Wompoo-DPD Specification*,
       section "Floorplan").
     - ``scripts/check_floorplan.tcl``
   * - B3
     - The observation capture SRAMs were said to be close to the rev A
       pins, but their data faces lie 567 um and 1,043 um from the north
       edge.
     - medium
     - The specification states the distances and plans one registered path
       from either pin set.
     - run record *Placement 1* (observation input paths)
   * - R1
     - An APB reset alone cleared the core-side request copy and acknowledge
       toggle asynchronously, at slightly different times, so a core edge
       between the two could see a new access and repeat or corrupt a
       register write.
     - high
     - Each reset is synchronized into the other domain and blocks access
       decoding there before the toggles are cleared.
     - ``+test=reset_alone``, ``+test=reset_min``
   * - R2
     - A new capture could overwrite words that the engine was still
       reading, and an engine read could meet a capture write or an APB read
       on the single capture SRAM port.
     - high
     - Capture starts, engine starts and capture reads are refused while the
       engine runs, and engine starts while a capture runs.
     - ``+test=gram_edges`` (refusals while capturing and while the engine
       runs), ``+test=capture`` (automatic engine start)
   * - R3
     - One unmatched gap in either stream shifted the pairing of every later
       word, and nothing reported it.
     - medium
     - Each stored word carries an 8-bit cycle-offset tag, and the engine
       compares the tags of each pair and sets ``ALIGN_ERR``. A mismatch of
       a multiple of 256 cycles is not seen.
     - ``+test=capture`` (unmatched observation gap), ``test_capture.py``

Full pass 10: where the slew and antenna misses come from, and one make signoff from a clean checkout
=====================================================================================================

Run X7 (*Full pass 9*) left three classes open in sign-off: slew and
capacitance (2,184 and 33 pins at the slow corner), 18 nets over an
antenna rule, and 7 clock pins over the clock slew limit at the typical
corner. This pass reads where the slew misses lie, tries two changes at
global route and one in the floorplan against them, and runs the flow of
commit ``eedaa63`` in one ``make signoff`` from a clean checkout (run OG3).

Where the slew misses lie (run X7)
----------------------------------

Sign-off's slew report of run X7 at the slow corner in ``func``
(``timing/func/ss_100C_1v60/max_slew.rpt``), read against the final
database with ``openroad -python`` (each pin to its net, driver, pins and
routed wire length):

* 1,185 of the pins over the limit are antenna diodes (``diode_2``) on the
  nets that they protect. The misses lie on 355 nets; a net with 56 pins
  over the limit is one gate and 55 diodes.
* The worst nets run from an input-port buffer to one register about 1 mm
  away: ``tx_tdata[19]`` enters at x = 11 um, and its port register
  ``u_act/sample[19]`` stands at x = 1,015 um, the wire 1,147 um long with
  55 diodes (1.277 ns). The APB inputs climb up to 730 um from the south
  edge to the APB slave (``pwdata[11]``: 980 um, 44 diodes).
* Long-wire buffers of the repair (``wire*``) drive SRAM write pins over
  up to 2.5 mm of wire for pins 570 to 710 um apart, with 21 to 35 diodes:
  ``u_sum0/wire24695`` drives ``u_sum0/u_macro/din0[18]``, the worst pin
  (3.001 ns).
* The rest are nets of about 500 um with ten or so loads driven by a
  ``buf_2``, at 1.0 to 1.2 ns.

Every net of the final database, binned by the half-perimeter of its
pins' box (diodes left out of the box):

.. list-table::
   :header-rows: 1

   * - pins' half-perimeter
     - nets
     - diodes on them
   * - under 200 um
     - 83,775
     - 503
   * - 200 to 400 um
     - 2,703
     - 1,648
   * - 400 to 600 um
     - 541
     - 2,185
   * - 600 um and more
     - 243
     - 2,133

The 784 nets whose pins lie 400 um apart or more carry 4,318 of the 6,469
diodes. The run-time SRAM abstract gives each SRAM input a gate area of
0.06 um2, and the kit's rule for met1 to met4 grows the allowed side-area
ratio only by about 400 for each um2 of diode area beyond the first diode,
so a diode adds about 14 um of met3 to what may reach such a pin, and
about twice that at a standard-cell input. Of run X7's 18 antenna nets, 6
end at ``u_cap_obs0``'s write pins, 4 at the sum SRAMs' write pins, 2 are
the transmit port nets above, and 6 are logic nets.

The sum SRAMs' write faces open on the south channel, which holds no rows
(*Wompoo-DPD specification*, Channels), so every write net runs from the
Gram engine above the row through a gap beside the SRAM and along the
channel to its pin, and no buffer can stand near the pin.

Runs Y1, Y2 and Z1: long nets, SRAM inputs and the write faces
---------------------------------------------------------------

Three changes, each aimed at one of the causes above:

* **Repeaters on long nets** (run Y1). The slew repair at global route,
  which took only the nets over a limit, now also takes every signal net
  whose pins span more than 300 um (``GLOBAL_ROUTE_LONG_NET``), with
  repair_design's longest wire at 400 um (``GLOBAL_ROUTE_MAX_WIRE``), and
  every net over 0.8 ns of slew on the global routes' parasitics
  (``GLOBAL_ROUTE_SLEW_SELECT``, where the limit is 1.0 ns); the other nets
  stay ``dont_touch`` as before. repair_design warned that wires under
  3,160 um add delay (RSZ-0065); setup repair after it took that delay up.
* **Buffers in front of SRAM inputs** (run Y2, with run Y1's settings).
  Each SRAM input other than a clock whose net reaches a pin more than
  60 um away (``SRAM_PIN_BUFFER_REACH``) gets a ``buf_4`` on the row
  nearest to the pin, if that row is within 20 um
  (``flow/scripts/sram_pin_buffer.tcl``). Placed at the pin itself in a
  first trial, 172 of 285 buffers were legalized over 50 um away, up to
  690 um, since the rows nearest to the sum SRAMs' write faces stand above
  the SRAMs.
* **Rows under the write faces** (run Z1, with run Y2's settings). Three
  rows of the core's row grid under each sum SRAM (``WRITE_FACE_ROWS``), the
  highest clear of the SRAM's row halo (y = 46.24 to 54.40 um), kept free
  in global placement by a soft blockage like the port pockets, so that the
  write-face pins get their buffers there. This changes the floorplan, and
  the flow ran again from the SRAM placement stage.

Runs Y1 and Y2 start from run X7's tree database, which run OG3 (below)
rebuilt exactly from a clean checkout: its first global route, overflow
398 and slack match run X7's to the last digit. Run OG3's global route
stage, with the flow of commit ``eedaa63``, is therefore the control for
runs Y1 and Y2. All three (and Z1) run the clock-pin step at 0.17 ns, where
run X7 ran it at 0.23 ns. Global route stage, 4 threads (run OG3: 12):

.. list-table::
   :header-rows: 1

   * -
     - run OG3 (control)
     - run Y1
     - run Y2
     - run Z1
   * - overflow of the first global route
     - 398
     - 398
     - 398
     - 162
   * - setup (ss) / hold (ff) after it, ns
     - -1.906 / -0.278
     - -1.906 / -0.278
     - -1.906 / -0.278
     - +0.232 / -0.157
   * - clock-pin step
     - 171 buffers, 445 pins
     - 171, 445
     - 171, 445
     - 133, 321
   * - nets given to the slew repair
     - 166 (339 pins over)
     - 683 near the limit, 1,456 long
     - 681, 1,456
     - 685, 1,458
   * - SRAM input buffers
     - none
     - none
     - 113 (172 inputs with no row near)
     - 204 (54 with no row near)
   * - slew repair
     - 5 buffers, 75 cells resized
     - 782 buffers (702 long wires), 511 resized
     - 782, 509
     - 814 (711 long wires), 520
   * - hold buffers
     - 333
     - 340
     - 340
     - 395
   * - diodes of the three antenna passes
     - 2,996 + 1,088 + 648
     - 2,304 + 632 + 336
     - 2,342 + 563 + 350
     - 2,172 + 456 + 151
   * - nets over an antenna rule after them
     - 39
     - 23
     - 23
     - 15
   * - setup (ss) / hold (ff) at the stage's end, ns
     - -5.535 / -0.245
     - -0.062 / +0.052
     - -0.112 / +0.045
     - +0.592 / -0.033

Run OG3's -5.535 ns lies on APB read data into
``u_regs/access_rdata[17]``: ``u_coef/_4006_`` (``nand3_2``) drives
0.373 pF with a 4.7 ns edge, a net that the incremental global route sent
a long way round after the repair; run X7's extracted route missed on the
same endpoint (-1.538 ns, *Full pass 9*). Run Y1's selection at 0.8 ns
takes such nets into the slew repair.

On the global routes' parasitics at the end of the stage, 886 pins of run
X7 read over a slew or capacitance limit (575 of them diodes) and 617 of
run Y1 (359 diodes). In run Y2, the diodes on nets into SRAM inputs fell
from 896 (run Y1) to 800; the rest stand on the sum SRAMs' write nets,
which have no row near their pins. Run Z1 gives those pins their rows, and
its diodes fell to 2,779, its antenna nets to 15.

The route stage read the same way (``openroad`` probe: the route stage's
database extracted at the slow corner with the kit's rules, ``flow.sdc``,
``report_check_types``; not sign-off):

.. list-table::
   :header-rows: 1

   * -
     - run X7
     - run OG3
     - run Y1
   * - router threads, time
     - 12, 47 min
     - 12, 72 min (beside other runs)
     - 8, 150 min (beside other runs, lowered priority)
   * - router violations at the end
     - 1
     - 85
     - 271
   * - nets over an antenna rule (stage's check)
     - 156
     - 153
     - 155
   * - slew lines over the limit at the slow corner (diode pins among them)
     - 2,052 (1,013)
     - 2,083 (934)
     - 997 (482)
   * - capacitance lines over the limit
     - 38
     - 45
     - 40
   * - setup at the slow corner, ns
     - -1.578
     - -8.579
     - -1.367

Against its control (run OG3, the same tree and clock-pin step), the
repeaters halve the slew misses at the route stage (2,083 lines to 997),
but the detailed routes break the antenna rule on as many nets as before
(155 against 153), although the global routes had 23 against 39. The
likely cause, not yet traced net by net, is that the detailed router lays
the wires on other layers than the global routes on which the antenna
passes worked. Run Y1's router ended at 271 violations against run OG3's
85 (at 8 threads against 12, so not the same run of the router); the
repair stage's router runs come after it. Run Y1's repair stage was
started late in the pass (6 threads); on its own extraction the route read
-1.237 ns of setup (TNS -10.794) and +0.370 ns of hold at the slow corner,
+0.038 ns at the fast one, against run OG3's -8.434 ns (TNS -16.639),
-0.325 ns and -0.248 ns; its first round added 43 cells and took the wires
off 301 nets (run OG3: 206 and 432). Its further rounds and sign-off are
not recorded.

.. figure:: full_pass_10_z1_grt.png

   Run Z1 at global route (``make picture`` with the stage's guides and
   congestion report): cells by unit, SRAMs grey, pins blue, global-route
   cells with overflow red. The overflow that is left lies over the
   coefficient store at the band's east end under the notch, as in runs X2
   and X7.

Run Z1's route stage was started on 8 threads and stopped before its first
router iteration had ended, to free the cores for the router trial below.

The 155 nets over an antenna rule after run Y1's route stage (its
``detailed_route_antennas.rpt``, read against its database): 142 carry no
diode, so the antenna passes at global route, which put 3,272 diodes on
other nets, did not find them on the global routes; 89 break the rule on
met3, 45 on met4, 17 on met2 and 4 on met1; 49 end at SRAM inputs, and the
longest of those are the sum SRAMs' write nets, with 1,400 to 1,650 um of
wire for pins about 450 um apart (the way round the SRAM and along the
south channel). The repair stage's diode rounds, which work on the
detailed routes, are the ones that bring such counts down (run X7: 153
nets to 18).

Run Z1's floorplan breaks the starting utilization: its three bands add
16,715 um2 of rows, and the placed design then fills 44.96% of the rows
(553,149 um2 of cells in 1,230,255 um2) against 46.0 +- 0.5%
(``scripts/check_floorplan.tcl`` on run Z1's placement: 70 passed, 1
failed; on run X7's placement: 45.58%, 71 passed). The rows would have to come out of another
channel that holds no cells (the strip north of ``u_cap_tx0``, which global
placement holds free, has about 57,000 um2 of rows) before the bands can
be the default. ``WRITE_FACE_ROWS`` is therefore 0 by default, and the
repeaters, the selection near the limit and the SRAM input buffers are on.

Run OG3: one make signoff from a clean checkout
-----------------------------------------------

``make signoff NUM_CORES=12`` from a fresh clone of commit ``eedaa63``
with an empty build folder, started at the start of the session (beside
the runs above, which ran at lowered priority from the route stage on):

.. list-table::
   :header-rows: 1

   * - stage
     - minutes
     - result
   * - synthesis to power grid
     - 2.5
     -
   * - placement
     - 43
     -
   * - clock tree
     - 26
     -
   * - global route
     - 24.5
     - overflow 398; -5.535 ns setup (ss), -0.245 ns hold (ff) at the end;
       39 antenna nets
   * - route
     - 76 (router 72)
     - 85 violations, 153 antenna nets
   * - repair stage
     - 84, stopped
     - extracted -8.434 ns setup, -0.325 ns hold (ss), -0.248 ns (ff);
       round 1 (206 cells, 432 nets rerouted) to -1.701 / -0.038 /
       -0.019 ns; round 2 (4 cells, 15 nets); antenna round 1 (325 nets,
       1,109 diodes); the last router run stopped in its fourth iteration

.. code-block:: text

   [ERROR DRT-1231] Pin u_regs/bp_square\[59\]$_DFFE_PN0P_/RESET_B does not have access point
   Error: eco.tcl, 328 DRT-1231
   make[1]: *** [mk/backend.mk:239: /work/og3/build/wompoo_dpd/5_3_eco.odb] Error 1

The stop came 4 hours 17 minutes in. ``make signoff`` then went on to its
own checks, whose target started the repair stage again from the route; it
was stopped by hand 4 hours 23 minutes in, since the router would stop at
the same place. No final database, sign-off or own check came out of run
OG3. Two changes follow:

* The repair stage's router runs now go through one procedure that, on
  DRT-1231, takes the wires off the named pin's net and runs the router
  again, up to three times (``ECO_ACCESS_RETRIES``), as ``signoff help
  closing`` describes for ECO routes.
* ``make signoff`` stops when the flow stops before the final database,
  in place of running the stopped stage again for each later part.

Run OG3 shows that the clean checkout rebuilds run X7's databases exactly
up to the first global route. After it, run OG3's clock-pin step ran at
its new threshold (0.17 ns, where run X7's ran at 0.23) and put in 171
clock buffers in place of 39; the extracted route then missed hold at the
slow corner (-0.325 ns), where run X7's had +0.274 ns. The threshold has not yet reached
sign-off; run X7's 7 clock pins over 150 ps at the typical corner stay its
last sign-off figure.

The router trial
----------------

Two trials of the new procedure ran on run OG3's database from just before
the last router run (``5_3_eco_before_cleanup.odb``):

* With a stand-in for ``detailed_route`` that stops once with the logged
  DRT-1231 message, the procedure found the pin by its logged name
  (brackets escaped), took the wires off its net (``u_regs/net25823``),
  and called the router again; a message naming a pin that is not in the
  database stopped it with an error, and another router error passed
  through unchanged.
* The real router, on 12 threads in a session of its own, did not repeat
  run OG3's run: its counts differed from the first iteration on (30,981
  and 12,944 against 31,980 and 14,042), likely because the stage's
  earlier router runs in the same session leave state behind (not
  traced). It was stopped after its second
  iteration, to free the cores for CI.

So the procedure has not yet met a real DRT-1231 stop.

Global route 2: the band south of the notch overflows
=====================================================

The clock tree and global route were run on Placement 2 with the flow of that
time (``make`` on the stitched database, 6 threads), to find the back-end
problems before the last RTL change reached them. Global routing stopped with
GRT-0116.

Clock tree
----------

The tree stage ended with setup +0.190 ns at the slow corner before
legalization and -0.454 ns after it, and hold +0.044 ns at the fast corner.
Legalization moved cells up to 475 um. The resizer had put buffers on the
Steiner points over the SRAMs, and the legalizer then moved them to the
nearest rows, for example::

   u_capture/wire45820 sky130_fd_sc_hd__clkbuf_2 198.567 516.715 -> 197.34 941.12
   wire45922 sky130_fd_sc_hd__buf_6 2857.573 222.694 -> 2857.06 579.36

After the stage 255 pins missed the slew limit and 32 the capacitance limit.
The capacitance misses were all read data pins of ``u_cap_obs0``, which face
the row-less gap between the two observation SRAMs::

   u_cap_obs0/u_macro/dout0[27]            0.03    0.09   -0.06 (VIOLATED)

The worst slews were on tie-off nets. Each SRAM wrapper had one tie cell for
all 43 tie-off pins of its macro::

   u_cap_obs0/u_macro/addr1[7]             0.50    1.35   -0.85 (VIOLATED)

The mean register latency of ``core_clk`` was 5.204 ns at the slow corner,
with register arrivals from 4.313 to 6.042 ns. The transmit input registers
lay +0.80 ns and the output registers +0.72 ns from the mean, beyond the
0.5 ns that sign-off allows on port registers. All 11 leaves within 500 um of
the rev B slot were behind the Gram engine's clock gate
(``make check-clock-tree`` on this database).

Global route
------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   met1            252757        158242           62.61%             9 /  1 / 4925
   met2            273790        199301           72.79%             1 /  9 / 6835
   met3            289216        165234           57.13%             9 /  1 / 2908
   met4            192437         85319           44.34%             1 /  5 / 1533
   Total          1008200        608096           60.32%            20 / 16 / 16201

The whole die used only 60% of its tracks. Of the 16,048 overflow in the
congestion report, 12,031 lay in cells with no capacity at all, 3,896 of them
inside the notch, on nets whose pins all lie south of it. Those are detours
out of the band between the south SRAM row and the notch (y from 480 to
750 um, x above 1,750 um), where 2,200 of the remaining 2,763 overflow
sat. The placement had packed that band with the coefficient store and the
actuator's repair buffers. The congestion probe of Placement 2 had found only
166, because it routed the netlist before repair had added about 11,000
buffers.

Changes for the next placement
------------------------------

* Global placement runs in its routability mode as well as its timing mode.
* The gap between the observation SRAMs gets two rows along ``u_cap_obs0``,
  under a soft blockage, for the buffers of its read data pins.
* Every tie-off pin gets a tie cell of its own before global placement.
* The clock tree stage moves port registers that lie more than 0.2 ns from
  the mean onto drivers of their own, leaves two spare ungated leaves by the
  rev B slot, and repairs slew and capacitance once more after the last
  legalization.

Not run
-------

Detailed routing was not started, since the global route had overflow.

Shift hold at the crossings and the scan ports
==============================================

With the three trees balanced, sign-off's second look at the layout still found shift hold misses, now small,
and eight unbuffered outputs:

::

    fail port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0], scan_out[1], ...
    fail hold/scan_shift/SS: -0.03313 ns (at least 0), scan_in[4] to u_engine/bank_write_data[1][5]$_DFF_P_/SI;
         15 of 19067 endpoints miss, by 0.202 ns in all
    fail hold/scan_shift/FF: -0.026455 ns (at least 0), ...; 50 of 19067 endpoints miss, by 0.562 ns in all

A timing session of our own in shift mode at the fast corner listed the rest: the ring crossing's held word
(``u_crossing/core_value*/D``, worst -19.8 ps), the request and reset synchronizers of the crossing (-22.4 ps)
and the FIFO's synchronizers on the clk_smp side (-16.9 ps). clk_scan reaches the three clock muxes over
different distances, so the trees still differ by some tens of ps in shift. These are functional inputs that no
flop captures while scan_en selects SI, so scan_shift.sdc now leaves hold into the crossing inputs out, with the
reason written beside it. The chains and their lockup latches stay timed.

The first flops of chains 4 to 6 sit in the transform region, whose clock comes later than the mean arrival
that the scan_in budget refers to. The flow now gives scan_in the shift budget against clk_core while it leaves
scan_en free, so hold repair pads those inputs. The scan_out ports get a buffer behind their AND gates, like
every other port.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off, extracted)
     - Before
     - After
   * - setup WNS func, SS (ps)
     - 22.7
     - 22.6
   * - hold WNS func, SS / TT / FF (ps)
     - all met
     - 27.1 / 16.0 / 8.4
   * - hold WNS scan_shift, SS / TT / FF (ps)
     - -33.1 / -28.4 / -26.5
     - 26.0 / 14.6 / 8.4
   * - electrical items passed
     - 12 of 13
     - 13 of 13
   * - slack items passed
     - 33 of 36
     - 36 of 36
   * - clocks items passed
     - not finished
     - 16 of 16

Sign-off gives the clocks figures clock_latency_ns 0.315 (mean arrival in shift, SS) and clock_skew_ns 0.090.
The flow's own table of register arrivals, midway between early and late, has clk_core at 277.5 to 308.4 ps
at the slow corner (31.0 ps across all regions) and 157.2 to 176.9 ps at the fast one (19.7 ps). A session of
our own with OpenSTA's report_clock_latency at SS, early against late derate, gave 233.2 to 328.6 ps (output
registers against the subband enable flop), which is near sign-off's 90 ps. The skew figure was not traced
further, so whether it meets the 80 ps target as the integrator reads it is open.

Setup in functional mode at TT and FF was 296.8 and 348.2 ps after the change.

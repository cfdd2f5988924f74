Shift-mode hold and port buffers
================================

The first routed layout went through sign-off's slack, electrical and clocks checks. Functional mode passed
at every corner (setup +27.7 ps) and the clocks check passed, but scan shift missed hold and two electrical
items failed:

::

    fail hold/scan_shift/SS: -0.1583 ns (at least 0), u_crossing/ring_value[32]$_DFFE_PP_/QN to
         u_crossing/core_value[32]$_DFFE_PP_/D; 50 of 19067 endpoints miss, by 6.191 ns in all
    fail output_hold/scan_shift/SS: -0.055623 ns (at least 0), u_ring/stage_valid[12]$_SDFF_PP0_/QN to
         ring_out_valid; 9 of 173 endpoints miss
    fail port_buffers: 15 ports meet logic with no buffer or pad between: ring_in_valid, rst_core_n,
         rst_ring_n, rst_smp_n, scan_in[4] and 10 more

In shift every flop runs on clk_scan through the three clock muxes, so paths that are asynchronous crossings in
functional mode are timed as one clock. The clk_ring tree had 146 ps of latency and the ungated clk_core tree
399 ps (clk_scan reaches the core mux through two buffers), so the ring crossing's held word and the ring
outputs missed hold. The flow could not see this, because it times functional mode only. The fix is in the
tree: clk_smp and clk_ring now get delay cells at their mux outputs up to the latency of the clk_core taps,
which leaves all three trees within about 25 ps of one another in shift. The smp input hold that this costs
(input delay 0.2 ns against the pin) is repaired in the flow.

The ports were those that drove a flop or a gate directly: the resets, ring_in_valid, scan_mode, the clock
pins and the scan inputs that the stitch had joined to their first flops. Detailed placement now puts a
buffer at every input port that drives anything but a buffer (51 ports). The clock pins take a BUFx12f in LVT,
because the first try with BUFx4 in RVT added 33 ps to every clk_core tap and took insertion to 381.6 ps at the
slow corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - First layout
     - BUFx4 at the clock pins
     - BUFx12f at the clock pins
   * - clk_core insertion, slow (ps)
     - 312.2
     - 359.1
     - 306.3
   * - clk_core skew, slow (ps)
     - 39.8
     - 37.3
     - 30.5
   * - clk_smp insertion, slow (ps)
     - 158.2
     - 360.3
     - 296.3
   * - clk_ring latency, slow (ps)
     - 136.3
     - 362.1
     - 316.8
   * - setup WNS, slow (ps)
     - 22.5
     - 16.5
     - 16.2
   * - hold WNS, fast (ps)
     - 10.3
     - 9.1
     - 6.5

Figures are from the flow's own extraction (final report). The sign-off figures of the last column are in the
next record.

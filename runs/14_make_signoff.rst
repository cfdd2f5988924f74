Make signoff with macro clock branches
======================================

``make signoff`` ran from a clean build at commit 9f47d39: the flow to GDS, the hand-off views, the whole run of
the sign-off command, the own checks, the final equivalence and the hold trace. It took 54 minutes on 8
threads. The layout is the one that trial t14 of run 13 built: its final DEF, routed DEF and tree DEF are equal
to t14's, line for line, apart from the header.

The sign-off command ended in SIGNOFF PASS with 30 checks passed (excerpt in ``signoff/last_signoff.txt``). The
goal on die_area_um2 (31,659 of at most 31,660 um2) passed, the rebuilt check found the committed abstract equal
to the views just built (7 of 7), and the record check matched all 17 figures of ``runs/signoff.csv``, which
the partial ``--record`` run on the trial layout had written.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 10
     - Run 14
   * - setup WNS, func, SS (ps)
     - +56.7
     - +127.8
   * - hold WNS, both modes, FF (ps)
     - +12.2 func, +10.6 shift
     - +9.7
   * - cell area (um2)
     - 8,197
     - 8,018
   * - placed standard cells
     - 53,397
     - 51,175
   * - hold buffers
     - 2,130
     - 255
   * - power (mW)
     - 80.83
     - 80.92
   * - static drop (%)
     - 2.24
     - 2.24
   * - wire length (um)
     - 324,466
     - 317,880
   * - clock skew as sign-off reads it (ps)
     - 98.9
     - 72.4
   * - clk_core insertion and skew, SS, with macros (ps)
     - 324.6 and 35.8
     - 328.9 and 76.6
   * - clk_smp insertion and skew, SS, with the FIFO port (ps)
     - 314.2 and 17.7
     - 200.0 and 72.2

The own checks passed: gated flops 94.55%, transform clock off 13.36% on RTL and layout netlist, SLVT 18.3%,
starting utilization 53.67%, no unknown control output after reset, no scan chain fault, reset release 39.5 ps
of margin, the shift hold proof on 76 pins. ``make equiv-final`` proved the final netlist equal to the RTL with
shift off (1,709 points) and in the functional mode (1,717) and to the placed netlist in shift (37,153), with
no open point, and traced all 8 chains in table order.

The SLVT share rose from 12.6% to 18.3%, because setup repair now keeps 30 ps in hand. The clk_core reading
with the macros (76.6 ps) is close to the 80 ps limit, because the macros lead the registers by design.

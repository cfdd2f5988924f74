Hold ECO on the routed design
=============================

Every sign-off run so far passed hold at the fast corner by only 2.1 ps, on the write data of the subband
RAMs. One inverter drives bit 8 of the write data to all four RAMs, and each RAM pin asks for 50 ps of hold.
The repair at global route had left the flow's 10 ps margin there, but the routed wires came out faster than
their estimate, so little of it stayed. A flat timing run at chip level can lose a few more ps, so the margin
was worth restoring in the block.

A new stage (``flow/eco.tcl``) reads the routed design, extracts its parasitics and repairs hold to the same
10 ps margin. Every cell that the repair leaves alone is locked while the new ones are legalized, and only
the nets that changed lose their wires and are routed again. The repair found 7 endpoints under the margin
(the RAM write data bits and a few scan inputs) and added 433 buffers of the smallest size for them, spread
over the shift and capture paths that lead there. Detailed routing of the changed nets ended with no
violation, and the stage takes under half a minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 08
     - Run 09
   * - setup WNS at SS, sign-off (ps)
     - 56.7
     - 56.7
   * - hold WNS, func, FF, sign-off (ps)
     - 2.1
     - 12.2
   * - hold WNS, scan shift, FF, sign-off (ps)
     - 2.1
     - 10.6
   * - cell area (um2)
     - 8,165
     - 8,197
   * - power (mW)
     - 80.81
     - 80.83
   * - wire length (um)
     - 323,916
     - 324,466
   * - SLVT share (%)
     - 12.74
     - 12.64

The whole sign-off on this layout passed with 28 checks, ``--record`` writing the new figures to
``runs/signoff.csv`` so its record check was not compared in this run. ``make checks`` passed on the same
layout. The repair's buffer count is far above the number of endpoints, and where each buffer went was
counted (mostly the SI inputs of the filter, engine and DFT registers, and the capture flops' D inputs) but
not traced further. ``make signoff`` then ran from a clean build with this stage (run 10), passed with 29
checks, and its record check matched all 17 figures of this run.

Mutant draws with seeds 1 to 4
==============================

Sign-off's mutant check judges the bench on one draw of 50 mutants, and the default draw had passed since
the RTL freeze. We ran four more draws to see how much of that rested on the draw. Each was run first with the
bench as it stood at commit f4c0ff7, then again after the tests below, with
``signoff run signoff/dedispersion_slice.toml --only mutants --seed N -j 4``. The RTL did not change, so
every draw holds the same mutants both times. The default draw was run again on the final bench as well.

The first pass put the bar of the draw with seed 2 under its limit:

::

    FAIL  mutants      1 of 2 items passed, 527 s
            fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)

Of the 27 survivors of the four draws, 20 changed nothing the interface specifies (equivalent logic, power
only, or scan shift only), but seven were real gaps in the bench:

* 1/27, a STEP decode that ignored address bit 15. ``chirp_table`` now sends writes and reads to every
  unmapped address one bit away from each register group.
* 1/96, a crossing that repeated its last word after a reset, which put back a phase written just before a
  core reset. ``chirp_table`` now runs the review's C4 case, with the write as the last access before the
  reset. The same mutant also sets map_valid too early.
* 2/9, a write queue that held every other vector for 32 cycles. The latency stayed constant and under
  12,000, so nothing failed. Every nominal-rate stream run now holds the offset-0 latency to 7,879 cycles
  within one, and the interface gives that figure.
* 2/10, map_valid set right after a core reset instead of after the resend. The interface now bounds the
  resend (no sooner than 36 ``clk_ring`` cycles, review row P3), and ``reset_core`` needs map_valid to read 0
  in the first STATUS read.
* 3/4, negative saturation of the second spectral rotator returning the wrong code. No case reached the
  saturation after the spectral multiply. The new rotation case saturates both rotators in both directions.
* 2/23 and 3/15, FIFO faults that show only when the FIFO is full. A check of a whole stream after the longest
  burst that lost nothing was tried. It passed on the RTL at the default phases, but it lost a sample at two
  of eight preamble lengths, so it was dropped. Both stayed open until the full FIFO bursts of run 16.

.. list-table::
   :header-rows: 1
   :widths: 8 10 14 14 54

   * - Seed
     - Drawn
     - Caught before (all, control)
     - Caught after
     - Survivors after, and what was done
   * - default
     - 30 + 20
     - 27, 15
     - 27, 15
     - 8, 20, 29, 91, 96, 102, 107, 109: rows as before, and row 20 corrected (below)
   * - 1
     - 30 + 20
     - 27, 14
     - 28, 15
     - 16, 91, 93, 101, 109, 112: rows (equivalent or power only). 24: scan only, shift simulation fails.
       27 and 96 caught by the new ``chirp_table`` steps.
   * - 2
     - 30 + 20
     - 24, 14
     - 26, 15
     - 5, 13, 17, 95, 96, 97, 105, 109: rows. 23: open. 9 and 10 caught by the latency and map_valid checks.
       99 was proved equivalent by the check in the second pass.
   * - 3
     - 30 + 20
     - 27, 19
     - 28, 19
     - 110: row. 22: scan only, shift simulation fails. 15: open. 4 caught by the rotation case.
   * - 4
     - 30 + 20
     - 28, 20
     - 28, 20
     - 6: row. 21: scan only, shift simulation fails once the functional clocks are held high.

The bars, from each run's report.json (``mutants_percent`` and ``control_mutants_percent``):

.. list-table::
   :header-rows: 1

   * - Seed
     - Before
     - After
   * - default
     - 90.0, 75.0
     - 90.0, 75.0
   * - 1
     - 90.0, 70.0
     - 93.3, 75.0
   * - 2
     - 80.0 (fail), 70.0
     - 86.7, 75.0
   * - 3
     - 90.0, 95.0
     - 93.3, 95.0
   * - 4
     - 93.3, 100.0
     - 93.3, 100.0

Scan shift survivors
--------------------

Default mutant 20 inverts the output gate's scan enable. The RTL has no scan inputs until the chains are
stitched in the layout, so no RTL run can shift, and running the layout on the mutant would take a full
flow. We made the same change at the cell pin instead: an inverter in front of SE of ``u_gate_output/u_icg``
in a copy of the run 10 layout's netlist. ``make scan-sim`` on that copy fails on chain 6 (180 of 257 bits
wrong), and on the unchanged netlist it passes. The ring mux with its scan input stuck at 1 (1/24) and the
core mux with its scan input stuck at 0 (3/22) fail the same way.

The ring mux with its select stuck at functional mode (4/21) passed, because the shift simulation held the
functional clocks low and the mux's OR of ``clk_ring`` then changed nothing. With the functional clocks held
high, 4/21 fails on chain 7 (257 of 257 bits) and the unchanged netlist still passes. We first tried running
the functional clocks, but ``clk_ring`` and ``clk_scan`` share a period, and the OR of the two still gave one
edge a cycle.

Not checked
-----------

The bench passed sign-off's bench check after the changes (12 runs, ``bench_latency_cycles`` 7,879,
``bench_frame_cycles`` 640), and every run also passed with simulator seeds 2 and 3. Coverage and the
netlist simulations of sign-off were not run. ``make scan-sim`` with the new clock levels ran only on copies
of the run 10 netlist, not in a ``make checks`` of a new layout.

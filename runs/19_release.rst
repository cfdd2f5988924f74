Release run of release 1.0
==========================

``signoff run signoff/dedispersion_slice.toml --release -j 8 --out build/signoff/release`` ran on the layout
that ``make signoff`` had just built from a clean build at commit c7c8f1a (run 18), with nothing else running.
It took 44 minutes. The release bars leave nothing open, and the run ended in SIGNOFF PASS:

::

    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=48027 die_area_um2=31659
      core_area_um2=30052 cell_area_um2=8018.2 wire_length_um=3.1788e+05 power_mw=80.921 period_ns=0.97656
      setup_slack_ns=0.12776 hold_slack_ns=0.009684 timed_endpoints=38478 exceptions=29
      excepted_endpoints=258 max_delays_ns=14.883
    SIGNOFF PASS dedispersion_slice: 30 passed; not applicable: frozen, antenna, levels, faults

The report's ``release`` field is true and ``not_run`` is empty. Every check passed with the item counts of
run 18. The default mutant draw caught 27 of 30 and 15 of 20, and the DRC deck ran on its default 65 windows
with no marker in a judged rule.

Figures of the released layout, from this run and the own checks of run 18:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup WNS, func, SS
     - +127.8 ps
   * - hold WNS, both modes, FF
     - +9.7 ps
   * - die, core
     - 31,659 um2 (249.48 x 126.90 um), 30,052 um2
   * - cell area, synthesized cells
     - 8,018.2 um2, 48,027
   * - wire length
     - 317,880 um
   * - power, static drop
     - 80.92 mW, 2.24%
   * - clk_core insertion and skew, SS
     - 328.9 ps, 25.4 ps over the registers and 76.6 ps with the macros
   * - clk_smp insertion and skew, SS
     - 200.0 ps, 72.2 ps
   * - hold buffers
     - 255
   * - frame spacing, latency
     - 640 cycles, 7,879 cycles

Nothing was left out of this run. The other draws of the sampled checks are in ``runs/16_fifo_full.rst``
(mutants) and ``runs/17_drc_draws.rst`` (DRC).

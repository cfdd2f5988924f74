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

Worst paths by class
--------------------

The table gives the worst setup path of each class at SS in the functional mode, and the worst hold path of each
mode at FF. The slacks are sign-off's own, from the per-endpoint slacks of this run's timing reports
(``timing/func/SS``, ``timing/func/FF`` and ``timing/scan_shift/FF``), and each register is put in the clock
region of the clock that reaches it there. Register names drop the synthesis suffix (``$_DFF_P_``).

.. list-table::
   :header-rows: 1
   :widths: 22 34 34 10

   * - Class
     - Start
     - End
     - Slack (ps)
   * - register to register, clk_core
     - u_engine/g_multiplier[3].u_twiddle/factor_re[9]
     - u_engine/g_multiplier[3].u_multiplier/re_high_q[19]
     - +127.8
   * - register to register, clk_smp
     - u_fifo/u_write_pointer/gray[5]
     - u_fifo/u_write_pointer/count[2]
     - +3,173.8
   * - register to register, clk_ring
     - u_reset_sync_ring/pin_sync
     - u_crossing/ring_value[4]
     - +8,338.0
   * - macro to register
     - u_fifo/u_ram/u_macro/rdata_out[24]
     - u_fifo/fifo_word[24]
     - +682.4
   * - register to macro
     - u_engine/bank_write_upper
     - u_engine/u_bank2/u_macro/wmask_in[0]
     - +304.7
   * - input, scan (max delay)
     - scan_in[3]
     - u_subband/queue[3][18] (SI)
     - +783.9
   * - input, reset (max delay)
     - rst_core_n
     - u_reset_sync_core/pin_meta
     - +882.7
   * - input, sample
     - smp_valid
     - u_capture/sample_valid
     - +2,286.7
   * - input, ring
     - ring_in_valid
     - u_ring/write_data[11]
     - +4,229.1
   * - output, east
     - u_output/out_data[105]
     - out_data[105]
     - +275.0
   * - output, ring
     - u_ring/stage_data[12][1]
     - ring_out_data[1]
     - +4,534.9
   * - crossing clk_ring to clk_core
     - u_crossing/ring_value[0]
     - u_crossing/core_value[0]
     - +760.0
   * - crossing clk_smp to clk_core
     - u_fifo/u_write_pointer/gray[5]
     - u_fifo/g_cross[5].u_write_gray_sync/meta
     - +774.7
   * - crossing clk_core to clk_ring
     - u_scheduler/status_locked
     - u_regmap/locked_meta/meta
     - +787.7
   * - crossing clk_smp to clk_ring
     - u_fifo/overflow
     - u_regmap/overflow_meta/meta
     - +799.6
   * - crossing clk_core to clk_smp
     - u_reset_sync_core/pin_sync
     - u_fifo/u_core_reset_sync/meta
     - +803.7
   * - hold, func, FF
     - u_engine/delay_q11[2][2]
     - u_engine/delay_q11[2][3] (SI)
     - +9.7
   * - hold, scan_shift, FF
     - u_engine/delay_q11[2][2]
     - u_engine/delay_q11[2][3] (SI)
     - +9.7

The crossings are timed against their max delay of one core period (976.6 ps), without clock latency. One
path between clocks has no max delay of its own: the lockup latch scan_lockup_0 on clk_smp feeds
u_dft/valid1 (SI) on clk_core, and it is timed by the two clocks' edges at +648.6 ps.

The flow's own final report gives +119.0 ps as the worst setup slack, on u_dft/d0_im[1] to
u_dft/subband_samples[32], against sign-off's +127.8 ps. The two readings are of different paths, and the flow
reads +120.7 ps on sign-off's worst path. Both times use the SS libraries, the SDC's derates of 1.05 and 0.95,
29.3 ps of uncertainty and propagated clocks, and their CRPR agrees within 1.5 ps (43.6 against 45.0 ps on
sign-off's path). The difference is the parasitics: the flow extracts its own in memory, sign-off reads the
SPEF of its own extraction. With sign-off's SPEF and libraries read into the router's timer on the saved
final.odb, sign-off's path comes to +127.3 ps and the flow's path to +125.2 ps, so 6.6 ps of the 8.8 ps is
the parasitics, 1.7 ps is the change of worst path, and 0.5 ps remains between the two timers.

One reading is left unexplained. Sign-off's per-endpoint slack for u_dft/subband_samples[32] is +135.7 ps,
10.5 ps above the router's timer on the same SPEF, and its path detail is not in sign-off's reports, which print
five paths a group.

Release 2.0 sign-off
====================

Run 28 is ``make lowpower-signoff`` from a clean build at commit 96b9414, in a clean clone, 48 minutes on 8
threads: synthesis to GDS, the hand-off views, then ``signoff run signoff/dedispersion_slice_lowpower.toml``.
The build gave the trial layout of run 27 again (164 gates and 92 copies, 5 macro-branch delay cells, 7,330
Vt swaps, hold 8.8 ps before and after them), and ``make lowpower-handoff`` found its LEF equal to release
1.0's. The sign-off ended in SIGNOFF FAIL on the record check alone:

::

    PASS  goals        5 of 5 items passed, 0 s
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): logic_power_mw
    SIGNOFF FAIL dedispersion_slice-lowpower (not signed off): 29 passed; failed: record

The record rows had been written by a partial run that left out the goals check, which computes the logic
power. ``signoff run ... --only power,goals --record`` added the row (14.415 mW, commit 5906cb0), and make
stopped before the own checks.

Run 29 is the sign-off step of the same target, ``signoff run signoff/dedispersion_slice_lowpower.toml -j 8``,
on run 28's build at commit 5906cb0, followed by ``make lowpower-checks`` and ``make lowpower-equiv`` on that
build:

::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 427 s
    PASS  slack        36 of 36 items passed, 601 s
    PASS  power        5 of 5 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 2264 s
    PASS  ir           2 of 2 items passed, 2427 s
    PASS  clocks       16 of 16 items passed, 2448 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=46060 die_area_um2=31659
          core_area_um2=30052 cell_area_um2=7761.6 wire_length_um=3.1133e+05 power_mw=77.429 period_ns=0.97656
          setup_slack_ns=0.047023 hold_slack_ns=0.008806 timed_endpoints=39058 exceptions=29
          excepted_endpoints=258 max_delays_ns=14.883 logic_power_mw=14.415
    SIGNOFF PASS dedispersion_slice-lowpower: 30 passed; not applicable: frozen, antenna, levels, faults

Own checks on run 28's build (``make lowpower-checks``):

::

    FIGURE clock_core_insertion_ps 321.3
    FIGURE clock_core_skew_ps 73.7
    FIGURE clock_smp_insertion_ps 190.2
    FIGURE clock_smp_skew_ps 56.1
    FIGURE gated_flop_pct 94.54
    FIGURE slvt_cell_pct 6.30
    FIGURE start_utilization_pct 52.78
    FIGURE transform_clock_off_rtl_pct 13.36
    FIGURE transform_clock_off_netlist_pct 13.36
    FIGURE reset_x_unknown_cycles 0
    FIGURE scan_chain_faults 0
    FIGURE reset_release_margin_ps 59.4
    lowpower-gated-share-bad: the check refused the inferred gate u_output\/clockgate$_1, as it must
    7330 swapped cells, none of the 823 clock-network cells; in the final layout: 1101 LVT, 6229 RVT
    FIGURE cell_leakage_ss_mw 0.3212

Equivalence (``make lowpower-equiv``):

::

    equiv-final: off: INCONCLUSIVE, exit 2, 0 compare points, 0 open, 389 s
    equiv-final: func: INCONCLUSIVE, exit 2, 0 compare points, 0 open, 229 s
    equiv-final: shift: EQUIVALENT, exit 0, 37717 compare points, 0 open, 2 s
    equiv-final: gates: EQUIVALENT, exit 0, 37717 compare points, 0 open, 3 s
    SCAN ORDER PASS: 8874 flops traced, 0 chains differ from build/lowpower/scan_chains.txt

The placed netlist's proof against the RTL stayed open here (run 32 proves it through the synthesis netlists):
the checker finds no partner for the 164 inferred gates in the RTL's enables and refuses the key that reads
them as enables (run 27). Sign-off's own comparison of the
RTL with the final netlist passed (equiv 6 of 6). The first run of the shift job on run 28's build ended
inconclusive on the 92 copies, so the shift job now pairs copies too (the tools commit after 5906cb0), and the chains are traced by ``make lowpower-scan-order``.

Hold buffers by stage (``make hold-trace`` on the trial layout, which run 28 rebuilt): 0 at placement, 728 at
the tree, 19 at global route and 7 in the ECO, 754 in all against release 1.1's 255. Most sit on macro inputs
(addresses, write data, enables of the RAMs and register files, about 330) and on scan inputs inside the gated
regions (about 150). Both follow from the tree: the macro branches now arrive up to two delay cells later, and
the gated regions spread by 10 to 20 ps more than in release 1.1.

Standard-cell leakage at SS by the router's report: 0.3212 mW against release 1.1's 0.6870 mW (-53%).

DRC draws on the release 2.0 layout, ``signoff run ... --only drc --seed N`` on 3 threads beside the other
runs: seeds 1 and 2 each passed with 0 judged markers (23 and 30 minutes). With the default draw of run 29 they
cover 130 of the 325 windows, so 195 windows of release 2.0 have never been checked.

Run 31 is the release run, ``signoff run signoff/dedispersion_slice_lowpower.toml --release``, on run 28's
layout at commit 7bcb3a3, 37 minutes, with CI beside it:

::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS dedispersion_slice-lowpower: 30 passed; not applicable: frozen, antenna, levels, faults

Its report.json has release true and nothing not run. CI (``.ci/run`` on a clean clone with an empty HOME)
passed at the same commit in 18 minutes.

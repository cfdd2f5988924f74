Releases 1.1 and 1.0 signed off again at release 2.0's final commit
===================================================================

Both ran at commit b17c37f, each from a clean build in a clean clone, one after the other after run 32, on 8
threads with DRC draws of release 2.0 beside them. Since run 30 (fc4c240, ``make signoff`` with release 2.0's
flow changes for all releases), the files that these builds read changed only in the final equivalence script,
which now writes its references and netlists in another order and runs the chain for inferred gates only where
a layout copies them (releases 1.0 and 1.1 don't), in a make variable for that chain, and in the Vt recovery
script, which they don't run.

Run 33: ``make eco-signoff`` (release 1.1)
------------------------------------------

Release 1.0's flow, the ECO, the frozen check, the views, ``signoff run signoff/dedispersion_slice_mask.toml -j
8``, ``make eco-checks`` and ``make eco-equiv``, 69 minutes, exit 0. The ECO's final DEF is byte for byte that
of run 22, and ``signoff/dedispersion_slice_mask.frozen.toml`` matched the ECO's cell list.

::

    PASS  frozen       7 of 7 items passed, 446 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=48055 die_area_um2=31659
      core_area_um2=30052 cell_area_um2=8038.2 wire_length_um=3.3288e+05 power_mw=80.946 period_ns=0.97656
      setup_slack_ns=0.048747 hold_slack_ns=0.00913 timed_endpoints=38550 exceptions=29
      excepted_endpoints=258 max_delays_ns=14.883
    SIGNOFF PASS dedispersion_slice-mask: 31 passed; not applicable: antenna, levels, faults
    equiv-final: off: EQUIVALENT, exit 0, 1709 compare points, 0 open, 50 s
    equiv-final: func: EQUIVALENT, exit 0, 1717 compare points, 0 open, 46 s
    equiv-final: shift: EQUIVALENT, exit 0, 37225 compare points, 0 open, 3 s
    SCAN ORDER PASS: 8874 flops traced, 0 chains differ from build/eco/scan_chains.txt

The figures and the own checks' readings are run 22's (clk_core 328.9 ps of insertion and 76.5 ps of skew,
gated share 94.54%, SLVT 18.25%, clock-off 13.36%, reset release 39.7 ps). The whole output is in
``signoff/last_signoff_mask.txt``.

Run 34: ``make signoff`` (release 1.0)
--------------------------------------

Clean build, ``make flow``, ``make handoff``, ``signoff run signoff/dedispersion_slice.toml -j 8``, ``make
checks``, ``make equiv-final`` and ``make hold-trace``, 62 minutes, exit 0. The final DEF is byte for byte the
release 1.0 DEF of 2026-12-24 that the ECO of run 33 starts from.

::

    PASS  lock         3 of 3 items passed, 4 s
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=48027 die_area_um2=31659
      core_area_um2=30052 cell_area_um2=8018.2 wire_length_um=3.1788e+05 power_mw=80.921 period_ns=0.97656
      setup_slack_ns=0.12776 hold_slack_ns=0.009684 timed_endpoints=38478 exceptions=29
      excepted_endpoints=258 max_delays_ns=14.883
    SIGNOFF PASS dedispersion_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    equiv-final: off: EQUIVALENT, exit 0, 1709 compare points, 0 open, 41 s
    equiv-final: func: EQUIVALENT, exit 0, 1717 compare points, 0 open, 47 s
    equiv-final: shift: EQUIVALENT, exit 0, 37153 compare points, 0 open, 3 s
    SCAN ORDER PASS: 8856 flops traced, 0 chains differ from build/dedispersion_slice/scan_chains.txt
    Hold trace: 255 buffers, report in build/dedispersion_slice/reports/hold_trace.rpt

The figures are those of runs 18, 25 and 30, the committed abstract equals the views just built (rebuilt 7/7),
and the own checks gave the same readings (clk_core 328.9 ps of insertion and 76.6 ps of skew, gated share
94.55%, SLVT 18.30%, clock-off 13.36%, start utilization 53.67%, reset release 39.5 ps). The whole output is in
``signoff/last_signoff.txt``.

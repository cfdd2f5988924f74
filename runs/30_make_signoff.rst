Make signoff with release 2.0 in the repository
===============================================

``make signoff`` ran from a clean build at commit fc4c240, after release 2.0's changes to the shared flow
scripts had landed: the clock traces of the scan stitch, the flow's region table and the regional gate
placement now pass through inferred gates, the scan swap opens them with ``scan_en``, the tree stage copies
them to clusters and can take faster trunk cells and macro-branch delay cells where a layout's settings name
them, global routing takes per-layer adjustments, and the hold ECO stage runs a Vt recovery where
``VT_SWAP_MARGIN`` is set. Release 1.0 has no inferred gates and sets none of these, so each change leaves its
build as it was. The run took 58 minutes on 8 threads, with release 2.0's partial sign-off runs and CI beside
it.

::

    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=48027 die_area_um2=31659
      core_area_um2=30052 cell_area_um2=8018.2 wire_length_um=3.1788e+05 power_mw=80.921 period_ns=0.97656
      setup_slack_ns=0.12776 hold_slack_ns=0.009684 timed_endpoints=38478 exceptions=29
      excepted_endpoints=258 max_delays_ns=14.883
    PASS  lock         3 of 3 items passed, 3 s
    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dedispersion_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    equiv-final: off: EQUIVALENT, exit 0, 1709 compare points, 0 open
    equiv-final: func: EQUIVALENT, exit 0, 1717 compare points, 0 open
    equiv-final: shift: EQUIVALENT, exit 0, 37153 compare points, 0 open, 3 s
    SCAN ORDER PASS: 8856 flops traced, 0 chains differ from build/dedispersion_slice/scan_chains.txt
    Hold trace: 255 buffers, report in build/dedispersion_slice/reports/hold_trace.rpt

The figures are those of runs 18, 20 and 25, the committed abstract equals the views just built (rebuilt
7/7), and the own checks gave the same readings (clk_core 328.9 ps of insertion and 76.6 ps of skew, gated
share 94.55%, SLVT 18.30%, clock-off 13.36%, start utilization 53.67%, reset release 39.5 ps). So release 1.0
still builds and signs off unchanged. Later commits changed no file that release 1.0's build reads except the
Vt recovery script (``flow/vt_swap.tcl``, which release 1.0 does not run) and the release 2.0 settings,
records and documents.

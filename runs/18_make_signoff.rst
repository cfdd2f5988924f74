Make signoff after the full FIFO bursts
=======================================

``make signoff`` ran from a clean build at commit c7c8f1a, which adds the full FIFO bursts of run 16 to the
bench and changes nothing else that the flow or sign-off reads besides the bench. It took 58 minutes on 8
threads, with the mutant draws 1 and 4 of run 16 running beside it on 6 more threads for its first 12 minutes.

The layout is the one of run 14. The final DEF is equal to trial t14's line for line apart from the header,
and every figure of the sign-off command and of the own checks is the same as in run 14:

::

    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=48027 die_area_um2=31659
      core_area_um2=30052 cell_area_um2=8018.2 wire_length_um=3.1788e+05 power_mw=80.921 period_ns=0.97656
      setup_slack_ns=0.12776 hold_slack_ns=0.009684 timed_endpoints=38478 exceptions=29
      excepted_endpoints=258 max_delays_ns=14.883
    SIGNOFF PASS dedispersion_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    equiv-final: off: EQUIVALENT, exit 0, 1709 compare points, 0 open, 46 s
    equiv-final: func: EQUIVALENT, exit 0, 1717 compare points, 0 open, 46 s
    equiv-final: shift: EQUIVALENT, exit 0, 37153 compare points, 0 open, 3 s
    Hold trace: 255 buffers, report in build/dedispersion_slice/reports/hold_trace.rpt

The rebuilt check found the committed abstract equal to the views just built (7 of 7), the goals passed (the
die at 31,659 of at most 31,660 um2), and the record check matched all 17 figures of ``runs/signoff.csv``. The
bench check passed its 18 items with the longer overflow run, coverage stood at 961 of 961 and 378 of 378, and
the default mutant draw caught 27 of 30 and 15 of 20, as before. The excerpt is in ``signoff/last_signoff.txt``.

The own checks passed with run 14's figures: gated flops 94.55%, transform clock off 13.36% on RTL and layout
netlist, SLVT 18.3%, starting utilization 53.67%, clk_core 328.9 ps of insertion and 76.6 ps of skew with the
macro clock pins, clk_smp 200.0 and 72.2 ps, no unknown control output after reset, no scan chain fault,
reset release 39.5 ps of margin, the shift hold proof on 76 pins and all 8 chains in table order.

Make signoff after the hand-off corrections
==========================================

``make signoff`` ran from a clean build at commit 20b2a37, which writes the four clock pins of the LEF abstract
with USE CLOCK, holds every pin to the interface's port table, and changes nothing that the flow reads before
the hand-off views. It took 57 minutes on 8 threads, with a DRC draw on 3 threads and the ECO's development on
4 to 8 more beside it.

The layout is release 1.0's. The final DEF equals run 18's apart from the header, and every figure is the
same:

::

    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=48027 die_area_um2=31659
      core_area_um2=30052 cell_area_um2=8018.2 wire_length_um=3.1788e+05 power_mw=80.921 period_ns=0.97656
      setup_slack_ns=0.12776 hold_slack_ns=0.009684 timed_endpoints=38478 exceptions=29
      excepted_endpoints=258 max_delays_ns=14.883
    PASS  rebuilt      7 of 7 items passed, 4 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dedispersion_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    equiv-final: off: EQUIVALENT, exit 0, 1709 compare points, 0 open, 40 s
    equiv-final: func: EQUIVALENT, exit 0, 1717 compare points, 0 open, 42 s
    equiv-final: shift: EQUIVALENT, exit 0, 37153 compare points, 0 open, 3 s
    SCAN ORDER PASS: 8856 flops traced, 0 chains differ from build/dedispersion_slice/scan_chains.txt
    Hold trace: 255 buffers, report in build/dedispersion_slice/reports/hold_trace.rpt

The rebuilt check compared the committed abstract, now with USE CLOCK on the clock pins, with the views just
built, and the record check matched all 17 figures. The own checks passed with run 18's figures (clk_core 328.9
ps of insertion and 76.6 ps of skew with the macro clock pins, 7,645 of 8,086 clk_core flops behind a regional
gate). So release 1.0 still builds and signs off from its committed files.

Run 25 repeated ``make signoff`` at commit f4e6362, after the ECO's make include, the final equivalence
script's options for the ECO and the release 1.1 documents had landed. It took 59 minutes and gave the same
result: SIGNOFF PASS with 30 checks, rebuilt 7/7 and record 17/17, the same figures, the three equivalence
proofs (1,709, 1,717 and 37,153 points, 0 open), all 8 chains in table order and 255 hold buffers. So
release 1.0 still builds and signs off unchanged with the ECO in the repository.

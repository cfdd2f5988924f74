Release 2.0 sign-off with the placed netlist proved against the RTL
===================================================================

Run 32 is ``make lowpower-signoff`` from a clean build at commit b17c37f, in a clean clone, 54 minutes on 8
threads, with CI and DRC draws beside it: synthesis to GDS, the hand-off views, ``signoff run
signoff/dedispersion_slice_lowpower.toml -j 8``, ``make lowpower-checks`` and ``make lowpower-equiv``. Every
step passed, and make ended with exit 0.

What changed since run 28 is the equivalence of the placed netlist with the patched RTL, which had ended
inconclusive (runs 27 to 29). Against the RTL as golden, the checker finds no partner for the latches of the 164
inferred gates, and it takes the key that reads a library gate as the enable of its flip-flops only in a job
whose registers are paired by name. ``make lowpower-equiv`` now proves the placed netlist through two synthesis
netlists of the same patched sources: the RTL against the synthesis without inferred gates (release 1.0's
script, ``make eco-synth``) with its stages as hints, that netlist against release 2.0's synthesized netlist with
registers paired and the gates read as enables, and that against the placed netlist with free registers. Each
link runs with shift off and in the functional mode. ``tools/README.rst`` (Notes on release 2.0) gives the job
keys, and the job logs are in ``tools/equiv_final_log.txt``. A copy of the synthesized netlist with one gate's
enable tied high failed the second link (not equivalent) and the third (no proof), as it must.

The build gave run 28's layout again: ``final.def`` and ``synth.v`` are byte for byte those of run 28, and
``make lowpower-handoff`` found the LEF equal to release 1.0's.

::

    PASS  rebuilt      7 of 7 items passed, 3 s
    PASS  equiv        6 of 6 items passed, 397 s
    PASS  power        5 of 5 items passed, 1364 s
    PASS  drc          3 of 3 items passed, 2212 s
    PASS  gatesim      24 of 24 items passed, 2538 s
    PASS  mutants      2 of 2 items passed, 2570 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=46060 die_area_um2=31659
          core_area_um2=30052 cell_area_um2=7761.6 wire_length_um=3.1133e+05 power_mw=77.429 period_ns=0.97656
          setup_slack_ns=0.047023 hold_slack_ns=0.008806 timed_endpoints=39058 exceptions=29
          excepted_endpoints=258 max_delays_ns=14.883 logic_power_mw=14.415
    SIGNOFF PASS dedispersion_slice-lowpower: 30 passed; not applicable: frozen, antenna, levels, faults

The whole sign-off output is in ``signoff/last_signoff_lowpower.txt``. Own checks (``make lowpower-checks``)
gave run 29's readings:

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
    SCAN ORDER PASS: 8874 flops traced, 0 chains differ from build/lowpower/scan_chains.txt
    FIGURE cell_leakage_ss_mw 0.3212

Equivalence (``make lowpower-equiv``):

::

    equiv-gated: off_rtl: EQUIVALENT, exit 0, 1717 compare points, 0 open, 31 s
    equiv-gated: func_rtl: EQUIVALENT, exit 0, 1717 compare points, 0 open, 38 s
    equiv-gated: off_enables: EQUIVALENT, exit 0, 19465 compare points, 0 open, 5 s
    equiv-gated: func_enables: EQUIVALENT, exit 0, 19465 compare points, 0 open, 5 s
    equiv-gated: off_layout: EQUIVALENT, exit 0, 19949 compare points, 0 open, 15 s
    equiv-gated: func_layout: EQUIVALENT, exit 0, 19957 compare points, 0 open, 18 s
    equiv-final: shift: EQUIVALENT, exit 0, 37717 compare points, 0 open, 3 s
    equiv-final: gates: EQUIVALENT, exit 0, 37717 compare points, 0 open, 3 s
    SCAN ORDER PASS: 8874 flops traced, 0 chains differ from build/lowpower/scan_chains.txt

So the final netlist is proved equal to the patched RTL with shift off and in the functional mode (RTL to
ungated synthesis to gated synthesis to placed netlist, then placed to final with the gate copies paired), and
to the placed netlist in shift, and its chains are traced in table order.

DRC draws on the same layout, ``signoff run signoff/dedispersion_slice_lowpower.toml --only drc --seed N -j 3``
on idle cores between runs 28 and 34 (the DEF is run 32's, byte for byte): seeds 1 to 11 each passed with 0
judged markers, in 19 to 34 minutes each. With the default draw they cover 196 of the die's 325 windows (each
draw is 65 windows, and they overlap: seeds 8 to 11 added 14), so 129 windows of release 2.0 have never been
checked. The windows were counted from the draws' window GDS files by their centres on the 25 by 13 grid.

CI (``.ci/run`` on a clean clone with an empty HOME) passed at b17c37f in 24 minutes, now with release 2.0's
placed netlist proved against the RTL (``make lowpower-equiv-placed``), run beside this sign-off. At 7f43739,
alone on the machine, it passed in 26 minutes, of which the two function checks took 13 and the two early
checks 7. From f8f3c4c, CI places release 2.0 alone, adds its shift hold proof, and leaves release 1.0's
placement, equivalence and early check to ``make signoff`` (run 34): it passed there in 21 minutes, alone on
the machine.

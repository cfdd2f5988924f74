Release 2.1 sign-off
====================

Run 36 is ``make spare-signoff SIGNOFF_OPTIONS=--release`` from a clean build at commit 39998f1, in a clean
clone: release 2.0's flow from synthesis, the spare stage, the hand-off views, ``signoff run
signoff/dedispersion_slice_spare.toml --release``, the own checks and the equivalence. Its spare plan and final
DEF are byte for byte those of the development build (run 35's plan).

The sign-off run passed 30 checks and failed one: its record check found no row for
``dedispersion_slice-spare`` in ``runs/signoff.csv``, because no release 2.1 figures had been recorded. We
recorded them with ``signoff run ... --only bench,size,placement,routing,power,slack,exceptions,constrained,sdc
--record`` on the same layout and committed the rows (a20209f). The sign-off run of the target was then
repeated with ``--release`` on the same clean build, with the clone brought to 508ceb2, whose changes since
39998f1 do not touch what the spare stage builds from, and the target's remaining steps followed: the own checks and the proofs of ``make spare-checks`` and ``make
spare-equiv``, run on the build as it stood. The repeated run ended in SIGNOFF PASS with 31 checks,
record 18 of 18 after the logic power row was added too (508ceb2), release true and nothing not run. Its
excerpt is in ``signoff/last_signoff_spare.txt``. The own checks passed, with every check failing on its faulty
copy of the layout (``make spare-checks-bad``) and 0.3224 mW of standard-cell leakage at SS, and the final netlist
was proved against the RTL through release 2.0's netlists, with the chains in table order.

::

    PASS  rebuilt      8 of 8 items passed, 4 s
    PASS  frozen       8 of 8 items passed, 384 s
    PASS  equiv        6 of 6 items passed, 437 s
    PASS  lvs          7 of 7 items passed, 569 s
    PASS  routing      5 of 5 items passed, 1217 s
    PASS  power        5 of 5 items passed, 1633 s
    PASS  ir           2 of 2 items passed, 2034 s
    PASS  drc          3 of 3 items passed, 2289 s
    PASS  gatesim      24 of 24 items passed, 2405 s
    PASS  mutants      2 of 2 items passed, 2438 s
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dedispersion_slice-spare: run once with --record, and commit it
    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=46060 die_area_um2=31659
          core_area_um2=30052 cell_area_um2=7866.2 wire_length_um=3.1221e+05 power_mw=77.43 period_ns=0.97656
          setup_slack_ns=0.047023 hold_slack_ns=0.008776 timed_endpoints=39058 exceptions=29
          excepted_endpoints=258 max_delays_ns=14.883 logic_power_mw=14.416
    SIGNOFF FAIL dedispersion_slice-spare (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The frozen check found nothing of release 2.0 changed: ports, pins, pin order, outline, placement and clock
tree, and logic with the spare prefix excepted. It counted 1,278 cells added, none removed, resized or moved,
and 142 nets rerouted, which meets the goal of exactly 142 set from the plan. The fill that went out under the
spares does not count as moved cells. The router's checker, DRC on the default 65 windows and LVS found nothing.

What changed from release 2.0
-----------------------------

Only the spares and their tie nets. Setup at SS stays at +47.0 ps and hold at +8.8 ps, since no path of
release 2.0 was touched. The total power rose by 0.001 mW to 77.430 mW and the logic power to 14.416 mW: the
spares leak, and their tie nets couple a little onto their neighbours. The own clock report reads release
2.0's figures in every region and corner, so no clock wire moved.

Not done
--------

The repeated sign-off run and the remaining steps ran on run 36's build rather than on a second clean build,
to leave machine time for release 2.2 and the final runs of releases 1.0, 1.1 and 2.0.

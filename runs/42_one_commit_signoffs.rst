Every release signed off at one commit
======================================

Runs 42 to 46 are the whole sign-offs of the five releases at commit 9d32b43, each make target started from an
empty build folder in a clean clone of its own and run to its end, its own checks and proofs included. Nothing
was committed while they ran. Each ended in SIGNOFF PASS
in its one sign-off run, and every step after it passed.

.. list-table::
   :header-rows: 1
   :widths: 6 7 33 14 11 9 9 11

   * - Run
     - Release
     - Command
     - Verdict
     - Setup SS
     - Hold
     - Power TT
     - Wall time
   * - 42
     - 1.0
     - ``make signoff``
     - PASS, 30 checks
     - +127.8 ps
     - +9.7 ps
     - 80.921 mW
     - 51 min
   * - 43
     - 1.1
     - ``make eco-signoff``
     - PASS, 31 checks
     - +48.7 ps
     - +9.1 ps
     - 80.946 mW
     - 147 min
   * - 44
     - 2.0
     - ``make lowpower-signoff``
     - PASS, 30 checks
     - +47.0 ps
     - +8.8 ps
     - 77.429 mW
     - 137 min
   * - 45
     - 2.1
     - ``make spare-signoff SIGNOFF_OPTIONS=--release``
     - PASS, 31 checks, release true
     - +47.0 ps
     - +8.8 ps
     - 77.430 mW
     - 122 min
   * - 46
     - 2.2
     - ``make metal-signoff SIGNOFF_OPTIONS=--release``
     - PASS, 31 checks, release true
     - +47.0 ps
     - +8.8 ps
     - 77.430 mW
     - 96 min

Setup is the functional mode's worst slack at SS, hold the worst of both modes and all three corners, and power
the total over the workload at TT (sign-off's figures). The wall time runs from the clone to the target's end,
the time spent waiting for the sign-off slot included.

How the runs shared the machine
-------------------------------

The five clones each had their own build folder under the machine's cache, and every target ran with the
project's pinned counts: 8 threads for the layout tools and ``-j 8`` for the sign-off command. The builds ran
side by side, two or three at a time, but whole sign-off runs are run one at a time on this machine: each
target was started with ``SIGNOFF="flock LOCK signoff"`` on make's command line, so that a target whose build
was done waited at its sign-off run until the one before had ended. The lock changes nothing that the command
reads or writes. Releases 1.0 and 2.2 started first, 2.1 15 minutes later, 2.0 after 35 and 1.1 after 55
minutes. DRC draws of run 47 ran beside them at the lowest priority, on 2 threads each.

Peak memory is the largest sum of the resident sizes of a target's processes, read every 5 seconds (shared
pages are counted once a process, so the sum is an upper bound), and the largest single process.

.. list-table::
   :header-rows: 1
   :widths: 7 12 11 11 11 11 13 12

   * - Run
     - Build and views
     - Waiting
     - Sign-off run
     - After it
     - Wall time
     - Peak, summed
     - Largest process
   * - 42
     - 6 min
     - 0
     - 19:27 to 20:07, 41 min
     - 5 min
     - 51 min
     - 18.9 GiB
     - 8.8 GiB
   * - 43
     - 11 min
     - 98 min
     - 22:06 to 22:39, 33 min
     - 4 min
     - 147 min
     - 22.1 GiB
     - 9.1 GiB
   * - 44
     - 7 min
     - 86 min
     - 21:29 to 22:05, 37 min
     - 7 min
     - 137 min
     - 18.1 GiB
     - 8.7 GiB
   * - 45
     - 18 min
     - 56 min
     - 20:50 to 21:28, 39 min
     - 10 min
     - 122 min
     - 21.9 GiB
     - 9.4 GiB
   * - 46
     - 26 min
     - 21 min
     - 20:08 to 20:49, 41 min
     - 8 min
     - 96 min
     - 22.5 GiB
     - 8.7 GiB

Without the wait, a target took 49 to 51 minutes for releases 1.0, 1.1 and 2.0, 67 for release 2.1 and 75
for release 2.2, which builds releases 2.0 and 2.1 first, on a machine shared with the other runs. A sign-off
run took 33 to 41 minutes on 8 jobs and 18 to 23 GiB summed; two side by side would come close to the
machine's 48 GiB, which was not tried.

Layouts
-------

Every final DEF is byte for byte that of the build that the release's earlier record signed or rebuilt, and
each GDS differs from that build's only in its dates:

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Final DEF (SHA-256, first 16 digits)
     - Same as
   * - 42
     - d6238fb77da2cc86
     - run 39's build (release 1.0), and runs 18, 30 and 34
   * - 43
     - 7d9015f9f712d122
     - run 40's build (release 1.1), which equalled run 33's
   * - 44
     - 9bf6dfe37d4037bd
     - run 41's build (release 2.0), which equalled run 32's
   * - 45
     - ce63e2a35c05866c
     - run 36's build (release 2.1)
   * - 46
     - fc52aff0d53266fc
     - run 38's build (release 2.2), on which run 47 drew DRC

The committed timing models, spare maps and change list equal those built (sign-off's rebuilt check), and
each LEF equals release 1.0's. ``make metal-picture`` on run 46's GDS wrote a picture byte for byte equal to
the committed ``doc/layout.png``.

Run 42: ``make signoff`` (release 1.0)
--------------------------------------

``make flow``, ``make handoff``, ``signoff run signoff/dedispersion_slice.toml -j 8``, ``make checks``, ``make
equiv-final`` and ``make hold-trace``, exit 0. The excerpt is in ``signoff/last_signoff.txt``.

::

    SIGNOFF PASS dedispersion_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    FIGURE clock_core_insertion_ps 328.9        FIGURE clock_core_skew_ps 76.6
    FIGURE clock_smp_insertion_ps 200.0         FIGURE clock_smp_skew_ps 72.2
    FIGURE gated_flop_pct 94.55                 FIGURE slvt_cell_pct 18.30
    FIGURE start_utilization_pct 53.67          FIGURE transform_clock_off_rtl_pct 13.36
    FIGURE transform_clock_off_netlist_pct 13.36
    FIGURE reset_x_unknown_cycles 0 (RTL and layout netlist)
    FIGURE scan_chain_faults 0                  engine assertions: 5 of 5 cases as expected
    shift hold false path: 76 pins in 11 patterns
    FIGURE reset_release_margin_ps 39.5         RESET RELEASE PASS
    equiv-final: off: EQUIVALENT, exit 0, 1709 compare points, 0 open
    equiv-final: func: EQUIVALENT, exit 0, 1717 compare points, 0 open
    equiv-final: shift: EQUIVALENT, exit 0, 37153 compare points, 0 open
    8 chains of 1,107 flops each, traced from scan_in to scan_out in the listed order

Run 43: ``make eco-signoff`` (release 1.1)
------------------------------------------

Release 1.0's flow, the ECO, ``make eco-frozen-check`` (the frozen table matched the ECO's cell list), ``make
eco-handoff``, ``signoff run signoff/dedispersion_slice_mask.toml -j 8``, ``make eco-checks`` and ``make
eco-equiv``, exit 0. The excerpt is in ``signoff/last_signoff_mask.txt``.

::

    PASS  frozen       7 of 7 items passed (ports, pins, pin order, outline, placement, clock tree: 0 changes;
                       0 except names that match nothing)
    PASS  goals        5 of 5 items passed (cells_added 512, at most 958; cells_moved 0, at most 0)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dedispersion_slice-mask: 31 passed; not applicable: antenna, levels, faults
    FIGURE clock_core_insertion_ps 328.9        FIGURE clock_core_skew_ps 76.5
    FIGURE clock_smp_insertion_ps 200.0         FIGURE clock_smp_skew_ps 72.2
    FIGURE gated_flop_pct 94.54                 FIGURE slvt_cell_pct 18.25
    FIGURE transform_clock_off_rtl_pct 13.36    FIGURE transform_clock_off_netlist_pct 13.36
    FIGURE reset_x_unknown_cycles 0 (RTL and layout netlist)
    FIGURE scan_chain_faults 0                  shift hold false path: 76 pins in 11 patterns
    FIGURE reset_release_margin_ps 39.7         RESET RELEASE PASS
    equiv-final: off: EQUIVALENT, exit 0, 1709 compare points, 0 open
    equiv-final: func: EQUIVALENT, exit 0, 1717 compare points, 0 open
    equiv-final: shift: EQUIVALENT, exit 0, 37225 compare points, 0 open
    8 chains (six of 1,107 flops, one of 1,117 and one of 1,115) traced in the listed order
    SCAN ORDER PASS: 8874 flops traced, 0 chains differ

Run 44: ``make lowpower-signoff`` (release 2.0)
-----------------------------------------------

``make lowpower`` (release 1.1's RTL with local clock gates, its own synthesis and layout, the Vt swap),
``make lowpower-handoff``, ``signoff run signoff/dedispersion_slice_lowpower.toml -j 8``, ``make
lowpower-checks`` and ``make lowpower-equiv``, exit 0. The Vt swap moved 7,330 cells one Vt up, none of them in
the clock network, with setup at 40.0 ps and hold at 8.8 ps in the router's timing. The excerpt is in
``signoff/last_signoff_lowpower.txt``.

::

    PASS  goals        5 of 5 items passed
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dedispersion_slice-lowpower: 30 passed; not applicable: frozen, antenna, levels, faults
    regional-gates: one gate per region, each clocked from the trunk; the bad copy failed, as it must
    FIGURE clock_core_insertion_ps 321.3          FIGURE clock_core_skew_ps 73.7
    FIGURE clock_smp_insertion_ps 190.2           FIGURE clock_smp_skew_ps 56.1
    FIGURE gated_flop_pct 94.54                   FIGURE slvt_cell_pct 6.30
    FIGURE start_utilization_pct 52.78            FIGURE transform_clock_off_rtl_pct 13.36
    FIGURE transform_clock_off_netlist_pct 13.36  FIGURE reset_x_unknown_cycles 0 (RTL and netlist)
    FIGURE scan_chain_faults 0                    FIGURE reset_release_margin_ps 59.4
    lowpower-gated-share-bad: the check refused the inferred gate u_output/clockgate$_1, as it must
    7330 swapped cells, none of the 823 clock-network cells; in the final layout: 1101 LVT, 6229 RVT
    SCAN ORDER PASS: 8874 flops traced, 0 chains differ
    FIGURE cell_leakage_ss_mw 0.3212 (below release 1.1's 0.687)
    equiv-gated: off_rtl, func_rtl (1717 points), off_enables, func_enables (19465), off_layout (19949),
                 func_layout (19957): EQUIVALENT, 0 open
    equiv-final: shift and gates: EQUIVALENT, 37717 compare points, 0 open

Run 45: ``make spare-signoff SIGNOFF_OPTIONS=--release`` (release 2.1)
----------------------------------------------------------------------

Release 2.0's flow, the spare plan and stage, ``make spare-handoff``, ``signoff run
signoff/dedispersion_slice_spare.toml -j 8 --release``, ``make spare-checks`` and ``make spare-equiv``, exit 0.
The plan gave 71 groups of 1,136 spares and 142 tie cells (104.6 um2), every clk_core and clk_smp flop within
17.2 um of a group, and the held routing routed the 142 tie nets. The excerpt is in
``signoff/last_signoff_spare.txt``.

::

    PASS  frozen       8 of 8 items passed (ports, pins, pin order, outline, placement, clock tree, logic:
                       0 changes; 0 except names that match nothing)
    PASS  goals        7 of 7 items passed (nets_rerouted 142, at least and at most 142)
    PASS  record       18 of 18 items passed
    SIGNOFF PASS dedispersion_slice-spare: 31 passed; not applicable: antenna, levels, faults
    report.json: release true, not_run []; cells_added 1278, removed 0, moved 0, resized 0
    regional-gates: one gate per region, each clocked from the trunk; the copy with the output gate
                    clocked off the trunk failed, as it must
    FIGURE transform_clock_off_netlist_pct 13.36  FIGURE reset_x_unknown_cycles 0
    FIGURE scan_chain_faults 0                    FIGURE reset_release_margin_ps 59.4
    FIGURE gated_flop_pct 94.54                   FIGURE slvt_cell_pct 6.30
    SCAN ORDER PASS: 8874 flops traced, 0 chains differ
    FIGURE clock_core_insertion_ps 321.3          FIGURE clock_core_skew_ps 73.7
    FIGURE clock_smp_insertion_ps 190.2           FIGURE clock_smp_skew_ps 56.1
    spare-checks-bad: each faulty spare copy failed, as it must
    equiv-gated: off_rtl, func_rtl (1717 points), off_enables, func_enables (19465), off_layout (19949),
                 func_layout (19957): EQUIVALENT, 0 open
    equiv-final: shift and gates: EQUIVALENT, 37717 compare points, 0 open

Run 46: ``make metal-signoff SIGNOFF_OPTIONS=--release`` (release 2.2)
----------------------------------------------------------------------

Release 2.0's flow, release 2.1's spare stage, release 2.2's source, mapping (the edited netlist equal to the
change's at 10,581 compare points), assignment (6 cells in group g33, at most 4.8 um from the changed
register), pin moves (18 pins, 15 nets) and held routing, ``make metal-handoff``, ``signoff run
signoff/dedispersion_slice_metal.toml -j 8 --release``, ``make metal-checks`` and ``make metal-equiv``, exit
0. The excerpt is in ``signoff/last_signoff_metal.txt``.

::

    PASS  frozen       10 of 10 items passed (ports, pins, pin order, outline, base layers, clock tree,
                       V7, M8, V8, M9: 0 changes)
    PASS  goals        7 of 7 items passed (nets_rerouted 15, at least and at most 15)
    PASS  record       18 of 18 items passed
    PASS  drc          3 of 3 items passed (default draw, 0 judged markers)
    SIGNOFF PASS dedispersion_slice-metal: 31 passed; not applicable: antenna, levels, faults
    report.json: release true, not_run []; cells_added 0, removed 0, moved 0, resized 0
    Changed path: setup at slow into u_scheduler/status_sync_error, slack 508.9 ps
    Changed path: hold at fast into u_scheduler/status_sync_error, slack 54.9 ps
    regional-gates: one gate per region, each clocked from the trunk; the bad copy failed, as it must
    FIGURE transform_clock_off_netlist_pct 13.36  FIGURE reset_x_unknown_cycles 0
    FIGURE scan_chain_faults 0                    FIGURE reset_release_margin_ps 61.2
    FIGURE gated_flop_pct 94.54                   FIGURE slvt_cell_pct 6.29
    SCAN ORDER PASS: 8874 flops traced, 0 chains differ
    FIGURE clock_core_insertion_ps 321.3          FIGURE clock_core_skew_ps 73.7
    FIGURE clock_smp_insertion_ps 190.2           FIGURE clock_smp_skew_ps 56.1
    FIGURE cell_leakage_ss_mw 0.3224              FIGURE macro_leakage_ss_mw 1.5468
    equiv-gated: off_rtl, func_rtl (1717 points), off_enables, func_enables (19465), off_layout (19949),
                 func_layout (19957): EQUIVALENT, 0 open
    equiv-final: shift and gates: EQUIVALENT, 37717 compare points, 0 open

Sign-off's own equivalence proved 165 of 165 outputs, 8,879 of 8,879 registers' next states and 1,532 of
1,532 macro inputs equal to the gated synthesis netlist.

Noticed
-------

* Run 46 wrote release 2.2's changed-path report four times, once in each later make call that reached the
  layout, with the same slacks each time; the cause in the make rules was not looked into.
* The reset release margin is 39.5 ps in release 1.0, 39.7 ps in release 1.1, 59.4 ps in release 2.1 and
  61.2 ps in release 2.2, and the check passed in each.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed at edc505c, the commit of these records, in 14 minutes
(849 s), alone on the machine.

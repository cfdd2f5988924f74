Make eco-signoff: release 1.1 from a clean build
================================================

``make eco-signoff`` ran from a clean build at commit 3119af4 (with the ECO's rows of ``runs/signoff.csv``
that commit bb51333 adds, copied in before the command ran). It rebuilt release 1.0 by the unchanged flow,
ran the ECO's stages on its final database, checked the committed frozen table against the ECO's cell list,
wrote the ECO's views, ran the sign-off command on ``signoff/dedispersion_slice_mask.toml``, then the own
checks and the final equivalence. It took 68 minutes on 8 threads, with a DRC draw and two sign-off runs with
``--only`` on the ECO's development build beside it for part of the time.

The release 1.0 layout it built is equal to run 18's, and the ECO layout is equal to the development build
of run 21, both line for line apart from the DEF header.

::

    figures: bench_frame_cycles=640 bench_latency_cycles=7879 synth_cells=48055 die_area_um2=31659
      core_area_um2=30052 cell_area_um2=8038.2 wire_length_um=3.3288e+05 power_mw=80.946 period_ns=0.97656
      setup_slack_ns=0.048747 hold_slack_ns=0.00913 timed_endpoints=38550 exceptions=29
      excepted_endpoints=258 max_delays_ns=14.883
    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS dedispersion_slice-mask: 31 passed; not applicable: antenna, levels, faults
    equiv-final: off: EQUIVALENT, exit 0, 1709 compare points, 0 open, 42 s
    equiv-final: func: EQUIVALENT, exit 0, 1717 compare points, 0 open, 39 s
    equiv-final: shift: EQUIVALENT, exit 0, 37225 compare points, 0 open, 2 s
    SCAN ORDER PASS: 8874 flops traced, 0 chains differ from build/eco/scan_chains.txt

The frozen check found no change of ports, pins, pin order, outline, placement or clock tree beyond the
listed exceptions (the 18 new sinks and the 360 removed gates), and no listed name that matched nothing. Its
figures and the ECO's goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - ECO
   * - cells_added
     - at most 958
     - 512 (18 scan flops, 488 cone cells, 6 repair buffers)
   * - cells_removed
     -
     - 360
   * - cells_resized
     -
     - 0
   * - cells_moved
     - at most 0
     - 0
   * - nets_rerouted
     -
     - 1,649

Before and after
----------------

Release 1.0 is run 20, on the same layout as run 18. Slacks are sign-off's, in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - setup, func, SS / TT / FF
     - +127.8 / +313.4 / +350.6
     - +48.7 / +280.2 / +353.8
   * - hold, func, SS / TT / FF
     - +25.9 / +15.5 / +9.7
     - +25.9 / +15.5 / +9.1
   * - setup, scan shift, SS / TT / FF
     - +4187.3 / +4346.4 / +4435.0
     - +4181.3 / +4345.0 / +4433.1
   * - hold, scan shift, SS / TT / FF
     - +25.9 / +15.5 / +9.7
     - +25.9 / +15.5 / +9.1
   * - clk_core insertion, skew with macros / over registers (SS)
     - 328.9, 76.6 / 25.4
     - 328.9, 76.5 / 25.4
   * - output region sinks, skew (SS)
     - 157, 3.0
     - 166, 6.5
   * - clk_core flops behind a regional gate
     - 7,645 of 8,086 (94.55%)
     - 7,654 of 8,096 (94.54%)
   * - SLVT share, transform clock off (RTL and netlist)
     - 18.3%, 13.36%
     - 18.25%, 13.36%
   * - power (TT, workload), IR drop VSS / VDD
     - 80.92 mW, 2.24% / 1.75%
     - 80.95 mW, 2.24% / 1.75%
   * - cell area, wire length
     - 8,018.2 um2, 317,880 um
     - 8,038.2 um2, 332,883 um
   * - reset release margin, scan chain faults, unknown control outputs
     - 39.5 ps, 0, 0
     - 39.7 ps, 0, 0

The worst setup path at SS is now ``u_scheduler/dp_reset`` to ``u_subband/write_time[1]``, a release 1.0 path
whose buffered reset net now also drives the new cones of the output stage, whose restart clears
``burst_masked`` and the east registers. The ECO kept release cells untouched, so the path lost 79 ps and still
meets with 48.7 ps. The worst hold path is a release shift path of the transform engine, 0.6 ps lower because
the rerouted nets beside it changed its coupling. Wire length grew by 15,003 um (4.7%), most of it in the three
new select nets of the drop logic, each with about 155 loads across the output region, and in cone cells placed
between their registers and the engine's readout flops.

Own checks on the ECO layout: gated share, SLVT share, clock-off share on RTL and layout netlist, reset X on
RTL and netlist, the scan shift simulation through all eight chains, the shift hold proof (76 pins) and reset
release all passed. The engine assertion check was not run on release 1.1, because it is a check of the
transform engine's RTL, which the ECO does not change.

Not covered by this run: the DRC deck checked the default 65 windows. The release run on this layout is run 23.

Releases 1.0, 1.1 and 2.0 after releases 2.1 and 2.2
=====================================================

Releases 2.1 and 2.2 changed scripts that every release runs: the clock latency report leaves unused spare
flops out, the abstract puts the supply pins last, the own flop-counting checks and the netlist for the proofs
name the spare prefix, the chain order check reads the final DEF, and the low-power checks run the regional
gate check. None of them should change what releases 1.0, 1.1 and 2.0 build or how they are judged. Runs 39 to
41 rebuilt all three from clean builds at commit 7e2bb60, in clean clones, with the machine shared with runs 36
and 38.

Run 39, ``make signoff`` (release 1.0), ran whole and ended in SIGNOFF PASS with 30 checks, rebuilt 7 of 7 and
record 17 of 17, every figure as in runs 18, 30 and 34. Its own checks, the three proofs, the chain order and
the hold trace passed, with the readings of run 34 (clk_core 328.9 ps and 76.6 ps, clk_smp 200.0 and 72.2 ps,
94.55% gated, 18.30% SLVT, 13.36% transform clock off, 39.5 ps of reset release margin). The excerpt is in
``signoff/last_signoff.txt``.

Runs 40 (``make eco-signoff``, release 1.1) and 41 (``make lowpower-signoff``, release 2.0) built their
layouts and views, and each LEF equalled release 1.0's. Their final DEFs are byte for byte those of runs 33 and
32, the layouts that were signed off, and their built timing models equal the committed ones. Each target was stopped at its sign-off run, to leave the one sign-off
slot to releases 2.1 and 2.2, and its remaining steps were run on the same build:

.. list-table::
   :header-rows: 1

   * - Step
     - Release 1.1 (run 40)
     - Release 2.0 (run 41)
   * - own checks (``make eco-checks``, ``make lowpower-checks``)
     - passed: 39.7 ps of reset release margin, no scan chain fault, no unknown cycle after reset
     - passed, with the regional gate check and the bad copies of the gated share; standard-cell leakage at SS
       0.3212 mW, below release 1.1's 0.687
   * - proofs (``make eco-equiv``, ``make lowpower-equiv``)
     - proved, chains in table order
     - proved through both synthesis netlists and the placed netlist, chains in table order
   * - sign-off run
     - not run
     - not run

Not done
--------

Release 1.1's and release 2.0's sign-off runs at this commit were not made, and so they are not shown to pass
here. What those runs would read is what runs 33 and 32 read: their configurations are unchanged, their layouts
are those runs' byte for byte, and their built timing models equal the committed ones.

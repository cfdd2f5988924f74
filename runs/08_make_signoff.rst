Sign-off from a clean build with the engine assertions
======================================================

The transform engine gained four immediate assertions (review rows R3 and P2), and the bench gained a sweep of
a chirp read around a minimum core reset (row P1). Both changes leave the logic alone, so this run mainly
shows that the assertions cost nothing and that ``make signoff`` works in one piece from an empty build.

Synthesis read the assertions and dropped the collision nets that feed only them. The netlist, the layout and
every figure came out as in run 07, and sign-off's record check matched all 17 figures of ``runs/signoff.csv``:

::

    PASS  record       17 of 17 items passed, 0 s
    figures: ... synth_cells=48027 ... power_mw=80.811 period_ns=0.97656 setup_slack_ns=0.056665
             hold_slack_ns=0.002147 ...
    SIGNOFF PASS dedispersion_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Step of ``make signoff``
     - Result
     - Wall time
   * - clean build, ``make flow`` (8 threads)
     - routed, GDS written
     - about 3 min
   * - ``signoff run`` (-j 8)
     - SIGNOFF PASS, 29 passed
     - 31 min
   * - ``make checks``
     - all passed, engine assertions 5 of 5 cases as expected
     - about 3 min

The exceptions check noted that the hold false path into the crossing inputs in shift mode
(``constraints/scan_shift.sdc``) needs the project's own proof. ``make shift-hold-proof`` was written after
this run and passes on its layout netlist (76 pins in 11 patterns). It fails when one flop's SE is rewired
to another net and when the shift constraints lose the case analysis on scan_en.

Hold at the fast corner stays thin (+2.1 ps, into a subband RAM's data pin). A trial with a hold margin of 20
ps in place of 10 at the tree and global-route repairs gave +3.2 ps in the router's own final report (against
+3.0) and cost 29 ps of setup slack at global route, so the margin stayed at 10.

Release run on the run 14 layout
================================

``signoff run signoff/dedispersion_slice.toml --release -j 8 --out build/signoff/release`` ran on the layout
that ``make signoff`` had built in run 14 (commit 9f47d39). Every input that the report lists, RTL, bench,
constraints, macro models and the committed abstract, had the content of commit 9f47d39. It took 32 minutes.

The release bars leave nothing open, and the run ended as run 14 did:

::

    SIGNOFF PASS dedispersion_slice: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  rebuilt      7 of 7 items passed, 2 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s

Every check passed with the same item counts as in run 14, and the figures line is the same:
``setup_slack_ns=0.12776 hold_slack_ns=0.009684 cell_area_um2=8018.2 power_mw=80.921 die_area_um2=31659``.
The report's ``release`` field is true and ``not_run`` is empty.

The DRC deck ran on its default draw of 65 of the 325 windows, and the mutant check on its default draw of 50
mutants (27 of 30 and 15 of 20 caught). The other draws are recorded apart.

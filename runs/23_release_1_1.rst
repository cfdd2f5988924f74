Release run of release 1.1
==========================

``signoff run signoff/dedispersion_slice_mask.toml --release -j 8`` ran on the layout of run 22 in the same
build, with the checkout at commit c551cc4, whose changes after run 22's commit are records, documents and the
layout picture only. It took 47 minutes on 8 threads, with CI running beside it for its first 19.

::

    PASS  frozen       7 of 7 items passed
    PASS  goals        5 of 5 items passed
    PASS  rebuilt      7 of 7 items passed
    PASS  mutants      2 of 2 items passed, 2776 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS dedispersion_slice-mask: 31 passed; not applicable: antenna, levels, faults

The report gives ``release: true`` with nothing left unrun, so the release bars hold and nothing is open.
Every figure equals run 22's, and the record check matched all 17 rows of the ECO configuration. Release 1.1
is declared on this run.

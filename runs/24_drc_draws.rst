More DRC window draws on release 1.0
====================================

Sign-off runs the DRC deck on 65 of the die's 325 windows. Run 17 drew four more sets on release 1.0's layout
(seeds 1 to 4), which with the default draw covered 164 windows. We ran seeds 5 to 9 on the same layout in
the same way, one at a time on 3 threads, on cores that the ECO work left idle:

::

    signoff run signoff/dedispersion_slice.toml --only drc --seed N -j 3 --out build/signoff/drc-seedN

Each draw passed, with no marker in a judged rule, and both GDS checks passed:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged markers
     - Markers in stock rules (rules)
     - Time (s)
   * - seed 5
     - 65
     - 0
     - 58,524 (13)
     - 1,848
   * - seed 6
     - 65
     - 0
     - 57,735 (15)
     - 2,087
   * - seed 7
     - 65
     - 0
     - 56,331 (14)
     - 1,798
   * - seed 8
     - 65
     - 0
     - 59,032 (15)
     - 2,067
   * - seed 9
     - 65
     - 0
     - 57,239 (14)
     - 2,166

Windows were placed on the 25 x 13 grid as in run 17, from the middle of the shapes in each window's GDS. The
ten draws together (default and seeds 1 to 9) covered 196 of the 325 windows. The draws overlap more and
more, so seeds 5 to 9 added 32 windows. At about 35 minutes a draw, covering the last 129 windows would take
some thirty more draws, which did not fit beside the ECO work.

Not covered: 129 windows of release 1.0's layout have never been checked by the deck. Release 1.1's layout was
checked on the default draw's 65 windows only (runs 22 and 23).

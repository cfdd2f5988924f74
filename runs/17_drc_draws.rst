DRC with other window draws
===========================

Sign-off runs the DRC deck on 65 of the die's 325 windows, drawn at random. We ran four more draws on the
layout of run 14, each with its own output folder, two at a time on 4 threads each:

::

    signoff run signoff/dedispersion_slice.toml --only drc --seed N -j 4 --out build/signoff/drc-seedN

The mutant draws with the same seeds are in ``runs/11_mutant_draws.rst``. Every draw passed, with no marker in a
judged rule:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Judged markers
     - Markers in stock rules (rules)
     - Time (s)
   * - default (run 15)
     - 65
     - 0
     - 57,956 (14)
     - 1,781 in the whole run
   * - seed 1
     - 65
     - 0
     - 56,864 (15)
     - 1,283
   * - seed 2
     - 65
     - 0
     - 58,603 (15)
     - 1,300
   * - seed 3
     - 65
     - 0
     - 58,261 (13)
     - 1,106
   * - seed 4
     - 65
     - 0
     - 58,795 (14)
     - 1,148

The five draws together covered 164 distinct windows of the 325, about half of the die. We placed each window
on the 25 x 13 grid from the middle of its clipped shapes in ``drc/windowN.gds``. The draws overlap, so four
more draws added 99 windows to the default draw's 65.

The stock rules are the same in every draw: the via enclosure rules V2.M3.AUX.2 to V7.M8.AUX.2, M1.S.2,
LIG.S.4-5, M4.S.3 to M4.S.5, M5.S.5, LIG.LISD.S.7, V0.S.1, GATE.S.1 and, in seeds 1 and 2, a single
GATE.ACTIVE.S.4 marker. Their counts follow the windows drawn, since the kit's own cells and vias carry them.
Both GDS checks (no database shape missing from the GDS, no cell that differs) passed in every draw.

Not covered: 161 windows have never been checked by the deck. Nothing in the flow treats them differently from
the windows that were.

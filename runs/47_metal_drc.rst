DRC on release 2.2's metal change
=================================

Sign-off's DRC check runs the deck on a draw of 65 of the die's 325 windows (25 x 13, about 10 um each), and
``--seed`` draws others. Until this run, the draws on release 2.2's layout (the default draw of run 38 and
seeds 1 to 3) had covered 152 windows, and not the window that holds spare group g33 and the change's new nets.

What was run
------------

* ``signoff run signoff/dedispersion_slice_metal.toml --only drc --seed S -j 2 --out DIR`` for seeds 14, 19,
  21, 13, 15 and 30, at the lowest priority beside runs 42 to 46, in 30 to 37 minutes each, and for seeds 46 and
  50 with ``-j 7`` after them, alone on the machine, in 10 minutes each. The clone was at commit 9d32b43, on the
  build of run 38, whose final DEF is byte for byte run 46's and whose GDS differs from run 46's only in its
  dates (run 42's record).
* The seeds were chosen before their full runs: for seeds 12 to 66, the check was started and stopped as soon
  as it had cut its windows, and the windows' places were read. Seeds 14 and 19 drew the g33 window; 21, 13,
  15, 30, 46 and 50 drew other windows that the change crosses. Those started and stopped checks judged nothing and are
  not counted here.
* Seeds 4 and 7 had been run in full on the same layout before and were not in run 38's record; they are
  counted here.
* ``scripts/drc_windows.py`` places each window of a draw on the grid, lists the windows that the change's
  cells (group g33) and routed nets cross in the final DEF, and reads each draw's verdict and judged markers
  from its report. With ``--require 11,12`` it failed on the draws of run 38's record (default and seeds 1 to
  3, 4 and 7), which do not hold that window, as it must, and passed on all of them with seeds 14 and 19.

Result
------

Every draw passed with 0 judged markers: the default draw of run 46 and seeds 1, 2, 3, 4, 7, 13, 14, 15, 19,
21, 30, 46 and 50. Between 59,141 and 62,021 markers a draw lie in the 13 or 14 rules that stock blocks break
too, which sign-off does not judge. Together the draws cover 221 of the 325 windows.

The change crosses 33 windows: the g33 window (11,12) with its 20 cells and every changed net, and 32 more
along the rerouted register outputs. 27 of them were checked, the g33 window by seeds 14 and 19. Net
``_026222_`` lost its only load to the change and has no wires.

::

    python3 scripts/drc_windows.py --def build/metal/final.def \
        --change abstract/release_2.2/dedispersion_slice_metal_change.txt --require 11,12 DRAWS...

    change: 33 windows crossed, 27 checked
      window 17,6: nets _006303_; checked by seed1 seed4 seed7 seed14 seed21 seed30
      window 18,6: nets _006303_; checked by run46 seed4 seed13 seed14 seed15 seed19 seed21 seed46
      window 19,6: nets _006303_; checked by seed15
      window 20,6: nets _006303_; checked by seed50
      window 20,7: nets _006303_; checked by run46
      window 20,8: nets _006303_; checked by run46 seed3 seed30
      window 20,9: nets _006303_; never checked
      window 20,10: nets _006303_; never checked
      window 1,11: nets net4511; checked by seed2 seed3 seed4 seed7
      window 2,11: nets net4511; checked by run46 seed7
      window 3,11: nets _006277_ net4511; checked by seed2 seed4 seed14
      window 14,11: nets _006216_; checked by seed2 seed3 seed4 seed14
      window 16,11: nets _006216_; checked by seed7
      window 20,11: nets _006303_; never checked
      window 3,12: nets _006277_ net4511; checked by seed1 seed19
      window 4,12: nets _006277_ net4511; checked by seed14
      window 5,12: nets _006277_ net4511; checked by seed3
      window 6,12: nets _006277_ net4511; checked by seed19 seed21 seed30
      window 7,12: nets _006277_ net4511; checked by seed14 seed15
      window 8,12: nets _006277_ net4511; never checked
      window 9,12: nets _006277_ _006354_ net4511; checked by seed1 seed2
      window 10,12: nets _006277_ _006354_ net4511; never checked
      window 11,12: 20 cells of g33, nets _006216_ _006277_ _006303_ _006304_ _006354_ net4511 and the 6 new
                    nets; checked by seed14 seed19
      window 12,12: nets _006216_ _006303_ _006304_; checked by seed21
      window 13,12: nets _006216_ _006303_ _006304_; checked by seed19
      window 14,12: nets _006216_ _006303_ _006304_; checked by seed19
      window 15,12: nets _006216_ _006303_ _006304_; checked by seed13
      window 16,12: nets _006216_ _006303_ _006304_; checked by seed19
      window 17,12: nets _006303_ _006304_; checked by seed30
      window 18,12: nets _006303_ _006304_; checked by seed46
      window 19,12: nets _006303_ _006304_; checked by seed13 seed14 seed21
      window 20,12: nets _006303_ _006304_; never checked
      window 21,12: nets _006303_ _006304_; checked by run46 seed1
    drc_windows: PASS

Windows are named by column from the west and row from the south, from 0.

Not checked
-----------

104 windows have never been checked on release 2.2's layout:

::

    0,0 0,12 1,0 2,12 5,0 5,1 5,2 5,3 5,4 5,5 5,6 5,7 5,8 5,9 5,10 5,11 6,0 6,1 6,2 6,3 6,4 6,6 6,7 7,0 7,1
    7,2 7,3 7,6 7,7 7,11 8,0 8,1 8,3 8,4 8,5 8,6 8,7 8,8 8,9 8,10 8,11 8,12 9,0 9,1 9,4 9,6 9,9 9,10 10,1
    10,3 10,4 10,5 10,6 10,7 10,8 10,9 10,10 10,11 10,12 11,0 11,7 11,9 11,11 12,0 12,4 12,5 12,8 12,9 12,11
    13,6 13,7 13,11 14,8 17,9 17,10 18,9 18,10 18,11 19,7 20,9 20,10 20,11 20,12 21,0 21,1 21,11 22,0 23,0
    23,2 23,3 23,6 23,12 24,0 24,1 24,2 24,3 24,5 24,6 24,7 24,8 24,9 24,10 24,11 24,12

Six of them are crossed by the change's rerouted register outputs: (20,9), (20,10), (20,11), (8,12), (10,12)
and (20,12). Each lies 71 to 100% over a macro, where those nets run above it, and none of the 54 seeds from 13
to 66 drew any of them. Of the 104 windows never checked, 49 lie mostly over macros, against 36 of the 221
checked; windows along the south and east edges are also seldom drawn. The router's own checker over the whole
die found no marker in run 46.

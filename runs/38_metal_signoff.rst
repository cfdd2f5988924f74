Release 2.2 sign-off, and releases 2.0 to 2.2 side by side
==========================================================

Run 38 is ``make metal-signoff SIGNOFF_OPTIONS=--release`` from a clean build at commit ecc3cea, in a clean
clone: release 2.0's flow from synthesis, release 2.1's spare stage, release 2.2's mapping, assignment, pin
moves and held routing, the hand-off views, ``signoff run signoff/dedispersion_slice_metal.toml --release``,
the own checks and the proofs. Its spare plan, assignment and final DEFs of releases 2.1 and 2.2 are byte for
byte those of the development builds (runs 35 to 37), and its LEF equals release 1.0's.

The sign-off run passed 30 checks and failed its record check on one item: ``logic_power_mw``, the goal's
figure, had no row in ``runs/signoff.csv``. The rows of releases 2.1 and 2.2 had been written by a run of
bench, size, placement, routing, power, slack, exceptions, constrained and sdc with ``--record``, which leaves
out the goals check that computes that figure, as happened once before with release 2.0 (run 30). ``signoff
run ... --only power,goals --record`` on run 38's layout wrote the row, and the sign-off run was repeated on
the same clean build under the release bars, followed by the target's remaining steps (``make metal-checks``
and ``make metal-equiv``). The repeated run ended in SIGNOFF PASS with 31 checks, record 18 of 18, release
true and nothing not run. Its excerpt is in ``signoff/last_signoff_metal.txt``. The own checks and the proofs
passed with run 37's readings, and the final DEF was the one judged.

::

    PASS  frozen       10 of 10 items passed
    PASS  equiv        6 of 6 items passed
    PASS  routing      5 of 5 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed (29 of 30, control 15 of 20)
    PASS  goals        7 of 7 items passed (nets_rerouted 15 of 15)
    FAIL  record       16 of 17 items passed, 0 s
            fail listed: 1 figures are not in runs/signoff.csv (--record writes them): logic_power_mw
    SIGNOFF FAIL dedispersion_slice-metal (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The frozen check found release 2.1's ports, pins, pin order, outline, base layers (every cell and fill in its
place) and clock tree unchanged, and no wire or via on V7, M8, V8 or M9 changed. No cell was added, removed,
resized or moved, and 15 nets were rerouted, the goal set from the mapping. Sign-off's equivalence proved 8,879
registers' next states equal to release 2.2's gated netlist, and its RTL check proved 8,057 of 8,942 against
the RTL, with the rest, the DFT points as in every release, on 64 random runs without a difference.

Releases 2.0, 2.1 and 2.2
-------------------------

Sign-off figures of run 32 (release 2.0, the same layout as run 41's build), run 36 (release 2.1) and run 38
(release 2.2), and the own checks of runs 36 to 38:

=========================================  ================  ================  ================
Figure                                     Release 2.0       Release 2.1       Release 2.2
=========================================  ================  ================  ================
power_mw, TT, workload                     77.429            77.430            77.430
macro_power_mw (views and estimates)       63.014            63.014            63.014
logic power (power_mw - macro_power_mw)    14.415            14.416            14.416
register internal power                    6.821             6.821             6.821
clock network                              4.361             4.362             4.362
combinational                              3.233             3.233             3.233
leakage inside those, TT                   1.597             1.597             1.597
standard-cell leakage at SS (own)          0.321             0.322             0.322
setup func SS / TT / FF (ps)               +47.0 / +257.4    +47.0 / +257.3    +47.0 / +257.3
                                           / +318.8          / +318.7          / +318.7
hold FF, func / shift (ps)                 +9.3 / +8.8       +9.3 / +8.8       +9.3 / +8.8
clk_core insertion, skew at SS (own)       321.3, 73.7       321.3, 73.7       321.3, 73.7
clk_smp insertion, skew at SS (own)        190.2, 56.1       190.2, 56.1       190.2, 56.1
placed cells (no fill or tap)              49,577            50,855            50,855
spare cells, of them used                  none              1,278, 0          1,278, 6
cell area (um2)                            7,761.6           7,866.2           7,866.2
nets rerouted (frozen)                     none              142               15
wire length (um)                           311,333           312,210           312,527
static IR drop, worst rail                 2.15%             2.15%             2.15%
=========================================  ================  ================  ================

The clock report's tables are the same in every region and corner for clk_core and clk_smp but for 0.1 ps on
the transform region's latest sink at SS and FF, where a tie net runs beside a leaf wire. The ring clock's
registers arrive up to 3.3 ps later at SS (its skew went from 5.7 to 5.4 ps), with no limit involved. The change of release 2.2 did
not move any clock figure of release 2.1.

DRC draws
---------

Sign-off's DRC check runs the kit's deck on 65 of the die's 325 windows, and ``--seed`` draws others. On
release 2.2's layout the default draw and seeds 1 to 3 (``signoff run ... --only drc --seed N``) each passed
with no judged marker, about 61,000 markers lying in the 14 rules that stock blocks break too. Together they
covered 152 of the 325 windows, and 173 have never been checked on this layout. The window that holds group g33
and the change (column 11 of 25, row 12 of 13) is among those never checked. The router's checker, which sign-off's
routing check runs over the whole die with the technology LEF's rules, found no marker there or anywhere.

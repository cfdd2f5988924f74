Every release signed off by one make signoff
============================================

Run 57 is one ``make signoff`` from an empty build folder at commit a11e251, in a clean clone, with the
project's pinned counts (8 threads for the layout tools, ``-j 8`` for the sign-off command). It exited 0 after
signing off all six releases, each in SIGNOFF PASS in its one sign-off run, with every own check and proof of
each release's own target passing after it. Nothing was committed while it ran; the later commits change records,
documents, the README and ``scripts/signoff_excerpt.py``, which no build or sign-off run reads.

What had stopped it
-------------------

At b659604, ``make signoff`` (then release 1.0 alone) stopped at release 1.0's boundary SDC: ``the SDC line does
not apply cleanly``, on the FIFO crossing's pin list. Release 2.3's layout had changed three files that every
release's build reads: the two constraint files named the sample FIFO's new hold synchronizers, which only
release 2.3's netlist has, and release 2.0's layout settings held release 2.3's macro clock aim of 47 ps, where
releases 2.0 to 2.2 were signed off with 60 ps. The tree stage also kept every layout's regional gates 2 um
inside their regions. Commit 3a394a3 put release 2.3's constraints into ``constraints/release_2.3/`` and its
aim and gate inset into ``flow/r23_settings.tcl``, so that each older release's build reads the same values as
at 9d32b43; a11e251 made ``make signoff`` sign off every release (the steps are in the hand-off notes, Make
targets).

Run 56 was the same target at a11e251 in a clone where sign-off's lock check had no lock to compare against.
It was stopped after 5 minutes, during release 1.0's sign-off run, and started again as run 57 in a clone whose
lock check compares; it is not counted.

Sign-off runs
-------------

Setup is the functional mode's worst slack at SS, hold the worst of both modes and all corners, power the total
over the workload at TT (sign-off's figures). The time is that of the sign-off run, from its report folder's
start to its report.

.. list-table::
   :header-rows: 1
   :widths: 8 28 22 10 9 11 16

   * - Release
     - Configuration name
     - Verdict
     - Setup SS
     - Hold
     - Power TT
     - Sign-off run
   * - 1.0
     - ``dedispersion_slice``
     - PASS, 30 checks
     - +127.8 ps
     - +9.7 ps
     - 80.921 mW
     - 21:33 to 21:54, 22 min
   * - 2.0
     - ``dedispersion_slice-lowpower``
     - PASS, 30 checks
     - +47.0 ps
     - +8.8 ps
     - 77.429 mW
     - 21:54 to 22:17, 23 min
   * - 2.3
     - ``dedispersion_slice-r23``
     - PASS, 31 checks, release true
     - +46.3 ps
     - +8.2 ps
     - 78.201 mW
     - 22:18 to 22:45, 28 min
   * - 1.1
     - ``dedispersion_slice-mask``
     - PASS, 31 checks
     - +48.7 ps
     - +9.1 ps
     - 80.946 mW
     - 22:46 to 23:07, 21 min
   * - 2.1
     - ``dedispersion_slice-spare``
     - PASS, 31 checks, release true
     - +47.0 ps
     - +8.8 ps
     - 77.430 mW
     - 23:07 to 23:30, 23 min
   * - 2.2
     - ``dedispersion_slice-metal``
     - PASS, 31 checks, release true
     - +47.0 ps
     - +8.8 ps
     - 77.430 mW
     - 23:30 to 23:54, 24 min

Each figure equals that of the release's earlier sign-off (runs 42 to 46 for releases 1.0 to 2.2, run 54 for
release 2.3), and the record check passed in every run. The lock check compared the project with its locked
files in every run, and ``report.json`` gives ``not_run []`` for each; releases 2.1 to 2.3 ran under the release
bars and give release true. The excerpts are in ``signoff/last_signoff*.txt``.

Layouts
-------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Release
     - Final DEF (SHA-256, first 16 digits)
     - Same as
   * - 1.0
     - d6238fb77da2cc86
     - run 42's
   * - 1.1
     - 7d9015f9f712d122
     - run 43's
   * - 2.0
     - 9bf6dfe37d4037bd
     - run 44's
   * - 2.1
     - ce63e2a35c05866c
     - run 45's
   * - 2.2
     - fc52aff0d53266fc
     - run 46's
   * - 2.3
     - c0e332eb63b6ccf5
     - not recorded for run 54; its six timing models and spare map equal the committed ones built in run 52
       on run 51's layout, and every sign-off figure equals run 54's

Every committed timing model, spare map and change list equals the one built (sign-off's rebuilt check), and
every LEF equals release 1.0's.

Own checks and proofs
---------------------

Read from the make log of run 57. Every figure that the release's earlier record gives (runs 42 to 46 and 54)
is the same here; release 2.1's leakage was not in run 45's record.

.. list-table::
   :header-rows: 1
   :widths: 8 20 14 12 12 10 10 14

   * - Release
     - clk_core insertion, skew with macros (ps)
     - clk_smp insertion, skew (ps)
     - Gated flops
     - SLVT cells
     - Reset release margin
     - Leakage SS (mW)
     - Final netlist proofs
   * - 1.0
     - 328.9, 76.6
     - 200.0, 72.2
     - 94.55%
     - 18.30%
     - 39.5 ps
     - 
     - off, func, shift; 0 open
   * - 1.1
     - 328.9, 76.5
     - 200.0, 72.2
     - 94.54%
     - 18.25%
     - 39.7 ps
     - 
     - off, func, shift; 0 open
   * - 2.0
     - 321.3, 73.7
     - 190.2, 56.1
     - 94.54%
     - 6.30%
     - 59.4 ps
     - 0.3212
     - RTL through both synthesis netlists to the placed and final netlists, shift; 0 open
   * - 2.1
     - 321.3, 73.7
     - 190.2, 56.1
     - 94.54%
     - 6.30%
     - 59.4 ps
     - 0.3224
     - as release 2.0; 0 open
   * - 2.2
     - 321.3, 73.7
     - 190.2, 56.1
     - 94.54%
     - 6.29%
     - 61.2 ps
     - 0.3224
     - as release 2.0; 0 open
   * - 2.3
     - 325.4, 53.0
     - 186.2, 39.3
     - 94.49%
     - 7.64%
     - 39.7 ps
     - 0.4561 before the spares, 0.4572 after
     - as release 2.0; 0 open

Transform clock off was 13.36% on the RTL and on each layout's netlist, reset X 0 cycles, scan chain faults
0, and the scan order of every final layout matched its stitching table. Each check's bad input failed as it
must (regional gates, the inferred gate in the regional share, the faulty spare copies). Release 1.1's frozen
table matched the ECO's cell list. Release 2.2's changed paths had +508.9 ps setup at SS and +54.9 ps hold at
FF, as in run 46. Release 1.0's hold trace ran.

Time and memory
---------------

The target ran from 21:30 to 23:58, 148 minutes. The six layouts and their views were done by 21:58, one after
another, beside the first sign-off runs; the six sign-off runs then followed one another with a few seconds
between them, and the own checks and proofs of each ran beside the next release's sign-off run. The last
release's checks ended 4 minutes after its sign-off run.

Peak memory, the largest sum of the resident sizes of the target's processes (threads counted once, read every
15 s, an upper bound), was 22.5 GiB, and the largest single process 9.0 GiB.

CI
--

``.ci/run`` on a clean clone with an empty HOME passed at a11e251 in 733 s, beside run 56 and the first 7 minutes of run 57.

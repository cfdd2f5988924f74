Release notes
=============

The dedispersion slice is released as a signed-off layout with its hand-off views. A release is declared on a
release run of the sign-off command (``signoff run ... --release``) that ends in SIGNOFF PASS. Each release
below gives the runs that built and signed it off, its figures, what it closed and what it left open. Every
figure names the run that made it, and the newest release comes first.

Release 2.3
-----------

Release 2.3 has release 2.2's function and meets two rules of the interface specification where release 2.2
did not. Misaligned sync marks at any spacing no longer overflow the sample FIFO, because the filter's input
stage restarts its search in one cycle and goes on reading the FIFO through the data-path reset (Stream
alignment, and Requests that meet, Sample FIFO empty). A chirp read met by a core reset returns one of the three
outcomes of its table, because no reset changes the crossing's chirp answer or a FIFO pointer while the other
side may sample it (Requests that meet, Chirp read and a core reset). The RTL and bench changes are a third pair
of patches in ``eco/release_2.3/`` on top of release 2.2's, applied by ``make r23-source``.

Release 2.3 is a new layout, made by release 2.0's flow from synthesis on and given 62 groups of spares by
release 2.1's spare stage, in ``build/r23`` (``make r23``). Release 2.2's clear of STATUS.sync_error is in its
RTL, so it needs none of the metal change's scripts. Its own constraints (``constraints/release_2.3/``) name the
sample FIFO's two new hold synchronizers, and its own layout settings (``flow/r23_settings.tcl``, read after
release 2.0's) set the macro clock aim to 47 ps, against release 2.0's 60, and keep each regional gate 2 um
inside its region. The Vt recovery now undoes whole a round whose swaps are on none of the failing paths, which
no older release's layout ever reached. The sign-off configuration is ``signoff/dedispersion_slice_r23.toml``,
with release 2.0's power goals, 124 tie nets and a [frozen] table against the layout before the spare stage.
The records are in ``runs/48_release_2_3.rst``.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 35 18 40

   * - Run
     - Command
     - Commit
     - Verdict
   * - 48 to 52
     - development: ``make r23``, sign-off runs with and without ``--record``, own checks and proofs, and two
       ``make r23-signoff`` runs that were stopped
     - working tree to 26994ae
     - see the run record; run 51's layout is the released one
   * - 53
     - ``make r23-signoff SIGNOFF_OPTIONS=--release`` from an empty build folder
     - 35ddf5e
     - SIGNOFF FAIL on the ``nets_rerouted`` goal alone (124 against 126, a figure of the older spare plans); the
       goal was set to this layout's plan
   * - 54
     - ``make r23-signoff SIGNOFF_OPTIONS=--release`` from an empty build folder
     - 4f89d84
     - SIGNOFF PASS, 31 checks, release true, nothing not run, in its one sign-off run; own checks and proofs
       passed; 39 min. Layout byte for byte run 51's. The excerpt is in ``signoff/last_signoff_r23.txt``.
   * - 55
     - DRC draws on run 54's layout, seeds 1 to 4
     - 4f89d84
     - 0 judged markers in every draw; with run 54's draw 167 of 325 windows covered

Results
~~~~~~~

The last column names the run that made each figure.

.. list-table::
   :header-rows: 1
   :widths: 36 20 34 10

   * - Figure
     - Limit or goal
     - Release 2.3
     - Run
   * - logic power, ``power_mw - macro_power_mw``, TT, workload
     - ≤ 16.146 mW
     - 15.189 mW
     - 54
   * - total power, TT, workload
     - ≤ 80.946 mW
     - 78.201 mW
     - 54
   * - standard-cell leakage at SS (own)
     - < 0.687 mW
     - 0.457 mW, spares included
     - 54
   * - setup at SS, hold at FF, both modes
     - ≥ 0
     - setup +46.3 ps (func, SS), hold +8.2 ps (func and shift, FF)
     - 54
   * - clk_core insertion, skew with the macro clock pins, SS (own clock report)
     - ≤ 350, ≤ 80 ps
     - 325.4, 53.0 ps
     - 54
   * - clk_smp insertion and skew, SS (own clock report)
     - ≤ 350 and 80 ps
     - 186.2 and 39.3 ps
     - 54
   * - static IR drop, worst rail
     - ≤ 2.5%
     - 2.19%
     - 54
   * - spare groups, cells and tie nets
     - a group within 20 um of every flop
     - 62 groups, 992 spares, 124 tie nets, 17.9 um at most
     - 54
   * - cells added, removed, resized, moved against the layout before the spare stage (frozen)
     - spares only
     - 1,116 added (spares and tie cells), 0, 0, 0
     - 54
   * - equivalence of the final netlist with release 2.3's RTL
     - proved, 0 open
     - proved: sign-off's check, and the own chain from the RTL through both synthesis netlists and the placed
       netlist to the final netlist, shift off, functional and shift
     - 54
   * - mutants killed, all and control; coverage
     - bars of the limits
     - 29 of 30 and 15 of 20 caught; 997 of 997 lines and 386 of 386 branches
     - 54
   * - DRC
     - 0 judged markers
     - 0 in 5 draws (run 54's and seeds 1 to 4), 167 of 325 windows
     - 54, 55
   * - checks under the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks, release true
     - 54

Closed
~~~~~~

* Runs of 40 misaligned marks 1 to 7 samples apart, at the nominal rate and 1% above it, leave STATUS.overflow
  clear, and the stream from the last mark is bit-exact from frame 1 (``mark_runs``, ``mark_runs_fast``). The
  same runs pass at TAPS 4 in the simulator (``make r23-taps4``). On release 2.2's RTL they fail.
* A core reset swept in 0.5 ns steps across the capture of a chirp read's answer gives only the phase, a
  refusal or 0 with the error bit clear (``chirp_reset_capture``), and the assertion
  ``answer_still_until_taken`` fires on a copy whose answer the reset clears.
* The FIFO's read pointer returns to 0 only while the write side is held; ``read_pointer_jump`` fires on a copy
  with the old reset (``make r23-mend-check``, in CI).
* The interface specification closes thirteen gaps and gives the filter's figures below TAPS 7, and the design
  plan gives the filter's load below TAPS 7.

Open
~~~~

* ``write_pointer_jump`` was never seen to fire, since the write pointer's old jump was already covered by the
  clock ratio. The write side's half of the handshake has no test that needs it.
* The mutant check leaves one mutant of all and five control mutants alive, the same counts as release 2.2.
* Logic power rose from 14.416 to 15.189 mW and standard-cell leakage at SS from 0.322 to 0.457 mW against
  release 2.2, within release 2.0's goals, and the SLVT share from 6.29% to 7.64%. This was not looked into.
* DRC has covered 167 of the layout's 325 windows in five draws, each with 0 judged markers (runs 54 and 55).
* The TAPS 4 runs are outside sign-off's bench and compare beats in subband, frame and offset alone.

Every release from one make signoff
-----------------------------------

``make signoff`` signs off every release from an empty build folder, the sign-off runs one at a time in the order
below. At commit a11e251 it did so in one pass (run 57, 148 minutes): each release's sign-off run ended in
SIGNOFF PASS with the figures of the release's earlier sign-off, and its own checks and proofs passed after it.
The final layouts of releases 1.0 to 2.2 are byte for byte those of runs 42 to 46, and release 2.3's timing models
and spare map equal the committed ones. The record is ``runs/56_every_release.rst``.

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 16 18

   * - Release
     - Verdict
     - Setup SS
     - Hold
     - Power TT
   * - 1.0
     - PASS, 30 checks
     - +127.8 ps
     - +9.7 ps
     - 80.921 mW
   * - 2.0
     - PASS, 30 checks
     - +47.0 ps
     - +8.8 ps
     - 77.429 mW
   * - 2.3
     - PASS, 31 checks, release true
     - +46.3 ps
     - +8.2 ps
     - 78.201 mW
   * - 1.1
     - PASS, 31 checks
     - +48.7 ps
     - +9.1 ps
     - 80.946 mW
   * - 2.1
     - PASS, 31 checks, release true
     - +47.0 ps
     - +8.8 ps
     - 77.430 mW
   * - 2.2
     - PASS, 31 checks, release true
     - +47.0 ps
     - +8.8 ps
     - 77.430 mW

Every release at one commit
---------------------------

At commit 9d32b43 each release's make target (for release 1.0 ``make signoff``, which then signed off release 1.0
alone and is now ``make base-signoff``) ran from an empty build folder, in a clean clone of its own, and
ended in SIGNOFF PASS in its one sign-off run, with its own checks and proofs run by the target after it (runs
42 to 46). Each final layout is byte for byte the one that the release's earlier runs signed off. Power is the
total over the workload at TT, setup the functional worst slack at SS, hold the worst of both modes and all
corners; the wall time includes the wait for the one sign-off slot (run 42's record gives the build, wait,
sign-off and peak memory of each).

.. list-table::
   :header-rows: 1
   :widths: 7 8 30 9 16 9 8 9 9

   * - Run
     - Release
     - Command
     - Commit
     - Verdict
     - Setup
     - Hold
     - Power
     - Wall time
   * - 42
     - 1.0
     - ``make signoff``
     - 9d32b43
     - SIGNOFF PASS, 30 checks
     - +127.8 ps
     - +9.7 ps
     - 80.921 mW
     - 51 min
   * - 43
     - 1.1
     - ``make eco-signoff``
     - 9d32b43
     - SIGNOFF PASS, 31 checks
     - +48.7 ps
     - +9.1 ps
     - 80.946 mW
     - 147 min
   * - 44
     - 2.0
     - ``make lowpower-signoff``
     - 9d32b43
     - SIGNOFF PASS, 30 checks
     - +47.0 ps
     - +8.8 ps
     - 77.429 mW
     - 137 min
   * - 45
     - 2.1
     - ``make spare-signoff SIGNOFF_OPTIONS=--release``
     - 9d32b43
     - SIGNOFF PASS, 31 checks, release true
     - +47.0 ps
     - +8.8 ps
     - 77.430 mW
     - 122 min
   * - 46
     - 2.2
     - ``make metal-signoff SIGNOFF_OPTIONS=--release``
     - 9d32b43
     - SIGNOFF PASS, 31 checks, release true
     - +47.0 ps
     - +8.8 ps
     - 77.430 mW
     - 96 min

Release 2.2
-----------

Release 2.2 clears STATUS.sync_error in the core cycle in which the stream restarts, where ``enable_copy &&
map_valid`` holds while ``stream_enable`` is still 0 (Interface of the dedispersion slice, Clearing
STATUS.sync_error). Firmware can then clear the bit by writing CONTROL.enable 0 and then 1, without the core
reset that would also clear the chirp table. The clear needs no new register. The RTL and bench changes are a
second pair of patches in ``eco/sync_clear/``, with a design description of their own, and ``make
metal-source`` applies them after release 1.1's.

The change is made in metal alone on release 2.1's routed database. ``make metal-edits`` finds and proves the
changed register (``u_scheduler/status_sync_error``) as release 1.1's ECO did, maps its cone again by synthesis
restricted to the spare kinds and proves the result. ``make metal-assign`` puts each of the cone's six cells on
the nearest free spare of its kind, all of them in group g33 within 5 um of the register. ``make metal`` then
moves the pins from the tie nets onto the change's nets and routes the 15 nets with every other net held. No
cell is added, removed, moved or resized. The sign-off configuration is ``signoff/dedispersion_slice_metal.toml``,
with release 2.0's goals, ``nets_rerouted`` at 15 and a [frozen] table whose start is release 2.1's final
layout, keeping ports, pins, pin order, outline, base layers, clock tree and the layers V7, M8, V8 and M9.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 35 18 40

   * - Run
     - Command
     - Commit
     - Verdict
   * - 37
     - development of the metal change: ``make metal-edits``, ``metal-assign`` and ``metal``, the own checks,
       the proofs and sign-off's frozen check alone
     - b72d4c4 to ecc3cea
     - no whole sign-off run. Frozen check passed, own checks and proofs passed.
   * - 38
     - ``make metal-signoff`` from a clean build, releases 2.0 and 2.1 included, its sign-off run with
       ``--release``
     - ecc3cea, and 508ceb2
     - SIGNOFF FAIL on the record check alone (no recorded logic power for release 2.2); after the figures were
       recorded, the sign-off run repeated on the same build with ``--release``: SIGNOFF PASS, 31 checks,
       release true, nothing not run. Own checks and proofs passed.
   * - 46
     - ``make metal-signoff SIGNOFF_OPTIONS=--release`` from an empty build folder, releases 2.0 and 2.1
       included
     - 9d32b43
     - SIGNOFF PASS, 31 checks, release true, nothing not run, in its one sign-off run; own checks and proofs
       passed. Layout byte for byte run 38's. The excerpt is in ``signoff/last_signoff_metal.txt``.
   * - 47
     - DRC draws on release 2.2's layout, seeds 4, 7, 13, 14, 15, 19, 21, 30, 46 and 50
     - 9d32b43
     - 0 judged markers in every draw; 221 of 325 windows covered, the g33 window among them (seeds 14 and 19)

Results
~~~~~~~

The last column names the run that made each figure.

.. list-table::
   :header-rows: 1
   :widths: 36 20 34 10

   * - Figure
     - Limit or goal
     - Release 2.2
     - Run
   * - logic power, ``power_mw - macro_power_mw``, TT, workload
     - ≤ 16.146 mW
     - 14.416 mW
     - 38
   * - total power, TT, workload
     - ≤ 80.946 mW
     - 77.430 mW
     - 38
   * - leakage inside the power figure, TT
     - none
     - 1.597 mW
     - 38
   * - standard-cell leakage at SS (own)
     - < 0.687 mW
     - 0.322 mW (run 37's layout, the same as run 38's)
     - 38
   * - setup at SS, hold at FF, both modes
     - ≥ 0
     - setup +47.0 ps (func, SS), hold +9.3 ps (func, FF) and +8.8 ps (shift, FF)
     - 38
   * - changed paths into ``status_sync_error``, setup at SS and hold at FF (router's timing)
     - ≥ 0
     - +508.9 ps and +54.9 ps
     - 37
   * - clk_core insertion, skew with the macro clock pins, SS (own clock report)
     - ≤ 350, ≤ 80 ps
     - 321.3, 73.7 ps, as in release 2.0
     - 37
   * - clk_smp insertion and skew, SS (own clock report)
     - ≤ 350 and 80 ps
     - 190.2 and 56.1 ps, as in release 2.0
     - 37
   * - static IR drop, worst rail
     - ≤ 2.5%
     - 2.15%
     - 38
   * - spares taken
     - kinds of one group
     - 6 of 1,136, all in g33: AOI21, two NAND2, NOR2, INV and BUF
     - 37
   * - cells added, removed, resized, moved (frozen)
     - 0
     - 0, 0, 0, 0
     - 37
   * - nets rerouted (frozen)
     - goal 15
     - 15 (6 new, 9 changed)
     - 37
   * - mask layers changed
     - metal and via layers only
     - M1 to M7 and V1 to V6. Base layers, V7, M8, V8 and M9 unchanged.
     - 37
   * - equivalence of the final netlist with release 2.2's RTL
     - proved, 0 open
     - proved: sign-off's check of all 8,879 registers against the gated netlist, and the own chain from the RTL
       through both synthesis netlists and the reference placed netlist to the final netlist (run 38)
     - 38
   * - mutants killed, all and control; coverage
     - bars of the limits
     - 29 of 30 and 15 of 20 caught; 977 of 977 lines and 384 of 384 branches
     - 38
   * - checks under the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, 31 checks, release true
     - 38

Closed
~~~~~~

* STATUS.sync_error clears where the stream restarts, with no new register (review row E1). The bench adds
  runs for a clear by re-enable, a bit that stays set without a start, a core reset with enable 0 and 1 (where
  map_valid starts the stream with enable already set), a ring reset with its resend of CONTROL, and the clear
  cycle (``sync_clear_enable``, ``sync_kept``, ``sync_clear_core``, ``sync_clear_ring``, ``sync_clear_cycle``).
* A sync error can't be detected in the cycle of a start, as the interface explains, and an assertion beside
  the RTL change fails any simulation in which the two meet. ``sync_clear_cycle`` brings sync marks and starts
  close together to aim at it (review row E4).
* A sample reset with a mask set now has a test (``mask_sample_reset``), which kills mutant 1.1/9. ``make
  metal-function-check`` at b87dd5b passed lock, design, bench, coverage (977 of 977 lines, 384 of 384 branches)
  and mutants (29 of 30 and 15 of 20 caught).
* The cone is mapped onto the spare kinds alone, and release 1.1's netlist with the six cells added is proved
  equal to release 2.2's synthesis netlist, which is proved equal to its RTL (``make metal-edits``, review row
  E3, run 37).
* On the development build the frozen check found no cell added, removed, resized or moved, 15 nets rerouted,
  and base layers, clock tree and the layers V7 to M9 unchanged. The router's checker found no marker (review
  row E2, run 37).
* On the development build the final netlist proved against release 2.2's RTL through both synthesis netlists
  and a reference placed netlist with the change's cells, shift off and in the functional mode, and against that
  reference in shift. The changed register keeps its new synthesis name in the gated netlist, so that the link
  that pairs registers by name finds it (run 37).
* The views of release 2.2 (``make metal-handoff``), whose LEF equals release 1.0's, and its timing models,
  spare map and change list in ``abstract/release_2.2/`` (``make metal-abstract``).

Open
~~~~

The items of release 2.1 still hold. Release 2.2 adds these:

* The change touches 13 mask layers, M1 to M7 and V1 to V6. Its new nets need M2 and M3 alone, but the router
  routes a net anew once its pins change, and four of the six register outputs that the cone taps run up to M7.
  A change held to the lower layers would need a router that keeps a changed net's existing wires.
* The assertion of review row E4 sits beside the RTL change rather than in the bench, because sign-off's design
  check does not let the bench reach inside the design. It is part of the patched RTL, so it runs in every
  simulation of release 2.2.
* Group g33 has no AOI21 or buffer left, so a later change near that register takes those kinds from another
  group.
* DRC has covered 221 of the layout's 325 windows in 14 draws, each with 0 judged markers (runs 46 and 47).
  The window of group g33 and the new nets is among them; six windows on the change's rerouted register
  outputs are not, each mostly over a macro.

Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with spare cells added and nothing else changed, the base for later
changes in metal alone. The RTL, the bench and the design description are release 1.1's, as in release 2.0.
``make spare`` builds it in ``build/spare/`` from release 2.0's final database. Fill is taken out under the
chosen sites, 71 spare groups are placed, fill goes back, and the 142 tie nets are routed on M2 and M3 with
every other wire held as an obstruction. A site is taken only where the cell's M1, V1 and M2 shapes clear every
routed wire and via.

A group holds one SDFHx1 scan flop, three INVx1, two NAND2xp5, two NOR2xp33, two NAND3xp33, one AOI21xp5, two
OAI21xp5, one AOI22xp5, one XOR2xp5 and one BUFx2, all RVT, with a TIELO and a TIEHI. ASAP7 has no 2:1
multiplexer, so a change builds one from an AOI22 and an inverter. Inputs are tied and outputs left open, and
every instance is named ``spare_`` with its group and kind, so that the own checks and the frozen check's
exception find them. The spare flops are on no scan chain and their clock pins are tied, so the chain table and
the clock trees are release 2.0's. Run 35 derives the groups and the mix. The sign-off configuration is
``signoff/dedispersion_slice_spare.toml``, with release 2.0's goals, ``nets_rerouted`` at 142 and a [frozen]
table whose start is release 2.0's final layout, keeping ports, pins, pin order, outline, placement, clock tree
and logic, with ``spare_*`` excepted.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 35 18 40

   * - Run
     - Command
     - Commit
     - Verdict
   * - 35
     - the spare plan: ``make spare-plan`` and ``make spare-cones`` on release 2.0's layout
     - 885c9b2 (the record)
     - no sign-off run. The goal of 142 rerouted nets was set before the first spare layout.
   * - 36
     - ``make spare-signoff`` from a clean build, release 2.0 included, its sign-off run with ``--release``
     - 39998f1, and 508ceb2
     - SIGNOFF FAIL on the record check alone (no recorded figures for release 2.1); after the figures were
       recorded, the sign-off run repeated on the same build with ``--release``: SIGNOFF PASS, 31 checks,
       release true, nothing not run.
   * - 45
     - ``make spare-signoff SIGNOFF_OPTIONS=--release`` from an empty build folder, release 2.0 included
     - 9d32b43
     - SIGNOFF PASS, 31 checks, release true, nothing not run, in its one sign-off run; own checks and proofs
       passed. Layout byte for byte run 36's. The excerpt is in ``signoff/last_signoff_spare.txt``.

Results
~~~~~~~

Release 2.0's figures are those of run 32. The last column names the run that made release 2.1's figure, and
"development" is the development build of ``make spare``.

.. list-table::
   :header-rows: 1
   :widths: 30 16 18 26 10

   * - Figure
     - Limit or goal
     - Release 2.0
     - Release 2.1
     - Run
   * - logic power, ``power_mw - macro_power_mw``, TT, workload
     - ≤ 16.146 mW
     - 14.415 mW
     - 14.416 mW
     - 36
   * - total power, TT, workload
     - ≤ 80.946 mW
     - 77.429 mW
     - 77.430 mW
     - 36
   * - leakage inside the power figure, TT
     - none
     - 1.597 mW
     - 1.597 mW
     - 36
   * - standard-cell leakage at SS (own)
     - < 0.687 mW
     - 0.321 mW
     - 0.322 mW (the spares' Liberty figures add 0.0012 mW)
     - 36
   * - setup at SS, func
     - ≥ 0
     - +47.0 ps
     - +47.0 ps
     - 36
   * - hold at FF, both modes
     - ≥ 0
     - +8.8 ps
     - +8.8 ps (shift), +9.3 ps (func)
     - 36
   * - clk_core insertion, skew with the macro clock pins, SS (own clock report)
     - ≤ 350, ≤ 80 ps
     - 321.3, 73.7 ps
     - 321.3, 73.7 ps
     - development
   * - clk_smp insertion and skew, SS (own clock report)
     - ≤ 350 and 80 ps
     - 190.2 and 56.1 ps
     - 190.2 and 56.1 ps
     - development
   * - static IR drop, worst rail
     - ≤ 2.5%
     - 2.15%
     - 2.15%
     - 36
   * - spare groups, spare cells, tie cells
     - none
     - none
     - 71, 1,136, 142
     - 35
   * - largest distance from a clk_core or clk_smp flop to its group (Manhattan)
     - ≤ 20 um
     - none
     - 17.2 um
     - 35
   * - spare and tie cell area
     - none
     - none
     - 104.6 um2 (1.35% of release 2.0's 7,762 um2)
     - 35
   * - cells added, removed, resized, moved (frozen)
     - ``spare_*`` only
     - none
     - 1,278, 0, 0, 0
     - development
   * - nets rerouted (frozen)
     - goal 142
     - none
     - 142
     - development
   * - wire length
     - none
     - 311,333 um
     - 312,210 um
     - development
   * - equivalence of the final netlist with the patched RTL
     - proved, 0 open
     - proved
     - proved: sign-off's check of all 8,879 registers, unused spares left out, and the own chain through release
       2.0's netlists (run 36)
     - 36
   * - mutants killed, all and control; coverage
     - bars of the limits
     - passed
     - 27 of 30 and 15 of 20 caught; 976 of 976 lines and 386 of 386 branches
     - 36
   * - checks under the release bars
     - SIGNOFF PASS
     - SIGNOFF PASS, 30 checks (run 31)
     - SIGNOFF PASS, 31 checks, release true
     - 36

The flow's own timing report of the development build gives release 2.0's worst slacks for every path group,
within 1.1 ps.

Closed
~~~~~~

* Every clk_core and clk_smp flop has a group within 17.2 um, with 71 groups on a staggered grid and the points
  added for the macro channels (run 35).
* The mix follows release 1.1's changed cones mapped to the spare kinds, with one more inverter, NAND3 and OAI21
  than the first mix and no multiplexer (``make spare-cones``, review row E3).
* Spare sites clear the routed M1, V1 and M2 shapes, and the tie nets are routed with every other net held. On
  the development build the router's checker found no marker, and the frozen check found every release 2.0
  cell and pin and the clock tree unchanged, with the 142 tie nets the only nets rerouted (review row E2).
* The own checks that count flops (gated and SLVT shares, chain order, untimed endpoints, clock report) leave
  unused spares out by their prefix and say so, and fail on a faulty spare (``make spare-checks-bad``).
* The layout netlist for the proofs leaves out unused spare cells, and stops on a spare with an open input or a
  tied spare that drives a load. On the development build the final netlist then proved against the RTL
  through release 2.0's chain, shift off, functional and in shift (``make spare-equiv``).
* The views of release 2.1 (``make spare-handoff``), whose LEF equals release 1.0's, and its timing models and
  spare map in ``abstract/release_2.1/`` (``make spare-abstract``).

Open
~~~~

The items of release 2.0 still hold, since its layout is unchanged. Release 2.1 adds these:

* The spares are 2.2% of the cells, above the plan's estimate of about 1.3%, because the macro channels of the
  subband and transform regions left flops out of reach of the grid and took 18 more groups.
* The distance from the clk_ring flops to their nearest group was not measured.
* The mix is meant for changes of a few gates near one register. A change of release 1.1's size would need
  about 123 groups' worth of OAI21 and can't be made in metal alone.
* No change has used a spare flop yet. One that does must connect its clock to the nearest leaf net, which adds
  a sink (up to about 6 ps on that leaf at SS, against 6.3 ps of skew room), leave clock_tree out of its frozen
  keep with the reason, and stitch the flop into its chain with the chain table updated.
* Release 2.1 signs off with release 1.1's locked bench, in which mutant 1.1/9 survives and a sample reset with
  a mask set has no test. Release 2.2's bench covers both.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function for lower workload power. The RTL, the bench and the
design description are release 1.1's (the patched copy that ``make eco-source`` builds), and ``make lowpower``
builds it in ``build/lowpower/`` with release 1.0's scripts and the settings of ``flow/lowpower_settings.tcl``
over them. Synthesis infers local clock gates for register groups of 8 bits and more in the polyphase, subband
and output regions (164 gates over 2,531 bits), the tree stage copies them to clusters of nearby flops (92
copies), the trunk takes faster cells and the macro branches follow the registers, and after routing 7,330
data-path cells go one Vt up. Outline, pins, pin order, macro placement, power grid, trunk route and regional
gate positions are release 1.0's, so the LEF abstract equals release 1.0's file. The analysis behind it is run
26 and the development run 27. The sign-off configuration is ``signoff/dedispersion_slice_lowpower.toml``.

Sign-off runs
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 7 35 18 40

   * - Run
     - Command
     - Commit
     - Verdict
   * - 28
     - ``make lowpower-signoff`` from a clean build
     - 96b9414
     - SIGNOFF FAIL on the record check alone: the goal's logic power had no row. 29 checks passed, the goals
       among them.
   * - 29
     - the sign-off step of run 28, ``signoff run signoff/dedispersion_slice_lowpower.toml``, on run 28's
       build, then ``make lowpower-checks`` and ``make lowpower-equiv``
     - 5906cb0
     - SIGNOFF PASS with 30 checks, goals 5/5, rebuilt 7/7, record 18/18. The own checks passed. The proofs
       of the final netlist against the placed one in shift and with the gate copies paired passed, and the
       placed netlist's proof against the RTL ended inconclusive (open).
   * - 30
     - ``make signoff`` from a clean build (release 1.0)
     - fc4c240
     - SIGNOFF PASS with 30 checks, rebuilt 7/7 and record 17/17, figures unchanged
   * - 31
     - ``signoff run signoff/dedispersion_slice_lowpower.toml --release`` on run 28's layout
     - 7bcb3a3
     - SIGNOFF PASS with 30 checks under the release bars, release true, nothing not run (37 minutes)
   * - 32
     - ``make lowpower-signoff`` from a clean build: flow, views, sign-off, own checks, equivalence
     - b17c37f
     - SIGNOFF PASS with 30 checks, goals 5/5, rebuilt 7/7, record 18/18, layout equal to run 28's (DEF byte
       for byte). The own checks passed, and the final netlist is proved equal to the patched RTL (through
       the synthesis netlists without and with the inferred gates and the placed netlist) and to the placed
       netlist in shift.
   * - 33
     - ``make eco-signoff`` from a clean build (release 1.1)
     - b17c37f
     - SIGNOFF PASS with 31 checks, frozen 7/7, goals 5/5, record 17/17, figures and layout those of run 22
   * - 34
     - ``make signoff`` from a clean build (release 1.0)
     - b17c37f
     - SIGNOFF PASS with 30 checks, rebuilt 7/7, record 17/17, figures those of runs 18, 25 and 30
   * - 44
     - ``make lowpower-signoff`` from an empty build folder
     - 9d32b43
     - SIGNOFF PASS with 30 checks, goals 5/5, record 18/18; own checks and proofs passed. Layout byte for byte
       run 32's. The excerpt is in ``signoff/last_signoff_lowpower.txt``.

Results
~~~~~~~

Before and after, release 1.1 (runs 22 and 26) against release 2.0 (runs 28 and 32, the same layout), sign-off
figures unless named:

=========================================  ===============  ===============
Figure                                     Release 1.1      Release 2.0
=========================================  ===============  ===============
power_mw, TT, workload                     80.946           77.429
macro_power_mw (views and estimates)       63.007           63.014
logic power (power_mw - macro_power_mw)    17.940           14.415 (-19.6%)
register internal power                    9.589            6.821
clock network                              4.847            4.361
combinational                              3.504            3.233
leakage inside those, TT                   1.676            1.597
standard-cell leakage at SS (own)          0.687            0.321
setup func SS / TT / FF (ps)               +48.7 / +280.2   +47.0 / +257.4
                                           / +353.8         / +318.8
hold FF, func / shift (ps)                 +9.1 / +9.1      +9.3 / +8.8
clk_core insertion, skew at SS (own)       328.9, 76.5      321.3, 73.7
clk_smp insertion, skew at SS (own)        200.0, 72.2      190.2, 56.1
logic cells, cell area (um2)               47,974, 8,038.2  46,003, 7,761.6
local gates                                0                256 (164 inferred, 92 copies)
hold buffers                               255              754
SLVT share (own)                           18.25%           6.30%
gated share (own)                          94.54%           94.54%
static IR drop, worst rail                 2.24%            2.15%
wire length (um)                           332,883          311,333
=========================================  ===============  ===============

Insertion and skew by region and corner (own clock report, nominal, macro pins included):

===========  ===========  ======  ====================  ====================
Clock        Region       Corner  Release 1.1 (ps)      Release 2.0 (ps)
                                  latest / skew         latest / skew
===========  ===========  ======  ====================  ====================
clk_core     polyphase    SS      319.7 / 54.7          321.3 / 51.9
clk_core     polyphase    TT      232.4 / 41.8          239.3 / 38.9
clk_core     polyphase    FF      185.3 / 35.3          194.9 / 32.5
clk_core     subband      SS      310.7 / 44.4          312.8 / 65.2
clk_core     subband      TT      226.2 / 32.6          230.8 / 44.2
clk_core     subband      FF      180.5 / 26.5          186.6 / 33.2
clk_core     transform    SS      328.7 / 76.2          302.6 / 36.9
clk_core     transform    TT      237.1 / 55.9          223.8 / 28.0
clk_core     transform    FF      187.0 / 45.1          180.6 / 23.0
clk_core     output       SS      320.0 / 6.5           313.0 / 17.8
clk_core     output       TT      232.0 / 5.2           232.0 / 12.8
clk_core     output       FF      183.4 / 4.7           187.1 / 10.6
clk_core     free tree    SS      328.9 / 72.3          311.3 / 56.2
clk_core     free tree    TT      239.4 / 51.3          231.2 / 40.8
clk_core     free tree    FF      188.6 / 38.5          186.1 / 32.0
clk_core     all regions  SS      328.9 / 76.5          321.3 / 73.7
clk_core     all regions  TT      239.4 / 58.3          239.3 / 52.7
clk_core     all regions  FF      188.6 / 46.6          194.9 / 41.6
clk_smp      free tree    SS      200.0 / 72.2          190.2 / 56.1
clk_smp      free tree    TT      145.6 / 55.3          139.7 / 44.4
clk_smp      free tree    FF      116.2 / 46.4          111.8 / 37.7
===========  ===========  ======  ====================  ====================

Closed
~~~~~~

* Logic power 14.415 mW, 80.4% of release 1.1's 17.940 mW (goal at most 90%), and total power 77.429 mW
  against 80.946 mW (run 28, goals 5 of 5).
* Standard-cell leakage at SS 0.321 mW against 0.687 mW.
* Every target of the specification holds (the README's table), with the LEF abstract equal to release 1.0's.
* Review rows D1 to D4 have their fixes and checks (Design review).
* At the commit of run 32, ``make eco-signoff`` (release 1.1, run 33) and ``make signoff`` (release 1.0, run
  34) still end in SIGNOFF PASS.
* The final netlist is proved equal to the patched RTL with shift off and in the functional mode, and to the
  placed netlist in shift; its chains are traced in table order (run 32). The placed netlist's link to the RTL
  runs through the synthesis of the same sources without the inferred gates, and CI runs it
  (``make lowpower-equiv-placed``).

Open
~~~~

* Hold buffers rose from 255 to 754, most on macro inputs, because the macro branches were delayed to follow
  the registers, and on scan inputs inside the gated regions, which spread by 10 to 20 ps more.
* The SRAM macros' typical-only views make the macro power (63.0 mW), the drop and the paths through them
  estimates.
* clk_core's skew with the macro clock pins is 73.7 of 80 ps at SS, because the macros lead on purpose.
* The transform region and the free clk_core tree got no local gates, and RTL changes that would let more
  groups be gated are listed in run 26 for a later revision.
* Shift mode is timed only in sign-off.
* Release 2.0 signs off with release 1.1's locked bench, in which mutant 1.1/9 survives and a sample reset with
  a mask set has no test. Release 2.2's bench tests one (``mask_sample_reset``) and kills the mutant.
* DRC on release 2.0 covered 196 of the 325 windows (the default draw and seeds 1 to 11, 0 judged markers,
  run 32); 129 have never been checked.

Release 1.1
-----------

Release 1.1 adds the output mask of CONTROL bits 15:8 (Interface of the dedispersion slice, Register map and
Masked subbands). A burst of a masked subband leaves with ``out_valid`` low, decided once at its first beat,
and with mask 0 the ports behave exactly as in release 1.0.

The release is an ECO on release 1.0's routed database. The committed ``rtl/`` and ``tb/`` stay release 1.0's,
and the change is the pair of patches in ``eco/``. ``make eco`` applies them to a copy, synthesizes it with the
same script, finds and proves the changed registers, copies their cones into the routed database, stitches the
new scan flops and routes the changed nets (run 21). The sign-off configuration of the release is
``signoff/dedispersion_slice_mask.toml``, with the same locked limits, a [frozen] table and goals of its own.

Sign-off runs
~~~~~~~~~~~~~

Release 1.1 is declared on run 23. ``signoff/last_signoff_mask.txt`` holds the excerpt of the latest run, 43.

.. list-table::
   :header-rows: 1
   :widths: 7 35 18 40

   * - Run
     - Command
     - Commit
     - Verdict
   * - 20
     - ``make signoff`` from a clean build (release 1.0)
     - 20b2a37
     - SIGNOFF PASS with 30 checks, rebuilt 7/7 and record 17/17. The LEF abstract's clock pins are now USE
       CLOCK, and the layout is run 18's.
   * - 22
     - ``make eco-signoff`` from a clean build
     - 3119af4, with the ECO's record rows of bb51333
     - SIGNOFF PASS with 31 checks passed, the frozen check and the goals among them. The own checks and the
       equivalence proofs passed.
   * - 23
     - ``signoff run signoff/dedispersion_slice_mask.toml --release`` on the layout of run 22
     - c551cc4
     - SIGNOFF PASS under the release bars. CI passed at that checkout.
   * - 25
     - ``make signoff`` from a clean build (release 1.0)
     - f4e6362
     - SIGNOFF PASS with 30 checks, rebuilt 7/7 and record 17/17. Release 1.0 still builds and signs off
       unchanged with the ECO in the repository. The run is recorded with run 20.
   * - 43
     - ``make eco-signoff`` from an empty build folder
     - 9d32b43
     - SIGNOFF PASS with 31 checks, frozen 7/7, goals 5/5, record 17/17; own checks and proofs passed. Layout
       byte for byte run 22's. The excerpt is in ``signoff/last_signoff_mask.txt``.

Results
~~~~~~~

Every target of the specification holds as for release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Target
     - Limit
     - Release 1.1 (run 22)
   * - setup at SS / hold at FF, both modes
     - ≥ 0
     - +48.7 ps / +9.1 ps
   * - clk_core insertion, skew with the macro clock pins (over the registers)
     - ≤ 350, ≤ 80 ps
     - 328.9, 76.5 ps (25.4 ps)
   * - clk_smp insertion and skew
     - ≤ 350 and 80 ps
     - 200.0 and 72.2 ps
   * - clk_core flops behind a regional gate
     - ≥ 90%
     - 94.54% (7,654 of 8,096)
   * - transform clock off, RTL and layout netlist
     - ≥ 12%
     - 13.36%
   * - SLVT share of cells
     - ≤ 25%
     - 18.25%
   * - die area, outline frozen
     - ≤ 31,660 um2
     - 31,659 um2
   * - static IR drop, worst rail
     - ≤ 2.5%
     - 2.24%
   * - frame_cycles, latency_cycles
     - ≤ 640, ≤ 12,000
     - 640, 7,879
   * - ECO: cells added, release cells moved
     - ≤ 958, 0
     - 512, 0 (360 removed, 0 resized, 1,649 nets rerouted)
   * - equivalence: off, func against the patched RTL; shift against the ECO's placed netlist
     - proved, 0 open
     - 1,709, 1,717 and 37,225 points proved; 8 chains in table order
   * - mutants killed, all and control; coverage
     - bars of the limits
     - 90.0% and 75.0%; 976 of 976 lines, 386 of 386 branches

Closed
~~~~~~

* The mask in the interface, the specification, the reference model and the review table (rows M1 to M9),
  with five bench tests in one run of the patched bench.
* The ECO as scripted stages, each saving its database. The new registers' cones, scan and clock are
  connected without rebuilding the tree, and every release cell is locked.
* The hand-off corrections of release 1.0. The LEF abstract's clock pins are USE CLOCK, and every pin is held
  to the interface's port table (run 20). The worst paths by class are tabled in the release run's record
  (Release run of release 1.0, Worst paths by class).
* The views of release 1.1 (``make eco-handoff``), whose LEF equals release 1.0's, and its timing models in
  ``abstract/release_1.1/``. Chip integration takes the timing models and the layout views again, and nothing
  changes at the pins (Integration notes, Release 1.1).

Open
~~~~

The items of release 1.0 that still hold are the macros' estimates, the skew with the macro clock pins, shift
timed only in sign-off and sign-off's random-cycle RTL comparison. Release 1.1 adds these:

* Setup at SS fell from +127.8 to +48.7 ps. The worst path is release 1.0's reset path from
  ``u_scheduler/dp_reset``, whose buffered net now also feeds the output stage's new cones, and the ECO leaves
  release cells untouched.
* Wire length grew 4.7% for 512 cells, mostly in the drop logic's three select nets of about 155 loads.
* Mutant 1.1/9 (the output gate's window term stuck at 1) survives release 1.1's locked bench and stays a
  listed survivor there. Release 2.2's bench kills it with a timed sample reset (``mask_sample_reset``).
* Release 1.1's bench has no sample reset with a mask set, which release 2.2's bench tests
  (``mask_sample_reset``). The first-beat coincidence of review row M2 can't be aimed at.
* The DRC deck has checked 196 of release 1.0's 325 windows over ten draws (run 24), and release 1.1's layout
  on the default draw's 65. The other windows have never been checked.

Release 1.0
-----------

Release 1.0 is the layout that ``make flow`` builds at commit c7c8f1a.

The RTL was frozen at commit 3bec32d, with the outline that the 53% rule gave then (core 245.16 x 122.58 um).
Since the freeze the transform engine has gained the assertions of review rows R3 and P2. They add no logic,
and synthesis still gives 48,027 cells.

Sign-off runs
~~~~~~~~~~~~~

Release 1.0 is declared on run 19. ``signoff/last_signoff.txt`` holds the excerpt of the latest run, 42.

.. list-table::
   :header-rows: 1
   :widths: 7 35 18 40

   * - Run
     - Command
     - Commit
     - Verdict
   * - 18
     - ``make signoff`` from a clean build
     - c7c8f1a
     - SIGNOFF PASS with 30 checks passed, the record check agreeing with ``runs/signoff.csv``. Every own
       check, the final netlist's equivalence and the hold trace passed. The layout and figures are those of
       run 14.
   * - 19
     - ``signoff run signoff/dedispersion_slice.toml --release`` on the layout of run 18
     - c7c8f1a
     - SIGNOFF PASS under the release bars.
   * - 42
     - ``make signoff`` from an empty build folder
     - 9d32b43
     - SIGNOFF PASS with 30 checks, rebuilt 7/7, record 17/17; own checks, proofs and hold trace passed.
       Layout byte for byte run 39's. The excerpt is in ``signoff/last_signoff.txt``.

Results
~~~~~~~

Every figure below comes from run 18. The last column names the check that measured it. The four SRAM macro
types have typical-only timing views and the specification's every-cycle power, so the drop, the power and the
paths through the macros are estimates.

.. list-table::
   :header-rows: 1
   :widths: 34 16 22 28

   * - Target
     - Limit
     - Measured
     - Measured by
   * - clk_core setup at SS, extracted, 5% OCV
     - WNS ≥ 0 at 976.5625 ps
     - +127.8 ps
     - sign-off slack
   * - hold, both modes, SS/TT/FF
     - ≥ 0
     - +9.7 ps (worst, FF, both modes)
     - sign-off slack
   * - clk_core insertion, every region
     - ≤ 350 ps
     - 328.9 ps (SS)
     - ``make clock-report`` (Clock insertion and skew)
   * - clk_core skew across regions
     - ≤ 80 ps
     - 25.4 ps over the registers, 76.6 ps with the macro clock pins (SS)
     - ``make clock-report``
   * - clk_smp insertion and skew
     - ≤ 350 and 80 ps
     - 200.0 and 72.2 ps with the FIFO's write port (SS)
     - ``make clock-report``
   * - clk_core flops behind a regional gate
     - ≥ 90%
     - 94.55%
     - ``make gated-share``
   * - transform clock off in the workload
     - ≥ 12%
     - 13.36% (RTL and layout netlist)
     - ``make clock-off clock-off-netlist``
   * - SLVT share of cells
     - ≤ 25%
     - 18.3%
     - ``make slvt-share``
   * - utilization at the start of placement
     - 53%
     - 53.67%
     - ``make check``
   * - die area, outline frozen at RTL freeze
     - ≤ 31,660 um2
     - 31,659 um2 (249.48 x 126.90 um)
     - sign-off goals
   * - static IR drop, worst rail
     - ≤ 2.5%
     - 2.24%
     - sign-off ir
   * - frame spacing (FIGURE frame_cycles)
     - ≤ 640 cycles
     - 640
     - bench ``test=workload``
   * - west-to-east latency (FIGURE latency_cycles)
     - ≤ 12,000 cycles
     - 7,879 (offset 0 of each subband)
     - bench ``test=workload``
   * - signal routing layers
     - M1 to M7
     - M2 to M7
     - sign-off routing, ``make check``
   * - cells, synthesized (TAPS 12)
     - plan: 48,027 at TAPS 12, the largest accepted (about 52,000 was an estimate before the RTL)
     - 48,027; 51,175 placed standard cells (45,625 to 48,622 for TAPS 8 to 12, Dedispersion slice: design
       plan, Size)
     - sign-off size, ``make instance-classes``
   * - mutants killed, all and control
     - bars of the limits
     - 90.0% and 75.0%
     - sign-off mutants

Sign-off's own clock figure ``clock_skew_ns`` (72.4 ps) takes every register of both modes at the midpoint of
its early and late arrival, so in the shift mode it spans all the trees on clk_scan. The clock report gives it
beside the target's reading (Clock insertion and skew).

The worst setup path of each class at SS and the worst hold path of each mode at FF, with sign-off's slacks,
are tabled in the release run's record (Release run of release 1.0, Worst paths by class).

Closed
~~~~~~

* Hold repair at its causes (run 13, review rows L1 to L4). Macro clock branches, the shift-only balance of
  clk_smp and clk_ring, and no padding of ends that meet the margin took the hold buffers from 2,130 to 255.
* The outline frozen at RTL freeze, held as a goal on die_area_um2.
* The final netlist proved equal to the RTL with shift off and in the functional mode, and to the placed netlist
  in shift (``make equiv-final``, run 12).
* Review rows C1 to C5 and P3 with their tests, the mutant draws with seeds 1 to 4 (run 11), and the full FIFO
  bursts that catch 2/23 and 3/15, the two survivors that had no test (run 16).
* DRC with four more window draws and no marker in a judged rule (run 17).
* The hand-off views (``make handoff``, Hand-off views) and the integration notes (Integration notes).

Open
~~~~

* The macros' typical-only timing views and every-cycle power make the paths through them, the power (80.9 mW)
  and the drop (2.24% of 2.5%) estimates.
* clk_core's skew with the macro clock pins counted is 76.6 ps of the 80 ps limit, because the macros lead the
  registers on purpose. Over the registers it is 25.4 ps.
* The flow times the functional mode only. Shift-mode hold rests on the shift balance and the west pins'
  early window, and shows only in sign-off (+9.7 ps).
* Sign-off's RTL comparison leaves 887 points of the arithmetic to random cycles. ``make equiv-final`` proves
  them (run 12).
* The DRC deck has checked 196 of the die's 325 windows over ten draws (run 24). The other 129 have never been
  checked.
* The control bar of mutant draw 2 stands at its limit (70.0%), because the check's proof that 2/99 is
  equivalent runs out of time. Every other survivor of the five draws is listed with its reason in the review
  table.

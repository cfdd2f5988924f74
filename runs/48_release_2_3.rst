Release 2.3: restarts that keep reading the sample FIFO, and crossing words held through resets
===============================================================================================

Release 2.3 mends two faults of release 2.2 and is laid out anew (``make r23``, build folder ``build/r23``) by
release 2.0's flow and release 2.1's spare stage, on 8 threads. Runs 48 to 52 built and checked it while the
scripts settled, and run 53 is ``make r23-signoff SIGNOFF_OPTIONS=--release`` from an empty build folder.

The faults
----------

Misaligned sync marks close together overflowed the sample FIFO at the nominal rate. Each restart set
``restart_request``, which held ``examine`` at 0 until the scheduler's data-path reset, itself held for 8 cycles
after its last trigger, had cleared the filter. The FIFO reads stopped for about 13 core cycles per mark while a
sample arrives every 4, so 14 marks on consecutive samples filled the 32 words. On release 2.2's RTL the new
test ``mark_runs`` read STATUS 0xF or 0xB during the marks at every spacing from 1 to 7, and with marks 1 or 2
samples apart the output stalled at beat 0 of 384.

A core reset cleared ``core_answer`` in the ring crossing while the ring side could be taking it into
``ring_answer``, two clk_ring flops after the acknowledge's toggle. The reply then left with the error bit clear
and data bits that were each the phase's or 0. The same kind of hazard was in the sample FIFO: the read pointer
returned to 0 at the first core edge of a core reset, while the write side sees that reset only two clk_smp
edges later and could take the jumped pointer as a full FIFO.

The mends
---------

* The input stage of the filter has its own reset, ``search_reset`` (core reset, sample reset, enable or
  map_valid low), and unlocks in the cycle that finds a misaligned sync or a gap mark. The offending sample is
  examined again in the next cycle, and the FIFO reads go on through the data-path reset. Only the first vector
  of the new stream waits for ``dp_reset`` to end (``filter_ready``).
* ``core_answer`` has no reset. It is cleared when the next chirp access starts, which is after the ring side has
  taken the last answer, so a reset that stops an access still acknowledges 0. The assertion
  ``answer_still_until_taken`` holds the answer still from the toggle to the capture.
* Each FIFO side returns its Gray pointer to 0 only once the other side's hold has come back through a new
  synchronizer. Assertions ``read_pointer_jump`` and ``write_pointer_jump`` check that the other side is held
  whenever a pointer jumps. The constraints list the two synchronizers under the crossing's bounds.

Tests
-----

``mark_runs`` and ``mark_runs_fast`` lock and burst for 4,000 samples (about 16,000 core cycles), then send 40
misaligned marks at each spacing from 1 to 7 samples, each at that position of the stream the mark before
started, at the nominal rate and 1% above it. STATUS.overflow is read over the ring throughout, and frame 1 of
the stream from the last mark must match the case bit for bit, with STATUS 0xE at the end. ``chirp_reset_capture``
reads a known nonzero phase with a core reset stepped in whole clk_ring cycles and then in 0.5 ns steps across the
capture of the answer, and each reply must be the phase, refused, or 0 with the error bit clear. On the mended
RTL the sweep gave 82 answered reads and 18 cut to 0. The bench cannot see each restart alone, so "every mark
restarts the stream" is shown only by the sync error, the clear FIFO and the stream aligned to the last mark.

``make r23-mend-check`` runs the new tests on the mended RTL and on copies with each mend taken back:

=============================  ======================================  ==========================================
Copy                           Tests                                   Result
=============================  ======================================  ==========================================
mended                         mark_runs, mark_runs_fast               BENCH PASS, no assertion
mended                         reset_core, chirp_reset_capture         BENCH PASS, no assertion
mended                         reset_sweep                             BENCH PASS, no assertion
search waits for dp_reset      mark_runs                               BENCH FAIL
answer cleared by the reset    reset_core, chirp_reset_capture         answer_still_until_taken fired 19 times
read pointer reset at once     reset_sweep                             read_pointer_jump fired 11 times
=============================  ======================================  ==========================================

``write_pointer_jump`` never fired on a copy with the old pointer resets. In release 2.2 the write pointer jumps
at the clk_smp edge after the sample reset, and the read side is held by then, because the reset reaches it
through two core flops in under a clk_smp period. The write side's half of the handshake removes that reliance
on the clock ratio, and no test shows a case that needs it.

``make r23-taps4`` runs ``mark_runs`` and ``mark_runs_fast`` at TAPS 4 in the simulator (a second top holds a
``defparam``), with the beat data compared only in subband, frame and offset and the nominal latency at 7,867
cycles. It passed on release 2.3's RTL and failed on release 2.2's (STATUS 0xF, output stalled at beat 0 of
384). Sign-off's bench runs TAPS 12 only.

Layout runs
-----------

Run 48 laid out the first mended RTL. The Vt recovery stopped with "setup 39.8 ps under the margin and no swap
left to undo": in the 80 ps round the worst path fell 0.2 ps under the 40 ps margin with no swap of that round on
the failing paths. ``flow/vt_swap.tcl`` now undoes such a round whole. The layout then routed with +58.7 ps of
setup at SS, and its sign-off run (bench without the new tests) failed only the record check, 30 checks passing,
+43.9 ps setup, +8.9 ps hold, 78.151 mW. The own regional-gates check failed: ``u_gate_output/u_icg`` stood at
86.5% of the core width, west of the output region's 87%, because the gate goes to the centre of its flops, which
spread from 193 to 238 um. The tree stage now keeps each regional gate 2 um inside its region.

Run 49 (the sources of a16fa81) put the output gate at 87.1%, and sign-off recorded +45.8 ps, +8.8 ps and
78.075 mW. The own clock report then failed: 82.8 ps of clk_core skew with the macro pins, nominal, from
``u_subband/u_ram1/u_macro/clk`` at 246.6 ps to the lockup latch ``scan_lockup_5`` (core to ring, on the
ungated tree in the north-west corner) at 329.4 ps, 11 ps after every register. Counting the lockup latches in
the tree stage's aim changed nothing, because at the stage's estimate the latch was not the latest sink, and
that edit was dropped. Run 50, ``make r23-signoff`` at cd19590 with the sources of run 49, was stopped during its layout
once run 49's clock report had failed. The macro aim in ``flow/lowpower_settings.tcl`` went from 60 to 47 ps,
which is 80 ps less the estimate's shortfall of up to 22 ps and the latch's 11 ps. Each macro branch took one
more delay cell.

Run 51 (the sources of 26994ae) is that layout:

=============================================  ===========  ===========  ===========
Figure                                         Run 48       Run 49       Run 51
=============================================  ===========  ===========  ===========
setup at SS after routing, flow (ps)           +58.7        +61.2        +71.7
cells one Vt up                                13,572       13,502       15,385
setup at SS, sign-off (ps)                     +43.9        +45.8        +46.3
hold, sign-off (ps)                            +8.9         +8.8         +8.2
power at TT (mW)                               78.151       78.075       78.201
output gate (% of the core width)              86.5         87.1         87.1
clk_core skew with macros, nominal (ps)        not run      82.8         53.0
=============================================  ===========  ===========  ===========

On run 51 the own checks of releases 2.0 and 2.1 passed (``make r23-checks``): four regional gates on the trunk,
clk_core insertion 325.4 ps and skew with the macro pins 53.0 ps (nominal) at SS, 94.49% of clk_core flops gated,
SLVT 7.64% of cells, transform clock off 13.36%, no unknown output after any reset, no scan chain fault, 39.7 ps
of reset release margin, standard-cell leakage 0.457 mW at SS, and every faulty spare copy refused. ``make
r23-equiv`` proved the final netlist equal to the RTL through both synthesis netlists and the placed one. Its
figures were recorded in ``runs/signoff.csv`` with ``--record``.

Sign-off from an empty build folder
-----------------------------------

Run 52, ``make r23-signoff SIGNOFF_OPTIONS=--release`` at 26994ae, failed sign-off's rebuilt check on the six
timing models and was stopped. The committed models were run 48's: ``make r23-abstract`` had reused run 48's
build folder, whose hand-off views were older than its layout, because the hand-off targets take
``final.odb`` as old (``-o``), so only the LEF and the spare map were written again. The models that run 52 built
from a layout byte for byte run 51's were committed (35ddf5e).

Run 53 at 35ddf5e ended in SIGNOFF FAIL on one goal: ``nets_rerouted`` 124, where the configuration asked for
126. The goal came from the spare plans of runs 48 and 49 (63 groups). With the macro aim of 47 ps the plan has
62 groups, so 124 tie nets, and the goal was set to that (4f89d84). Its other 30 checks passed, in 37 minutes.

Run 54 at 4f89d84 is the release run. It ended in SIGNOFF PASS with 31 checks, release true and nothing not
run, and the own checks and proofs after it passed. Its layout is byte for byte run 51's. It took 39 minutes: 8.5
to build the layout and views, 24 for the sign-off run and 6 for the checks and proofs, with a summed peak of
21.4 GiB (sampled every 15 s) and 10.7 GiB in its largest process. Sign-off's figures are in
``signoff/last_signoff_r23.txt``.

=============================================  ===================================
Figure                                         Run 54
=============================================  ===================================
setup at SS, sign-off                          +46.3 ps
hold at FF, both modes                         +8.2 ps
power at TT, logic less macros                 78.201 mW, 15.189 mW
IR drop, worst rail                            2.19% (VSS)
mutants, all and control                       29 of 30, 15 of 20
coverage                                       997 of 997 lines, 386 of 386 branches
DRC                                            0 judged markers, 65 of 325 windows
tie nets routed by the spare stage              124 (goal 124)
=============================================  ===================================

DRC draws
---------

Run 55 drew DRC windows on run 54's layout with ``signoff run signoff/dedispersion_slice_r23.toml --only drc
--seed N -j 7``, seeds 1 to 4, each with its own output folder. Every draw ran 65 windows in about 7 minutes and
judged no marker. Between 58,319 and 58,858 markers a draw lie in the 13 or 14 rules that stock blocks break too,
which sign-off does not judge. With run 54's draw, ``scripts/drc_windows.py`` counts 167 of the 325 windows
covered::

    draw run 54: 65 windows, 65 places, status pass, 0 judged markers
    draw seed 1 to 4: 65 windows each, status pass, 0 judged markers
    covered 167 of 325 windows
    drc_windows: PASS

Of the 158 windows never checked, 69 lie at least half over a macro (by the macros' LEF outlines in the DEF).

Not run or not checked
----------------------

* Metastability is argued, not simulated. The chirp test and the assertions are zero-delay RTL simulations.
* DRC has reached 167 of the 325 windows in five draws (runs 54 and 55).
* The layout's logic power (15.189 mW) and leakage (0.457 mW at SS) are above release 2.2's (14.416 and
  0.322 mW), though within release 2.0's goals. The Vt recovery ended with more SLVT cells (7.64% against 6.29%),
  and this was not looked into.

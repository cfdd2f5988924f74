Full sample FIFO without loss
=============================

Two mutants of the sample FIFO, rows 2/23 and 3/15 of the surviving-mutant table in the design review,
survived every run of their draws of sign-off's mutant check. Both corrupt a sample only while the FIFO is
full, and only a source faster than the interface allows can fill it. The interface says what a lost sample
does (Stream alignment, and Requests that meet), so a FIFO that reaches full without losing a sample must
still deliver every sample intact.

The overflow run now ends with bursts at four times the nominal rate. We judge each burst by what the ports
show, and no trial assumes which length loses a sample, which is where the attempt of run 11 went wrong. A
trial runs as follows:

* A sample reset clears STATUS.overflow and restarts the stream, after a core reset where sync_error was
  left set.
* The ``delay`` case runs at the nominal rate from its sync sample up to the start, then the burst, then a
  pause of 300 core cycles, long enough to empty the FIFO. STATUS is read.
* With STATUS 0xc nothing was lost. The rest of the first 4,660 samples follows at the nominal rate, and all
  384 beats of frame 1 must match the case.
* With 0xd (gap mark pending) or 0x9 (gap mark taken, searching) a sample was lost. The case is sent again
  from its sync sample, which must become sample 0, and STATUS must then read 0xf or 0xd. The first lossy
  trial is checked against the case, and the others by STATUS alone, as the earlier loss bursts are.

The bursts start at eight stream positions, 1,600 to 1,663 in steps of 9, one in each branch of a vector.
They lie inside the windows of frame 1 of subbands 0 and 1 and well clear of the sync sample at 1,536. At each
start the length moves down after a loss and up after none, until a burst that lost nothing is one sample
shorter than one that lost a sample. Each start gets six trials, and the run fails unless all eight starts
reach such a pair. With the first length set to 20 in a local copy of the bench, only 4 of 8 starts got there
and the run failed as it should.

Results
-------

The RTL passes at every start, with simulator seeds 1, 2 and 3 and with nine more seeds run locally. With
seed 1 there were 20 trials (9 lost nothing, 11 lost a sample):

.. list-table::
   :header-rows: 1

   * - Start
     - Longest burst without loss (seed 1)
     - Same, seeds 2 and 3
   * - 1,600
     - 48
     - 48
   * - 1,609
     - 47
     - 47
   * - 1,618
     - 46
     - 46
   * - 1,627
     - 45
     - 45
   * - 1,636
     - 45
     - 44
   * - 1,645
     - 47
     - 46
   * - 1,654
     - 48
     - 48
   * - 1,663
     - 48
     - 48

The filter takes branches 0 to 6 of a vector at one word every two cycles, then waits with branch 7 in the
FIFO's head register until its 28-cycle tap run ends. A FIFO that fills during that wait holds the 32 words
behind branch 7, so start plus length is a multiple of 8, as it is at the starts 1,600 to 1,627. It is then
truly full until the wait ends. Where it fills while the filter is reading, the write side, whose copy of the
read pointer lags by about three cycles, only believes it is full, and the word it would overwrite has already
been read. Both mutants need a truly full FIFO:

* 2/23 sees the read pointer one word ahead when the filter waits, because the pointer then stands at a
  multiple of 4. The burst one sample longer than the RTL's longest lossless one then overwrites the oldest
  unread sample, STATUS.overflow stays clear, and frame 1 fails from its first beat.
* 3/15 writes the macro in the idle cycle after the burst, which puts noise over the oldest unread sample.
  Frame 1 fails, or STATUS reads 0xe where the noise carried ``smp_sync``.

A local build without the error limit showed which starts kill each mutant. 2/23 failed at starts 1,600, 1,609
and 1,618 with seed 1, at 1,609 and 1,618 with seed 2, and in the same two branches with seed 3. 3/15 failed at
1,600 and 1,609 with seeds 1, 2 and 3. Sixteen starts one sample apart gave the same branches, so the branch in
which a burst starts decides the kill far more than the clock phase does.

Sign-off
--------

The mutant draws were run with ``signoff run signoff/dedispersion_slice.toml --only mutants --seed N -j 4``
(``--out build/signoff/mutants-seedN``), and the default draw without ``--seed``. Before is run 11's final
bench, with the same RTL and so the same mutants. The bars come from each run's report.json
(``mutants_percent`` and ``control_mutants_percent``).

.. list-table::
   :header-rows: 1

   * - Draw
     - Before
     - After
     - Mutant check time, before and after
   * - default
     - 90.0, 75.0
     - 90.0, 75.0
     - 371 s, 479 s
   * - 2
     - 86.7, 75.0
     - 90.0, 70.0
     - 436 s, 561 s
   * - 3
     - 93.3, 95.0
     - 96.7, 95.0
     - 356 s, 399 s
   * - 1
     - 93.3, 75.0
     - 93.3, 75.0
     - not timed, 707 s
   * - 4
     - 93.3, 100.0
     - 93.3, 100.0
     - not timed, 578 s

2/23 and 3/15 are now caught by ``test=overflow``. The control bar of draw 2 fell because of 2/99, a reset
constant of ``phase_read_d`` in the spectral unit. The check proved it equivalent in run 11's final pass, but
here, as in run 11's first pass, its proof ended undecided, so it counts as a survivor. It did so in both
runs of draw 2 (516 s with local simulations beside it, and 561 s alone), so this is the check's proof
running out of time and not the bench. Draw 2's control bar then stands at 14 of 20, exactly at its limit.

``signoff run signoff/dedispersion_slice.toml --only bench -j 4 --out build/signoff/bench`` passed (12 runs,
``bench_latency_cycles`` 7,879, ``bench_frame_cycles`` 640). The overflow run now simulates 404 us instead of
107 us (430 us with seeds 2 and 3). It took 2.5 s in that check, where the 12 runs took 11 s together.
``--only design`` passed as well (14 items, the bench reaching nothing inside the design).

Not checked
-----------

Draws 1 and 4 were run afterwards on 3 threads each, beside a ``make signoff``, with ``--out
build/signoff/mutants-seedN-final``. Their survivors are those of run 11 (1/16, 1/24, 1/91, 1/93, 1/101, 1/109,
1/112 and 4/6, 4/21). Draw 4 set aside one change (mutant 28, drawn again as control mutant 100), which the
check reports but does not count. Coverage and the netlist simulations of sign-off were not run here. They ran
in the whole sign-off of run 18.

The trials that lost nothing compare every beat, but the latency and burst spacing checks are off in them,
because the interface gives those figures only for the nominal rate. Whether the FIFO was truly full can't be
seen at the ports, so the run counts only the pairs of a lossless and a lossy length. Two or three of the
eight starts reach the corner that kills the mutants, which depends on the filter's read pattern.

Design review
=============

The plan was reviewed by readers who had only the requirements and the plan, and who worked concrete cases
through it. Every finding below holds for the plan as it was read. The table gives the failing case, its
severity, what was changed and the test or run that covers it. Bench runs are named by their ``+test=``
argument.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A chirp write while the transform gate is off waits up to about 1,000 core cycles, so the next ring write
       finds the handshake busy and is lost, and a table load before traffic never completes.
     - high
     - A pending chirp request turns the transform gate on. The clock-off share stays near 15%.
     - ``chirp_table`` (whole table with no input), ``workload`` (chirp writes at the full ring rate), the
       clock-off figure on the final netlist
   * - R2
     - With the engine idle during reset, gated flops see no edge, keep X, and give X or a false burst on
       ``out_valid`` about 6,900 cycles after release.
     - high
     - Every gate is on while the core reset or the data-path reset is asserted. The 80 ns minimum covers the
       synchronizer, the enable flop and two gated edges.
     - ``reset_alone`` (core reset mid-pass), ``reset_core`` (core reset in idle), the four-state reset
       simulation from all X
   * - R3
     - The first forward pass reads through the subband buffer's registers, so its latency exceeds a bank
       pass's and two passes write one bank in the same cycle at the boundary.
     - medium
     - One issue-to-write latency (L = 14) for every pass type, shorter paths padded. Group orders fixed in the
       plan. Assertions in the engine check every cycle that each shared stage and bank port serves one item.
     - model/schedule_proof.py, ``workload`` with frame_cycles = 640, the engine assertions in every bench run
       (row P2)
   * - R4
     - With 8 taps read from the history macro the filter is 100% busy, and with clk_smp 50 ppm fast the FIFO
       overflows in about 2 ms.
     - medium
     - The macro serves at most 7 taps, newer taps sit in registers, the pipeline is data driven, the
       tolerated offset is 1% and overflow is a sticky status bit.
     - ``smp_fast``, ``overflow``
   * - R5
     - W8^1 and W8^3 were treated as unit rotations, so a tone centred on subband 1 leaks into the others.
     - medium
     - Constant 1/√2 multipliers by shifts and adds, in the first synthesis.
     - ``tones`` against the model, and the model's own leakage test (30 dB)
   * - R6
     - After a core reset alone the core copy of a delay returns to 0 while the map still reads the old value,
       and a write during the reset is recorded but refused.
     - medium
     - The ring side owns the map and sends it all again after either reset, before map_valid is set.
     - ``reset_core`` (core reset with ring writes in each cycle of the pulse, then readback)
   * - R7
     - A spine at mid-height crosses the four subband macros with nowhere to put repeaters or the subband
       gate.
     - medium
     - Trunk and spine in the south band, branches north in the other regions.
     - clock tree run and the per-region insertion and skew report (not yet run)
   * - R8
     - The outline of 240 x 120 um gives 56% utilization, not 53%.
     - medium
     - The core is sized from the synthesized area after scan.
     - floorplan check in CI (utilization at the start of placement)
   * - S1
     - Overlap-save dropped only the first 64 samples, but a fractional delay or a centred chirp has a
       two-sided response, so the last samples of every frame were wrong by up to -13 dB. Keeping samples 32 to
       223 with all subbands framed together costs 1,024 cycles and breaks the 12,000-cycle latency limit.
     - high
     - Samples 32 to 223 are kept, and the subbands' frames are staggered by 20 samples, so each is processed
       as soon as it is complete. The latency is about 8,000 cycles.
     - model/test_model.py (linear convolution), ``workload`` (latency_cycles)
   * - S2
     - The ramp treated bins 128 to 255 as positive frequencies, so a half-sample delay inverted half of every
       subband.
     - high
     - The ramp runs over signed bins -128 to 127.
     - ``ramp`` and the model's test against a time-domain delay
   * - S3
     - A minimum-length core reset could fall between two clk_ring edges, so the ring side would not see it and
       would not send the map again.
     - medium
     - The minimum length of every reset is 80 ns, eight clk_ring cycles.
     - ``reset_core`` (core reset at minimum length between clk_ring edges, then readback)
   * - S4
     - Samples left out of time order, and the folding block's interface has nothing to reorder them by.
     - high
     - The last inverse pass writes into the upper half of the bank words and the output reads them back in
       time order during the next frame's first pass.
     - ``workload`` and every stream run (beats compared in order with the model)
   * - S5
     - No unit acted on ``smp_sync``, so two slices could frame one stream differently after a reset or an
       overflow.
     - medium
     - The stream is searched for from a sync sample after every reset, restart or overflow. Misaligned syncs
       restart it and set a status bit.
     - ``sync``, ``early``, ``overflow``
   * - S6
     - The map resend after a reset occupies the ring handshake, so back-to-back chirp writes could be lost.
     - medium
     - Ring requests go ahead of the resend, with a one-entry holding register ahead of the handshake.
     - ``reset_core`` (chirp writes starting at each cycle of the resend, then readback)
   * - P1
     - Found in simulation while tracing surviving mutants: a chirp read that the ring side accepts in the ring
       cycle before a core reset reaches the crossing is answered with data 0 and the error bit clear, although
       the RAM still held the phase.
     - low
     - Closed by specification. The same reset clears the table, so 0 is the phase's value after the reset,
       and the interface now bounds the window (reads starting from 10 clk_ring cycles before the fall to 4
       after it). A late error bit is not possible because the reply's header leaves the node before the
       crossing's answer is due (the answer may take 10 of the 11 cycles after the address byte).
     - ``reset_core`` (a chirp read starting at each of 16 cycles around a minimum core reset, with refused,
       answered and cut outcomes all required, then a readback of witness phases that the resets must have
       cleared), and the ring agent's check of every chirp reply against the window in all runs. Narrowed to
       start at the fall, the check fails three reads of that sweep.
   * - P2
     - The bench can't see bank writes from the ports and may not reach into the design, so the assertion of one
       write per bank per cycle can't stand in the bench.
     - low
     - The engine has one write stage fed by one item per cycle at the common latency, so a second write to a
       bank can only come from a stage that two items claim in one cycle. Forward and inverse items reach the
       twiddle tables, multipliers and rounding at different offsets, and the readout shares the bank read
       ports. Immediate assertions in the engine check each of these four every cycle out of reset, and are
       active in every bench run.
     - every bench run, and ``make engine-assertions``: the workload on the unchanged RTL with no assertion
       failure, then on copies with a broken schedule (spectral items issued as inverse ones, or a readout of
       64 beats), where each assertion alone fires

Surviving mutants
-----------------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic with its default seed. The
benches catch 27 and 15 of them (bars 26 and 14). The check's own proof did not settle the survivors within
its time, so each was traced by hand, and the table gives what it changes and why no run sees it. The figures and numbers are from the function check of the bench with the
chirp read sweep (``signoff run --only lock,design,bench,coverage,mutants``).

.. list-table::
   :header-rows: 1
   :widths: 8 36 56

   * - Mutant
     - Change
     - Why no run fails
   * - 8
     - dft8: bit 2 of a rounded sum inverted at the saturation compare
     - Equivalent. The compare is with 8191 = 2^13 - 1, so only the sign and the bits from 13 up decide it,
       and bit 2 never changes the result.
   * - 20
     - output gate: scan enable inverted
     - The output gate stays on, so only power changes.
   * - 29
     - scheduler: output window reset to 8 instead of 0
     - The output gate stays on for 8 more cycles after a reset, so only power changes.
   * - 91
     - ring crossing: a word may be taken in the cycle after a take
     - The request toggle has already been copied in that cycle, so the take condition is false anyway.
   * - 96
     - register map: chirp requests allowed while the crossing is in reset
     - map_valid falls within a cycle of the crossing reset at the ring side, so only requests inside the
       window that the interface leaves free (row P1) change.
   * - 102
     - spectral unit: a phase load may override the clear address of phase RAM 0
     - No phase load can happen during the 256 cycles of the clear, since the engine starts no frame until the
       map has been sent again.
   * - 107
     - spectral unit: bit 2 of the clear address inverted
     - The clear still visits all 256 words and ends after 256 cycles (checked by enumeration).
   * - 109
     - polyphase filter: history read enable stuck at 1
     - The extra reads are not used by any output, so only power changes.

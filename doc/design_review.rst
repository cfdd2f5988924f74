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
   * - C1
     - Subband 0 at delay 0: the samples at offsets 0 and 4 were taken 128 cycles apart but leave one beat
       apart, so the latency called constant for a subband falls by 127 cycles a beat, from about 7,900 to
       about 1,850 within one burst, and a bench built from the text fails on the second beat.
     - medium
     - Text only, since bursts are the required output form. The latency is given per subband and output
       offset, with its fall within a burst, and the largest (offset 0) is the figure held to 12,000.
     - every stream run: each lane's latency must repeat per subband and offset within one cycle, and at the
       nominal rate be 7,879 cycles at offset 0 in every subband and fall from there by 32 cycles a lane and
       127 a beat. The workload run gives 7,879, 7,752 and 1,814 cycles at offsets 0, 4 and 191, and
       ``latency_cycles`` stays 7,879. With the slope taken as 32 cycles an offset the check fails at offset 8.
   * - C2
     - A burst ends at frame 5, subband 3, offset 188, then a misaligned sync, CONTROL.enable falling or
       ``rst_smp_n`` alone restarts the data path, and the east outputs become 0, while the text kept them at
       the last beat except after a core reset.
     - low
     - Text only. Every restart of the data path sets the east outputs to 0, as the output registers are part
       of the cleared data path, and the ``rst_smp_n`` row says so.
     - ``sync``, ``early``, ``overflow``, ``reset_alone``, ``reset_sweep``: after every restart the outputs must
       read 0 before the new stream's first burst (it fails on a copy of the RTL whose output registers keep
       their values)
   * - C3
     - Sample 700 of a locked stream is lost to a full FIFO and 701 arrives with the gap mark and smp_sync
       low. The table of requests that meet restarted the stream at 701, while the alignment rules discard it
       and wait for the next sync.
     - low
     - Text only, as the RTL follows the alignment rules. The search restarts at the gap-marked sample, which
       becomes sample 0 only if it carries smp_sync, and a gap-marked sync at a misaligned count also sets
       sync_error.
     - ``overflow``: bursts at four times the rate, each after a locked stream and before a pause and a sync
       sample, grow from 40 samples until one loses a sample. That one puts the gap mark on the sync sample
       (sample 0, sync_error set), and sent again with one sample without sync after it, the gap mark falls
       there and STATUS.locked reads 0 until the sync (the row's case). The first of each outcome is
       checked against the case from the sync sample. It fails on a copy of the RTL that locks at a
       gap-marked sample, and reached all outcomes with six seeds and eight preamble lengths.
   * - C4
     - CHIRP[2][5] is written, ``rst_core_n`` pulses for 80 ns, and the phase reads back 0 every time, while
       the register map gave no reset value.
     - low
     - Text only. The reset value is 0 after a core reset, which clears the table in 256 cycles.
     - ``chirp_table``: the row's case, CHIRP[2][5] = 0x1234 as the last access before an 80 ns core reset,
       read back three times, and the whole table read back after a longer one, where the ring agent expects
       0 for every phase. It fails when the crossing repeats its last word after a reset (mutant 96 of draw
       1).
   * - C5
     - ``rst_ring_n`` rises 10 ps before a ``clk_ring`` edge, inside the first synchronizer flop's setup
       window, so the ring node leaves reset an edge late and a byte on the third edge is lost. Simulation
       can't show it.
     - low
     - None in the design, because the case does not arise. The clock reaches each first synchronizer flop
       well after its reset pin does (110 ps or more on the run 10 layout, 39 ps or more on run 14's, whose
       sample and ring trees are shorter), so a pin that rises before an edge is taken by it. The
       interface now states this, and a check holds it on the layout.
     - ``make reset-release`` on the run 10 layout: the first flop can miss a rise only from 110 to 154 ps
       (rst_core_n at FF) up to 219 to 300 ps (rst_ring_n at SS) after the clock's edge at the pins. On run 14's
       layout the earliest opening is 39 ps (rst_ring_n at FF). Asked for a 150 ps margin, the check fails. ``reset_sweep`` releases both pins 10 ps before an edge with a transfer
       on the third edge.
   * - P3
     - Found while tracing surviving mutants: nothing in the interface bounded how soon map_valid returns
       after a core reset, so a slice that set it before the map had been sent passed every run.
     - low
     - Text only. The map is 18 words through the crossing, each at least two ``clk_ring`` cycles, so
       map_valid returns no sooner than 36 cycles after the pin rises (about 55 with no other traffic).
     - ``reset_core``: the first STATUS read after a core reset, sampled within about 5 cycles, must show
       map_valid 0. It fails on mutant 10 of draw 2 (map_final inverted).
   * - L1
     - Found by tracing the hold repair of run 10's layout (``make hold-trace``): 1,500 of its 2,130 hold
       buffers delay paths into macro inputs. Each macro hung on a buffer beside the register leaves, so it
       clocked with the registers or after them, and its inputs ask for 50 ps of hold at every corner.
     - medium
     - Each gate or mux drives a macro branch of its own, two buffers deep, so the macros clock 40 to 80 ps
       ahead of the registers at SS. Their inputs keep over 200 ps of setup slack.
     - ``make hold-trace`` on run 14: 138 hold buffers on macro inputs (25 on subband write data, 109 on
       subband address and control, 4 on bank addresses), none on bank, phase or FIFO data. ``make
       clock-report``: clk_core 76.6 ps across every register and macro at SS.
   * - L2
     - clk_smp and clk_ring were balanced to clk_core for scan shift by delay cells behind their muxes, so in
       the functional mode clk_smp reached the west capture flops 314 ps after the pin, while the west window
       starts 200 ps after it: 259 hold buffers on the west and ring inputs.
     - medium
     - The shift balance moves ahead of the muxes' clk_scan inputs (2 and 7 delay cells), which the functional
       clocks don't pass. clk_smp's insertion falls to 200 ps. The layout flow times the west pins 30 ps early,
       so that their paths keep hold in shift, where their window counts from the trees' mean arrival.
     - ``make hold-trace`` on run 14: 25 buffers on the west inputs, where run 10 had 234; sign-off slack in
       both modes.
   * - L3
     - After the tree, setup repair with no margin gave slack back for area and leakage down to about 10 ps at
       global route, and hold repair padded ends that already met its 10 ps margin (340 buffers in one ECO with
       no end under the margin).
     - low
     - Setup repair keeps 30 ps in hand. Hold repair adds delay only at ends under the margin, and the ECO
       repairs only when routing left one.
     - Run 14: 255 hold buffers in all, 2 of them in the ECO.
   * - L4
     - Sign-off's clock skew figure read 98.9 ps on run 10: in shift, the ring tree clocked about 100 ps before
       the sample tree's lockup latch, because clk_scan reaches the ring mux from a pin beside it and the other
       muxes across the die. The ring flops talk to the core trees only through a lockup latch (57 ps apart).
     - low
     - The shift balance of row L2 brings every register within 74 ps of every other in shift, and each lockup
       latch within 61 ps of the flops beside it.
     - ``make clock-report`` (skew with the derates and in the shift mode), run 13 record.
   * - M1
     - Release 1.1, mask bit 3 set while beat 20 of frame 7 of subband 3 is leaving. A mask applied beat by
       beat stops ``out_valid`` from beat 21, and the folding block receives a cut burst of 21 beats that it
       can't tell from a complete one.
     - high
     - The core decides once per burst. The beat with offset 0 takes bit s of the mask copy, and
       ``burst_masked`` holds the decision for the other 47 beats, so the change takes effect at the next burst
       of that subband.
     - ``mask_burst``: the bit set and cleared during a burst of its own subband and of another, where every
       burst must leave whole or not at all, and the next burst of the subband must follow the new bit
   * - M2
     - The mask copy is loaded at the edge that registers the first beat of a burst of that subband.
     - low
     - The beat reads the copy as it was before the edge, so the burst is dropped whole or sent whole with the
       old bit. The interface leaves free which one, because the crossing time from the ring is not fixed in
       core cycles.
     - ``mask_burst`` (whole or absent for every burst). The exact cycle can't be aimed at from the ring.
   * - M3
     - CONTROL is written between bursts, when the output region's clock is off for several hundred cycles.
       The one-cycle ``copy_write`` passes with no edge in the output stage, and the mask copy keeps its old
       value until the next CONTROL write.
     - high
     - The output gate is also enabled in the cycle of a CONTROL copy, and the core copies give
       ``mask_load`` one cycle later, so the gated edge comes while ``mask_load`` is high. ``copy_data`` still
       holds the word then, because the crossing changes it only at its next handshake. The readout lies
       inside the output window and its beat flags are cleared at restarts, so the extra edge never registers
       a beat.
     - ``mask_control``, ``mask_workload`` and ``mask_all`` (masks written with the output clock off), and the
       twelve release 1.0 runs on the patched RTL, whose CONTROL writes now give extra output edges
   * - M4
     - The mask copy is cleared with the data path, so a misaligned sync or CONTROL.enable toggling brings the
       masked subbands back, as nothing sends the mask again. Not cleared at all, it comes up unknown at power
       on.
     - medium
     - ``mask_copy`` is cleared by the core reset only, like the other register copies, and the resend after
       the core reset restores enable and mask together before map_valid is set.
     - ``mask_reset``: core reset alone with a mask set, mid-traffic, where the masked subbands must stay dropped
       once the stream is found again
   * - M5
     - Ring reset with subband 2 masked. If the core dropped its copy of the mask at the ring reset, or the
       mask reached the core in a word apart from enable, subband 2 could leave bursts between the reset and
       the stop of the stream.
     - medium
     - The mask shares CONTROL's copy word with enable, CONTROL is the first word of the resend, and the ring
       reset leaves the core copies alone. The masked subband stays dropped until the word lands and enable 0
       stops the stream, and after CONTROL is written again the stream restarts with the mask written then.
     - ``mask_reset``: ring reset alone with a mask set, mid-traffic, with a ring access in the first cycle after
       the reset
   * - M6
     - A CONTROL write with a new mask arrives while map_valid is 0, during the resend after a reset, after the
       resend has already sent CONTROL's old value.
     - medium
     - None in the design. Ring requests go ahead of the resend, so the write's own copy word reaches the core
       before the resend's final word sets map_valid, and the stream starts with the new mask.
     - ``mask_reset`` (a CONTROL write in the first cycle after each reset), ``mask_control``
   * - M7
     - The drop adds logic in front of ``out_valid`` and the load enable of the 155 east registers: the offset
       compare, an 8-to-1 select of the mask copy by subband and the choice of ``burst_masked``, where release
       1.0 had ``readout_valid`` straight from a flop. The gate enable gains a 5-bit compare on the copy
       address.
     - medium
     - Accepted, subject to the ECO's timing. Every input of the drop comes from a flop of the engine or the
       output stage, so the path is one compare, one select and the fan-out to 155 enables. The gate's new term
       ends at its enable flop on the ungated clock.
     - the ECO's sign-off slack on the patched layout (not run yet)
   * - M8
     - All eight subbands masked: no beat leaves for whole frame sets, and the latency and spacing figures have
       no bursts to measure. When the mask is cleared, the subbands must come back one by one, each at its next
       first beat.
     - low
     - None in the design. Processing and frame timing go on with the mask, and dropped bursts take no part in
       the figures.
     - ``mask_all`` (all eight masked, then cleared), ``mask_workload`` (one subband masked in the sustained
       workload, every other beat bit-exact, frame_cycles 640 and latency_cycles 7,879)
   * - M9
     - CONTROL reads back only enable, or bits 7:1 read other than 0, and a testbench from the register map
       fails at the first read after a mask write.
     - low
     - The read value of CONTROL is {mask, 7 zeros, enable}, and the resend sends the same word. The reset
       value is 0.
     - ``mask_control`` (reset value and read-back of CONTROL with enable and mask)
   * - D1
     - A local gate at its group's centre adds a clock stage: about 40 ps at SS puts the gated flops near
       355 ps, over the 350 ps insertion limit and the 80 ps skew from the earliest macro pin, where the
       transform region has 4 ps of room.
     - high
     - Gates are copied to clusters of at most 25 flops within 20 um, at the cluster's centre, ahead of the
       tree. The transform units and the free tree get none. The gated trees still end 25 to 35 ps late, so the
       trunk gets faster cells (LVT clock mux, ICGx5p33DC regional gates, BUFx16f buffers) and each clk_core
       macro branch gets delay cells until its pins lead the latest register by no more than the skew aim.
     - The per-region clock report on the final layout at SS, TT and FF (``make lowpower-checks``), and
       sign-off's clocks and slack checks in ``make lowpower-signoff``
   * - D2
     - A leaf driver on the latest transform branch swapped to a higher Vt slows by more than the 4 ps of room
       while setup improves, and nothing measures the tree afterwards.
     - medium
     - The Vt recovery keeps every cell of the clock network and every flop, whose clock pins load the leaves.
       The flow's per-region clock table is written after the swap and again after the hold repair.
     - ``make lowpower-vt-swap-check`` (the listing of swapped cells, none in the clock network; it fails on a
       list with a trunk buffer added), ``5_vt_swap_clock_regions.rpt`` and the final clock report
   * - D3
     - The power breakdown added leakage twice (82.6 mW against 80.9 mW), and the macro share comes from the
       typical-only views.
     - medium
     - The breakdown is taken from sign-off's report.json and power/instances.tsv, with the macros' 63.0 mW
       split into 40.4 mW from the views and 22.6 mW from the specification's estimates. The goal is on
       ``power_mw - macro_power_mw``.
     - Run 26 (release 1.1) and the power check of ``make lowpower-signoff`` (release 2.0), both at TT on the
       locked workload, with ``scripts/power_breakdown.py``
   * - D4
     - A share script that counts flops behind any gate reports about 97.5% where the regional gates clock
       94.5%.
     - low
     - The share counts the four gates of the RTL by instance, and refuses a gate whose enable is not its
       unit's enable flop. The free tree gets no local gates.
     - ``make gated-share`` on the final layout, and ``make lowpower-gated-share-bad``, which names an inferred
       gate as regional and must see the check fail

Rows L1 to L4 come from tracing the layout's repairs and clock readings (run 13). Rows C1 to C5 come from a
second reading of the changed interface and plan, with nothing run. The reader also
worked these cases through and found them sound: the frame scheduling with the 20-sample stagger at nominal
and 1% fast ``clk_smp``, the subband buffer's occupancy and write queue, the engine's dependency margins with
L = 14, the time-order readout through the banks' upper halves, the signed ramp offsets, the sync search, the
ring priority and holding register, the 80 ns resets, and the transform clock-off share. The runs named in
these rows passed in the bench check of sign-off (``signoff run --only design,bench``) at the commit that
added them.

Rows M1 to M9 come from working the release 1.1 mask through the interface and the patched RTL. The five mask
tests share one bench run of the patched bench (``+test=mask_control,mask_workload,mask_burst,mask_all,mask_reset``),
because the bench may have twelve runs, and ``sync`` and ``early`` share another. All twelve runs passed on the
patched RTL in the ECO configuration's bench check (``signoff run signoff/dedispersion_slice_mask.toml --only
design,bench``), with coverage at 976 of 976 lines and 386 of 386 branches. Release 1.1's bench does not test
a sample reset with a mask set, which release 2.2's bench adds (``mask_sample_reset``), nor the mask copy
landing in the exact cycle of a first beat (row M2), which the ring can't aim at.

Rows D1 to D4 come from a reading of the release 2.0 plan with the released layout's clock report, nothing run.
The same reading found these sound: the local gates' enables include the synchronous reset, SE on ``scan_en``
opens every local gate in shift, Vt swaps on data cells only help hold at FF, and the transform clock-off share
follows the unchanged regional enable.

Releases 2.1 and 2.2
--------------------

Release 2.1 adds spare cells to release 2.0's routed layout, and release 2.2 clears STATUS.sync_error when the
stream restarts, made in metal only with those spares. Rows E1 to E4 come from a reading of that plan with the
released layout's figures, nothing run.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Clearing the bit on the rising edge of ``enable_copy`` needs last cycle's value, a new register that a
       metal-only change can take only from a spare flop with a tied clock and no scan.
     - high
     - The bit clears where ``enable_copy && map_valid && !stream_enable``, the cycle in which the stream
       restarts, so no register is added. A later change that does use a spare flop connects its clock to the
       nearest leaf, leaves clock_tree out of its frozen keep with the reason and stitches the flop into its
       chain.
     - release 2.2's bench (``eco/sync_clear/tb.patch``): a CONTROL.enable write from 0 to 1 after a sync
       error (``sync_clear_enable``), and map_valid rising with enable already set after a core reset
       (``sync_clear_core``), run in sign-off's bench (run 38). The metal change's frozen check keeps
       clock_tree (``signoff/dedispersion_slice_metal.toml``, runs 37 and 38).
   * - E2
     - A spare on a free site shorts the routed M1 or M2 wire above it, and rerouting neighbours can move a
       clock wire by more than the skew room.
     - medium
     - Spare sites are chosen by a query where the cell's M1, V1 and M2 shapes clear every existing shape. The
       tie nets of release 2.1 and the changed nets of release 2.2 are routed with every other net held.
     - the ``nets_rerouted`` goals of the spare and metal configurations, DRC and LVS in those sign-offs, and
       the per-region clock report after each stage (runs 36, 37 and 38)
   * - E3
     - The spare mix had a 2:1 mux, which ASAP7 lacks, and no NAND3, AOI21 or OAI21 for the changed cones.
     - medium
     - The mux is dropped and NAND3, AOI21 and OAI21 are added. A changed cone is mapped again by synthesis
       restricted to the spare kinds before the spares are assigned.
     - ``make spare-cones``, the table of release 1.1's cones mapped to the spare kinds, and ``make
       metal-edits``, the mapping of release 2.2's cone (runs 35 and 37)
   * - E4
     - No run lands a sync error in the clear cycle, so a mutant that swaps set and clear survives.
     - low
     - The interface states whether a sync error can be detected in the clear cycle. If it can, set wins and
       a bench run lands one there. If it cannot, the bench asserts that it never happens.
     - the clear-cycle run or assertion in release 2.2's bench, and sign-off's mutants check on release 2.2's
       design (``make metal-function-check``, and run 38). The assertion sits beside the RTL change, since
       sign-off's design check does not let the bench reach inside the design, and ``sync_clear_cycle`` aims
       sync marks at restarts.

Surviving mutants
-----------------

Sign-off's mutant check draws 30 mutants over all modules and 20 in control logic, with its default seed
unless ``--seed`` names another. The bars are 26 and 14. The check's own proof did not settle the survivors
below within its time, so each was traced by hand, and the table gives what it changes and why no run fails.
A number alone is a mutant of the default draw, and "n/N" is mutant N of the draw with seed n. The default
draw's figures (27 and 15 caught) are from the function check of the bench with the chirp read sweep and did
not change with the tests added for rows C1 to C5 and for the other draws. Those draws are recorded in
``runs/11_mutant_draws.rst``, and the survivors listed here are those left after the added tests. Rows 2/23
and 3/15 were caught later by the full FIFO bursts of run 16.

Four survivors act only in scan shift, which the RTL can't show because its flops have no scan inputs
before the chains are stitched in the layout. For each, the same change was made at the cell pin in a copy
of the run 10 layout's netlist and ``make scan-sim`` was run on it, with the functional clocks held high. The
unchanged netlist passes.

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
     - In functional mode the gate is forced on, so only power changes. In scan shift the gate then follows
       its enable flop, which is itself shifting, and the output region's flops miss edges. With an
       inverter put at the gate's SE pin of the layout netlist, ``make scan-sim`` fails on chain 6 (180 of
       257 bits wrong).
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
   * - 1/16
     - working bank 1 written on the falling edge of the transform clock
     - Equivalent at the ports. The write lands half a cycle early, and no read is issued in the cycle that
       writes its word: every read comes at least a cycle after the write it needs (schedule proof), and
       the readout reads only the upper halves, which the first pass's masked writes leave alone.
   * - 1/24
     - ring clock mux: scan clock input stuck at 1
     - Scan shift only. With that pin tied high, ``make scan-sim`` fails on chain 7 (257 of 257 bits).
   * - 1/91
     - sample FIFO: macro written while the write side is in reset
     - The write pointer is held at 0 in reset, so the word written there is overwritten by the first
       sample after the reset before the read side can see it.
   * - 1/93
     - scheduler: output window reloaded in every cycle
     - The output gate stays on, so only power changes.
   * - 1/101
     - scheduler: output window counter stops counting down once loaded
     - The output gate stays on, so only power changes.
   * - 1/109
     - ring crossing: a copy word taken just before the crossing's reset still reaches the core copy
     - After a core reset the copies are reset as well. After a ring reset the same reset's resend returns
       every copy to 0 and stops the stream within about 60 ``clk_ring`` cycles, and the interface gives no
       outcome for frames that start in between.
   * - 1/112
     - polyphase filter: history write address loaded in the cycles without a take
     - Equivalent. Two takes are never in consecutive cycles, because the FIFO's head register needs two
       cycles to refill, so the address loaded in the cycle before a take is the one the take would load.
   * - 2/5
     - transform engine, multiplier 3: bit 6 of the low partial sum stuck at 0
     - Equivalent. The high partial sum is shifted left by 8 and the rounding constant is 2^14, so bits 0 to
       7 of the final sum come from the low partial sum alone and never carry into bit 15. A copy of the RTL
       that compared both sums saw bit 6 set in 46,536 products of the workload and no result change.
   * - 2/13
     - dft8: bit 5 of a shift-and-add sum stuck at 0
     - Equivalent. The terms are shifted left by 10 or more, so bits 0 to 9 of the sum are always 0.
   * - 2/17
     - working bank 3: read enable stuck at 1
     - The extra reads are not used by any output, so only power changes.
   * - 2/23
     - sample FIFO: bit 0 of the read pointer's synchronizer stuck at 1
     - Caught by the full FIFO bursts of ``overflow`` (``runs/16_fifo_full.rst``). The write side sees the
       read pointer up to one word off, so full comes a word early or late. While the filter waits for the
       last branch of a vector, the read pointer is at a multiple of 4 and the full comes late. The burst one
       sample longer than the longest that loses nothing on the RTL then overwrites the oldest unread sample
       and leaves STATUS.overflow clear, so its stream is checked and fails at frame 1.
   * - 2/95
     - register map: a refused chirp read is still sent to the crossing
     - Refusals with the crossing out of reset happen only during the resend after a core reset, when the
       table is all 0, so the read's data bytes are 0 either way and only the resend ends a few cycles
       later.
   * - 2/96
     - spectral unit: the chirp port leaves a core reset in its done state
     - It passes through its guard state to idle in two cycles, long before a chirp request can arrive
       (map_valid returns no sooner than 36 ``clk_ring`` cycles after the reset).
   * - 2/97
     - register map: a register write that finds the crossing's queue busy no longer restarts the resend
     - A register write never finds the queue busy: a queued word is taken within 4 ``clk_ring`` cycles
       (the arbitration budget in the register map) and messages are 7 cycles apart.
   * - 2/105
     - polyphase filter: history read enable held at 1 in reset
     - The extra reads are not used by any output, so only power changes.
   * - 2/109
     - ring node: reply entries used in turn from two instead of four
     - Two are enough. A read's data bytes leave 13 cycles after its address byte, before the read two
       messages later takes the same entry 14 cycles after it.
   * - 3/15
     - sample FIFO: macro write enable stuck at 1
     - Caught by the full FIFO bursts of ``overflow`` (``runs/16_fifo_full.rst``). The macro is written in
       every ``clk_smp`` cycle at the write pointer, which holds a free word unless the FIFO is full. After
       the longest burst that loses nothing the source idles, and where the FIFO filled while the filter
       waits, the idle cycle's noise overwrites the oldest unread sample. STATUS.overflow stays clear, and
       the stream fails at frame 1, or STATUS shows sync_error where the noise carried ``smp_sync``.
   * - 3/22
     - core clock mux: scan clock input stuck at 0
     - Scan shift only. With that pin tied low, ``make scan-sim`` fails on all eight chains.
   * - 3/110
     - polyphase filter: history write lane loaded in every cycle
     - Equivalent. The write uses it only in the cycle after the take, and it is loaded with the same value
       at the take.
   * - 4/6
     - polyphase filter: the read step has no reset
     - It is read only while the filter is reading, and every vector's start sets it to 0.
   * - 4/21
     - ring clock mux: select stuck at functional mode
     - Scan shift only. The mux then ORs ``clk_ring`` into the scan clock, which the shift simulation used to
       hide by holding the functional clocks low. They are now held high, and with the select pin tied low
       ``make scan-sim`` fails on chain 7 (257 of 257 bits).
   * - 1.1/9
     - release 1.1, output gate: the output window term of the enable stuck at 1
     - The output region's clock then runs in every cycle. The east registers load only on beats, and the mask
       copy only with ``mask_load``, so release 1.1's locked bench sees no change, and the mutant stays a survivor
       there. Release 2.2's bench kills it with ``mask_sample_reset``: after a sample reset between bursts, the
       running clock takes the east outputs to 0 one edge early (Interface of the dedispersion slice, Resets).

The default draw on release 1.1's patched RTL caught 27 of 30 and 15 of 20, with one mutant proved
equivalent. Its survivors are the same changes as rows 8, 20 (numbered 21 there), 91, 96, 102, 107 and 109
above, and the new row 1.1/9. On release 2.2's patched RTL (``make metal-function-check`` at b87dd5b) the
default draw caught 29 of 30 and 15 of 20. Its mutant 9 is the change of row 1.1/9, caught by the run with
``mask_sample_reset``, and its survivors are the changes of rows 8, 91, 96, 102, 107 and 109.

Dedispersion slice: design plan
===============================

The slice is one of sixteen on the pulsar back-end chip, one per 256 MHz band and polarization. It takes a
complex 256 MS/s stream from the digitizer interface on its west edge, splits it into eight critically
sampled subbands with a polyphase filter and an 8-point DFT, and removes the dispersion inside each subband by
fast convolution: a 256-point forward transform, a chirp multiply with a fractional-delay phase ramp, and a
256-point inverse transform, framed by overlap-save with 192 new samples per frame. The dedispersed subband
samples leave on the east edge to the folding block. The block is flat, in ASAP7, with one functional core
clock of 1.024 GHz. What is seen at the ports and registers, and the exact arithmetic, is in the interface
specification (doc/interface.rst); this page explains how the slice is built.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 50

   * - Unit
     - Instance
     - Clock (gate)
     - Function
   * - input capture
     - ``u_capture``
     - clk_smp
     - west input registers
   * - sample FIFO
     - ``u_fifo``
     - clk_smp, clk_core
     - fakeregfile_32x46, Gray pointers through two-flop synchronizers, gap mark after a lost sample
   * - polyphase filter
     - ``u_pfb``
     - polyphase
     - stream search and alignment, 8 branches of TAPS taps, history in one fakeregfile_64x64
   * - 8-point DFT
     - ``u_dft``
     - polyphase
     - pipelined, 1/√2 by shifts and adds
   * - subband buffer
     - ``u_subband``
     - subband
     - four fakeram_256x128, write queue, lane select at the macro pins
   * - transform engine
     - ``u_engine``
     - transform
     - radix-4 butterfly with three twiddle multipliers, four fakeregfile_64x64 working banks
   * - spectral unit
     - ``u_spectral``
     - transform
     - chirp phase RAMs (two fakeram_256x64), ramp accumulator, two sine/cosine generators, two rotators
   * - output
     - ``u_output``
     - output
     - reads the finished frame from the banks in time order, east registers, the mask copy and the drop of
       masked bursts
   * - ring node
     - ``u_ring``
     - clk_ring
     - 12-cycle byte pipeline, message decode, replies
   * - register map
     - ``u_regmap``
     - clk_ring
     - CONTROL (enable and mask), DELAY, STEP, STATUS view, resend after reset
   * - ring crossing
     - ``u_crossing``
     - clk_ring, clk_core
     - toggle handshake with a holding register, requests ahead of the resend
   * - core copies
     - ``u_copies``
     - clk_core
     - the core's copy of the map, map_valid, the mask's load pulse
   * - scheduler
     - ``u_scheduler``
     - clk_core
     - data-path restart, frame starts, gate enables

The history macro gives one word of two samples per cycle, so 7 taps of a branch (28 reads per 32-cycle
vector) come from it, and for TAPS above 7 the newest TAPS - 7 taps are held in registers with their own
multipliers. Below TAPS 7 the macro serves all TAPS taps. The filter is then busy 28 of every 32 cycles at the
nominal rate for TAPS 7 to 12, and 4·TAPS cycles below that.

Size
~~~~

The requirements put the slice at about 52,000 instances. That figure was an estimate made before the RTL, and
TAPS (4 to 12) was to be set after a trial synthesis to the value that brings the cell count nearest to it.
The register taps cost less than expected, so even 12 taps stay under the estimate, and TAPS is 12, the largest
accepted value. The slice is therefore 48,027 synthesized cells and 12 macros, not 52,000, and no logic was
added to make up the difference.

The counts below are standard cells in the synthesized netlist (slow corner, registers kept, macros and scan
swap not included). The trial ran on the RTL as first committed. The last column is the frozen RTL (commit
3bec32d), whose rewrite of the copy and chirp-lane updates is the only change to the logic since the trial.

.. list-table::
   :header-rows: 1

   * - TAPS
     - 8
     - 9
     - 10
     - 11
     - 12
     - 12, frozen RTL
   * - cells
     - 45,625
     - 45,721
     - 46,354
     - 46,877
     - 48,622
     - 48,027

The layout adds the clock tree, port and scan enable buffers, repair buffers, taps and fill. The table counts
the instances of the signed-off layout of run 14 (``make signoff`` at commit 9f47d39). ``make
instance-classes`` sorts them from their names in the final DEF, with one rule for each part, and stops on
any instance that fits no rule. The hold buffers of the ECO are those that the routed DEF does not hold yet.
Fill is counted apart.

.. list-table::
   :header-rows: 1
   :widths: 20 64 16

   * - Class
     - Parts (instance names)
     - Instances
   * - logic
     - synthesized gates (``_<n>_``) 38,030, gates rebuilt by setup repair (``remap<n>``) 1,126, tie cells
       166, scan output gates 8
     - 39,330
   * - registers
     - scan flops 8,856 (the four gate enable flops among them), lockup latches 6
     - 8,862
   * - clock tree
     - clock muxes 6, regional gates 4, trunk buffers (``clock_spine``, ``clock_branch_*``,
       ``clock_ungated``) 6, tree builder buffers (``clkbuf_*``) 360, macro clock buffers
       (``clock_macro_root_<n>``, ``clock_macro_<n>``) 19, delay cells (``clock_delay_<n>``,
       ``clock_scan_delay_<tree>_<n>``) 40, clock pin buffers 4
     - 439
   * - port and scan enable buffers
     - port buffers 55, scan enable tree 292
     - 347
   * - repair buffers
     - setup repair (``rebuffer<n>``) 1,897, slew and capacitance repair (``load_slew<n>``) 45, hold repair at
       the tree and global route (``hold<n>``) 253, hold repair in the ECO 2
     - 2,197
   * - standard cells
     - the five classes above
     - 51,175
   * - taps and end caps
     - taps 1,103, end caps 5,342
     - 6,445
   * - macros
     - SRAM macros
     - 12
   * - all but fill
     -
     - 57,632
   * - fill
     - counted apart
     - 419,899

The 51,175 standard cells are the figure that sign-off reads as placed cells.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Role
     - Macro
     - Count
     - Organization
   * - sample FIFO
     - fakeregfile_32x46
     - 1
     - bits 24:0 = {sync, I, Q}, bit 25 gap mark, bits 45:26 masked
   * - tap history
     - fakeregfile_64x64
     - 1
     - 16 vectors of four words, two samples a word
   * - subband buffer
     - fakeram_256x128
     - 4
     - a word holds the 28-bit samples of subbands 4g to 4g+3 at one time index t (lane s mod 4 in bits
       28·lane+27:28·lane, I above Q); macro (t >> 6) mod 4, address 128g + 64·((t >> 8) mod 2) + (t mod 64)
   * - working banks
     - fakeregfile_64x64
     - 4
     - bank (a3 + a2 + a1 + a0) mod 4, word a >> 2; bits 31:0 the working point, bits 63:32 the finished
       output sample
   * - chirp phases
     - fakeram_256x64
     - 2
     - macro s >> 2, word 64·(s mod 4) + (k mod 64), lane k >> 6 in bits 16·lane+15:16·lane

Each subband keeps 512 samples in its circular buffer. A frame reads back at most 32 + 63 samples before its
start and 223 after it, and about three more vectors arrive while the frame is read, so at most 323 of the 512
are in use. The four points that the first forward pass reads together are 64 samples apart, so they lie in
four different macros. Filter writes go to one macro and wait in an eight-word queue while the first pass reads
all four (64 cycles, at most three vectors).

The four points of any radix-4 group differ in one base-4 digit, and so do four consecutive addresses, so the
digit-sum mapping puts each in its own bank. The last inverse pass writes its results into the upper half of
each bank word by the write mask, and the output unit reads them back four consecutive samples per cycle while
the next frame's first pass reads the subband buffer and leaves the banks' read ports free.

Engine schedule
---------------

The engine runs one frame in 640 cycles with no pipeline fill, and the passes issue back to back.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - Reads
     - Writes
   * - forward pass 1 (digit 3)
     - 64
     - subband buffer, 4 points
     - banks, lower half
   * - forward passes 2 to 4 (digits 2, 1, 0)
     - 192
     - banks
     - banks
   * - spectral multiply
     - 128
     - banks, 2 bins; phase RAM, one word per 2 cycles
     - banks
   * - inverse passes 1 to 3 (digits 0, 1, 2)
     - 192
     - banks
     - banks
   * - inverse pass 4 (digit 3)
     - 64
     - banks
     - banks, upper half

Every pass type has the same issue-to-write latency L = 14 cycles, with shorter paths padded by registers.
A butterfly pass issues its 64 groups in increasing order of the group index g formed by the three digits
other than its own, most significant first (for digit 3, g = 16·a2 + 4·a1 + a0). The spectral pass takes
k0 = 0..63 in order, bins k0 and k0 + 64 in one cycle and k0 + 128 and k0 + 192 in the next. These bins sit at
the four consecutive addresses 4·rev3(k0) + j, where rev3 reverses the three base-4 digits of k0.

With these orders every read comes after the write it needs by a margin that bounds L. The tightest are the
first transition of each transform (pass 2 group 0 needs pass 1 group 48, so L ≤ 15), the spectral reads of
k0 = 3 (group 48 of forward pass 4, so L ≤ 21) and inverse pass 1 group 15 (k0 = 60, so L ≤ 21). Passes with
one latency never write in one cycle, and each writes at most one point per bank per cycle, so no bank ever
takes two writes. The finished samples are read out from cycle L of the next frame's time, 48 beats, one
beat a cycle. The last sample of the frame is written in cycle L - 1, and the readout ends in cycle L + 47,
before the next frame's second pass starts reading the banks in cycle 64. The proof script
(model/schedule_proof.py) checks all of this over two frames back to back, and the testbench asserts one write
per bank per cycle in every run.

Frame scheduling
~~~~~~~~~~~~~~~~

A frame set is 192 subband samples, 6,144 core cycles. The engine takes frame (f, 0) when vector 192f + 224 is
in the subband RAMs, which gives one vector of slack over the newest sample that the frame reads. Frame (f, s)
for s = 1 to 7 follows as soon as frame (f, s - 1) has issued, provided vector 192f + 20s + 223 is in the RAMs.
At the nominal rate that vector arrives 32 cycles before it is needed, so the eight frames run back to back
(5,120 cycles) and the engine then idles for 1,024 cycles, 16.7%. With clk_smp 1% fast the frame set shrinks to
6,083 cycles and the engine still keeps up.

The largest latency is that of output offset 0: 224 vectors of 32 cycles wait for the frame to fill (7,168),
then the engine (640), the write latency and readout (about 80) and the filter, DFT and FIFO (about 100), which
is about 8,000 cycles against the limit of 12,000. The workload run measures 7,879. Later samples of a frame
arrived later but leave in the same burst, one beat a cycle, so at the nominal rate the latency falls by 127
cycles a beat, to 1,814 at offset 191. Because every frame start follows the input at the same distance, the
latency of each subband and offset repeats from frame to frame, and the testbench holds it to one cycle.

Output mask
-----------

Release 1.1 adds the per-subband output mask in CONTROL bits 15:8. The ring side keeps it in ``control_mask``
beside the enable, so it travels in CONTROL's existing copy word, both after a write and in the resend. The
core keeps its copy in the output stage (``mask_copy``), beside the east registers that it gates, and not in the
core copies, which are on the ungated clock.

A copy word for CONTROL is a one-cycle ``copy_write`` with ``copy_address`` 0, and the core copies turn it into
``mask_load`` in the next cycle. The output clock is off for most of a frame, so the output gate is also enabled
in the cycle of the copy, which gives a gated edge while ``mask_load`` is high. ``copy_data`` still holds the word
at that edge because the crossing changes it only at its next handshake, tens of cycles later. That extra edge
never registers a beat, since the engine's readout runs from about 660 to 706 cycles after its frame start,
inside the window, and its beat flags are cleared at every restart.

The decision is taken at the beat with offset 0, from bit s of ``mask_copy``, and ``burst_masked`` holds it for
the other 47 beats. A dropped beat leaves ``out_valid`` low and does not load the east registers. A restart
clears ``burst_masked`` with the rest of the data path, while ``mask_copy`` is cleared only by the core reset,
because a restart keeps the register copies and nothing would send the mask again.

Clocks and gates
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - south edge, middle
     - 0.9765625 ns
     - everything but capture and ring
   * - clk_smp
     - west edge, forwarded with the data
     - 3.90625 ns
     - input capture, FIFO write side
   * - clk_ring
     - north edge
     - 10 ns
     - ring node, register map, crossing ring side
   * - clk_scan
     - north edge
     - 10 ns
     - every flop in scan shift

Each functional clock passes a clock mux wrapper (``clock_mux``) at its entry, which selects clk_scan when
scan_mode is high. Each clk_core region has one gate (``clock_gate``: an ICG with its test enable on scan_en
and an enable flop beside it on the ungated clock). The scheduler drives every enable one cycle ahead.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Gate
     - Enabled while
   * - polyphase
     - the data path is in reset or restart, or the stream is enabled (CONTROL.enable and map_valid)
   * - subband
     - the same as polyphase
   * - transform
     - reset or restart, from the cycle before a frame start to 768 cycles after the last frame start, or
       while a chirp request is pending at the core
   * - output
     - reset or restart, from 632 to 768 cycles after a frame start, or in the cycle after a CONTROL copy
       reaches the core

Ungated are the scheduler, the reset synchronizers, the FIFO read side and the core copies, well under 10% of
the clk_core flops. The transform clock is off for about 15% of the cycles in the sustained workload, less the
few cycles that each chirp access takes.

In scan shift all four clocks come from clk_scan through three muxes, so the trees reach the crossings'
synchronizers and held words some tens of ps apart. The shift constraints leave hold into those functional
inputs out, because every flop takes SI while scan_en is 1 and none of them is captured. The west capture flops
take the sample pins, whose shift window counts from the trees' mean arrival, so the layout flow times those pins
30 ps early to leave their paths enough hold delay for the shift mode as well. ``make
shift-hold-proof`` holds this on the layout netlist: each pin under that false path must be the D pin of a
scan flop whose SE follows the scan_en port through buffers, and the shift constraints must hold scan_en at 1.

Resets and restart
~~~~~~~~~~~~~~~~~~

Each reset pin goes through a two-flop synchronizer in its domain, and all flops reset synchronously from its
output because the ASAP7 scan flops have no asynchronous reset. The pin reaches the first flop before the clock
tree does (by 39 ps or more at every corner of the run 14 layout, ``make reset-release``), so a pin that rises
before a clock edge is always taken by that edge, and the domain is out of reset for the third edge. Each crossing
sees the other side's reset through a synchronizer, and its logic on each side is held in reset while either side
is. From release 2.3 no reset changes a word or pointer while the other side may sample it. A sample FIFO side
returns its Gray pointer to 0 only once the other side's hold has come back to it through a synchronizer, and the
ring crossing's chirp answer has no reset. It is cleared when the next chirp access starts, after the ring side
has taken it. The 80 ns minimum is eight clk_ring cycles, enough for the slowest synchronizer to see the pulse,
for the two-stage reset synchronizers of every domain, and for the core's enable flops and two gated edges.

The scheduler holds the core data path in reset (dp_reset) for at least 8 cycles after the core reset, while
the sample side is in reset, while CONTROL.enable or map_valid is low, and after a restart request from the
filter's input stage (gap mark or misaligned sync). All four gates are on while dp_reset is high. From release 2.3
the input stage itself is held only by the first three (search_reset). It restarts its own search in the cycle
after a gap mark or misaligned sync and goes on reading the sample FIFO through dp_reset, so misaligned marks at
any spacing cost one cycle each. The first vector of a new stream waits for dp_reset to end.

Unit boundaries
---------------

Signals between units inside the core, all on clk_core and active high. Gated and ungated flops of clk_core
share edges, so these are ordinary synchronous paths.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Signal
     - From, to
     - Meaning
   * - ``smp_rst`` (clk_smp), ``core_rst``, ``ring_rst``
     - reset syncs
     - synchronized resets of each domain
   * - ``fifo_word[25:0]``, ``fifo_valid``, ``fifo_pop``
     - u_fifo, u_pfb
     - head word {gap, sync, I, Q} and its valid, pop in the same cycle
   * - ``smp_in_reset``
     - u_fifo, u_scheduler
     - the sample side is in reset, synchronized to clk_core
   * - ``overflow`` (clk_smp)
     - u_fifo, u_regmap
     - sticky, synchronized by the register map
   * - ``stream_enable``
     - u_scheduler, u_pfb
     - search for and process the stream
   * - ``dp_reset``
     - u_scheduler, data path
     - data-path reset
   * - ``search_reset``
     - u_scheduler, u_pfb
     - reset of the filter's input stage (release 2.3)
   * - ``restart_request``, ``sync_error_pulse``, ``locked``
     - u_pfb, u_scheduler
     - restart on a gap mark or misaligned sync, its status pulse, and lock
   * - ``vector_written``
     - u_subband, u_scheduler
     - pulse: one more vector is in the subband RAMs
   * - ``frame_start``, ``frame_subband[2:0]``, ``frame_number[15:0]``
     - u_scheduler, u_engine
     - start frame (f, s) this cycle
   * - ``sb_read``, ``sb_read_subband[2:0]``, ``sb_read_time[8:0]``
     - u_engine, u_subband
     - read the four points at times t, t + 64, t + 128, t + 192 of a subband
   * - ``sb_data[111:0]``
     - u_subband, u_engine
     - the four points (point q in 28q+27:28q), 4 cycles after the request
   * - ``delay_copy[47:0]``, ``step_copy[191:0]``, ``enable_copy``, ``map_valid``
     - u_copies
     - core copies, subband s in field s
   * - ``mask_load``, ``copy_data[15:8]``
     - u_copies and u_crossing, u_output
     - load the mask copy, in the cycle after a CONTROL copy word
   * - ``chirp_request``, ``chirp_write``, ``chirp_index[10:0]``, ``chirp_wdata[15:0]``
     - u_crossing, u_spectral
     - held until ``chirp_done``; index = 256s + k
   * - ``chirp_done``, ``chirp_rdata[15:0]``
     - u_spectral, u_crossing
     - one-cycle pulse, read data valid with it
   * - ``chirp_pending``
     - u_crossing, u_scheduler
     - a chirp request is held at the core side

Floorplan
---------

The core is sized for 53% utilization at the start of placement, with a 2:1 outline: core area = (cell area
after scan insertion + 8,295 um2 of macros) / 0.53. Region boundaries are fractions of the core width W, and
data flows west to east.

.. list-table::
   :header-rows: 1

   * - Region
     - Place
     - Contents
   * - input and polyphase
     - 0 to 0.17 W
     - capture registers at the west pins, FIFO and history macros, MACs, DFT
   * - subband buffer
     - 0.17 W to 0.54 W
     - the four 256x128 macros in a row, flush with the north core edge, pins facing west, each with a logic
       column at its pins
   * - transform and spectral
     - 0.54 W to 0.87 W
     - the four banks in a 2x2 group around the butterfly, the phase RAMs on the north side
   * - output
     - 0.87 W to W
     - east registers at the east pins
   * - control
     - north strip over the transform region
     - ring node, register map, crossing, scheduler

The clock trunk runs from the clk_core pin at the middle of the south edge into the south band (about 36 um
tall, under the subband macros) and along a west-east spine about 18 um from the south core edge. Branches run
north to mid-height in the polyphase, transform and output regions with the region's gate at the end, and the
subband gate sits on the spine under its macros. The power grid has M1 and M2 rails, M5 and M6 straps (also
over the macros, whose supply pins are on M4), light M7 straps, and wide M8 and M9 straps for power only.
Signals use M1 to M7.

Interface of the dedispersion slice
===================================

The slice takes one complex stream of 12-bit samples at 256 MS/s on its west edge, splits it into eight
subbands, removes the dispersion inside each subband and delivers the dedispersed subband samples on its east
edge, four per core cycle. A byte-wide register ring on the north edge programs it. This page gives what is
seen at the ports and in the register map, and it is the base for the testbench.

This is release 1.1, which adds a per-subband output mask in CONTROL. Release 1.0 has no mask: its CONTROL bits
15:8 read 0, and every burst leaves. Release 2.0 has the function of release 1.1. Release 2.2 also clears
STATUS.sync_error where the stream starts (Clearing STATUS.sync_error), and everything else is as in release 1.1.
Release 2.3 has the function of release 2.2.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 12 18 6 8 56

   * - Edge
     - Port
     - Dir
     - Width
     - Meaning
   * - south
     - ``clk_core``
     - in
     - 1
     - Core clock, 1.024 GHz (period 976.5625 ps)
   * - south
     - ``rst_core_n``
     - in
     - 1
     - Core reset, active low, asynchronous at the pin
   * - west
     - ``clk_smp``
     - in
     - 1
     - Sample clock, 256 MHz, forwarded with the data, asynchronous to ``clk_core``
   * - west
     - ``rst_smp_n``
     - in
     - 1
     - Sample-side reset, active low, asynchronous at the pin
   * - west
     - ``smp_data``
     - in
     - 24
     - I in 23:12, Q in 11:0, two's complement
   * - west
     - ``smp_valid``
     - in
     - 1
     - The word on ``smp_data`` is a sample
   * - west
     - ``smp_sync``
     - in
     - 1
     - The sample is the first of a frame set (see Stream alignment)
   * - east
     - ``out_data``
     - out
     - 128
     - Four samples, lane j in bits 32j+31:32j, I in the upper 16 bits of a lane, Q in the lower
   * - east
     - ``out_valid``
     - out
     - 1
     - The beat carries four output samples
   * - east
     - ``out_subband``
     - out
     - 3
     - Subband of the beat
   * - east
     - ``out_frame``
     - out
     - 16
     - Frame count of the beat, modulo 65,536
   * - east
     - ``out_offset``
     - out
     - 8
     - Offset of lane 0 within the frame's 192 output samples (0, 4, ..., 188)
   * - north
     - ``clk_ring``
     - in
     - 1
     - Register ring clock, 100 MHz, asynchronous
   * - north
     - ``rst_ring_n``
     - in
     - 1
     - Ring reset, active low, asynchronous at the pin
   * - north
     - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - Ring bytes from the previous slice
   * - north
     - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - Ring bytes to the next slice
   * - north
     - ``clk_scan``
     - in
     - 1
     - Scan shift clock, 100 MHz
   * - north
     - ``scan_mode``
     - in
     - 1
     - Selects ``clk_scan`` for every functional clock
   * - north
     - ``scan_en``
     - in
     - 1
     - Shift enable of every scan flop and clock gate
   * - north
     - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - Eight scan chains. ``scan_out`` is 0 in functional mode.

Inputs are sampled on the rising edge of their clock and outputs change after the rising edge of theirs. In
functional mode ``scan_mode`` and ``scan_en`` are 0. The pin order on the west and east edges is given in
the pin order section below.

Sample input
------------

A sample is taken on every rising edge of ``clk_smp`` with ``smp_valid`` high. ``clk_smp`` must not run
faster than 1% above a quarter of ``clk_core``. At the nominal 256 MHz the slice has about 12% of rate margin
in the filter for TAPS 7 to 12, and 17% in the transform engine.

Stream alignment
~~~~~~~~~~~~~~~~

The slice counts input samples from a sync sample. A frame set is 1,536 input samples (192 samples of each
subband). The source marks the first sample of every frame set with ``smp_sync``. Missing marks are
tolerated.

* After any reset, restart or while CONTROL.enable is 0, the slice discards samples until one with
  ``smp_sync`` high. That sample is input sample 0 of frame set 0, and the stream is then locked.
* While locked, a sync sample at a position that is a multiple of 1,536 is accepted and changes nothing.
* While locked, a sync sample at any other position (early or late) sets STATUS.sync_error and restarts the
  stream. The offending sample is then examined again as the first sample of the new search, so it becomes
  sample 0 of the new stream.
* A sample lost to a full sample FIFO sets STATUS.overflow, and the next sample written carries a gap mark. A
  locked stream restarts at that sample, which is examined as the first sample of the new search. It becomes
  sample 0 only if it carries ``smp_sync``, and otherwise the slice discards samples until the next sync
  sample. A gap-marked sync sample that the slice's count, which misses the lost samples, puts at a position
  other than a multiple of 1,536 also sets STATUS.sync_error.

A restart clears the data path (filter history, subband buffer pointers, engine and output state), ends any burst
in progress and sets the east outputs to 0. It keeps the register copies. Frame set 0 of a stream is never
emitted, because its windows reach before sample 0, so the first burst after a restart is frame 1 of subband 0.

Processing
----------

Input sample i of the stream is x[i], with I and Q as signed 12-bit integers. The arithmetic below is exact
integer arithmetic. ``>>`` is an arithmetic shift right (floor), rnd(v, s) = (v + 2^(s-1)) >> s for s > 0
and rnd(v, 0) = v. sat(v, b) clips v to the b-bit two's complement range. Real and imaginary parts are
treated separately unless a complex product is written.

Polyphase filter
~~~~~~~~~~~~~~~~

The slice is built with TAPS taps per branch (a synthesis parameter, 4 to 12, set to 12). The window h has
8·TAPS coefficients of 12 bits, h[i] = round(2047 · w[i] · sinc((i - c)/8)), with c = (8·TAPS - 1)/2,
w[i] = 0.5 - 0.5·cos(2π(i + 0.5)/(8·TAPS)) and sinc(x) = sin(πx)/(πx). Vector m holds the samples
x[8m + p] of branch p = 0..7. For each branch

    a[p] = rnd( Σ_{t=0}^{TAPS-1} h[8t + 7 - p] · x[8(m - t) + p], 9 )

where samples before the start of the stream have an undefined value (they never reach an emitted output).

8-point DFT
~~~~~~~~~~~

The DFT of the branch sums, Y[k] = Σ_p a[p]·W8^(pk) with W8 = exp(-j2π/8), is computed in this order:

#. b[p] = a[p] + a[p+4] and c[p] = a[p] - a[p+4] for p = 0..3.
#. d[0] = c[0], d[2] = -j·c[2], d[1] = r((1 - j)·c[1]) and d[3] = r((-1 - j)·c[3]), where r(v) =
   (v · 11585) >> 14 on each part. 11585 is 2^14/√2 rounded, applied by shifts and adds.
#. Y[2q] = Σ_p b[p]·(-j)^(pq) and Y[2q+1] = Σ_p d[p]·(-j)^(pq) for q = 0..3.
#. The subband sample is sat(rnd(Y[k], 3), 14) for subband k.

Subband k is centred on input frequency k/8 of the sample rate (subbands 4 to 7 are the negative
frequencies -4/8 to -1/8). Vector m gives subband sample m of every subband, written x_k[m] below.

Frames and integer delay
~~~~~~~~~~~~~~~~~~~~~~~~

Each subband is processed in frames of 256 samples that overlap by 64. Frame f of subband s (f ≥ 1) reads

    v[n] = x_s[192f + 20s - 32 - D + n],  n = 0..255,

where D (0 to 63) is the subband's integer delay, taken from the register copy when the frame starts. Frame (f, s)
starts 659 core cycles before its first beat is on the port, takes DELAY and STEP then, and reads its chirp phases
from 258 to 384 cycles after its start. Frame starts of successive subbands are 20 subband samples apart, so the
engine never queues a subband behind the seven others. The frame's output samples are the circular-convolution
results n = 32 to 223, which are the samples of a linear convolution with any response reaching 32 samples to
either side of zero. They carry the time indices 192f + 20s + o, o = n - 32 = 0..191.

Forward transform
~~~~~~~~~~~~~~~~~

A point has 16-bit I and Q. Addresses are 8 bits with base-4 digits a3 a2 a1 a0 (a = 64·a3 + 16·a2 +
4·a1 + a0). The table TW[k] = (round(32767·cos(2πk/256)), round(-32767·sin(2πk/256))), and the complex product
of a point v and a factor w is cm(v, w) = (rnd(v.re·w.re - v.im·w.im, 15), rnd(v.re·w.im + v.im·w.re, 15)).

Forward pass p (1 to 4) works on digit d = 4 - p. A group is the four addresses that differ only in digit d,
with inputs v[r] at digit value r. The butterfly is y[q] = Σ_r v[r]·(-j)^(rq). The output for q = 0 is y[0],
and for q ≥ 1 it is cm(y[q], TW[q·e mod 256]) with e = 16·a2 + 4·a1 + a0 in pass 1, 4·(4·a1 + a0) in pass 2,
16·a0 in pass 3, and no product in pass 4. The result sat(rnd(·, s), 16), with s = 2, 2, 1, 1 for passes 1
to 4, is written to the address with digit d = q. Pass 1 takes its inputs v[n] from the frame's window at
address n. After pass 4, bin k of the transform sits at the digit-reversed address of k.

Spectral multiply
~~~~~~~~~~~~~~~~~

Each bin is rotated by the chirp phase and a phase ramp for the fractional-sample delay. With the subband's
chirp phase P[s][k] (16 bits) and ramp step S (24 bits, from the register copy at the frame start), the
phase of bin k is

    θ[k] = (P[s][k]·2^8 + S·kb) mod 2^24,   kb = k for k < 128, kb = k - 256 for k ≥ 128,

in units of 2^-24 turn, so bins 128 to 255 are the negative frequencies. The slice computes it with an
accumulator that holds k0·S for k0 = 0..63 and adds 0, 64·S, -128·S and -64·S for the bins k0, k0 + 64, k0 +
128 and k0 + 192.

The sine table is T[i] = round(32767·sin(2π(i + 0.5)/1024)), i = 0..255. With φ = θ >> 14, quadrant u = φ >>
8 and i = φ mod 256, the factor (C, S') is (T[255-i], T[i]), (-T[i], T[255-i]), (-T[255-i], -T[i]) or (T[i],
-T[255-i]) for u = 0, 1, 2, 3. The bin becomes sat((rnd(v.re·C - v.im·S', 15), rnd(v.re·S' + v.im·C, 15)),
16).

For example, a fractional delay of τ samples with no chirp needs S = round(-τ·2^24/256) mod 2^24, which is
16,711,680 (0xFF0000) for τ = 1 and 0xFF8000 for τ = 0.5.

Inverse transform
~~~~~~~~~~~~~~~~~

Inverse pass p (1 to 4) works on digit d = p - 1 with inputs in digit-reversed order. Each input v[r] with r ≥
1 is first multiplied, t[r] = cm(v[r], conj(TW[r·e mod 256])), with e = 16·a0 in pass 2, 4·(4·a1 + a0) in pass
3 and 16·a2 + 4·a1 + a0 in pass 4. Pass 1 has no product and t[0] = v[0] in every pass. The butterfly is y[q]
= Σ_r t[r]·(+j)^(rq), and sat(rnd(y[q], s), 16) with s = 1, 1, 0, 0 is written to digit d = q. After pass 4,
time sample n of the frame sits at address n.

The chain has a gain of about one from the 14-bit subband samples to the 16-bit outputs.

Output beats
------------

Frame f of subband s leaves as one burst of 48 consecutive beats with ``out_valid`` high. Beat b carries
samples n = 32 + 4b + j of the frame in lane j, so ``out_offset`` = 4b and the time index of lane j is

    t = 192·out_frame + 20·out_subband + out_offset + j.

Bursts come in the order (f, 0), (f, 1), ..., (f, 7), (f + 1, 0), one every 640 core cycles within a frame set at
the nominal sample rate. Between bursts ``out_valid`` is low and the other east outputs keep the values of the
last beat that left. Every restart of the data path sets them to 0, within 3 core cycles after the core copy of
CONTROL.enable falls, or 13 after the clk_smp edge that takes a misaligned sync sample at the nominal rate, and
they stay 0 until the next burst. The data path restarts after a core, sample or ring reset, while CONTROL.enable
is 0, and at a misaligned sync or a gap mark.

Masked subbands
~~~~~~~~~~~~~~~

CONTROL.mask drops whole bursts. While mask bit s (CONTROL bit 8 + s) is 1, every beat of each burst of
subband s leaves with ``out_valid`` low, and the other east outputs behave as between bursts: they keep the
values of the last beat that left. Every other beat is bit-exact as in release 1.0. Processing, frame timing and
latency don't change, and with the mask at 0 the ports behave exactly as in release 1.0.

The core decides once per burst from its own copy of the mask. At the first beat of a burst of subband s (the
beat with ``out_offset`` 0) it takes bit s of the copy and keeps that decision for all 48 beats, so a burst is
never cut or started partway. A change of bit s therefore takes effect at the first beat of the next burst of
subband s after the copy has been updated. For example, if the copy of a write that sets bit 3 lands while
frame 7 of subband 3 is leaving, that burst leaves whole and the bursts of subband 3 from frame 8 on are
dropped. Dropped bursts have no beats on the port and take no part in the latency and spacing figures below.

Latency
~~~~~~~

The latency of an output sample with time index t in subband s is counted in clk_core cycles from the rising edge
of ``clk_smp`` that takes input sample 8(t - D) + 7 to the rising edge of ``clk_core`` after which the beat that
carries the sample is on the east port, less 32·D. It is the number of clk_core rising edges after that clk_smp
edge, up to and including the one after which the beat is on the port. It is given for each subband and output
offset o = out_offset + j (lane j), and at a given setting it is the same in every frame, apart from one core
cycle of uncertainty in the sample FIFO crossing.

The latency falls through each burst, because a frame's 192 samples arrive over 192 subband sample periods and
leave in 48 consecutive beats. At the nominal sample rate a subband sample takes 32 core cycles, so

    latency(s, o) = latency(s, 0) - 32·o + floor(o / 4),

which is 127 cycles less from one beat to the next. At the nominal rate latency(s, 0) is 7,879 cycles in every
subband for TAPS 7 to 12, and 4·(7 − TAPS) cycles less below that (7,867 at TAPS 4). For TAPS 7 to 12, offset 4
has 7,752 and offset 191 has 1,814. The largest latency, that of offset 0, is at most
12,000 cycles. The testbench reports the largest value over a run as ``FIGURE latency_cycles N``, and the
largest spacing between the first beats of bursts of consecutive subbands of one frame set as ``FIGURE
frame_cycles N``.

Register ring
-------------

The ring is a byte-wide daisy chain on ``clk_ring``. Every byte that enters on ``ring_in_*`` leaves on
``ring_out_*`` exactly 12 clk_ring cycles later, changed or not. A byte taken on a clk_ring edge is on
``ring_out_*`` after the 11th edge that follows, so the next slice takes it 12 edges after this one. A message is
seven bytes on consecutive cycles with valid high, and messages may follow each other without a gap. A cycle with
valid low ends any partial message, and a partial message is forwarded unchanged and has no effect.

.. list-table::
   :header-rows: 1

   * - Byte
     - Content
   * - 0 (header)
     - bits 7:6 kind (0 write request, 1 read request, 2 write done, 3 read data), bit 5 error, bit 4 zero,
       bits 3:0 hop count
   * - 1, 2
     - address, high byte first
   * - 3 to 6
     - data, most significant byte first

A request with a hop count of zero is for this slice. The slice carries it out and forwards the message with the
kind changed to write done or read data, the error bit set if it was not carried out, and for a read the data
bytes replaced by the register's value. A read that fails returns 0 in its data bytes. A request with a non-zero
hop count is forwarded with the count decreased by one. Done and data messages are forwarded unchanged.

A write takes effect when its last byte has been received, and a read returns the value left by all earlier
messages. A read of a chirp phase after a write to it returns the new phase.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 14 10 10 48

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x0000
     - CONTROL
     - rw
     - 0
     - bit 0 enable: the stream is searched for and processed only while it is 1. Bits 15:8 mask: while bit
       8 + s is 1, the bursts of subband s are dropped (see Masked subbands).
   * - 0x0001
     - STATUS
     - r
     - 0
     - bit 0 overflow (cleared only by ``rst_smp_n``), bit 1 sync_error (cleared by ``rst_core_n``, and from
       release 2.2 also where the stream starts), bit 2 locked, bit 3 map_valid (the core copies have been
       loaded since the last core reset)
   * - 0x0008 + s
     - DELAY[s]
     - rw
     - 0
     - bits 5:0 integer delay of subband s in subband samples
   * - 0x0010 + s
     - STEP[s]
     - rw
     - 0
     - bits 23:0 ramp step of subband s in 2^-24 turn per bin
   * - 0x0800 + 256s + k
     - CHIRP[s][k]
     - rw
     - 0 (core reset)
     - bits 15:0 chirp phase of bin k of subband s in 2^-16 turn

Unused bits read as 0 and are ignored on write. A write to STATUS, a request to any other address, and a chirp
request while map_valid is 0 (during and after a core reset, until the map has been sent again) have no effect
and come back with the error bit set. The core reset clears the whole chirp table to 0, which takes 256 core
cycles and ends long before map_valid is set.

CONTROL, DELAY and STEP are owned by the ring side. The core works from copies, which the ring side updates after
each write and sends again in full after either the core or the ring reset ends, before map_valid is set. A
write's copy reaches the core at most 5 clk_ring cycles after its last byte. A write that ends while the core is
in reset reaches it with the resend instead. A new DELAY or STEP takes effect at the next frame of that subband,
and a write in mid-frame never changes the frame in progress. CONTROL.enable takes effect at once. When it falls,
the stream stops at once and restarts when it is set again. A read of CONTROL returns enable and mask, and a write
sets both. The mask reaches the core in the same copy word as enable and takes effect per burst.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Chirp write or read while the spectral unit reads the same RAM
     - Both happen. A phase written while its subband's spectral multiply is running is used from that frame
       or the next, and the order is free.
   * - Chirp access while the engine is idle and its clock is off
     - The transform clock is turned on for the access.
   * - Register write in mid-frame
     - Takes effect at that subband's next frame.
   * - Ring messages back to back during the map resend after a reset
     - Ring requests go ahead of the resend, and none is lost.
   * - Filter write and engine read of one subband RAM in a cycle
     - The read goes first and the write waits in the write queue, which never overflows.
   * - Sample FIFO full when a sample arrives
     - The sample is lost, STATUS.overflow is set, and the next sample written carries a gap mark. A locked
       stream restarts its search at that sample, which becomes sample 0 only if it carries ``smp_sync`` (see
       Stream alignment).
   * - Sample FIFO empty
     - The filter waits. No output is affected at a rate up to 1% above a quarter of clk_core.
   * - Chirp read and a core reset
     - A read whose message starts from 10 clk_ring cycles before ``rst_core_n`` falls to 4 cycles after it,
       counted from the last clk_ring edge at or before the fall to the edge that takes the message's header,
       returns the phase held before the reset, or fails with the error bit, or returns 0 with the error bit
       clear. The last happens when the reset stops the access in the crossing before the phase returns, and
       0 is the table's value after the reset. Chirp requests that start 5 or more cycles after the fall fail
       with the error bit.
   * - Mask write whose core copy lands during a burst of that subband
     - The burst completes unchanged. The next burst of that subband is dropped or comes back.
   * - Mask write whose core copy lands in the cycle of a burst's first beat
     - The burst is either dropped whole or sent whole. Which one is free, because the time from the ring to
       the core copy is not fixed in core cycles.
   * - CONTROL write while map_valid is 0 (during the resend after a core reset)
     - The write is accepted, since ring requests go ahead of the resend, and its value is in the core copy
       before map_valid is set.
   * - CONTROL write during the resend after a ring reset
     - The core copy ends with the written value. If the resend's CONTROL word was sent before the write, the
       stream stops when that word lands and restarts with the written value.
   * - Chirp write and a ring reset
     - A chirp write whose last byte is taken on the last clk_ring edge before ``rst_ring_n`` falls may be lost.
       One taken on an earlier edge takes effect. A reply that has not left whole when the node enters reset is
       lost.
   * - A start of the stream and a sync error (release 2.2)
     - They never meet. The start clears STATUS.sync_error, and a sync error can't be detected in the core cycle
       of a start (Clearing STATUS.sync_error).

Clearing STATUS.sync_error
~~~~~~~~~~~~~~~~~~~~~~~~~~

Before release 2.2, only the core reset clears STATUS.sync_error. The core reset also clears the chirp
table, which then has to be written again over the ring, so from release 2.2 the bit is also cleared where the
stream starts. That is the core cycle in which the core copies of CONTROL.enable and map_valid are both 1 for the
first time after either was 0. It happens in two ways:

* CONTROL.enable is written from 0 to 1 while map_valid is set. Firmware clears the bit by writing enable 0
  and then 1, and the stream is searched for again as after any restart, with the map and the chirp table kept.
* map_valid is set by the resend after a core reset while CONTROL.enable is 1. The resend writes CONTROL ahead of
  map_valid, so the stream starts with map_valid. The core reset has already cleared the bit, so this start is
  seen at the ports only as the stream being searched for again.

Nothing else clears the bit. A CONTROL write that keeps enable at 1 (a new mask, for example), enable written 0,
a sample reset, a restart at a misaligned sync or a gap mark and a ring reset all leave it set. After a ring
reset the resend writes enable 0, and the bit is cleared when CONTROL.enable is written 1 again. STATUS is read
through a synchronizer on ``clk_ring``, and the core copy of CONTROL lags the write's reply by the crossing, so a
read just after the reply may still show the old value.

A sync error can't be detected in the cycle of a start, so the clear never meets a set. A sync error is
detected only on a stream that ran in the cycle before, with the data path out of reset, and that needs the
copies of enable and map_valid both set two cycles earlier. A start needs one of them at 0 in the cycle before.
map_valid falls only with the core reset, and the crossing delivers a copy word at most every other core cycle,
so the copy of enable can't fall and rise again in two successive cycles. The RTL asserts this in every
simulation.

Resets
------

Each reset must be held low for at least 80 ns (eight clk_ring cycles) with all three functional clocks
running. Each takes effect alone as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Reset
     - Effect
   * - ``rst_core_n``
     - Clears the core and the chirp table. The register copies, the mask included, return to 0 and map_valid
       and sync_error are cleared. The sample FIFO is emptied and refuses samples until the core is out of reset.
       Refused samples do not set STATUS.overflow. Ring requests to the chirp table fail with the error bit from 5
       clk_ring cycles after the pin falls until map_valid is set again. After release, the ring side sends the
       whole map again, and the stream is searched for once map_valid and CONTROL.enable are set. The map is 18
       words through the crossing, each at least two clk_ring cycles, so map_valid returns no sooner than 36
       clk_ring cycles after the pin rises, and no later than 57 cycles with no other ring traffic, each ring
       request to this slice in that time adding at most 3. The ring side keeps CONTROL, and the resend restores
       enable and mask together. No burst leaves before that, because the data path restarts, and once the stream
       is found again the masked subbands stay dropped.
   * - ``rst_smp_n``
     - Clears the sample side and STATUS.overflow, empties the sample FIFO and restarts the stream, which sets
       the east outputs to 0. The register copies, the chirp table and the register map keep their state, so
       the mask is kept on both sides, and STATUS.sync_error is kept too. Between bursts, more than 100 core
       cycles away from any beat that leaves or is due, the east outputs are 0 after the fifth rising edge of
       ``clk_core`` that follows the ``clk_smp`` edge that puts the sample side into reset (the second edge
       after the pin falls), or after the sixth where the crossing into ``clk_core`` takes one more cycle. Near
       a burst the clock of the output registers is already running, and they go to 0 one edge sooner.
   * - ``rst_ring_n``
     - Clears the ring node and returns CONTROL (enable and mask), DELAY and STEP to 0. Bytes that enter during
       the reset are lost, and ``ring_out_valid`` is low until bytes that entered after it reach the output.
       After the pin falls, ``ring_out_*`` still carries the bytes in flight after the first two clk_ring edges,
       and ``ring_out_valid`` is low after the third.
       After release the map's reset values are sent to the core copies. Until the resend's CONTROL word
       reaches the core, the core keeps its old enable and mask, so a masked subband stays dropped. When the
       word lands, enable 0 stops the stream and the east outputs go to 0 as at any restart. After CONTROL is
       written again, the stream restarts with the mask written then.

A transfer is accepted on the third rising edge of a clock after its reset pin rises, and on every later edge:
a ring byte on ``clk_ring``, a sample on ``clk_smp``. This holds however close to an edge the pin rises,
because the pin reaches the first flop of its synchronizer well before the clock does. That flop can miss the
rise only if the pin rises from about 39 ps after the clock's edge at the pins (``rst_ring_n`` at the fast
corner of the run 14 layout, ``make reset-release``), and a pin that rises earlier than that after an edge is taken by the edge
itself, so the transfer may then be accepted one edge sooner. No port accepts a transfer while the logic behind
it is in reset.

Pin order
---------

The pin order on the west and east edges, for the neighbouring blocks, is written by the pin placement script
into pin_order.rst beside this page.

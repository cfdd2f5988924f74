Integration notes
=================

The dedispersion slice is a flat hard block in ASAP7, placed sixteen times on the pulsar back-end chip. It
takes samples from the digitizer interface on its west edge, hands dedispersed subband samples to the folding
block on its east edge, and is programmed and scanned through pins on its north edge. Its core clock enters at
the middle of the south edge. These notes give the chip team what it needs to place, clock, power and time the
block. What the ports and registers mean is in the interface specification (Interface of the dedispersion
slice), and how the block is built is in the design plan (Dedispersion slice: design plan).

Every measured figure below comes from run 14, the ``make signoff`` run at commit 9f47d39 that ended in SIGNOFF
PASS. Each figure stands once, in a table, so that the tables can be brought up to date after the final run.
Limits and budgets are the specification's and do not change with a run.

Outline and pins
----------------

.. list-table:: Outline (run 14)
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 249.48 x 126.90 um (31,659 um2)
   * - core
     - 245.16 x 122.58 um, inset 2.16 um from every die edge
   * - signal pins
     - 225, on M4 (west and east) and M5 (north and south), 0.576 um apart
   * - supply pins
     - VDD and VSS, 20 M9 straps each (see Power)

Every pin sits on the die edge that faces its neighbour. Within an edge the pins keep the order below, with
each bus from bit 0 upwards. The position of every pin is listed in ``doc/pin_order.csv``, which the pin
placement script writes at ``make floorplan``.

.. list-table:: Pin order by edge
   :header-rows: 1
   :widths: 10 22 68

   * - Edge
     - Neighbour
     - Pins in order
   * - west
     - digitizer interface
     - from south to north: ``rst_smp_n``, ``clk_smp``, ``smp_sync``, ``smp_valid``, ``smp_data[0:23]``
   * - east
     - folding block
     - from south to north: ``out_valid``, ``out_subband[0:2]``, ``out_frame[0:15]``, ``out_offset[0:7]``,
       ``out_data[0:127]``
   * - north
     - previous and next slice on the register ring, and the chip's test access
     - from west to east: ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``, ``ring_in_data[0:7]``,
       ``ring_out_valid``, ``ring_out_data[0:7]``, ``clk_scan``, ``scan_mode``, ``scan_en``, ``scan_in[0:7]``,
       ``scan_out[0:7]``
   * - south
     - chip clock unit and core reset
     - from west to east: ``rst_core_n``, ``clk_core``

The ring enters on ``ring_in_*`` from the previous slice and leaves on ``ring_out_*`` for the next one.

Timing at the ports
-------------------

Every port budget counts from the mean clock arrival at the block's own registers, except on the west edge.
There ``clk_smp`` is forwarded with the samples, so their window is given against the ``clk_smp`` pin itself.
Every input is assumed to be driven by a BUFx4_ASAP7_75t_R and every output to drive 5 fF. Setup uncertainty
is 3% of the period and hold uncertainty 8 ps. Slacks are the worst over the SS, TT and FF corners, with
extracted parasitics and 5% OCV.

.. list-table:: Functional mode, budgets and slacks (slacks from run 14)
   :header-rows: 1
   :widths: 22 24 18 18 18

   * - Ports
     - Clock and reference
     - Delay, min to max
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - ``smp_data``, ``smp_valid``, ``smp_sync`` (in)
     - ``clk_smp``, at the pin
     - 0.2 to 1.56 ns
     - 2,272.3 (FF)
     - 57.0 (SS)
   * - ``out_*`` (out)
     - ``clk_core``, mean arrival
     - 0 to 440 ps
     - 275.0 (SS)
     - 50.3 (FF)
   * - ``ring_in_*`` (in)
     - ``clk_ring``, mean arrival
     - 0 to 5 ns
     - 4,229.1 (SS)
     - 12.8 (FF)
   * - ``ring_out_*`` (out)
     - ``clk_ring``, mean arrival
     - 0 to 5 ns
     - 4,534.9 (SS)
     - 49.5 (FF)
   * - ``scan_in`` (in)
     - none, one core period to the first flop
     - static in this mode
     - 783.9 (SS)
     - not timed
   * - ``rst_core_n``, ``rst_smp_n``, ``rst_ring_n`` (in)
     - none, one period of the own domain to the synchronizer
     - asynchronous
     - 882.7 (SS, ``rst_core_n``)
     - not timed

In scan shift every timed port is budgeted at half the shift period against the mean arrival of ``clk_scan``.

.. list-table:: Scan shift, budgets and slacks (slacks from run 14)
   :header-rows: 1
   :widths: 22 24 18 18 18

   * - Ports
     - Clock and reference
     - Delay, min to max
     - Worst setup slack (ps)
     - Worst hold slack (ps)
   * - ``scan_in`` (in)
     - ``clk_scan``, mean arrival
     - 0 to 5 ns
     - 4,444.7 (SS)
     - 12.4 (FF)
   * - ``scan_out`` (out)
     - ``clk_scan``, mean arrival
     - 0 to 5 ns
     - 4,303.7 (SS)
     - 69.5 (FF)
   * - ``smp_*`` (in)
     - ``clk_scan``, mean arrival
     - 0 to 5 ns
     - 4,484.5 (SS)
     - 16.3 (FF)
   * - ``ring_in_*`` (in)
     - ``clk_scan``, mean arrival
     - 0 to 5 ns
     - 4,187.3 (SS)
     - 15.3 (FF)
   * - ``out_*`` (out)
     - ``clk_scan``, mean arrival
     - 0 to 5 ns
     - 4,465.3 (SS)
     - 50.5 (FF)
   * - ``ring_out_*`` (out)
     - ``clk_scan``, mean arrival
     - 0 to 5 ns
     - 4,554.6 (SS)
     - 34.3 (FF)

``scan_mode`` and ``scan_en`` are held constant in each mode (0 and 0 in functional mode, 1 and 1 in shift),
so they have no budget. Their timing around a capture cycle is left to the chip's test timing.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Frame f of subband s leaves on the east edge as one burst of 48 beats of four samples. The beat format, the
burst order and what the east outputs hold between bursts are given in the interface specification, section
Output beats. There is no backpressure, so the folding block must take every beat. The latency is defined in
the section Latency of the same specification, and the folding block's time tags assume its limit.

.. list-table:: Throughput and latency (run 14, testbench run ``test=workload``)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
   * - spacing of bursts of consecutive subbands (``frame_cycles``)
     - 640 core cycles
     - 640
   * - west-to-east latency beyond the programmed delay (``latency_cycles``)
     - 12,000 core cycles
     - 7,879

Clocks
------

Each clock pin drives a buffer placed at the pin. Each functional clock then passes a clock mux, which selects
``clk_scan`` while ``scan_mode`` is high. ``clk_core`` runs from there along a hand-built trunk in the south
band to four regional gates and an ungated tree. Each gate or mux also drives a branch of its own, two buffers
deep, to its SRAM macros, so the macro clock pins clock 40 to 80 ps ahead of the registers at SS. A chip-level
run should expect this early macro clock on paths into and out of the macros.

In the functional mode ``clk_smp`` and ``clk_ring`` are not balanced to ``clk_core``, and their trees are
shorter (about 200 ps and 145 ps of insertion at SS). For scan shift, delay cells stand ahead of the
``clk_scan`` inputs of their muxes (two for ``clk_smp``, seven for ``clk_ring``), which the functional clocks
don't pass, so that the three trees agree when all of them hang on ``clk_scan``. The layout flow times the west
inputs 30 ps early, so that their paths keep hold in shift, where their window counts from the trees' mean
arrival. Sign-off times them without this margin.

.. list-table:: Clock entry points
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Mode
   * - ``clk_core``
     - south edge, middle, M5
     - 976.5625 ps
     - functional
   * - ``clk_smp``
     - west edge, M4, beside the samples
     - 3.90625 ns
     - functional
   * - ``clk_ring``
     - north edge, M5
     - 10 ns
     - functional
   * - ``clk_scan``
     - north edge, M5
     - 10 ns
     - scan shift

For chip-level balancing, the insertion delay of each clock is its arrival at the block's registers, taken from
the clock pin. The mean arrival is the sign-off command's figure, midway between the early and the late
arrival with derates, and it is the point from which the port budgets count. The earliest and latest arrivals
come from the clock report (Clock insertion and skew), which takes the latest rising edge at each register and
macro clock pin without derates and reports ``clk_core`` and ``clk_smp`` only. Their earliest pins are macro
clock pins.

.. list-table:: Insertion delay from the clock pin (run 14, ps)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean arrival
     - Earliest
     - Latest
   * - ``clk_core``
     - SS
     - 305.8
     - 252.4
     - 328.9
   * - ``clk_core``
     - TT
     - 220.8
     - 181.1
     - 239.4
   * - ``clk_core``
     - FF
     - 174.2
     - 141.9
     - 187.8
   * - ``clk_smp``
     - SS
     - 191.0
     - 127.8
     - 200.0
   * - ``clk_smp``
     - TT
     - 138.9
     - 90.3
     - 145.6
   * - ``clk_smp``
     - FF
     - 110.4
     - 69.8
     - 116.2
   * - ``clk_ring``
     - SS
     - 146.2
     -
     -
   * - ``clk_ring``
     - TT
     - 105.9
     -
     -
   * - ``clk_ring``
     - FF
     - 83.7
     -
     -
   * - ``clk_scan`` (scan shift)
     - SS
     - 360.8
     -
     -
   * - ``clk_scan`` (scan shift)
     - TT
     - 268.2
     -
     -
   * - ``clk_scan`` (scan shift)
     - FF
     - 215.2
     -
     -

``clk_core`` is the one clock that must be balanced against the folding block, because the east outputs are
synchronous to it. ``clk_smp`` comes with the samples, so the digitizer interface has to hold the skew between
``clk_smp`` and the samples at the west pins within the window of the port table, whatever the insertion
delay. ``clk_ring`` links neighbouring slices. The ring's setup budgets are wide, but its hold margin at
``ring_in_*`` is small and is lost where this slice's ring clock arrives later than that of the previous
slice.

Resets
------

Each of ``rst_core_n``, ``rst_smp_n`` and ``rst_ring_n`` is active low, asynchronous at the pin and taken into
its domain by a two-flop synchronizer. As the interface specification's section Resets requires, each must be
held low for at least 80 ns (eight ``clk_ring`` cycles) while all three functional clocks run. The block needs
no order between them. The testbench asserts all three together at power-up and releases them in a random
order within 1 ns, and it also runs each reset alone in mid-traffic.

At power-up we expect this order:

#. Start ``clk_core``, ``clk_smp`` and ``clk_ring`` and hold all three resets low for at least 80 ns.
#. Release the resets.
#. Wait until STATUS.map_valid reads 1 over the ring, because chirp requests fail until then.
#. Write DELAY, STEP and the chirp table, then set CONTROL.enable.
#. Start the sample stream. The slice locks on the first sample with ``smp_sync`` high.

.. list-table:: Reset release (run 14, ``make reset-release``, ps after the clock edge at the pins)
   :header-rows: 1

   * - Reset
     - SS, first flop may miss from / to
     - TT
     - FF
   * - ``rst_core_n``
     - 182.8 / 266.4
     - 140.9 / 197.4
     - 115.1 / 159.5
   * - ``rst_smp_n``
     - 79.5 / 149.7
     - 64.3 / 113.2
     - 55.5 / 92.3
   * - ``rst_ring_n``
     - 57.7 / 120.2
     - 48.2 / 91.7
     - 39.5 / 75.9

A pin that rises earlier after a clock edge than the table's first figure is taken by that edge. The register map,
the effect of each reset alone and the first edge on which each port accepts a transfer are given in the interface
specification, sections Register map and Resets. The resets need no timing from the chip beyond a clean,
glitch-free edge, because each pin is read only by its own synchronizer.

Scan
----

Every flop is a scan flop on one of eight chains, stitched by location after the first global placement.
Shift runs on ``clk_scan`` with ``scan_mode`` and ``scan_en`` high. A chain that passes from one clock tree to
another has a lockup latch there, which adds no shift cycle. Each scan flop shifts SI to its inverted output,
so a chain of an odd length delivers on ``scan_out`` the complement of what entered on ``scan_in``.
``scan_out`` is gated by ``scan_mode`` and stays low in functional mode. ``make scan-sim`` shifts a pattern
through every chain of the layout's netlist and compares what comes out.

.. list-table:: Scan chains (run 14)
   :header-rows: 1

   * - Chain
     - Flops
     - Lockup latches
     - Clock trees, from ``scan_in``
   * - 0
     - 1,107
     - 1
     - ``clk_smp``, polyphase
   * - 1
     - 1,107
     - 0
     - polyphase
   * - 2
     - 1,107
     - 1
     - polyphase, subband
   * - 3
     - 1,107
     - 1
     - subband, transform
   * - 4
     - 1,107
     - 0
     - transform
   * - 5
     - 1,107
     - 0
     - transform
   * - 6
     - 1,107
     - 2
     - transform, output, ungated ``clk_core``
   * - 7
     - 1,107
     - 1
     - ungated ``clk_core``, ``clk_ring``

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``. The order of the flops in each chain is listed in
``build/dedispersion_slice/scan_chains.txt``, which the scan stitch writes. Only shift is constrained and
signed off. Capture (``scan_mode`` high, ``scan_en`` low) has no mode of its own in the block's constraints,
so its timing is left to the chip's test timing.

Power
-----

The block has no power switch and one supply pair. The grid has M1 and M2 rails on the rows, straps on M5 to
M9, and finer M5 straps over the macros, whose supply pins are on M4. Signals use M2 to M7. The M9 straps are
the block's supply pins, and the chip grid connects to them from above.

.. list-table:: Power grid
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch of a VDD and VSS pair (um)
   * - M1, M2
     - east-west, on the row edges
     - 0.018
     - 0.54
   * - M5
     - north-south
     - 0.12
     - 2.7 (1.08 over the macros)
   * - M6
     - east-west
     - 0.288
     - 5.4
   * - M7
     - north-south
     - 0.544
     - 10.8
   * - M8
     - east-west
     - 2.0
     - 12.5
   * - M9
     - north-south, the supply pins
     - 2.0
     - 12.5

The static drop was analysed with ideal supplies at the points where we assume the chip's bumps feed the
block. Each rail has a bump every 50 um in both directions, the VSS bumps offset by 25 um from the VDD bumps,
and each 16 um pad feeds its rail at the M9 straps under it. On this die that makes 15 VDD pads with 75 feed
points and 10 VSS pads with 50 feed points, listed in ``signoff/dedispersion_slice.power.toml``
(written by ``scripts/ir_sources.py`` from the routed DEF).

The specification limits the static drop to 2.5% per rail. In the chip the drops of the chip grid and of the
block add, so the limit is split between the levels. The block uses the share in the table, and the chip grid
must keep its own drop between the bumps and these feed points within the rest. A chip grid that cannot feed
the block at these points must give us its own feed points, and the block's drop must then be analysed again.

.. list-table:: Static drop and power (run 14, 0.7 V, TT, testbench run ``test=workload``)
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of 2.5% used by the block
     - Left for the chip grid
     - Place
   * - VDD
     - 12.3 mV
     - 1.75%
     - 0.75%
     - tap history macro (``u_pfb/u_history/u_macro``)
   * - VSS
     - 15.7 mV
     - 2.24%
     - 0.26%
     - sample FIFO macro (``u_fifo/u_ram/u_macro``)

.. list-table:: Power (run 14)
   :header-rows: 1

   * - Figure
     - Value
   * - total power
     - 80.9 mW
   * - of which SRAM macros
     - 63.0 mW

SRAM macros and estimates
-------------------------

The block holds twelve SRAM macros of four types. All four have typical-only timing views, which serve every
corner, and the constraints give their cells twice the standard derate (10% early and late) for it. Their power
is the specification's figure at an access every cycle, which is meant for the drop only.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Count
     - Role
     - Power for the drop (mW each)
   * - fakeram_256x128
     - 4
     - subband buffer
     - 3.0
   * - fakeram_256x64
     - 2
     - chirp phases
     - 2.0
   * - fakeregfile_64x64
     - 5
     - tap history and working banks
     - 1.2
   * - fakeregfile_32x46
     - 1
     - sample FIFO
     - 0.6

Every path that starts or ends at a macro, the power and the static drop are therefore estimates. Note that both
worst drops sit at macros. ASAP7 also has one set of RC rules for the slow and the fast corner, so the fast
corner's hold slacks come from the same wire parasitics as the slow corner's.

What a chip-level timing run must check again
---------------------------------------------

The block was signed off with its neighbours modelled by the port budgets. A chip-level run has the real
neighbours, and it must check again the following:

* Hold at every port with the real clock arrivals on both sides. The block's hold margins at the ports are in
  the port tables. The thinnest are at ``ring_in_*`` (12.8 ps) in functional mode and at ``scan_in``
  (12.4 ps), ``ring_in_*`` (15.3 ps) and ``smp_*`` (16.3 ps) in shift, all at FF and against a minimum delay
  of 0 at the mean clock arrival.
* The east outputs with their real load. The block was timed with 5 fF on each output, while the folding block
  is two slices away, so the chip must buffer those nets and fit the wire into the 440 ps budget.
* The crossings. Samples cross from ``clk_smp`` to ``clk_core`` in the sample FIFO (Gray pointers through
  two-flop synchronizers), and the ring crosses to ``clk_core`` through a toggle handshake with held words.
  Both are bounded by a ``set_max_delay -ignore_clock_latency`` of one core period with hold cut, as are the
  status bits that the register map synchronizes. The chip must keep these exceptions from the boundary SDC and
  must not time the three clocks as related. The crossing inside the sample FIFO macro, which takes both
  clocks, is not seen by the structural crossing check.
* Scan shift with the chip's own ``clk_scan`` tree. In shift the three functional trees reach the crossings'
  synchronizers some tens of ps apart, so the shift constraints leave hold into the crossing inputs out.
  ``make shift-hold-proof`` shows on the layout's netlist that every pin under that exception is the D pin of a
  scan flop, which takes SI while ``scan_en`` is high. The chip must keep ``scan_en`` high through every shift.
* Paths through the SRAM macros, again with real timing views once they exist.

Hand-off views
--------------

``make handoff`` writes the hand-off views into ``build/dedispersion_slice/handoff/`` from the final layout
that ``make flow`` leaves in ``build/dedispersion_slice/``, and its output lists every file it wrote. To
rebuild them, run ``make flow`` (or ``make base-signoff``, which also signs the layout off again) and then ``make
handoff``. The views are:

* the abstract of the block in LEF, in ``abstract/``,
* Liberty models of the functional mode at SS, TT and FF, and of scan shift where the target writes them,
* the final netlist, with and without the physical cells,
* SPEF of the routed wires at SS, TT and FF,
* the boundary SDC of the functional and the scan shift mode.

The GDS is ``build/dedispersion_slice/final.gds``, written by ``make flow``. The Liberty models rest on the
macros' typical-only views, so the caveats of the section above carry over to them.

Release 1.1
-----------

Release 1.1 adds the output mask of CONTROL bits 15:8 (Interface of the dedispersion slice, Register map and
Output beats) as an ECO on release 1.0's layout. Pins, pin order, outline, placement of every release 1.0 cell
and the clock tree are unchanged, so the LEF abstract is release 1.0's file, byte for byte (``make
eco-handoff`` compares them). Nothing changes at the pins, and the boundary constraints are the same files.

Chip integration must take again:

* the timing models, ``abstract/release_1.1/dedispersion_slice_MODE_CORNER.lib``, because the paths into the
  east output registers and the ring's read-back changed,
* the GDS, the netlists and the SPEF of the ECO layout, which ``make eco-handoff`` writes into
  ``build/eco/handoff/``,
* the register map, for the ring software: a read of CONTROL now returns the mask in bits 15:8.

With mask 0 the ports behave exactly as in release 1.0. The figures of release 1.1 are in the release notes
and in ``runs/22_eco_signoff.rst``.

Release 2.0
-----------

Release 2.0 is a new layout of release 1.1's function with lower power: local clock gates below the regional
gates, a faster clock trunk and Vt recovery after routing. The RTL, the register map and the behaviour at the
ports are release 1.1's. Outline, pins, pin order, macro placement, power grid and the trunk's route come from
release 1.0's scripts, so the LEF abstract equals release 1.0's file (``make lowpower-handoff`` compares them),
and the boundary constraints are the same files. Nothing changes at the pins.

Chip integration must take again:

* the timing models, ``abstract/release_2.0/dedispersion_slice_MODE_CORNER.lib``, because every internal path
  and the clock latencies to the ports' registers changed,
* the GDS, the netlists and the SPEF of the new layout, which ``make lowpower-handoff`` writes into
  ``build/lowpower/handoff/``,
* the power figures for the die's budget: the release notes give ``power_mw`` and the logic power at TT on the
  sustained workload, and the standard-cell leakage at SS.

The register map is unchanged.


Release 2.1
-----------

Release 2.1 is release 2.0's routed layout with 71 groups of spare cells added on free sites, so that a later
change of the function can be made in the metal layers alone. The groups hold 1,136 spare cells and 142 tie
cells, and every ``clk_core`` and ``clk_smp`` flop has a group within 20 um. No release 2.0 cell is moved,
resized or removed. The spares have tied inputs and open outputs, and the spare flops are on no scan chain and
have their clock pins tied low. The function, the register map, the scan chains and the clock trees are
therefore those of release 2.0. Pins, pin order and outline are release 1.0's, and the LEF abstract equals
release 1.0's file byte for byte (``make spare-handoff`` compares them). Nothing changes at the pins, and the LEF
is not taken again.

Chip integration must take again:

* the GDS, the netlists and the SPEF of the spare layout, which ``make spare-handoff`` writes into
  ``build/spare/handoff/``, because the spare cells, the tie cells and their nets are new,
* the timing models of both modes at SS, TT and FF, ``abstract/release_2.1/dedispersion_slice_MODE_CORNER.lib``,
  because the tie nets couple to the wires beside them,
* the boundary SDC of both modes from the same folder. The budgets are unchanged, but the register named as
  ``-reference_pin`` for the budgets that count from the mean clock arrival can differ from release 2.0's,
* the spare map, ``abstract/release_2.1/dedispersion_slice_spare_map.csv``, which lists every spare and tie cell
  with its group, place and use (Hand-off views, Releases 2.1 to 2.3).

Release 2.2
-----------

Release 2.2 clears STATUS.sync_error in the core cycle in which the stream restarts (Interface of the
dedispersion slice, Clearing STATUS.sync_error). The change is made in metal alone on release 2.1's layout. Six
spare cells of group g33, within 5 um of the changed register, take the new logic, and the 15 nets that the
change touches are routed again with every other net held. No cell is added, removed, moved or resized, and pins,
outline and clock tree are release 2.1's. The LEF abstract again equals release 1.0's file (``make
metal-handoff`` compares them), so nothing changes at the pins.

The change list, ``abstract/release_2.2/dedispersion_slice_metal_change.txt``, names the mask layers that differ
from release 2.1:

.. list-table:: Mask layers of release 2.2 against release 2.1
   :header-rows: 1

   * - Layers
     - Release 2.2
   * - base layers
     - unchanged
   * - M1 to M7, V1 to V6
     - changed
   * - V7, M8, V8, M9
     - unchanged

Chip integration must take again:

* the GDS, the netlists and the SPEF, which ``make metal-handoff`` writes into ``build/metal/handoff/``,
* the timing models of both modes at SS, TT and FF, ``abstract/release_2.2/dedispersion_slice_MODE_CORNER.lib``,
  because the paths into the STATUS.sync_error register and the wires beside the changed nets differ,
* the boundary SDC of both modes from the same folder, for the reason given under release 2.1,
* the spare map, ``abstract/release_2.2/dedispersion_slice_spare_map.csv``, in which the six cells of g33 are
  marked as used.

Firmware can now clear STATUS.sync_error without a core reset. Writing CONTROL.enable 0 and then 1 clears the
bit in the cycle in which the stream restarts, and the slice then searches for the stream as after any restart.
The register copies and the chirp table keep their contents, so the chirp table need not be loaded again over
the ring. A CONTROL write that keeps enable at 1 leaves the bit set. STATUS reaches the ring through a
synchronizer, so a read just after the write's reply may still show the bit set. Up to release 2.1 only the core
reset clears it.

Release 2.3
-----------

Release 2.3 is a new layout of release 2.2's function, laid out by release 2.0's flow from synthesis on and given
62 groups of spare cells by release 2.1's spare stage (992 spares and 124 tie cells). Release 2.2's clear of
STATUS.sync_error is part of its RTL, so no metal change is carried over. It mends two faults of release 2.2
against the interface specification:

* A run of misaligned sync marks close together could overflow the sample FIFO at the nominal rate, because each
  restart stopped the FIFO reads for about 13 core cycles. The filter's input stage now restarts its search in
  one cycle, so restarts at any spacing lose no sample at any rate up to 1% above a quarter of clk_core (Stream
  alignment).
* A core reset could change the ring crossing's chirp answer while the ring side took it, so a chirp read met by
  the reset could come back with mixed data bits. The answer now has no reset, and each side of the sample FIFO
  returns its pointer to 0 only once the other side is held (Requests that meet, Chirp read and a core reset).

Pins, pin order and outline are release 1.0's, and the LEF abstract equals release 1.0's file (``make
r23-handoff`` compares them). The boundary constraints name two more synchronizers of the sample FIFO.

Chip integration must take again:

* the GDS, the netlists and the SPEF, which ``make r23-handoff`` writes into ``build/r23/spare/handoff/``,
* the timing models of both modes at SS, TT and FF, ``abstract/release_2.3/dedispersion_slice_MODE_CORNER.lib``,
  because every internal path changed,
* the boundary SDC of both modes from the same folder,
* the spare map, ``abstract/release_2.3/dedispersion_slice_spare_map.csv``, whose groups (``g01`` to ``g62``)
  and places are this layout's own.

The register map and the behaviour that firmware sees are release 2.2's.

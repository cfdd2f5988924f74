ECO development: the output mask on release 1.0's database
==========================================================

Release 1.1 adds the output mask of CONTROL bits 15:8 as a functional ECO (``make eco``, ``mk/eco.mk``). These
runs were made on release 1.0's final database of run 18, with 4 to 8 threads, and each decided something in
the ECO's scripts.

Which registers changed
-----------------------

A structural comparison of the two synthesized netlists was of no use. Synthesis maps the whole design again,
so 6,337 of the 10,563 compare points had a different cone after buffers were taken out and the cells read by
function. Random vectors on each cone, with the register outputs, ports and macro outputs of both netlists as
shared leaves, found 163 changed points. Blocks of vectors are biased towards 0 and 1, because an even draw
never reaches a 16-bit address compare. That still missed the reply entries' read of CONTROL and four bits of
the crossing word. ``tools/eco_changed.sh`` therefore cuts the named registers' data pins and the new registers
on both sides and proves the rest register by register. The proof found 4, 16 and 14 more in three rounds, and
the fourth round proved every other register unchanged:

::

    Compare points: 10563 before, 10581 after; 163 changed (0 found by the proof), 18 added, 0 removed
    Compare points: 10563 before, 10581 after; 197 changed (34 found by the proof), 18 added, 0 removed
    EQUIVALENT (mode strict)
    eco_changed: every other point proved unchanged in round 4

The changed registers are the 155 east output registers and ``out_valid``, the output gate's enable flop, the
crossing word's bits 8 to 15 and the 32 mask bits of the four reply entries. The new ones are ``control_mask``
(8, ring clock), ``mask_load`` (free core clock), ``mask_copy`` (8) and ``burst_masked`` (output region).

Cones and scan
--------------

The cones of those 215 registers hold 866 cells in the new netlist. 378 of them are inverters or buffers whose
input already drives one of the same kind in the database, which the patch reuses, so 488 cells and 18 scan
flops are added. 360 gates lost their last load and were removed, most of them the east registers' old load
muxes (AO32) and their inverters. The patched database was proved equal to the patched RTL before placement
(off 1,709 and func 1,717 points, 0 open), which showed that the cone copy was right before anything was routed.

Each new flop sits on the leaf net of the nearest flop of its own tree and follows that flop in its chain, so
no lockup latch was needed. The first chain table gave lockups a number of their own, and ``scan_order.py``
failed on chain 0. A lockup now takes the number of the flop after it, as in the stitching table, and all
eight chains traced in order.

Placement and routing
---------------------

Legalization with every release cell locked placed the 506 new cells with no other cell moved, the longest
move 12.3 um, at 55.1% utilization.

The first incremental global route, with the flow's layer adjustment of 0.25, left two gcells over capacity
by one track each near the register map (x 150 um, y 113 to 115 um), where six of the eight ``control_mask``
flops and their read-back logic went. The router reported free tracks on both edges. The ECO keeps the routed
wires of every other net, so less room needs holding back: with 0.15 (``flow/eco_settings.tcl``) global
routing had no overflow and detailed routing ended with 0 violations.

The first repair ran setup repair to the flow's 30 ps margin after the new high-fanout nets were buffered.
It upsized two release cells, one of which (``rebuffer1963``) moved by one site, and sign-off's frozen check
failed on placement with ``cells_moved=1``. The ECO now marks every release cell dont_touch during repair and
repairs setup only where it misses. The flow's own setup reading went from +63.1 to +42.2 ps, on a release
path from ``u_scheduler/dp_reset`` whose buffered net now also feeds the new cones. Hold stayed at +10.0 ps
with nothing repaired.

::

    ECO placement: 506 new cells legalized, 0 other cells moved, longest move 12.3 um
    ECO routed: setup -89.1 ps, hold 10.0 ps
    ECO repair: 6 cells added or resized, 7 nets to route again
    After the ECO: setup 42.2 ps, hold 10.0 ps

The -89.1 ps is before repair, while the three select nets of the drop logic each still drove 154 to 157
loads with no buffer.

Frozen check
------------

``signoff run --only frozen`` on the first routed ECO passed ports, pins, pin order, outline and clock tree.
It failed placement on the moved cell above, and the listed check failed because ``FILLER_*`` in
``frozen.except`` matched nothing, since fill is not counted. The list is now written by
``scripts/eco_frozen.py`` from the ECO's cell list (the 18 new sinks and the removed gates), and
``make eco-frozen-check`` fails when the committed list differs from the build.

::

    fail placement: 1 changes: rebuffer1963 (was 24.246 124.2 R0, is 24.3 124.2 R0)
    fail listed: 1 frozen.except names that match no change: FILLER_*
    figures: cells_added=512 cells_removed=360 cells_resized=2 cells_moved=1 nets_rerouted=1652

Not checked here: timing at sign-off, DRC and LVS of the ECO layout. Those come with ``make eco-signoff``.

Release 2.2's metal-only change on release 2.1
===============================================

Release 2.2 clears STATUS.sync_error in the cycle in which the stream restarts (Interface of the dedispersion
slice, Clearing STATUS.sync_error). This record follows the change from the patched RTL to the routed layout
on release 2.1's database, in the development build, before the clean sign-off of run 38. Every step is a make
target of ``mk/spare_map.mk`` or ``mk/metal.mk``.

Mapping
-------

``make metal-edits`` synthesizes release 2.2's RTL twice: with release 1.0's script, to find and prove the
changed registers against release 1.1's netlist, and with synthesis restricted to the spare kinds, for the
cones. Only ``u_scheduler/status_sync_error`` changes. Its cone back to the registers holds six cells: an
AOI21, two NAND2, a NOR2, an inverter and a buffer, all spare kinds. Release 1.1's netlist with those six
cells added was proved equal to release 2.2's netlist at all 10,581 compare points, and that netlist equal to
the RTL at 1,717 points, 0 open.

``make metal-assign`` puts each cell on the nearest free spare of its kind, working back from the register.
All six land in group g33, 2.0 to 4.8 um from the register. 18 pins move, and 15 nets change: the cone's 6
new nets, 6 register outputs that gain a spare input, the two tie nets of g33, and the register's old data
net, which loses its only load. The goal ``nets_rerouted = 15`` went into
``signoff/dedispersion_slice_metal.toml`` from this count before the first route.

Layers
------

The cone's nets and the tie nets need only M2 and M3. The six tapped register outputs, though, already run on
M2 to M7 (``_006303_`` and ``net4511`` up to M7), and the router routes a net anew once its pins change. A
first route on M2 to M7 that kept the old wires of the nets that only gained a pin confirmed it: four of the
six came back without some of their old segments. So the chosen range is M2 to M7 for wires, with V1 and M1's via
pads for the pins, and ``[frozen] layers`` holds V7, M8, V8 and M9. The change list
(``abstract/release_2.2/dedispersion_slice_metal_change.txt``) names the mask layers that changed: M1 to M7
and V1 to V6, 13 of the 17. A change that taps only short local nets would touch three or four.

That first route also stopped with DRT-0073, no access to the register's D pin: the old data net kept its wire
on the pin. A net that loses a pin is now routed anew, and only a net that gains pins keeps its wire for the
router to extend.

Layout
------

``make metal`` moves the pins in ``flow/metal_patch.tcl``, which refuses any edit whose pin is not on the net
that the assignment expects and checks that the cell count is unchanged. ``flow/held_route.tcl`` then routes
the 15 nets in a scratch copy where the wires of the other 55,732 nets are obstructions and their nets are
special, and ``scripts/route_splice.py`` puts the routed entries into the patched DEF. The old data net has no
load left and keeps no wire. The router's checker found no marker on the final layout.

``signoff run signoff/dedispersion_slice_metal.toml --only frozen`` on this layout:

::

    PASS  frozen       10 of 10 items passed, 173 s
    cells_added 0, cells_removed 0, cells_resized 0, cells_moved 0, nets_rerouted 15

Timing
------

``flow/changed_paths.tcl`` times the paths into the changed register and through each spare that the change
takes:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, SS
     - Hold, FF
   * - into ``u_scheduler/status_sync_error``
     - +508.9 ps
     - +54.9 ps
   * - through the AOI21, the two NAND2 and the NOR2
     - +508.9 ps
     - +54.9 to +99.4 ps
   * - through the buffer and the inverter of the held bit
     - +687.3 ps
     - +76.4 ps

The flow's worst slacks moved by at most 0.6 ps from release 2.1's, on paths that the change does not touch,
through the coupling of the new wires.

Checks and proofs
-----------------

The own checks on the layout passed: one regional gate per region on the trunk, 94.54% of clk_core flops behind
a regional gate, 6.29% SLVT cells with the 6 used spares counted as logic and 1,272 unused ones left out, the
clock report unchanged from release 2.1 (clk_core 321.3 ps insertion and 73.7 ps skew with the macro pins at
SS, clk_smp 190.2 and 56.1 ps), transform clock off 13.36% on the layout netlist, no unknown cycle after reset,
no scan chain fault, 8,874 flops on the chains in table order, and 61.2 ps of reset release margin.

The first proof of the final netlist against the RTL stopped inconclusive: release 2.2's synthesis names the
register ``status_sync_error$_DFF_P_``, since it lost its enable, and the link that pairs registers by name
found only ``$_DFFE_PP_`` in release 2.0's gated netlist. The gated netlist with the change now takes the new
name (``scripts/register_names.py``). Then every link passed, shift off and in the functional mode: the RTL
against release 2.2's synthesis (1,717 points), that against the gated netlist with the change (19,465), that
against a reference placed netlist (release 2.0's placed database with the six cells added by release 1.1's
ECO script, 19,949 and 19,957), the reference against the final netlist with the gate copies paired, and
both in shift (37,717). The final chain order check failed once on the six used spares in the netlist, since it
was given no DEF to tell them apart, and passes with it.

Not done
--------

The change was not simulated at gate level here; sign-off's gate simulation in run 38 runs the bench on the
final netlist. No spare flop was used, so no clock leaf gained a sink and the chain table is unchanged.

Spare plan of release 2.1
=========================

Release 2.1 is release 2.0's routed layout with spare cells added and nothing else changed, so that a later
functional change can be made in the metal layers alone. This record derives the spare groups from release 2.0's
placed flops (run 32's layout), checks the group mix against release 1.1's change mapped to the spare kinds, and
sets the goal on rerouted nets before the first spare layout. ``make spare-plan`` writes the plan
(``scripts/spare_plan.py``, figures in ``build/spare/reports/spare_plan.json``), and ``make spare-cones`` the
cone table.

The grid
--------

Every clk_core and clk_smp flop must have a group within 20 um, counted Manhattan from the group's centre. A
Manhattan circle is a diamond, so the grid that covers the plane with the fewest points is staggered: points a
pitch apart in y and two pitches apart in x, every other line shifted by one pitch. We plan with a reach of 17
um and a pitch of 17 um, and keep 3 um for the spread of a group's cells about its point. The script tries 36
offsets of the grid, moves each point to the nearest row site outside the trunk's keep-out (its wires grown by
1 um) and the macro halos, drops points that reach no flop, and takes the offset that reaches the most flops
with the fewest points. The macro channels of the subband and transform regions leave some flops out of reach
of any grid point, and points are then added one at a time where they take in the most of those flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - flops to reach (clk_core, clk_smp)
     - 8,152 (8,096, 56)
   * - grid points kept, offset (34.0, 0.0) um
     - 53
   * - points added for the macro channels
     - 18
   * - groups (input, subband, transform, output region)
     - 71 (14, 21, 28, 8)
   * - spare cells, tie cells
     - 1,136, 142
   * - spare and tie cell area
     - 104.6 um2 (release 2.0's cell area 7,762 um2, so 1.35% more)
   * - standard-cell leakage at SS, from the Liberty figures
     - 0.0012 mW added to release 2.0's 0.321 mW
   * - largest flop to group distance
     - 17.2 um

Two earlier plans were dropped. A square grid of 20 um needed 100 groups, because a square's corners lie 20 um
from its nearest point and every hole took a point of its own. A staggered plan with a reach of 18 um left one
flop at 20.04 um from the centre of its placed group, since a group spreads by up to 2.2 um.

The mix
-------

A group holds one scan flop, three inverters, two NAND2, two NOR2, two NAND3, one AOI21, two OAI21, one AOI22,
one XOR2 and one buffer, all RVT, with one TIELO and one TIEHI. Inputs of the NAND, AOI21 and AOI22 cells are
tied high, every other input low, the flop's D, SI, SE and clock included, and outputs are open. ASAP7 has no
2:1 multiplexer, so a multiplexer is built from an AOI22 and an inverter.

The starting mix had two inverters, one NAND3 and one OAI21. Release 1.1's change was mapped again by synthesis
restricted to the spare kinds (``make spare-cones``). Its 197 changed and 18 new registers have cones of 1,161
cells there, against 866 in the full library:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Share
     - Per group, start
     - Per group, taken
   * - SDFHx1 (one a new register)
     - 18
     - 1.5%
     - 1
     - 1
   * - INVx1
     - 352
     - 29.9%
     - 2
     - 3
   * - NAND2xp5
     - 84
     - 7.1%
     - 2
     - 2
   * - NOR2xp33
     - 114
     - 9.7%
     - 2
     - 2
   * - NAND3xp33
     - 186
     - 15.8%
     - 1
     - 2
   * - AOI21xp5
     - 13
     - 1.1%
     - 1
     - 1
   * - OAI21xp5
     - 245
     - 20.8%
     - 1
     - 2
   * - AOI22xp5
     - 94
     - 8.0%
     - 1
     - 1
   * - XOR2xp5
     - 1
     - 0.1%
     - 1
     - 1
   * - BUFx2
     - 72
     - 6.1%
     - 1
     - 1

Inverters, NAND3 and OAI21 are used up first, so the mix takes one more of each. A change of release 1.1's size
would still need about 123 groups' worth of OAI21 and could not be made in metal alone: its median register
cone holds 36 cells back to the registers. The mix is meant for changes of a few gates near one register, as
release 2.2 is.

The sites
---------

A spare takes a site only where its M1 and M2 shapes, pins and obstructions alike, clear every routed wire and
via of release 2.0 on M1, V1 and M2, and where its signal pins have no M2 wire over them, so that the router can
reach them. The clearance is 18 nm across tracks and 40 nm along M2 tracks, which keeps M2's end-of-line
keep-out (25 nm and 12.5 nm) and its end-to-end spacing (31 nm). A first layout with 18 nm all round left two
end-of-line markers beside a spare flop's M2 obstruction, which no longer occur.

Every group point moved from its grid place to the centre of its placed cells, by 0.57 um on average and 2.2 um
at most. One cell, a flop, found no site within 10 um of its point and took one within 20 um. Every cell met the
stricter query with its pins clear of M2.

The goal
--------

Each group routes one net from its TIELO and one from its TIEHI, and the stage routes nothing else, so
``nets_rerouted`` must equal 2 x 71 = 142. That goal went into ``signoff/dedispersion_slice_spare.toml`` before
the first spare layout was judged.

Not done
--------

The plan reaches flops of clk_core and clk_smp only, as the specification asks. The distance of the ring-side
flops (clk_ring) to their nearest group was not measured. The grid was not tried with other
margins, since 71 groups hold 2.2% of the cells, against about 1.3% in the plan's estimate, and the estimate did
not allow for the macro channels.

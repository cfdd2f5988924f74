Hand-off views
==============

The slice goes to chip integration as a hard block, sixteen copies of it on the chip. ``make handoff`` writes
every view of it into ``build/dedispersion_slice/handoff/`` from the final database (``final.odb``), one router
run and one script for each type of view. The two text views that are small, the LEF abstract and the
timing models, are also committed in ``abstract/`` as the hand-off abstract. Sign-off's ``rebuilt`` check
compares them with the views just built, so a layout that changes without a new abstract fails it.

.. list-table::
   :header-rows: 1
   :widths: 16 38 28 18

   * - View
     - File
     - Script
     - Committed
   * - layout
     - ``dedispersion_slice.gds``
     - copy of ``final.gds`` (``scripts/stream_gds.py``)
     - no
   * - abstract
     - ``dedispersion_slice.lef``
     - ``flow/handoff_lef.tcl``
     - ``abstract/``
   * - timing models
     - ``dedispersion_slice_MODE_CORNER.lib``, modes ``func`` and ``scan_shift``, corners SS, TT and FF
     - ``flow/handoff_liberty.tcl``
     - ``abstract/``
   * - netlists
     - ``dedispersion_slice.v``, and ``dedispersion_slice_physical.v`` with taps, fill and supply connections
     - ``flow/handoff_netlist.tcl``
     - no
   * - parasitics
     - ``dedispersion_slice_CORNER.spef``, corners SS, TT and FF
     - ``flow/handoff_parasitics.tcl``
     - no
   * - constraints
     - ``dedispersion_slice_MODE.sdc``, modes ``func`` and ``scan_shift``
     - ``flow/handoff_sdc.tcl``
     - no

The views carry no dates or paths of the machine, so a second run on the same layout gives the same files. After
a new layout, ``make abstract`` writes the views and copies the LEF and the models into ``abstract/``, and the
changed files are committed together with the layout change.

The flow's stamps include the router's command line, thread count included. With a ``THREADS`` other than the
one that built the layout, make would rebuild the whole layout first. To write the views from the layout at
hand, name the database as old, for example ``make handoff THREADS=4 -o build/dedispersion_slice/final.odb``.
On 4 threads the views took 95 s from an empty folder.

Abstract
--------

The block is 249.48 x 126.90 um on site ``asap7sc7p5t``. Its 225 signal pins stand on the die edge, on M4 at the
west and east edges and on M5 at the north and south edges, in the order of ``doc/pin_order.csv``. ``VDD`` and
``VSS`` are pins on the M9 straps (vertical) and the M8 straps (horizontal), both 2 um wide at a 12.5 um pitch,
where the chip grid joins the block. The power grid gives only the M9 straps a pin in the database, so the
script adds the M8 straps to the supply pins in memory only, and the database is not changed.

M1 to M7 are obstructed over the whole block, so integration routes nothing across it below M8. M8 and M9 hold
only the supply straps and have no obstruction. Chip wires may cross the block there, between the straps.

The four clock pins (``clk_core``, ``clk_smp``, ``clk_ring`` and ``clk_scan``) have ``USE CLOCK``, because a
chip-level tree builder starts its trees only from clock pins. The layout keeps every port as a signal, so the
script takes the clock pins from the ports that the two modes' constraints define clocks on and sets them to
clock in memory. Every other signal pin has ``USE SIGNAL``.

The script reads the written abstract back and stops if the size, the site, a pin's layer, centre, edge or use,
the supply layers or the obstructions differ from the above. ``scripts/check_abstract_pins.py`` then holds the
direction and use of every pin to the port table of the interface (Interface of the dedispersion slice, Ports),
where a port whose meaning names it a clock is a clock pin, and make deletes an abstract that differs.

Timing models
-------------

Each model comes from a router run of its own, with the libraries of one corner, the SPEF of the block and the
mode's boundary SDC. With several corners in one run the fast model would get the slow corner's
clock-to-output delays and hide hold misses at the top. The boundary SDC has no ``set_driving_cell``, which
would add the clock port's driver to every arc. The four SRAM types have one typical view, which serves every
corner.

The clock pins carry the block's insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
The figures below are those of the arcs for a rising edge at 0 ps input slew, from ``make handoff`` on the
layout of commit 9f47d39 (run 14), the views that are committed in ``abstract/``.

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - SS min / max (ps)
     - TT min / max (ps)
     - FF min / max (ps)
   * - ``clk_core``
     - func
     - 227.6 / 317.2
     - 164.0 / 231.4
     - 128.7 / 181.7
   * - ``clk_smp``
     - func
     - 171.6 / 186.8
     - 126.0 / 136.2
     - 101.0 / 108.6
   * - ``clk_ring``
     - func
     - 128.0 / 142.3
     - 94.6 / 103.8
     - 75.2 / 83.0
   * - ``clk_scan``
     - scan_shift
     - 285.1 / 375.3
     - 213.6 / 281.5
     - 171.7 / 225.1

The model writer leaves out exceptions given with ``-to`` or ``-through``, and says so in its log. The reset
pins are hit by this. In the models, ``rst_core_n``, ``rst_smp_n`` and ``rst_ring_n`` have ordinary setup and
hold checks against their domain's clock (at SS, ``rst_core_n`` needs about 254 ps of hold),
where the SDC bounds them by one period and sets no hold. The chip-level run should give these pins the
boundary SDC's exceptions. The ``func`` models have no arcs on ``scan_out``, since that mode puts no budget on
it. The ``scan_shift`` models time it.

Parasitics and netlists
-----------------------

The SPEF is the router's extraction with the platform's one set of extraction rules (``rcx_patterns.rules``),
so the SS, TT and FF files are the same, as they are in sign-off. Sign-off extracts its own SPEF from the same
layout with another extractor, which keeps more coupling capacitances, so the two files differ in size.

``dedispersion_slice.v`` leaves out the taps and fill cells, which have no signal pins, and serves timing and
simulation. ``dedispersion_slice_physical.v`` has every cell and the ``VDD`` and ``VSS`` connections, for
physical checks.

Boundary constraints
--------------------

The SDC of each mode is written from the constraint file that sign-off reads (``constraints/func.sdc`` or
``constraints/scan_shift.sdc``), with its comments, so every exception keeps its reason. The script runs each
command in a router run on the final layout and writes it out as plain SDC:

* The branches for the layout flow are taken as sign-off takes them, and their comments are dropped.
* The sign-off SDC procedures are not sourced. Port budgets that count from the mean clock arrival name the
  register whose arrival is nearest the mean at SS, TT and FF as ``-reference_pin``. Sign-off picks that
  register at each corner alone, so its reference may be another register near the mean.
* ``set_driving_cell`` is left out, since the chip's own drivers take its place. Loads, derates and case
  analysis stay.

A command that warns in that run (an unknown clock, say) stops the script, so no constraint that fails
to apply is handed on.

GDS
---

The GDS is the flow's ``final.gds``, merged with the kit's cell layouts. The platform has no layout for the four
SRAM types, so they stay as black boxes, and integration merges their layout.

Release 1.1
-----------

``make eco-handoff`` writes the same views of the ECO layout (``build/eco/final.odb``) into
``build/eco/handoff/``, by the same rules with the ECO's build folder. Its LEF must equal the committed
``abstract/dedispersion_slice.lef``, since the ECO keeps pins and outline, and the target fails otherwise. The
six timing models of release 1.1 are committed in ``abstract/release_1.1/`` by ``make eco-abstract``, beside
release 1.0's, and the ECO configuration's rebuilt check compares both the LEF and those models with the views
just built.


Releases 2.1 to 2.3
-------------------

``make spare-handoff``, ``make metal-handoff`` and ``make r23-handoff`` write the views of releases 2.1, 2.2 and
2.3 by the rules above, each from the final database of its own build. None of them moves a pin, so each target
also stops unless its LEF equals the committed ``abstract/dedispersion_slice.lef``. Each adds a spare map, and
release 2.2 adds the list of what its metal change altered. The LEF stays release 1.0's committed file, and the
other small views are committed beside it.

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - Release
     - Views written by, into
     - Committed by, into
     - Committed views
   * - 2.1
     - ``make spare-handoff``, ``build/spare/handoff/``
     - ``make spare-abstract``, ``abstract/release_2.1/``
     - the six timing models and ``dedispersion_slice_spare_map.csv``
   * - 2.2
     - ``make metal-handoff``, ``build/metal/handoff/``
     - ``make metal-abstract``, ``abstract/release_2.2/``
     - the six timing models, ``dedispersion_slice_spare_map.csv`` and ``dedispersion_slice_metal_change.txt``
   * - 2.3
     - ``make r23-handoff``, ``build/r23/spare/handoff/``
     - ``make r23-abstract``, ``abstract/release_2.3/``
     - the six timing models and ``dedispersion_slice_spare_map.csv``

The rebuilt check of each configuration (``signoff/dedispersion_slice_spare.toml``,
``signoff/dedispersion_slice_metal.toml`` and ``signoff/dedispersion_slice_r23.toml``) compares the committed LEF
and every committed file of its release folder with the views just built.

Spare map
~~~~~~~~~

``scripts/spare_map.py`` writes the map from the final DEF, one row for each spare or tie cell, sorted by group.
Release 2.1's map has 1,278 rows: 1,136 unused spares and 142 tie cells. In release 2.2's map, six cells of group
g33 read ``used``. Release 2.3 is a new layout with a spare plan of its own, 62 groups, and its map has 1,116 rows:
992 unused spares and 124 tie cells.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Column
     - Content
   * - ``group``
     - ``g01`` to ``g71`` (``g62`` in release 2.3)
   * - ``region``
     - ``input``, ``subband``, ``transform`` or ``output``, from the cell's position across the core, so a group
       on the edge of a region can name two
   * - ``x_um``, ``y_um``
     - the cell's placement point (its lower left corner) in um from the die's origin
   * - ``instance``
     - ``spare_`` with the group and the kind, for example ``spare_g33_nand2_1``
   * - ``master``
     - the library cell, for example ``NAND2xp5_ASAP7_75t_R``
   * - ``use``
     - ``unused`` (every input on the group's tie nets), ``used`` (taken by a change) or ``tie`` (the group's
       TIELO and TIEHI)

Change list
~~~~~~~~~~~

``scripts/metal_change.py`` compares release 2.1's final DEF with release 2.2's and reads the spare
assignment. It stops if a cell or the supply wiring differs, since the change would then not be in metal alone.
The list has one line for each item:

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Line
     - Content
   * - ``# Metal change from ... to ...``
     - the two layouts compared
   * - ``layers M1 V1 ... M7``
     - every mask layer on which a net's wires or vias differ, from the bottom up
   * - ``spare SPARE MASTER group GROUP takes CELL``
     - a spare that the change uses and the cell of the mapped cone that it stands for, for example ``spare
       spare_g33_aoi21 AOI21xp5_ASAP7_75t_R group g33 takes eco__116827_``
   * - ``net NAME new``, ``changed`` or ``removed``
     - a net that release 2.1 lacks, a net of release 2.1 whose pins or wires differ, or one that release 2.2
       lacks

Release 2.2's list names 13 layers (M1 to M7, V1 to V6), six spares and 15 nets. Six nets are new, and the
changed ones are the six register outputs that the cone taps, group g33's two tie nets and the old data net of
the changed register.

Make targets
------------

Every result is rebuilt by make from committed files. A stage is redone when the content of its inputs
changes, not their dates. ``build/`` may be a link to a cache folder; a whole sign-off target empties the
folders that it builds.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make signoff``
     - every release from an empty build folder, by the steps of each release's own target below: the layouts
       and views one after another (releases 1.0, 2.0, 2.3, 1.1, 2.1, 2.2), beside them the sign-off runs one at
       a time in the same order (under the release bars for releases 2.1 to 2.3), and after the last layout each
       release's own checks and proofs once its sign-off run has ended. ``make signoff`` starts a make of two
       jobs for these two lines of work; each step is a make of its own without parallel jobs.
   * - ``make ci``
     - the test command that CI runs: the model tests and schedule proof, sign-off's lock, design, bench,
       coverage and mutant checks of release 1.0 (``rtl/``, ``tb/``) and of release 2.3 (``make
       r23-function-check``, on the copy with the patches of releases 1.1, 2.2 and 2.3), release 2.3's runs of
       misaligned marks at TAPS 4 (``make r23-taps4``) and mend checks (``make r23-mend-check``), the engine
       assertions, and release 2.3 through global
       placement with its flow and floorplan checks, the shift hold proof, sign-off's early check and the
       placed netlist's equivalence with the patched RTL. Release 2.3's layout and sign-off are left to ``make
       r23-signoff`` and ``make signoff``.
   * - ``make r23-source``, ``r23-function-check``, ``r23-taps4``, ``r23-mend-check``
     - release 2.3's patched copy in ``build/r23/src``, its function checks, the runs of misaligned marks at
       TAPS 4, and the new tests on copies of the RTL with each mend taken back, each of which must fail
   * - ``make r23``, ``r23-handoff``, ``r23-abstract``, ``r23-checks``, ``r23-equiv``, ``r23-picture``
     - release 2.3 in ``build/r23/``: release 2.0's flow on its sources (``lowpower/``) and release 2.1's spare
       stage on that layout (``spare/``), its views and spare map, the own checks of both releases on it,
       equivalence and ``doc/layout.png``
   * - ``make r23-signoff``
     - release 2.3 from a clean build, with ``signoff run`` on ``signoff/dedispersion_slice_r23.toml``
       (``SIGNOFF_OPTIONS=--release`` makes it the release run), own checks and equivalence
   * - ``make flow``
     - release 1.0, synthesis to GDS in ``build/dedispersion_slice/``
   * - ``make checks``
     - the own target checks: clock report, gated, SLVT and clock-off shares, utilization, reset and scan
       simulation, engine assertions, shift hold proof, reset release
   * - ``make handoff``, ``abstract``
     - the hand-off views, and their LEF and timing models copied into ``abstract/``
   * - ``make equiv-final``, ``hold-trace``, ``instance-classes``, ``picture``
     - the final netlist's equivalence and chains, hold buffers, instances by class, ``doc/layout.png``
   * - ``make base-signoff``
     - release 1.0 from a clean build: flow, views, ``signoff run``, own checks, equivalence, hold trace.
       ``make flow handoff`` alone gives the layout and the views.
   * - ``make eco``, ``eco-handoff``, ``eco-checks``, ``eco-equiv``
     - release 1.1's layout in ``build/eco/``, its views, own checks and equivalence
   * - ``make eco-signoff``
     - release 1.1 from a clean build: flow, ECO, frozen check, views, ``signoff run`` on
       ``signoff/dedispersion_slice_mask.toml``, own checks, equivalence
   * - ``make lowpower``, ``lowpower-handoff``, ``lowpower-checks``, ``lowpower-equiv``, ``lowpower-picture``
     - release 2.0's layout in ``build/lowpower/``, its views, own checks (with the regional share's bad
       input, the Vt swap listing and the leakage against release 1.1's), equivalence and ``doc/layout.png``
   * - ``make lowpower-equiv-placed``
     - release 2.0's placed netlist against the patched RTL, through its synthesis netlists without and with
       the inferred gates (in ``make ci``)
   * - ``make lowpower-signoff``
     - release 2.0 from a clean build: flow, views, ``signoff run`` on
       ``signoff/dedispersion_slice_lowpower.toml``, own checks, equivalence
   * - ``make spare-plan``, ``spare``, ``spare-handoff``, ``spare-abstract``, ``spare-checks``, ``spare-equiv``
     - release 2.1 in ``build/spare/``: the spare plan, the spares on release 2.0's routed layout with their tie
       nets routed and every other net held, its views and spare map, own checks (with the faulty spare
       copies of ``make spare-checks-bad``) and equivalence
   * - ``make spare-signoff``
     - release 2.1 from a clean build, release 2.0 included, with ``signoff run`` on
       ``signoff/dedispersion_slice_spare.toml`` (``SIGNOFF_OPTIONS=--release`` makes it the release run)
   * - ``make spare-cones``, ``metal-source``, ``metal-function-check``, ``metal-edits``, ``metal-assign``
     - release 1.1's cones on the spare kinds; release 2.2's patched copy, its function checks (in ``make
       ci``), its change mapped onto the spare kinds and proved, and assigned to free spares
   * - ``make metal``, ``metal-handoff``, ``metal-abstract``, ``metal-checks``, ``metal-equiv``, ``metal-picture``
     - release 2.2 in ``build/metal/``: the pin moves and held routing on release 2.1's layout, the change
       list, its views, own checks, equivalence and ``doc/layout.png``
   * - ``make metal-signoff``
     - release 2.2 from a clean build, releases 2.0 and 2.1 included, with ``signoff run`` on
       ``signoff/dedispersion_slice_metal.toml`` (``SIGNOFF_OPTIONS=--release`` as for release 2.1)
   * - ``make regional-gates``, ``leakage-report``
     - one regional gate per region on the trunk, and standard-cell leakage at SS, of any build's final layout
       (``BUILD=build/eco`` for release 1.1)
   * - ``python3 model/make_cases.py``
     - regenerates the test cases in ``tests/cases/`` from the reference model

Every release's whole sign-off runs from the current commit: ``make signoff`` at a11e251 (run 57) signed off
releases 1.0 to 2.3 in one pass. Release 2.3 builds with release 2.0's and 2.1's targets on folders of its own,
with its own constraints and layout settings, but uses neither release 1.1's ECO nor release 2.2's metal change,
which only releases 1.1 and 2.2 build.

``rtl/`` and ``tb/`` hold release 1.0, ``eco/`` the patches of release 1.1 (which releases 2.0 and 2.1 build too),
``eco/sync_clear/`` those of release 2.2, ``eco/release_2.3/`` those of release 2.3, ``constraints/`` the
constraints of releases 1.0 to 2.2 and ``constraints/release_2.3/`` release 2.3's, ``flow/lowpower_settings.tcl``
release 2.0's own layout settings and ``flow/r23_settings.tcl`` release 2.3's over them, ``doc/`` the design
documents and ``runs/`` the record of layout runs.

Whole sign-offs: time and memory
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each release's whole sign-off target, run from an empty build folder with 8 threads and ``-j 8``, releases 1.0
to 2.2 at commit 9d32b43 (runs 42 to 46) and release 2.3 at 4f89d84 (run 54), which had the machine to itself.
The time without the wait is the target's wall time less the time it waited for another release's sign-off run
to end. Peak memory is the largest sum of the resident sizes of its processes (an upper bound) and the largest
single process; the sign-off run sets both.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14 18

   * - Target
     - Build and views
     - Sign-off run
     - Without the wait
     - Peak memory, summed and largest
   * - ``make signoff``, now ``make base-signoff`` (release 1.0)
     - 6 min
     - 41 min
     - 51 min
     - 18.9, 8.8 GiB
   * - ``make eco-signoff`` (release 1.1)
     - 11 min
     - 33 min
     - 49 min
     - 22.1, 9.1 GiB
   * - ``make lowpower-signoff`` (release 2.0)
     - 7 min
     - 37 min
     - 51 min
     - 18.1, 8.7 GiB
   * - ``make spare-signoff SIGNOFF_OPTIONS=--release`` (release 2.1)
     - 18 min
     - 39 min
     - 67 min
     - 21.9, 9.4 GiB
   * - ``make metal-signoff SIGNOFF_OPTIONS=--release`` (release 2.2)
     - 26 min
     - 41 min
     - 75 min
     - 22.5, 8.7 GiB
   * - ``make r23-signoff SIGNOFF_OPTIONS=--release`` (release 2.3, run 54 at 4f89d84)
     - 8.5 min
     - 24 min
     - 39 min
     - 21.4, 10.7 GiB

``make signoff``, every release from an empty build folder at a11e251 (run 57), took 148 minutes: the six layouts
and views 28 minutes, one after another, beside the first sign-off runs; the six sign-off runs 21 to 28 minutes
each, one after another; each release's own checks and proofs beside the next sign-off run, and 4 minutes after
the last. Its peak was 22.5 GiB summed and 9.0 GiB in the largest process.

Two sign-off runs side by side would reach about 45 GiB at these summed peaks, close to the machine's 48 GiB;
that was not tried. The builds of other releases ran beside one sign-off run without trouble.

Power analysis of release 1.1 ahead of release 2.0
==================================================

This run record holds what was measured on release 1.1 before the first layout of release 2.0, and how the
goals of the low-power configuration follow from it. The layout is release 1.1's, built by ``make eco`` from
the committed sources (its DEF is that of runs 22 and 23). Nothing here changed a layout.

Power by class
--------------

``signoff run signoff/dedispersion_slice_mask.toml --only power`` on release 1.1's layout, TT, the sustained
workload (``test=workload``), 15 minutes. ``scripts/power_breakdown.py`` splits ``power/instances.tsv`` by class
and checks that the instances' logic adds up to the run's ``power_mw - macro_power_mw``:

::

    report.json: power_mw 80.946, macro_power_mw 63.007, logic 17.940
    instances:   logic 17.940, macro 40.407, clock 4.847, sequential 9.589, combinational 3.504 (leakage 1.676, inside the classes)

==========================  =========  =========================================================
Class                       mW         Note
==========================  =========  =========================================================
Macros                      63.007     40.407 from the typical-only Liberty views, 22.600 added
                                       per instance by the specification's every-cycle estimates
Register internal power      9.589     8,874 flops, 1.08 uW each on average
Clock network                4.847     trunk, regional gates, tree buffers and delay cells
Combinational                3.504
Total                       80.946     leakage (1.676) is inside the classes above
Logic (total less macros)   17.940     the figure that the release 2.0 goal is written on
==========================  =========  =========================================================

The plan's breakdown added leakage a second time (82.6 mW against 80.9 mW). The macro share is not a property
of the layout: it comes from the views and from the estimates, and it stays the same in any layout of this
function, so the release 2.0 goal is written on the logic figure.

Register power by region (sequential class, mW, from the same instances):

==============  ======  ======
Region          Flops   mW
==============  ======  ======
polyphase        2613   3.445
transform        3579   3.839
subband          1297   1.536
output            165   0.095
free clk_core     ~440  0.48
clk_ring, smp     ~680  0.10
==============  ======  ======

Combinational cells carry no unit in the flat netlist, so that class is not split by region.

Enable duty of the register groups
----------------------------------

Synthesis with local gates inferred (groups of at least 8 bits, no exceptions yet) gave 431 gates over 3,353
bits. ``scripts/enable_duty.py`` ran that netlist on the workload in the simulator (18 s) and counted, at each
clk_core cycle of three whole frame sets (18,432 cycles), whether each gate's enable was on:

===========  =======  =====  =============  ====================================================
Unit         Gates    Bits   Mean duty      Note
===========  =======  =====  =============  ====================================================
u_pfb        183      1447   0.094          12 gates (96 bits, the four tap sums) at 0.875
u_subband    128      1017   0.014          the write queue
u_output      21       163   0.059
u_spectral    14       105   0.083          transform region
u_engine      13        85   0.197          transform region; 4 gates at 0.83
u_regmap      45       348   0.016          clk_ring
u_crossing     8        58   0.108          clk_ring and the free tree
u_scheduler    8        56   0.186          free tree
u_fifo         4        26   0.25 / 1.0     read pointer (free tree) / write pointer (clk_smp)
u_ring         3        24   0.000          clk_ring
===========  =======  =====  =============  ====================================================

The same run counts the transform gate at 15,969 of 18,432 cycles, which equals the clock-off check's figure.
A gate costs about what two or three flops' clock pins do (its own clock pin is 2.1 fF, four and a half flop
pins), so an 8-bit group pays while its duty stays under about 0.7. Synthesis therefore takes groups of 8 bits
and more (``LOCAL_GATE_MIN_BITS``), and the four polyphase tap sums at 0.875 are left out. The clk_smp and
clk_ring units and the free clk_core tree get no gates, by the plan and because the free tree holds the clock's
latest sink. The transform units were left out after the first layouts (run 27), for the budget below.

Predicted savings, at 1.08 uW a flop clock pin:

=========================  ==========  ===============================================================
Measure                    Predicted   Basis
=========================  ==========  ===============================================================
Local gates                ~2.0 mW     2,531 bits at duty 0.038 (polyphase), 0.014 (subband) and 0.059
                                       (output): 2.65 mW gross, less about 250 gate copies at 2.5 flops
Vt recovery                <0.1 mW TT  standard-cell leakage is 0.687 mW at SS and about a tenth of that
                                       at TT; at SS it can halve
Resizing                   not tried   combinational power is 3.5 mW in all; downsizing on a routed
                                       database moves footprints and wires
Fewer hold buffers         ~0.1 mW     release 1.1 has 255 hold buffers, which leave little to take
=========================  ==========  ===============================================================

Standard-cell leakage at SS
---------------------------

The router's power report on release 1.1's final DEF with the SS libraries (``make leakage-report
BUILD=build/eco``, ``flow/leakage_report.tcl``):

::

    FIGURE cell_leakage_ss_mw 0.6870
    FIGURE macro_leakage_ss_mw 1.5468

Clock budget
------------

``scripts/clock_budget.py`` on release 1.1's clock report (the project's own, nominal arrivals, macro pins
included), room against 80 ps of skew and 350 ps of insertion:

==========  ======  ========  ======  =====  =========  ==============
Region      Corner  Earliest  Latest  Skew   Skew room  Insertion room
==========  ======  ========  ======  =====  =========  ==============
polyphase   SS      265.0     319.7   54.7   25.3       30.3
subband     SS      266.3     310.7   44.4   35.6       39.3
transform   SS      252.4     328.7   76.2    3.8       21.3
output      SS      313.5     320.0    6.5   73.5       30.0
free tree   SS      256.6     328.9   72.3    7.7       21.1
all         SS      252.4     328.9   76.5    3.5       21.1
all         TT      181.2     239.4   58.3   21.7      110.6
all         FF      142.0     188.6   46.6   33.4      161.4
==========  ======  ========  ======  =====  =========  ==============

Counted from the earliest macro pin of the clock (252.4 ps at SS), the transform region has 4 ps and the free
tree 4 ps, so neither can take a gate stage. Polyphase and subband have 25 and 36 ps in their own regions, but
12.7 and 21.6 ps against the clock's earliest macro pin. A local gate therefore has to stand where a leaf
buffer stands. Where that costs time anyway, the trunk may get faster cells, and the macro branches must
follow the registers so that the macros keep their lead.

RTL candidates for a later revision
-----------------------------------

Not made now, since release 2.0 changes no RTL:

- The four polyphase tap sums load on 87.5% of cycles; loading them only on kept samples would let them be
  gated.
- The macros' power is all in the views and estimates; reads whose data no register takes (for example the
  subband buffer's read in cycles where the engine does not consume it) would need a read enable in the RTL
  to save anything.
- The engine's sequence counters load almost every cycle and could share one enable.

Goals of the release 2.0 configuration
--------------------------------------

Written into ``signoff/dedispersion_slice_lowpower.toml`` before its first layout, from this run:

- ``logic_power_mw = power_mw - macro_power_mw`` at most 16.146 mW, 90% of 17.940 mW.
- ``power_mw`` at most 80.946 mW, release 1.1's figure of run 22 and of this run.
- Standard-cell leakage at SS below 0.687 mW, by ``make leakage-report`` (not a sign-off figure).

Release 2.0 development: local gates, the tree and Vt recovery
=============================================================

These runs built release 2.0 (``make lowpower``, ``mk/lowpower.mk``, build folder ``build/lowpower``) from the
patched sources of release 1.1 with release 1.0's scripts, on 8 threads. A full run from synthesis to GDS takes
2 to 3 minutes on this machine, so each idea was carried to the tree or to global routing and read there. The
figures below are the flow's own (derated, placement or extracted parasitics) unless a run is named.

Synthesis
---------

Gates inferred for groups of at least 8 bits gave 431 gates over 3,353 bits with no exceptions. The units of
the sample and ring clocks and the free clk_core tree were then excluded (359 gates), and so were the four
polyphase tap sums, whose enables are on 87.5% of the time (run 26): 343 gates over 2,701 bits with ICGx1. The
synthesis run that named those registers with dots found none (SEQ-012, a warning only), so the names are
written with slashes. After the tree trials below the transform units were excluded too: 164 gates over 2,531
bits in ICGx3. The scan swap puts every inferred gate's SE on ``scan_en``.

The tree
--------

Release 1.0's tree stage, with the local gates left as they came from synthesis, ended at these clk_core means
at SS before balancing (ps):

==================================================  =====  =======  =========  ======  ====================
Trial                                               pfb    subband  transform  output  note
==================================================  =====  =======  =========  ======  ====================
release 1.0 (no local gates)                        328.5  316.6    332.9      276.8
gates as synthesized, ICGx1, copied after the tree  379.2  420.9    366.9      315.0   slew 445 ps at flops
builder's own gate copies, ICGx3                    347.7  368.0    330.2      298.8   slew 258 ps
copies per cluster of 25 flops within 20 um, ICGx3  338.3  343.2    331.9      308.9
the same with ICGx5p33DC                            349.2  339.9    334.2      305.9   5.75 fF clock pin
one copy per leaf buffer after the build            491.8  544.5    357.0      321.7   937 copies
copies lifted over their leaf buffers               365.9  348.2    334.6      293.9
clusters within 12 um / 30 um                       342.5  330.0    337.8      307.6   and 345.8 aim
==================================================  =====  =======  =========  ======  ====================

Cause: the tree builder takes a gate's clock pin as a sink and puts a leaf buffer ahead of it, then balances
the time behind the gate by delaying the other flops. Gates inferred for whole groups spread up to 160 um, so
the first trials also had slews of 258 to 445 ps. Copies per cluster of nearby flops, placed at the cluster's
centre ahead of the build (``flow/local_gates.tcl``), fixed the slews and left the gated regions 10 to 30 ps
later than release 1.0. Building copies per leaf buffer, or lifting copies over their leaf buffers, loaded the
nets above and made things worse. The balance step then lifts every tap to the latest region, so the
transform region, which has no room, ended 25 ps late at the final stage.

Fix: the delay that the gated trees add is taken back on the trunk, which the plan allows. In
``flow/lowpower_settings.tcl`` the core clock mux is LVT, the four regional gates are ICGx5p33DC and the trunk
buffers BUFx16f. Because the macro branches hang on the regional gates, they got faster too, and the first
such layout read 97.8 ps of clock skew in the own clock report (earliest macro pin 226.6 ps, latest register
324.4 ps). The tree stage therefore gives each clk_core macro branch delay cells until its pins lead the
clock's latest register by no more than 60 ps by the stage's estimate, which reads 12 to 22 ps short of the
routed spread. The macros keep their lead over the registers. In release 1.0 the setting is empty and nothing
changes.

Routing
-------

Global routing overflowed one track in one to four gcells at x 158.5 um, the west pin edge of the engine's
east register files, at routing adjustments of 0.25, 0.20 and 0.15 on every layer, and at 0.05 on M4 and M6
together. The horizontal room there is M6 over the macro edge, and the write-data nets of both banks cross it
from drivers placed east of the banks (in release 1.0 half of them sat in the channel). Placement densities of
0.58 and 0.66 and routability-driven placement did not move the drivers. M6 alone at 0.05 removed the overflow
and detailed routing ended with 0 violations. Leaving the engine ungated did not change the drivers either.

Vt recovery
-----------

``flow/vt_swap.tcl`` runs at the start of the hold ECO stage. Rounds from the cells with the most slack down
(190, 120, 80 and 60 ps for a 40 ps margin) swap one Vt up and undo the swaps on every path under the margin,
together with the side loads of its nets, since a swap changes an input's capacitance. Two trials stopped on a
path with no swapped cell on it: the flops' clock pins load the tree's leaves, and swapping flops moved the
clock arrivals. Flops are therefore kept, with every cell of the clock network. A path already under the
margin keeps its slack instead. The layout of the sign-off run swapped 7,330 cells (1,101 to LVT and 6,229 to
RVT), and the hold ECO then added 16 cells.

Equivalence
-----------

Against the RTL, the final netlist's job ended inconclusive: 364 registers had no partner, the latches of the
inferred gates and of their copies, which the synthesis stages do not hold. The checker's keys that read a
gate as an enable and pair gate copies are refused in those jobs, because they change nothing there (their names
are in ``tools/README.rst``). The placed netlist still
has each gate whole, so ``make lowpower-equiv`` proves the placed netlist against the patched RTL (shift off
and functional mode), the final netlist against the placed one register by register with the copies paired
to their gate (``scan_en`` at 0, 3 s), and the final against the placed netlist in shift as before.

First whole sign-off and the power grid
=======================================

The first whole run of the sign-off command on the routed slice passed 25 checks and failed four: ir,
constrained, exceptions and record. The static drop was twice the limit:

::

    fail drop/VDD: 4.8771 % (at most 2.5), 34.1 mV at u_pfb/u_history/u_macro (30.856, 83.328)
    fail drop/VSS: 6.0347 % (at most 2.5), 42.2 mV at u_fifo/u_ram/u_macro (15.19, 62.784)
    fail input_delay/func: 8 inputs have no set_input_delay: scan_in[0], ...
    fail crossings/func: clk_core to clk_ring: no bound on the paths to u_regmap/overflow_meta/meta$_DFF_P_/SI
    fail paths: 1 of 26 exceptions match no path in any mode: set_false_path at constraints/func.sdc:130

A map of the worst drop per 25 um tile showed two parts. About 15 mV came from the distance to the bumps
across the middle of the die, and the 64x64 register files added 15 to 20 mV each. Those macros are 8.4 um
wide, and the 5.4 um M5 pitch gave each of them two straps a rail. We halved the M5, M7, M8 and M9 pitches,
widened M8 and M9 to 2 um (the widest the layers allow) and added a macro grid with M5 straps every 1.08 um
over each macro. A denser M6 was tried too, but it took the horizontal capacity that the foot of the east
working bank needs, and global routing stopped on one congested gcell, so M6 stayed at 5.4 um.

The constraint faults came from the stitched chains. scan_in had no delay in functional mode, and the chain
that passes from a clk_core lockup latch into a clk_ring flop had a false path through the latch's output,
which starts the path and so matched nothing. Both now carry a one-period bound with a hold false path. The
record check needs runs/signoff.csv, which the next run wrote with --record.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - IR drop VDD / VSS (%)
     - 4.88 / 6.03
     - 2.24 (worst rail)
   * - setup WNS at SS, sign-off (ps)
     - 31.5
     - 56.7
   * - hold WNS, sign-off (ps)
     - 2.6
     - 2.1
   * - power (mW, with macros at every-cycle access)
     - 80.6
     - 80.8

The second whole run then failed only crossings, on a static entry for scan_in that matched no crossing; the
bound in the SDC is what the constrained check asked for, so the entry was dropped. Figures from the macros
rest on their typical-only views and on the specification's every-cycle macro power, so drop and power are
estimates.

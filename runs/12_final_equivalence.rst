Equivalence of the final netlist
================================

CI proves the placed netlist (``2_place.odb``) equal to the RTL, and sign-off proves the final netlist equal to
the synthesized one. Nothing proved the netlist that is handed off, after the clock tree, the routing repair
and the hold ECO, against the RTL, and nothing checked the shift path after the ECO put 433 buffers on it.
``make equiv-final`` now does both on ``final.odb`` with 4 threads. It fails unless each proof ends with exit 0
and no open point, and unless every chain matches the stitching table. It was run on the signed layout of run
10 (built from commit a3ecdde). The equivalence checker's own lines are in ``tools/equiv_final_log.txt``.

What each configuration proves
------------------------------

The RTL has no chains. They are stitched after placement, so the SI pins do not exist in the RTL and
``scan_out`` is tied low there. With ``scan_en`` at 1 the RTL only forces its clock gates on, so it has no
shift behaviour to compare a netlist with, and the checker can state only the shift-off configuration against
the RTL. For shift we prove the final netlist against the stitched placed netlist, and a script traces the
chains against the table that the stitch wrote.

.. list-table::
   :header-rows: 1
   :widths: 14 28 28 30

   * - Configuration
     - Compared
     - Held and left out
     - Result
   * - shift off
     - final netlist against the RTL, registers matched by behaviour, guided by the synthesis stages
     - ``scan_en`` at 0, ``scan_mode`` free, ``scan_out`` left out of both
     - equivalent, exit 0, 1,709 compare points (165 outputs, 1,532 macro pins, 12 others), none open, 49 s
   * - shift
     - final netlist against the placed netlist, register by register
     - ``scan_en`` at 1, ``scan_mode`` free, every scan port kept
     - equivalent, exit 0, 37,153 compare points (173 outputs, 35,448 pins of 8,866 registers, 1,532 macro
       pins), none open, 3 s
   * - chain order
     - final netlist against ``scan_chains.txt`` (``scripts/scan_order.py``)
     - a walk from each ``scan_in`` through buffers, inverters and lockup latches to the ``scan_out`` gate
     - 8 chains of 1,107 flops with 6 lockup latches in all, each in the listed order and polarity, 8 s

With shift off, the registers are not paired by name, so the compare points are the ports and the macro pins.
Every register is covered by the relation that the checker proves between the two designs. The RTL side holds
8,962 register bits and the netlist 8,866. In the complex multipliers of the engine and the spectral unit, 80
low bits of the ``re_low_q`` and ``im_low_q`` registers have no partner in the netlist and 22 top bits of the
``*_high_q`` registers are never read, and the 6 lockup latches exist only in the netlist. This is why the job
cannot pair registers by name, just like the CI job. In shift, both netlists hold the same 8,866 registers, so
they are paired one to one and each register's pins are compared.

Together with ``make equiv`` this closes the chain. The final and the placed netlist both equal the RTL with
shift off, and the final netlist shifts exactly like the placed one, in the order that the stitch wrote down.

::

    chain 6: 1107 flops and 2 lockups from scan_in to scan_out, in the listed order
    SCAN ORDER PASS: 8856 flops traced, 0 chains differ from build/dedispersion_slice/scan_chains.txt

The whole target took 66 s of wall time (the reference, three netlists, both proofs and the chain walk) while
other work loaded the machine. The proofs have budgets of 480 s (shift off) and 120 s (shift), so a run that
ends in a time-out stops after about 15 minutes at most.

Faults seen to fail
-------------------

Each fault was made in a copy of ``final.odb`` in the build folder and passed in with ``EQUIV_FINAL_ODB``.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Fault
     - Shift off
     - Shift
     - make equiv-final
   * - inverter ``_084101_`` before the D pin of ``u_dft/c1_sum[12]`` made a buffer
     - no answer, exit 2 after 437 s
     - equivalent
     - fails, 7 min 25 s
   * - hold buffer ``hold8732`` on the SI pin of the first flop of chain 0 made an inverter
     - equivalent
     - not equivalent, exit 1
     - fails, 51 s
   * - ``final.odb`` missing
     -
     -
     - fails at once
   * - ``2_place.odb`` missing
     -
     -
     - fails at once

For the first fault the checker found no trace. The wrong bit passes several register stages before it
reaches a compare point, and the checker reported that the registers differed without a port showing it. It ended with no proof, which fails the target as it should. The shift proof does not see this
fault, because a scan flop ignores D while ``scan_en`` is 1. For the second fault the checker named
``hold8732`` among its suspects, and the chain walk on the same netlist failed too (``chain 0: ... 1148
inversions where the table has 1107``). The chain walk also failed on a copy of the table with two flops of
chain 3 swapped (``differs at position 500``) and on a missing table.

The DFT's sums
--------------

Sign-off's RTL comparison left 886 of 28,461 compare points to 64 random runs of 20,000 cycles. Every one of
them is the next state of a register behind arithmetic:

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Logic in front of them
   * - ``u_dft``
     - 362
     - four-operand sums (``c1_sum``, ``c1_difference``, ``c3_*``), the shift-and-add scaling by 11,585
       (``d1_*``, ``d3_*``), the four-point sums with rounding and saturation (``subband_samples``)
   * - ``u_engine.g_multiplier``
     - 270
     - complex products
   * - ``u_spectral.g_rotator``
     - 166
     - phase rotation products
   * - ``u_pfb``
     - 88
     - filter products

The sign-off command reads the RTL with Yosys and maps each word operator on its own, so adders become
two-input chains in the order that the source writes them. It pairs the registers by name and hands the miter
to ABC with a budget of 3,000 conflicts (``&fraig -x -C 3000; &sat -a -z -C 3000``, in its ``abc.log.cmd``).
Synthesis builds the same sums as carry-save trees of full adders with one final adder. The DFT alone maps to
823 full adders, and in the final netlist ``u_dft/c1_sum[12]`` is fed by an FAx1 through an inverter. The two
sides then share almost no internal node that SAT sweeping could merge, so each upper bit becomes one large
SAT call, which runs out of the budget. The low bits have small cones and were decided (``c1_sum[0]`` and
``[1]`` are not in the list, ``[2]`` to ``[20]`` are). We reran the same ABC commands on a copy of its miter.
That took 18 minutes and printed no result for single points, so this reading rests on the structure and the
command line, not on a trace of the solver.

The equivalence checker has no trouble with these registers. The DFT synthesized on its own with the
project's synthesis script proves against its RTL in 3 s with registers matched by behaviour, and in 16 s
register by register, all 875 of them. For 64 registers the checker had to guess the partner, because the
reference numbers their cells instead of naming them (the register behind ``subband_valid``, for example), and
the proof then holds for those pairs too. Neither run needed the synthesis stages. Every register of the final netlist, the DFT's included, is proved in the shift-off job
above.

The whole design does need the synthesis stages, though. Without them, the shift-off proof on the final
netlist gave no answer within 535 s and found no relation between the registers. A 300 s run that lists the
goals still open had proved 19,326 of 37,339, and the open ones were spread over every unit (the reset
synchronizers, the FIFO and the filter among them), not gathered in the DFT. So the DFT needs neither an RTL
change nor a hint of its own, and no RTL change was made.

What is left
------------

The shift-off proof leaves ``scan_out`` out, so nothing proves against the RTL that it stays low in
functional mode. The shift proof only holds it equal to the placed netlist's. Glitches on clocks and resets,
clock-domain crossings, the contents of the macros and timing stay outside the proofs, as in ``make equiv``.
The target is not yet called by ``make signoff``, and sign-off's own RTL comparison still rests those 886
points on random cycles.

Equivalence of the final netlist
================================

CI proves the placed netlist (``2_place.odb``) equal to the RTL, and sign-off proves the final netlist equal to
the synthesized one. Nothing proved the netlist that is handed off, after the clock tree, the routing repair
and the hold ECO, against the RTL, and nothing checked the shift path after the ECO put 433 buffers on it.
``make equiv-final`` now does both on ``final.odb`` with 4 threads. It fails unless each of its three proofs
ends with exit 0 and no open point, and unless every chain matches the stitching table. It was run on the
signed layout of run 10 (built from commit a3ecdde). The equivalence checker's own lines are in
``tools/equiv_final_log.txt``.

What each configuration proves
------------------------------

The RTL has no chains. They are stitched after placement, so the SI pins do not exist in the RTL and
``scan_out`` is tied low there. With ``scan_en`` at 1 the RTL only forces its clock gates on, so it has no
shift behaviour to compare a netlist with. Against the RTL the checker can state only the configurations with
shift off, once with ``scan_mode`` free and once in functional mode. For shift we prove the final netlist
against the stitched placed netlist, and a script traces the chains against the table that the stitch wrote.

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
     - equivalent, exit 0, 1,709 compare points (165 outputs, 1,532 macro pins, 12 others), none open, 27 to 38 s
   * - functional
     - the same, with the chain ends compared
     - ``scan_en`` and ``scan_mode`` at 0
     - equivalent, exit 0, 1,717 compare points (the 8 ``scan_out`` bits added), none open, 29 to 37 s
   * - shift
     - final netlist against the placed netlist, register by register
     - ``scan_en`` at 1, ``scan_mode`` free, every scan port kept
     - equivalent, exit 0, 37,153 compare points (173 outputs, 35,448 pins of 8,866 registers, 1,532 macro
       pins), none open, 2 to 3 s
   * - chain order
     - final netlist against ``scan_chains.txt`` (``scripts/scan_order.py``)
     - a walk from each ``scan_in`` through buffers, inverters and lockup latches to the ``scan_out`` gate
     - 8 chains of 1,107 flops with 6 lockup latches in all, each in the listed order and polarity, 8 s

Against the RTL the registers are not paired by name, so the compare points are the ports and the macro pins,
and every register is covered by the relation that the checker proves between the two designs. The RTL side
holds 8,962 register bits and the netlist 8,866. In the complex multipliers of the engine and the spectral
unit, 80 low bits of the ``re_low_q`` and ``im_low_q`` registers have no partner in the netlist and 22 top bits
of the ``*_high_q`` registers are never read, and the 6 lockup latches exist only in the netlist. This is why
these proofs cannot pair registers by name, just like the CI proof. In shift, both netlists hold the same 8,866
registers, so they are paired one to one and each register's pins are compared.

Together with ``make equiv`` this closes the chain. The final and the placed netlist both equal the RTL with
shift off, the final netlist's chain ends stay low in functional mode, and the final netlist shifts exactly
like the placed one, in the order that the stitch wrote down.

::

    chain 6: 1107 flops and 2 lockups from scan_in to scan_out, in the listed order
    SCAN ORDER PASS: 8856 flops traced, 0 chains differ from build/dedispersion_slice/scan_chains.txt

The whole target took 70 and 88 s of wall time in two runs (two references, three netlists, three proofs and
the chain walk) while other work loaded the machine. The proofs have budgets of 420 s (shift off), 240 s
(functional) and 120 s (shift), so a run that ends in time-outs stops after about 17 minutes.

Faults seen to fail
-------------------

Each fault was made in a copy of ``final.odb`` in the build folder and passed in with ``EQUIV_FINAL_ODB``.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Fault
     - Shift off
     - Functional
     - Shift
     - make equiv-final
   * - inverter ``_084101_`` before the D pin of ``u_dft/c1_sum[12]`` made a buffer
     - no answer, exit 2 after 369 s
     - no answer, exit 2 after 220 s
     - equivalent
     - fails, 9 min 56 s
   * - hold buffer ``hold8732`` on the SI pin of the first flop of chain 0 made an inverter
     - equivalent
     - equivalent
     - not equivalent, exit 1
     - fails, 70 s
   * - AND gate ``scan_out_gate_0`` at the end of chain 0 made an OR gate
     - equivalent
     - not equivalent, exit 1
     - not equivalent, exit 1
     - fails, 2 min 19 s
   * - ``final.odb`` or ``2_place.odb`` missing
     -
     -
     -
     - fails at once

For the first fault the checker found no trace. The wrong bit passes several register stages before it
reaches a compare point, and the checker reported that the registers differed without a port showing it. Both
proofs against the RTL ended with no answer, which fails the target as it should. The shift proof does not see
this fault, because a scan flop ignores D while ``scan_en`` is 1. For the second and third faults the checker
named the changed cell among its suspects. The shift-off proof cannot see the third fault, because it leaves
``scan_out`` out, and this is what the functional proof is for. The chain walk on the netlist of the second
fault failed as well (``chain 0: ... 1148 inversions where the table has 1107``). It also failed on a copy of
the table with two flops of chain 3 swapped (``differs at position 500``) and on a missing table.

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
sides then share almost no internal node that SAT sweeping could merge, so each upper bit becomes one large SAT
call, which runs out of the budget. The low bits have small cones and were decided (``c1_sum[0]`` and ``[1]``
are not in the list, ``[2]`` to ``[20]`` are).

We reran the same ABC commands on a copy of its miter, which took 18 minutes and printed no result for single
points, so we built a small miter of our own in the build folder (not committed). It holds the four
first-stage sums of the DFT (84 bits), from the RTL mapped by Yosys much as sign-off maps it and from the DFT
synthesized alone, with the registers cut. At 3,000 conflicts SAT sweeping left 4 bits undecided (bit 16 of
each sum, 2,670 AND nodes), and at 30,000 it proved all 84, in about 6 s either way. The DFT inside the whole
design is built differently, which may be why sign-off left more of its bits open, but the cause is the same:
a conflict budget too small for sums that the two sides associate differently.

The equivalence checker has no trouble with these registers. The DFT synthesized on its own with the project's
synthesis script proves against its RTL in 3 s with registers matched by behaviour, and in 16 s register by
register, all 875 of them. For 64 registers the checker had to guess the partner there, because the reference
numbers their cells instead of naming them (the register behind ``subband_valid``, for example), and the proof
then holds for those pairs too. Neither run needed the synthesis stages. Every register of the final netlist,
the DFT's included, is proved by the two proofs against the RTL above.

The whole design does need the synthesis stages, though. Without them, the shift-off proof on the final
netlist gave no answer within 535 s and found no relation between the registers. A 300 s run that lists the
goals still open had proved 19,326 of 37,339, and the open ones were spread over every unit (the reset
synchronizers, the FIFO and the filter among them), not gathered in the DFT. So the DFT needs neither an RTL
change nor a hint of its own, and no RTL change was made.

What is left
------------

With ``scan_mode`` at 1 and ``scan_en`` at 0 (capture in test mode) the chain ends are compared with the placed
netlist only, since the RTL ties them low. Glitches on clocks and resets, clock-domain crossings, the contents
of the macros and timing stay outside the proofs, as in ``make equiv``. The target is not yet called by ``make
signoff``, and sign-off's own RTL comparison still rests those 886 points on random cycles. A fault deep in the
datapath ends as no answer rather than a trace, and the first fault above took 10 minutes to fail.

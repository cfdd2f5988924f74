Hold repair at its causes, and clock skew as sign-off reads it
==============================================================

Run 10's layout carried 2,130 hold buffers: 1,087 from the repair after the tree, 610 at global route and 433
in the ECO. ``make hold-trace`` (new) counts each buffer for the worst hold path through it and the stage
checkpoint that first holds it. On run 10's layout it gave these classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Cause
   * - macro inputs (subband, phase, bank, history and FIFO write data, addresses, enables)
     - about 1,500
     - each macro hung on a buffer beside the register leaves, so it clocked with the launching registers or
       up to 36 ps after them at FF, and every macro input asks for 50 ps of hold
   * - west inputs into the capture flops
     - 226
     - five balance delay cells behind the clk_smp mux put the capture flops 303 ps after the pin, and the
       west window starts 200 ps after it
   * - ring inputs
     - 25
     - the same balance on clk_ring, seven cells
   * - SI pins within one tree
     - 353
     - mostly padding: 221 came from the ECO, which found no end under the 10 ps margin and still padded 401
       ends "for coupling and variation"

Fixes
-----

The trials ran in a scratch build (t1 to t14), each from the stage that changed, judged at the tree and global
route, and the promising ones with ``signoff run --only timing``.

* Macro clocks. Hanging the macro buffers one level higher in the register tree (t1) distorted the subband
  tree (37.7 ps inside the region) and cut the buffers only to 1,520. A branch of its own under each gate,
  two buffers deep, gave the macros a lead of one level. With its first buffer at the macros (t2, t8) the
  gate drove the long wire and the regions under it came 15 ps later (insertion 344 ps, 98 ps across
  registers and macros). With it beside the gate (t3) the wire behind it made the macros late (1,047 buffers
  at the tree). Driving the macro pins straight from one buffer (t5) made them later still (2,997). The
  flow now puts the first buffer 40% of the way from the gate to each group of macros of one kind (t9): the
  macros lead the registers by 40 to 80 ps at SS and their inputs keep over 200 ps of setup slack.
* Shift balance of clk_smp and clk_ring. Both are asynchronous to clk_core in the functional mode, so their
  balance, needed only in shift, moved ahead of the muxes' clk_scan inputs, where the functional clocks don't
  pass it. In shift, though, the west and ring inputs are timed against the trees' mean arrival. With five
  sample cells (t8) the west capture flops' D pins missed hold by 44 ps in sign-off's shift mode. Leaving those
  D pins out under a shift false path, as the crossings' inputs are, was tried (t12, t13) and rejected by
  sign-off's constrained check, which fails a port timed for setup with its hold cut. With one sample cell
  (t11) shift hold passed, but the sample tree's lockup latch stood 83 ps before the flop behind it. The flow
  now times the west pins 30 ps early in its own view (the functional SDC's layout-flow branch), so its hold
  repair leaves the capture paths enough delay for shift (25 buffers), and the sample tree has two scan cells.
  Eight ring cells left the ring inputs 1.6 ps of shift hold at FF (t12), so the ring has seven.
* Repair. With no setup margin, the repair after the tree gave slack back for area and leakage until about
  10 ps were left at global route (t1 to t5, against 38 ps on run 10, where it started from a miss). Setup
  repair now keeps 30 ps in hand. Hold repair runs with the router's option that pads no end which meets the
  margin (a hook in ``tools/``), and the ECO repairs only when routing left an end under the margin.
* SI within a tree. Chain order by clock branch was not tried: once the padding stopped, about 80 buffers were
  left on SI paths, most of them at the tree, too few to pay for a restitch.

Result
------

Run 14 is ``make signoff`` from a clean build with these changes, at commit 9f47d39, which ended in SIGNOFF PASS
with 30 checks. Hold buffers by stage, from ``make
hold-trace``:

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 10
     - Run 14
   * - placement repair
     - 0 (40 slew buffers)
     - 0 (40 slew buffers)
   * - tree
     - 1,087 (and 654 setup buffers in, 360 out)
     - 234
   * - global route
     - 610
     - 19
   * - ECO
     - 433
     - 2
   * - all
     - 2,130
     - 255

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 10
     - Run 14
   * - cell area (um2)
     - 8,197
     - 8,018
   * - power (mW)
     - 80.83
     - 80.92
   * - setup WNS, func, SS (ps)
     - +56.7
     - +127.8
   * - hold WNS, func, FF / TT (ps)
     - +12.2 / +17.6
     - +9.7 / +15.5
   * - hold WNS, scan shift, FF / TT (ps)
     - +10.6 / +17.6
     - +9.7 / +15.5
   * - clock skew as sign-off reads it (ps)
     - 98.9
     - 72.4
   * - clock latency as sign-off reads it (ps)
     - 367.7
     - 360.8

The flow times the functional mode alone. Run 10's shift-mode port paths kept their hold from the functional
mode's buffers, and the west pins' early window now does that on purpose.

Clock skew
----------

Sign-off's ``clock_skew_ns`` takes every register of every mode, each at the midpoint of its early and late
arrival with the 5% derates. On run 10 its 98.9 ps came from the shift mode at SS, between the ring flop
u_ring/stage_data[5][2] (rising edge, 319.6 ps) and the lockup latch scan_lockup_0 on the sample tree (falling
edge, 418.2 ps). At nominal delays the two are 98.7 ps apart: 5.5 ps in the functional mode (the latch's
falling edge against the flop's rising one, and the trees), and 93.2 ps more in shift, because clk_scan adds
8.6 ps to the ring tree, whose mux stands beside the clk_scan pin, and 101.7 ps to the sample tree across the
die. The derates add nothing at the midpoint (98.6 ps with sign-off's parasitics) and 48 ps more when the
latest late arrival is set against the earliest early one (146.9 ps). The two sinks do not talk: the ring flops
meet the core trees only through scan_lockup_5, 57 ps apart.

``make clock-report`` now gives these readings for each layout. On run 14 at SS:

.. list-table::
   :header-rows: 1

   * - Reading
     - Nominal (ps)
     - With derates (ps)
   * - clk_core in func, every register
     - 25.4
     - 73.8
   * - clk_core in func, registers and macros
     - 76.6
     - 118.0
   * - clk_smp in func, every register
     - 5.4
     - 34.9
   * - clk_smp in func, registers and the FIFO's write port
     - 72.2
     - 95.5
   * - clk_scan in shift, every register
     - 73.6
     - 120.2

No nominal reading of clk_core or clk_smp passes 80 ps, and no lockup latch stands more than 61 ps from the
flops on either side of it in shift (the sample tree's, which clocks early on purpose), so the tree was left as
it is. The clk_core reading with the macros is
close to the limit, because the macros lead by design.

Not run or left open: chain order by clock branch, a shift-mode hold repair in the flow, and the stages' own
trial layouts, which were built in a scratch folder and not kept.

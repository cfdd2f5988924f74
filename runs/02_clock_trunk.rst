Clock trunk and balancing
=========================

The trunk is built by hand: the clk_core mux sits at the south pin, a buffer on the spine 18 um above the core
edge feeds a west and an east run along the spine, the subband gate hangs on the west run under its macros,
and the polyphase, transform and output branches start with a buffer on the spine and run north to their
gates at mid-height. The tree builder then makes the local trees under the four gates, the ungated tree and
the clk_smp and clk_ring trees (``-clk_nets``). The early taps get chains of BUFx4 delay cells.

First run. The first trunk had five buffers from the mux to the polyphase gate, and the balancing loop raised
its aim every round, with a step of 12 ps against about 25 ps for each delay cell at the slow corner:

::

    Clock balance round 0: pfb 335.6 subband 291.6 transform 324.3 output 262.5 core 249.4 ...
    Clock balance round 1: pfb 333.5 subband 391.8 transform 348.9 output 412.9 core 427.8 ...
    Clock balance round 2: pfb 811.0 subband 742.1 transform 800.0 output 738.3 core 702.0 ...

The trunk now has three buffers on its longest way (spine, west run, polyphase branch), the aim is fixed at
the latest tap of the first round, and the step is 24 ps. The loop then settles in one round.

Second run. Insertion was 373.7 ps at the slow corner and skew 73.8 ps, both from the transform and subband
regions (mean 310 ps, worst 374 ps). The macro clock pins had been put on the nearest leaf net of their
register tree, and a fakeram clock pin loads 25 fF, as much as fifty register pins, so those leaves came late.
Each macro now gets a buffer of its own, driven from the net above the nearest leaf buffer.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner, placement estimate)
     - Run 1
     - Run 2
     - Run 3
   * - clk_core insertion (ps)
     - over 800
     - 373.7
     - 332.8
   * - clk_core skew, all regions (ps)
     - not measured
     - 73.8
     - 32.9
   * - setup WNS after repair (ps)
     - not reached
     - 21.3
     - 21.4
   * - hold WNS, fast corner (ps)
     - not reached
     - 10.1
     - 10.1

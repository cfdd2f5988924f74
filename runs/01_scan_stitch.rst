Scan stitch after global placement
==================================

The first stitch on the global placement stopped twice before it wrote a chain. Timing-driven placement had
already buffered ``scan_en`` for its load, with inverter pairs as well as buffers (``rebuffer3`` is an
INVx4), so the walk down the enable net met ``rebuffer652/A`` and gave up. The script now walks through
buffers and inverters, checks that every pin it reaches is at even parity, removes the whole net and builds
the enable tree afresh (leaves of at most 40 pins, upper levels of 12).

The second stop was at the synchronizers. Tracing a first stage's output to its second stage failed on
``u_fifo/u_core_reset_sync/meta``, whose second stage is reached through reset gating and repair buffers.
The stages are now paired by their wrapper names (``meta`` and ``stable``, ``pin_meta`` and ``pin_sync``),
and each pair is kept together in its chain, so no chain ends on a first stage.

::

    Scan stitch: 25 synchronizers kept in stage order
    Scan enable: 8860 pins under 292 buffers in 3 levels
    Scan stitch: 8856 flops in 8 chains of 1107 1107 1107 1107 1107 1107 1107 1107, 6 lockup latches

The chains visit the trees in the order clk_smp, polyphase, subband, transform, output, ungated clk_core and
clk_ring, so there are six tree changes, each with a DLLx1 lockup latch on the launching clock. Detailed
placement after the stitch kept setup at +29.1 ps (slow corner, ideal clocks).

``make check`` then fails: the chain walk of ``scripts/check_floorplan.py`` follows buffers and inverters but
not a latch (pin D to Q), so it reads the six chains with a lockup as ending there
(``chains hold 5773 of 8856 scan flops``). The script needs to pass DLL cells from D to Q. This is not
changed here.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before the stitch
     - After
   * - scan chains
     - none (scan_out tied low)
     - 8 of 1107 flops
   * - lockup latches
     - 0
     - 6
   * - setup WNS after placement (ps)
     - 23.0
     - 29.1

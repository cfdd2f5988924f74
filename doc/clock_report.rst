Clock insertion and skew
========================

Layout build/dedispersion_slice/final.def, parasitics extracted from the routed wires, clocks propagated through the built tree. Arrivals are the latest rising edges at each register and macro clock pin, from the clock port, without derates. A region is the set of pins behind its gate. The limits are 350 ps of insertion and 80 ps of skew.

clk_core
--------

.. list-table::
   :header-rows: 1

   * - Region
     - Corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - Result
   * - polyphase
     - SS
     - 2616
     - 265.0
     - 319.7
     - 54.7
     - pass
   * - polyphase
     - TT
     - 2616
     - 190.6
     - 232.4
     - 41.8
     - pass
   * - polyphase
     - FF
     - 2616
     - 150.0
     - 185.3
     - 35.3
     - pass
   * - subband
     - SS
     - 1302
     - 266.3
     - 310.8
     - 44.4
     - pass
   * - subband
     - TT
     - 1302
     - 193.6
     - 226.2
     - 32.6
     - pass
   * - subband
     - FF
     - 1302
     - 153.9
     - 180.5
     - 26.6
     - pass
   * - transform
     - SS
     - 3590
     - 252.4
     - 328.1
     - 75.8
     - pass
   * - transform
     - TT
     - 3590
     - 181.1
     - 236.7
     - 55.6
     - pass
   * - transform
     - FF
     - 3590
     - 141.9
     - 186.7
     - 44.8
     - pass
   * - output
     - SS
     - 157
     - 312.2
     - 315.2
     - 3.0
     - pass
   * - output
     - TT
     - 157
     - 226.0
     - 229.2
     - 3.2
     - pass
   * - output
     - FF
     - 157
     - 178.0
     - 181.6
     - 3.6
     - pass
   * - ungated
     - SS
     - 443
     - 256.6
     - 328.9
     - 72.3
     - pass
   * - ungated
     - TT
     - 443
     - 188.1
     - 239.4
     - 51.3
     - pass
   * - ungated
     - FF
     - 443
     - 150.0
     - 187.8
     - 37.8
     - pass
   * - all regions
     - SS
     - 8108
     - 252.4
     - 328.9
     - 76.6
     - pass
   * - all regions
     - TT
     - 8108
     - 181.1
     - 239.4
     - 58.3
     - pass
   * - all regions
     - FF
     - 8108
     - 141.9
     - 187.8
     - 45.9
     - pass

clk_smp
-------

.. list-table::
   :header-rows: 1

   * - Region
     - Corner
     - Sinks
     - Earliest (ps)
     - Latest (ps)
     - Skew (ps)
     - Result
   * - ungated
     - SS
     - 58
     - 127.8
     - 200.0
     - 72.2
     - pass
   * - ungated
     - TT
     - 58
     - 90.3
     - 145.6
     - 55.3
     - pass
   * - ungated
     - FF
     - 58
     - 69.8
     - 116.2
     - 46.4
     - pass

Skew with the derates and in the shift mode
-------------------------------------------

Every sink of each clock at SS, from the clock port. Nominal is the spread of the arrivals without derates, as the target reads it. Derated is the latest late arrival less the earliest early one, with the SDC's 5% cell and net derates (10% on the macros). Midpoint takes each sink halfway between its early and late arrival, as the sign-off command's clock skew figure does. A lockup latch opens on the falling edge, which is the edge its row counts; in the shift mode every tree hangs on clk_scan.

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Sinks
     - Count
     - Earliest (ps, nominal)
     - Latest (ps, nominal)
     - Nominal (ps)
     - Derated (ps)
     - Midpoint (ps)
   * - func
     - clk_core
     - registers
     - 8091
     - u_subband/lane[1][2]$_DFF_P_/CLK (303.6)
     - u_gate_subband/enable_q$_DFF_P_/CLK (328.9)
     - 25.4
     - 73.8
     - 29.1
   * - func
     - clk_core
     - registers and macros
     - 8108
     - u_spectral/u_phase1/u_macro/clk (252.4)
     - u_gate_subband/enable_q$_DFF_P_/CLK (328.9)
     - 76.6
     - 118.0
     - 78.1
   * - func
     - clk_ring
     - registers
     - 714
     - u_regmap/overflow_meta/meta$_DFF_P_/CLK (148.2)
     - u_reset_sync_ring/pin_sync$_DFF_P_/CLK (155.8)
     - 7.5
     - 30.9
     - 5.9
   * - func
     - clk_smp
     - registers
     - 57
     - u_fifo/u_core_reset_sync/meta$_DFF_P_/CLK (194.7)
     - u_capture/sample_word[15]$_DFF_P_/CLK (200.0)
     - 5.4
     - 34.9
     - 4.2
   * - func
     - clk_smp
     - registers and macros
     - 58
     - u_fifo/u_ram/u_macro/wclk (127.8)
     - u_capture/sample_word[15]$_DFF_P_/CLK (200.0)
     - 72.2
     - 95.5
     - 69.6
   * - scan_shift
     - clk_scan
     - registers
     - 8862
     - u_fifo/u_core_reset_sync/meta$_DFF_P_/CLK (318.8)
     - scan_lockup_3/CLK (392.4)
     - 73.6
     - 120.2
     - 72.5
   * - scan_shift
     - clk_scan
     - registers and macros
     - 8880
     - u_fifo/u_ram/u_macro/wclk (251.9)
     - scan_lockup_3/CLK (392.4)
     - 140.4
     - 180.8
     - 137.9

Lockup latches in the shift mode
--------------------------------

Each lockup latch holds the last bit of one tree's segment through the high phase of clk_scan, so the next tree's first flop, which clocks on the rising edge, sees half a period of hold margin. Nominal rising-edge arrivals at SS.

.. list-table::
   :header-rows: 1

   * - Latch
     - Trees
     - Flop before (ps)
     - Latch (ps)
     - Flop after (ps)
     - After less latch (ps)
   * - scan_lockup_0
     - smp>pfb
     - 318.9
     - 317.4
     - 378.2
     - 60.9
   * - scan_lockup_1
     - pfb>subband
     - 379.4
     - 378.1
     - 371.2
     - -6.9
   * - scan_lockup_2
     - subband>transform
     - 369.2
     - 367.9
     - 385.6
     - 17.7
   * - scan_lockup_3
     - transform>output
     - 386.1
     - 386.1
     - 377.0
     - -9.1
   * - scan_lockup_4
     - output>core
     - 375.4
     - 374.3
     - 377.2
     - 2.9
   * - scan_lockup_5
     - core>ring
     - 377.0
     - 369.2
     - 348.9
     - -20.4

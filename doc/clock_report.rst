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
     - 302.1
     - 324.6
     - 22.5
     - pass
   * - polyphase
     - TT
     - 2616
     - 218.3
     - 236.7
     - 18.4
     - pass
   * - polyphase
     - FF
     - 2616
     - 172.5
     - 188.7
     - 16.2
     - pass
   * - subband
     - SS
     - 1302
     - 292.0
     - 315.7
     - 23.7
     - pass
   * - subband
     - TT
     - 1302
     - 210.2
     - 229.3
     - 19.1
     - pass
   * - subband
     - FF
     - 1302
     - 166.1
     - 183.3
     - 17.2
     - pass
   * - transform
     - SS
     - 3590
     - 297.0
     - 321.4
     - 24.4
     - pass
   * - transform
     - TT
     - 3590
     - 214.2
     - 233.2
     - 19.0
     - pass
   * - transform
     - FF
     - 3590
     - 169.0
     - 184.9
     - 16.0
     - pass
   * - output
     - SS
     - 157
     - 288.8
     - 292.1
     - 3.3
     - pass
   * - output
     - TT
     - 157
     - 208.6
     - 212.0
     - 3.4
     - pass
   * - output
     - FF
     - 157
     - 164.4
     - 168.1
     - 3.6
     - pass
   * - ungated
     - SS
     - 443
     - 299.5
     - 314.3
     - 14.8
     - pass
   * - ungated
     - TT
     - 443
     - 220.4
     - 229.7
     - 9.2
     - pass
   * - ungated
     - FF
     - 443
     - 174.9
     - 183.3
     - 8.4
     - pass
   * - all regions
     - SS
     - 8108
     - 288.8
     - 324.6
     - 35.8
     - pass
   * - all regions
     - TT
     - 8108
     - 208.6
     - 236.7
     - 28.1
     - pass
   * - all regions
     - FF
     - 8108
     - 164.4
     - 188.7
     - 24.2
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
     - 296.5
     - 314.2
     - 17.7
     - pass
   * - ungated
     - TT
     - 58
     - 219.0
     - 230.6
     - 11.7
     - pass
   * - ungated
     - FF
     - 58
     - 174.6
     - 183.0
     - 8.4
     - pass

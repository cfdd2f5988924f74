Overflow at global route
========================

The first routing run stopped at the overflow check after repair on the global routes. One gcell edge stayed
over capacity on M6:

::

    violation type: Horizontal congestion
        srcs: ... net:clock_branch_output net:clock_delay_12 ... net:out_data[48]
        comment: capacity:22 usage:19 congestion:1
        bbox = (223.4400, 62.7000) - (224.0100, 63.2700)

That is the output gate at mid-height, where the delay cells of its tap stood in a column across the east
output bus. With the chain laid out westward along one row, the overflow moved to the foot of the lower east
working bank (164.7, 38.8), again one track on M6, and 100 congestion rounds did not clear it. The tree builder
had given its upper levels the double-spaced rule by default; with ``-apply_ndr none`` only the hand-built
trunk keeps the non-default rule, and global routing then ends with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - overflow, gcell edges
     - 1
     - 0
   * - setup WNS at global route after repair (ps)
     - 12.9
     - 11.3
   * - hold WNS at global route after repair (ps)
     - 10.0
     - 9.6
   * - router violations at the end
     - not routed
     - 0

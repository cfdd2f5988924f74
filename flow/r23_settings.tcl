# Release 2.3's layout: release 2.0's settings, which are read first, but for these

# Clock tree
# The aim is read by the tree stage's estimates, which came out up to 22 ps short of the routed spread, and in
# release 2.3's layout a lockup latch on the ungated tree ended 11 ps after every register, where 60 ps gave
# 82.8 ps of routed skew. So the aim is 80 - 22 - 11 ps.
set macro_clock_skew_aim 47.0
# The centre of the output region's flops lies across the region's west edge, where the output gate would leave
# its region, so each gate is kept 2 um inside its own.
set regional_gate_inset 2.0

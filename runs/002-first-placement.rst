002: first placement
====================

The netlist of run 001 was placed by ``make place``: floorplan, scan swap,
timing-driven global placement, scan stitch by location, repair of slew and
load, and legalization. Timing uses the functional constraints at the slow
corner with ideal clocks, 5% OCV derates (10% on the memories) and the
uncertainty of the specification. Parasitics are estimated from placement.

Results
-------

==============================  ==========================================
figure                          value
==============================  ==========================================
placed cells (taps aside)       42,839, of which 4,344 SLVT (10.1%)
taps and end caps               3,745
cell area                       8,512.9 um² (flip-flops 5,145.6 um²)
utilization with memories       59%
setup WNS / TNS                 +17.9 ps / 0
hold WNS                        -7.4 ps (ideal clocks, ``bc_in_data`` into ``u_bcast.stage1_data``)
run time                        about 20 s from the netlist, 10 s for synthesis
scan chains 0 to 6              1,974 or 1,975 flip-flops each (clk)
scan chain 7                    277 flip-flops (ring_clk)
==============================  ==========================================

The memory channels came out at 19.98 um, and the 212 side pins sit between
y = 98.4 um and 158.9 um, every 0.576 um on M4 and on M6.

Worst paths
-----------

========  ======  ================================================  ===========================================
slack     cells   start                                             end
========  ======  ================================================  ===========================================
+17.9 ps  26      ``u_mlp.u_requant.operand_multiplier[2]``         ``u_mlp.u_requant.partial_high_low[23]``
+19.7 ps  27      ``u_mlp.u_requant.operand_multiplier[19]``        ``u_mlp.u_requant.partial_high_low[46]``
+25.0 ps  26      ``u_ball_query.difference[77]``                   ``u_ball_query.cross_product[87]``
+28.0 ps  23      ``u_ball_query.difference[12]``                   ``u_ball_query.cross_product[16]``
========  ======  ================================================  ===========================================

The requantization paths are a partial product of the INT32 x UINT16
multiplier, summed by a carry chain of some twenty full adders. They meet with
ideal clocks only, so the clock tree will take most of that margin. Splitting
the partial products into narrower slices in the RTL would give the tree room.

The hold misses are the chain inputs at their zero minimum delay. With ideal
clocks the register sees the edge at once, so these few picoseconds are no
real fault yet. Hold is repaired after the clock tree, where the port budgets
count from the mean clock arrival.

Unchecked
---------

Clock tree, routing and hold repair come later. The scan chains were not
shifted in simulation, and no equivalence check covers the stitched netlist.

003: first clock trees
======================

The first ``make cts`` built one tree for ``clk`` and one for ``ring_clk``
from the north pins, with LVT buffers from BUFx4 to BUFx16f, clock wires
estimated on M5 and M6 and a slew aim of 60 ps at SS. The memories' clock pins
were taken off before the tree and joined to the nearest register leaf after
it. The SDC was read again with the tree built, and setup and hold were
repaired at the slow and fast corners together. Insertion and skew come from
``scripts/clock_report.tcl``, which reads the rising-edge arrival at the clock
pin of every flip-flop.

Hold buffers
------------

Hold repair added 7,997 buffers (3.5% of the cell area), and 4,623 of the
4,837 ends that missed hold before repair were SI pins. The scan chains had
been stitched by location before the tree existed, so a third of all shifts
went from a flop on an early leaf to one on a later leaf. A typical case at
FF, with 18 ps between the two leaves::

     76.8   76.8   clock network delay (propagated)
     28.1  105.0 v u_ring.packet[31]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
      0.0  105.0 v u_ring.ring_config[43]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     94.5   94.5   clock network delay (propagated)
              3.9   slack (MET)

That one meets by 3.9 ps and still gets padding to the 5 ps margin, and most
of the others miss outright. We now stitch the chains in the clock tree stage
(``flow/scan_stitch.tcl``). Each chain keeps its band of flops, but visits the
leaves of the tree from the latest mean arrival to the earliest, and the flops
of a leaf by nearest neighbour. A shift then never runs into a later leaf, and
inside a leaf the skew is a few ps against about 14 ps of margin.

Memory clocks
-------------

With the chains reordered, skew at SS rose to 63 ps, and 48 flops arrived
after 300 ps. All of them hung on one leaf that also drove the coordinate RAM
and both clock pins of the index RF::

     31  104.9  234.9   63.6  296.1 ^ clkbuf_leaf_101_clk/Y (BUFx6f_ASAP7_75t_L)

A memory clock pin takes 25 fF, about forty flip-flop clock pins. Each memory
now gets a BUFx8 of its own beside its pins, fed from the net ahead of the
nearest leaf buffer, so that it sees the edge when that leaf's flops do. A
skew limit of 0 asks for a tree without skew on purpose, and the repairs then
leave the tree as built. The clock report is the same before and after repair.

Results
-------

Clock figures are taken at the flip-flops, at the slow corner (SS) or the fast one (FF).

==================================  =====================  =====================
figure                              chains by placement    chains in clock order
==================================  =====================  =====================
hold buffers after the tree         7,997                  2,184
clk insertion at SS, max            300 ps                 279 ps
clk skew at SS / FF                 45 / 37 ps             26 / 23 ps
clk port registers from the mean    -7 to +25 ps           -10 to +12 ps
ring_clk insertion / skew at SS     156 / 7 ps             173 / 8 ps
setup WNS (estimated wires)         +27.0 ps               +35.3 ps
hold WNS (estimated wires)          +4.8 ps                +7.4 ps
design area                         18,505 um² (61%)       18,032 um² (59%)
==================================  =====================  =====================

The left-hand column is run 003, and the right-hand one the tree of run 006,
which also has the RAM gap of run 005 and the port buffers of run 006.

Unchecked
---------

The reordered chains were not shifted in simulation. The memories' arrival is
not in the clock report, which counts flip-flops only.

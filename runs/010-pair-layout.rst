010: first pair layout and chip grid
====================================

``make pair`` builds ``pastelle_pair`` on the block's routed database and
views. Synthesis keeps ``pastelle_sa`` as an instance, so the netlist holds the
two instances, one ``TIELOx1`` and one ``TIEHIx1``. The floorplan abuts
``u_west`` and ``u_east`` on a die of 250.56 x 252.99 um, copies the side pins
from the block, places the north pins, eight input buffers and one tie cell
for each instance ID bit, and builds the chip grid on M8 and M9. Routing,
extraction and the GDS merge with the block's GDS follow.

North pins
----------

With the block's views LEF the router could not reach a single north pin of
either instance::

     Violations left: 18 Short on M3, 6 Outside Die on M3, 6 Short on M4, 4 Short on M7, ...
       8 at ( 62.24 248.31 ) - ( 63.08 248.40 ): pins or wires hemmed in by obstructions or supply wires

That abstract closes M1 to M7 over the whole block, pins included. We first
wrote one that keeps the block's real shapes within 1 um of the outline. It
routed once each pin's track was opened, but the grid builder then found the
same free metal along the side edges and drew the channel's M5 straps and
their via stacks there, inside both blocks. The whole sign-off showed them::

     fail rule/V7.M7.EN.1: 10 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (0.30, 78.68) ...
     fail rule/M6.W.2: 69 of 'Max. vertical width of M6 : 640nm' at (183.90, 249.50) ...

The pair's abstract is now the closed one with two openings at each north
pin, on its track and on the layer above, 0.2 um beyond the pin each side.
The flow checks on the block's database that no other net has metal or vias
there. The obstructions that border an opening take the layer's least width
for their rules, since a wide obstruction on M4 asks for 72 nm of spacing.
The opening on the layer above reaches three spacings below the pin, so that
the end of a wire landing on the pin keeps its end-of-line spacing; with one
spacing the router left 55 such markers.

The M6 markers came from the via stacks between the channel's M5 straps and
the 1.6 um M8 straps, whose M6 pads were as tall as the M8 strap. The stacks
now have at most seven rows of cuts.

Channel and grid
----------------

- The lowest channel row had its rail on the blocks' north edge, where no
  strap could reach it (``PDN-0179``, "Remaining channel ... on M2 for nets:
  VSS"). That row is now cut.
- The top row's rails stood 23 nm past the die's north edge. The core now
  stops a row short of the edge.
- With M8 straps every 10.8 um, only VDD crossed the channel, and the grid
  builder joined VSS by a 0.2 um strap 0.3 um from a 1.6 um one, against the
  1 um that wide M8 needs. At 1 um spacing with one strap of each net partly
  over the channel, it lengthened the channel's M5 straps 0.45 um into the
  blocks instead. The channel is now 17 rows (4.59 um), so that both straps
  lie wholly over its rows.

The first partial sign-off took each block at its own run's 52.9 mW and
failed the chip-grid drop on VSS::

     fail drop/VSS: 2.0991 % (at most 2), 14.7 mV at u_east (187.76, 124.2)

Sign-off draws each instance's whole current at one point in the middle of
its supply pins, so the drop there depends on how well the bumps around that
point feed it. Each bump fed one point on each strap under its pad. Three
points 6 um apart along each strap model the 16 um pad better. The power of
each instance is now stated in the sign-off configuration (53 mW), so that
the figure does not vanish while the block's own run is being redone.

Run 010 was the first whole layout with a partial sign-off, run 011 took
three source points on each strap and had the first whole sign-off, and
run 014 has the closed abstract with openings and the shorter via stacks.

=========================  ===========  ============  ============  ============
figure                     first try    run 010       run 011       run 014
=========================  ===========  ============  ============  ============
block abstract             views        edge shapes   edge shapes   openings
channel height             12 rows      17 rows       17 rows       17 rows
router markers             42           0             0             0
DRC rules failed           not run      not run       3             2
drop VDD / VSS (sign-off)  not run      1.27 / 2.10%  0.98 / 1.44%  0.98 / 1.44%
=========================  ===========  ============  ============  ============

.. image:: pastelle_pair_final.png

The two rules that run 014 still breaks lie at the clock pins of both
instances, where the pair's wires land on ``clk`` and ``ring_clk``::

     fail rule/M7.AUX.3: 4 of 'M7 may not bend' at (187.49, 248.31) in pastelle_pair, (188.26, 248.31) ...
     fail rule/V6.S.1-2-3: 2 of 'Min. spacing between V6 : 45nm' at (62.26, 248.34) in pastelle_pair, (63.02, 248.34)

The block reaches both clock pins with an M7 wire and a V6 onto the pin
from inside. The abstract shows neither, so our V6 lands beside theirs. In
``u_east`` their M7 wire is also 32 nm off the pair's M7 tracks, because the
block's width (125.28 um) is no multiple of the M7 pitch (64 nm). An opening
that kept clear of their via left the router no access point it would take,
so these markers stay open.

Unchecked
---------

The deck ran on 136 of the die's 676 windows, so other markers of these
kinds may stand at the other north pins. The drop estimate of the layout flow (0.24 and 0.26%) spreads each block's
current over its pins and reads far lower than sign-off, so only sign-off's
figure counts.

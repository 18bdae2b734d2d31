004: first routed layouts
=========================

``make final`` adds global routing with repair on the global routes, fill,
detailed routing on M2 to M7, an ECO stage and the final DEF, netlist and GDS.
Global routing keeps a quarter of each layer in reserve and stops the stage on
any overflow. Timing after detailed routing is read from an extracted SPEF at
both corners.

Global routing was never the problem. The first routes overflowed on 2,900
gcell edges, and the extra iterations cleared them all. The worst area is
filled to 101% of what detailed routing can take, on no more than 0.1% of the
die, and the layers are used at 14 to 32%. The router then took 9 to 14 s.

Three faults had to be mended before the layout routed clean.

- ``filler_placement`` stopped at the first SLVT gap, because only the LVT
  fill cells were named. The fill list now holds both flavours.
- 21 markers stayed at the north pins, for example
  ``8 RightWayOnGridOnly on M4, 8 Width Table on M4`` at
  ``( 57.55 248.21 ) - ( 58.51 248.40 )``. The pins were squares of 0.192 um
  on M4 and M6, which run along that edge, so no wire could enter them.
  Each north pin is now a wire of its layer's width, 0.192 um long, on the
  top track inside the die.
- One spacing marker stayed on M4 at ``( 34.29 47.90 ) - ( 34.33 47.95 )``,
  on ``rd_out[0]`` of the upper west weight RAM, which abutted the lower one.
  Routing the net again in the ECO stage left the same marker, so the two RAMs
  now stand 0.96 um apart, inside their halos.

Results
-------

Run 003 had the chains stitched by placement, run 004 in clock order, and
run 005 added the gap between the weight RAMs. Timing is on extracted wires,
over both corners.

==========================  ==============  ==============  ==============
figure                      run 003         run 004         run 005
==========================  ==============  ==============  ==============
router markers              21              1               0
global route overflow       0               0               0
setup WNS / TNS             +23.8 ps / 0    +40.1 ps / 0    +40.3 ps / 0
hold WNS                    +3.3 ps         +5.0 ps         +2.2 ps
hold buffers, all stages    9,999           3,600           3,112
design area                 18,663 um²      18,148 um²      18,126 um²
==========================  ==============  ==============  ==============

.. image:: pastelle_sa_final.png

Unchecked
---------

The DRC deck and LVS were not run on these layouts, and the routed netlist
was not compared with the RTL.

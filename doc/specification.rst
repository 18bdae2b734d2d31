Pastelle-SA specification
=========================

Pastelle-SA is the grouping engine of a PointNet++ style set-abstraction
layer. One instance holds a tile of up to 512 candidate points with 16 INT8
features each. For every centroid it is sent, it finds the first k candidates
inside each of three radii, runs a two-layer shared MLP over each neighbour and
max-pools the outputs, and it returns 32 features for each of the three scales.

The chip carries 16 instances in two rows of eight. The block is hardened
as an ASAP7 macro, and the instances abut west to east, so both chains pass
from one instance into the next without top-level wiring. The block comes in
two speed grades of the same RTL, with the core clock ``clk`` at 1.067 GHz
(937.5 ps) or at 1.2 GHz (833.3 ps), both at SS, 0.63 V and 100 C (section
"Speed grades"). The configuration ring has its own 250 MHz ``ring_clk``,
asynchronous to ``clk``, at both grades. The macro holds seven SRAM macros
and, at the 1.067 GHz grade, about 50,000 placed cells.

A host at the west end of each row loads a tile of P points, the weights of
each scale and, over the ring, the radii, group sizes and shifts, which take
effect with a commit. It then sends centroid beats, each addressed to one
instance, which can hold 16 of them outstanding. For each centroid the instance
scans the tile, gathers the neighbours, runs the MLP and inserts a 13-beat
packet into empty cycles of the result chain, in the order in which it took the
centroids.

The ports, beat formats, ring registers, result packet and resets, and the
outcome of requests that meet, are defined in *Pastelle-SA interface*. Here we
explain how the block meets that page. The figures are derived from the design
and are not measurements.

Speed grades
------------

The block is built at two speed grades. They have the same RTL, the same
outline of 124.416 x 248.832 um, the same pins at the same places, the same
seven memories, scan chains and clock structure, and every limit of this page
except the period of ``clk``. Where a statement depends on that period, it
gives the figure for each grade.

======================  =========  ======  ===================================  ===============================
name                    grade      level   design file                          build folder
======================  =========  ======  ===================================  ===============================
``pastelle_sa``         1.067 GHz  block   ``designs/pastelle_sa.json``         ``build/pastelle_sa/``
``pastelle_pair``       1.067 GHz  pair    ``design.json``                      ``build/pastelle_pair/``
``pastelle_sa_1200``    1.2 GHz    block   ``designs/pastelle_sa_1200.json``    ``build/pastelle_sa_1200/``
``pastelle_pair_1200``  1.2 GHz    pair    ``designs/pastelle_pair_1200.json``  ``build/pastelle_pair_1200/``
======================  =========  ======  ===================================  ===============================

``make`` builds the 1.067 GHz grade unless it is given ``GRADE=1200``
(``make GRADE=1200 ...``), which selects the 1.2 GHz design files, build
folders and flow settings. ``ring_clk`` is 4 ns and shift mode 10 ns at both
grades. The constraints read the period of ``clk`` in ps from
``CLK_PERIOD_PS``, which make takes from the grade's design file and sign-off
from the mode variables of the grade's configuration. The module names stay
``pastelle_sa`` and ``pastelle_pair`` at both grades and in every revision.
The hand-off of the 1.2 GHz grade names its cell ``pastelle_sa_1200``
(*Pastelle-SA integration*, section "Hand-off"), and that of revision compact
``pastelle_sa_compact`` (section "Revision compact"). Every other hand-off
keeps ``pastelle_sa``.

Throughput is counted in cycles and is the same at both grades. A centroid
takes 2,856 cycles on 32 columns, which is 2.68 us at 937.5 ps and 2.38 us at
833.3 ps.

Apart from the period, the grades differ in their layout alone. The 1.2 GHz
grade resizes the cones that its timing names, with SLVT allowed, on the
routed block before the scan-shift ECO, so that the shift-mode hold repair
sees the final cells. Its functional ECO repairs setup wherever the slack is
under 10 ps, a hold-only pass in shift mode follows it, and the final stage
reports both modes at SS and FF. The 1.067 GHz grade keeps the flow and
settings of release 1.0.1.

Revision eco1
-------------

Revision eco1 (release 1.2) changes when the parameter preload restarts, and
nothing else. It is made as a functional ECO on the routed database of each
grade's release, so the outline, pins, placement of every kept cell, clock
tree, power grid, abstract and timing budgets stay those of release 1.1. The
RTL in ``rtl/`` stays release 1.1's, and ``eco/preload.patch`` holds the
change, which make applies to a copy in ``build/eco1/rtl/``. The revision has
levels of its own, so that the released levels keep signing off their own
RTL.

===========================  =========  =====  ========================================  ==================================
name                         grade      level  design file                               build folder
===========================  =========  =====  ========================================  ==================================
``pastelle_sa_eco1``         1.067 GHz  block  ``designs/pastelle_sa_eco1.json``         ``build/pastelle_sa_eco1/``
``pastelle_pair_eco1``       1.067 GHz  pair   ``designs/pastelle_pair_eco1.json``       ``build/pastelle_pair_eco1/``
``pastelle_sa_1200_eco1``    1.2 GHz    block  ``designs/pastelle_sa_1200_eco1.json``    ``build/pastelle_sa_1200_eco1/``
``pastelle_pair_1200_eco1``  1.2 GHz    pair   ``designs/pastelle_pair_1200_eco1.json``  ``build/pastelle_pair_1200_eco1/``
===========================  =========  =====  ========================================  ==================================

``make REVISION=eco1`` (with ``GRADE=1200`` for the faster grade) builds the
revision on top of the grade's release build. The hand-off keeps the grade's
cell name, ``pastelle_sa`` or ``pastelle_sa_1200``. Section "Memory and
accumulator activity" gives the preload rule of both revisions.

Revision lp
-----------

Revision lp (release 1.3) is the 1.067 GHz block built again for power, with
the eco1 function. The seven memory views charge 1.345 pJ on every clock edge
whatever their chip enable, which made 22.9 mW of the eco1 block's 53.1 mW
(record 033), so each macro's clock now passes a clock gate that opens only
in the cycles that access it. The block is synthesized, placed, clocked and
routed anew in the same outline, with the same pins, memories, chains, clock
structure and limits, and its goal is at most 42.5 mW in the workload at TT.
The hand-off cell stays ``pastelle_sa``, a drop-in replacement for release
1.1's. The RTL is a copy of ``rtl/`` in ``build/lp/rtl/`` with
``eco/preload.patch`` and the patches in ``lp/`` applied by make.

======================  =====  ===================================  ============================
name                    level  design file                          build folder
======================  =====  ===================================  ============================
``pastelle_sa_lp``      block  ``designs/pastelle_sa_lp.json``      ``build/pastelle_sa_lp/``
``pastelle_pair_lp``    pair   ``designs/pastelle_pair_lp.json``    ``build/pastelle_pair_lp/``
======================  =====  ===================================  ============================

Memory clock gates
~~~~~~~~~~~~~~~~~~

Each SRAM wrapper has a ``pastelle_clock_gate`` in front of its macro's clock
pin, enabled by the signal that drives the macro's enable today, so the macro
sees exactly the edges on which it is accessed. The index register file has
one gate per port. The gates' test enable is ``scan_en`` or ``test_mode``, as
for every other gate, so in scan shift and test mode the macros are clocked on
every edge as before.

===========================  =================================================  ====================================
memory                       gate                                               enable
===========================  =================================================  ====================================
coordinate RAM               ``u_coord_mem.u_ram.u_clock_gate``                 tile write, gather or query read
feature RAM, bank 0 and 1    ``u_feature_mem.g_bank[b].u_ram.u_clock_gate``     bank write or granted read
weight RAM, scale 0 to 2     ``u_mlp.g_weights[s].u_weights.u_clock_gate``      write, MAC read or preload read
index RF, write port         ``u_index_mem.u_ram.u_write_clock_gate``           ``write``
index RF, read port          ``u_index_mem.u_ram.u_read_clock_gate``            ``read``
===========================  =================================================  ====================================

The enables are the decoded signals that reach the macros' enable pins, and
they now also have to arrive before the gate's clock. The tree builder puts a
gate's clock pin one level above the registers and drives the macro through
a buffer of its own, so the gate sees the edge about 100 ps before the
registers that launch its enable, and its macro about 10 ps either side of
them. At placement, with ideal clocks, every enable must therefore meet with
100 ps held back (``memory_gate_margin``), and after the tree it is timed as
built. ``make REVISION=lp check-gates-lp`` reports both, with each macro's
clock arrival and its skew and hold against the launching registers.

The idle rule of section "Memory and accumulator activity" holds for the
gates as well: in idle cycles no memory clock pulses, and in every other
cycle a memory clock pulses exactly when its enable is high.

Defined reads
~~~~~~~~~~~~~

Thirteen reads of the release RTL index past the end of an array (a 2-bit
scale index into three scales, a 1-bit pass index into one pass, the 5-bit
layer-1 row into 19 inputs, and the pool's result beats past the third
scale). Their value there is x, which each synthesis filled anew, so a
metal-only change copied about 840 unrelated cells (record 030). In lp each
such read gives 0 out of range, or takes its index modulo the pass count.
No in-range value changes.

Spare cells
~~~~~~~~~~~

The block carries spare cells for metal-only changes: groups of a NAND2,
NOR2, inverter, buffer, AOI22, OAI22, AO22 and a scan flop, all LVT, with a
tie-low cell, in one row 4.2 um wide. We lay a grid of 7 columns and 14 rows
over the 122.256 x 246.240 um core, a pitch of 17.465 x 17.589 um, and put one
group at the legal row position nearest the centre of each grid cell that is
at least a fifth rows. In a cell full of rows every point is then within
(17.465 + 17.589) / 2 = 17.5 um (Manhattan) of its group, and near the
memories a neighbour's group serves the rows. Sampled every 0.5 um along every
row, the largest distance is 19.25 um, so every standard cell must have a
group within 20 um of its centre. The memories and their halos leave 69 of
the 98 grid cells with a group, 552 cells or about 1.2 % of the block.

Every input of a spare cell is tied low and every output is left open. The
gates and ties are fixed and ``dont_touch``. The spare flops are fixed but not
``dont_touch``, because the tree builder stops on a ``dont_touch`` flop. Their
clock, data, scan input and scan enable are tied, so they are in no chain and
no clock figure counts them.

Power recovery
~~~~~~~~~~~~~~

After routing, every SLVT cell whose own setup slack at SS, with the
sign-off uncertainty, is at least 30 ps goes back to LVT, and a swap is taken
back where that slack falls under 20 ps. The LVT cell has the same footprint
and pins, so no wire changes. No cell is downsized. The functional ECO then
repairs setup under 20 ps, since the scan-shift hold repair runs in
between. No RVT cell is used.

Revision compact
----------------

Revision compact (release 1.4) is the lp block laid out in the smaller
outline that the chip asks for, 110.592 x 221.184 um, 21% less area than the
release's 124.416 x 248.832 um. It builds lp's RTL copy in ``build/lp/rtl/``
unchanged, with lp's layout stages, so its function, pin names and layers,
memories, scan chains, clock structure, spare cells and power recovery are
those of revision lp. Only the outline, the placement of the memories and the
placement settings are new (``compact/``). Since its outline and pin
positions differ, it cannot replace ``pastelle_sa`` in a row, and it is
handed off under another cell name, ``pastelle_sa_compact``. Every limit of
``pastelle_sa_lp`` holds, with the die area (``die_area_um2``) at most
24,470 um² in place of lp's 31,120 um².

==========================  =====  ======================================  ===============================
name                        level  design file                             build folder
==========================  =====  ======================================  ===============================
``pastelle_sa_compact``     block  ``designs/pastelle_sa_compact.json``    ``build/pastelle_sa_compact/``
``pastelle_pair_compact``   pair   ``designs/pastelle_pair_compact.json``  ``build/pastelle_pair_compact/``
==========================  =====  ======================================  ===============================

``make REVISION=compact`` builds the revision, which exists at the 1.067 GHz
grade only. The pair abuts two compact blocks as the other pairs do.

Outline and core
~~~~~~~~~~~~~~~~

The chip puts the block on its die grid of 1.728 um and gives it 64 steps by
128, so the die keeps the release's 1:2 ratio and its place on the tracks:

::

   die width   = 64 x 1.728 um  = 110.592 um
   die height  = 128 x 1.728 um = 221.184 um
   die area    = 24,461 um², under the limit of 24,470 um²

The core keeps the release's margin of 1.08 um on the west, east and south
edges and holds whole groups of eight 0.27 um rows. Across, that leaves
110.592 - 2 x 1.08 = 108.432 um. Up, 101 groups (808 rows) fit in
221.184 - 2 x 1.08 um, which gives a core height of 218.160 um, and the
0.864 um left over goes to the north margin.

The starting utilization is taken from the first synthesis, which is lp's
byte for byte, with 7,135 um² of standard cells and the 9,163 um² of the
seven memories::

   start = (7,135 + 9,163) / (108.432 x 218.160) = 16,298 / 23,655 = 68.9%

The release's rule at 0.70 would have drawn a die of 108.864 x 217.728 um,
so the chip's outline is slightly larger than the rule asks. The floorplan
check (``make REVISION=compact check-targets-floorplan``) holds the die to
exactly the settings' 110.592 x 221.184 um and the starting utilization to
0.70 +- 0.02. A later synthesis outside that band fails the check and does
not move the outline. If a larger outline were ever needed, it would miss
the locked die-area goal, and the level would stay open rather than sign
off.

Floorplan
~~~~~~~~~

The core is 13.8 um narrower and 28.1 um shorter than the release's, and the
memories keep their sizes, so the bands of the release keep their order but
lose room.

- North band, from west to east: the coordinate RAM, the coordinate channel
  (24.914 um), the index RF abutting feature RAM 0, the feature channel
  (24.948 um) and feature RAM 1. The facing edges of the RF and feature
  RAM 0 carry no pins, and the gap of 0.04 um between them only puts the
  RAM on the site grid. The ten north pins stand in the coordinate channel,
  centred at about x = 30.3 um, between the pin edges of the coordinate RAM
  and the RF.
- South band, as in the release: weight RAMs 0 and 1 stacked at the west
  edge and weight RAM 2 at the east edge, their pins facing a MAC column of
  41.9 um.
- Middle band: the chain buses, with the side pins at mid-height on both
  edges. The band is about 40 um high, where the release's is about 67 um.

Three gaps in the north band, as in the release, do not fit. The macros
leave 49.9 um of the core's width, and two channels of 20 um would leave a
middle gap of 9.9 um, under the 14 um minimum of a row. With two channels
the narrowest row beside a memory is 20.9 um.

The middle band has 4,102 um² of rows outside the memories and their halos,
about half of lp's 8,083 um². Left where lp places them, its cells would
fill it to 90%. The placement density target is therefore 0.72, above the
68% that the routed cells take of the rows, and the placer spreads the
middle band's units into their neighbours: pooling into the two north
channels and requantization into the MAC column. No band then stands more
than 3 points from the block's average:

====================  ======  ======  ======  ======
cell density of rows  south   middle  north   block
====================  ======  ======  ======  ======
lp's cells (run 035)  63%     90%     53%     68%
compact (run 036)     66%     64%     63%     65%
====================  ======  ======  ======  ======

Pooling and the result buffer would be fenced above the east weight RAM if
the middle band stood well above the average, and run 036 needed no fence.
``compact/area_by_band.tcl`` reports the area by band, and ``make
REVISION=compact trial`` runs the stages through the clock tree and global
routing, so that a floorplan is judged by that area, the routing demand by
layer and the timing before detailed routing.

Spare grid
~~~~~~~~~~

The spare grid is lp's, seven columns and fourteen rows over the core, so
its pitch shrinks with the core to 15.490 x 15.583 um. In a cell full of
rows every point is then within (15.490 + 15.583) / 2 = 15.5 um of its
group, and the 20 um bound of revision lp holds as before. The memories
leave 65 of the 98 grid cells with a group, 520 spare cells and 65 tie
cells, or 1.09% of the standard cells.

Power and clocks
~~~~~~~~~~~~~~~~

The cells draw about what they draw in lp, but the standard-cell area
outside the macros falls from about 20,900 to 14,500 um², so the power
density where the drop arises rises by about 44%. From lp's 0.29%, the
static drop in the block is estimated at about 0.42%, well within the 1%
of the block. Run 036 gives 0.27%, lower still, because every part of the
smaller core lies closer to the M7 supply pins. The clock trees keep the
structure of lp and reach the far corners with the same insertion, 284 ps
at SS in run 036 against lp's 285 ps.

Units and data flow
-------------------

::

   bc_in -> 3 forwarding stages ------------------------------------> bc_out
              | tile beats      -> coordinate RAM, feature RAMs
              | weight beats    -> weight RAM of the selected scale
              | centroid beats  -> centroid table
   centroid table -> ball query -> fill counters -> index RF
   index RF -> gather -> neighbour queue -> MAC array <- weight row, 256 bits a cycle
   MAC array -> requantization -> h buffer -> MAC array (layer 2)
   MAC array -> requantization -> pooling -> result buffers
   rc_in -> 3 forwarding stages -> insertion of own beats ---------> rc_out
   cr_in -> 1 register -> cr_out, ring registers -> crossings -> active configuration

==================  =====================  ======================================================================
unit                module                 job
==================  =====================  ======================================================================
broadcast port      pastelle_bcast         forwarding, beat decode, tile and weight write addresses, coordinate repacking
centroid table      pastelle_centroids     16 entries in arrival order, one per index RF slot, freed when the result header is inserted
coordinate RAM      pastelle_coord_mem     sharing of the single port between tile writes, gather and ball query
feature RAMs        pastelle_feature_mem   two banks by point parity
index RF            pastelle_index_mem     group indices of 16 centroids
ball query          pastelle_ball_query    two squared-distance lanes shared by the three radii
fill counters       pastelle_fill          first hits of each radius in candidate order, padding, index words
gather              pastelle_gather        index, coordinate and feature reads, relative coordinates
MLP sequencer       pastelle_mlp           weight RAMs, layer schedule, weight reads
MLP parameters      pastelle_parameters    bias and multiplier registers of a scale and their preload
MAC array           pastelle_mac_array     MAC_COLUMNS columns, INT8 products, INT32 accumulators, hold registers
requantization      pastelle_requant       two serial lanes
pooling             pastelle_pool          per-scale maximum, two result buffers, packet assembly
result port         pastelle_result        forwarding and insertion into empty cycles
configuration ring  pastelle_ring          packet decode, ring registers, commit and clear requests
crossings           pastelle_cdc           synchronizers, commit and clear handshakes, sticky status, active configuration
resets              pastelle_reset_sync    two-stage synchronizer for each reset, bypassed in test mode
wrappers            pastelle_sync,         every synchronizer, clock gate and SRAM sits behind one
                    pastelle_clock_gate,
                    pastelle_sram_*
==================  =====================  ======================================================================

``MAC_COLUMNS`` in ``pastelle_pkg`` is 32. The value 16 is also accepted, and
any other value stops elaboration, because a width between the two needs two
passes per weight row and saves no cycle. The ID register reports the value.

Number formats
--------------

Coordinates are signed 16-bit fixed point. The ball query forms each
difference to the centroid in 17 bits and the sum of the three squares in 34
bits, exactly. A candidate hits a scale when its squared distance is strictly
below that scale's r², so a point at the radius does not hit and an r² of 0
gives no hit. The centroid arrives by value, and when it is also a point of the
tile it hits every scale with distance 0.

Candidates are taken in point order, 0 to P-1. The two lanes handle points 2a
and 2a+1 in one cycle, and point 2a counts first. For each scale the fill
counters keep the first 8, 16 or 32 hits, and the gather uses the first k of
them, where k is the scale's effective K value. When a scale finds fewer than k
hits, the remaining positions repeat its first hit. A repeated point cannot
change a maximum, so padding changes no result, and it keeps the MLP time of a
centroid independent of the data. A scale with no hit is empty. Its positions
hold point 0 and the MLP still runs its k neighbours, but pooling returns 32
zeros and the header carries the empty flag.

The relative coordinate on each axis is d = p - c in 17 bits, shifted right by
the scale's REL_SHIFT, rounded half to even and saturated to INT8. With a shift
of 2, for example, d = 6 and d = 10 both give 2 (from 1.5 and 2.5), d = -6 and
d = -10 both give -2, and d = 1000 saturates to 127.

The input vector a of a neighbour holds the relative x, y and z followed by
the 16 features, 19 INT8 values. The MLP computes, for each of the 32
channels c::

   acc1[c]   = bias1[c] + sum of a[i] * W1[i][c], i = 0 to 18
   h[c]      = requant(acc1[c], m1[c], layer 1 shift of the scale)
   acc2[c]   = bias2[c] + sum of h[j] * W2[j][c], j = 0 to 31
   out[c]    = requant(acc2[c], m2[c], layer 2 shift of the scale)
   pooled[c] = maximum of out[c] over the k neighbours of the scale

Products are INT8 x INT8 and the accumulators are INT32, wrapping on overflow.
``requant(v, m, s)`` forms the exact signed product of the INT32 value v and
the UINT16 multiplier m (48 bits), divides it by 2^s with round half to even,
saturates the quotient to [-128, 127] and then sets negative values to 0. The
result lies between 0 and 127, which is why bit 63 of a feature beat is always
0. For example, with m = 5 and s = 4, v = 40 gives 12.5 and becomes 12, v = 56
gives 17.5 and becomes 18, and any negative v gives 0.

Memories
--------

===============  =====  ==================  ============  ================================================================
role             count  macro               size (um)     organization
===============  =====  ==================  ============  ================================================================
coordinates      1      fakeram_256x128     16.72 x 84.0  word a holds point 2a in bits 63:0 and point 2a+1 in bits 127:64,
                                                          each with x in 15:0, y in 31:16, z in 47:32 and 0 above
features         2      fakeram_256x128     16.72 x 84.0  point p in RAM p[0], word p >> 1, feature i in bits 8i+7:8i
group indices    1      fakeregfile_128x64  8.36 x 33.6   16 slots of 8 words, seven 9-bit indices a word (1R1W)
weights          3      fakeram7_64x256     33.25 x 46.8  one RAM per scale, 64 rows of 256 bits, laid out as the interface's
                                                          weight-row table in section "Broadcast chain"
===============  =====  ==================  ============  ================================================================

The seven macros cover 3 x 1,404.5 + 280.9 + 3 x 1,556.1 = 9,163 um². Their
Liberty views are typical only, so every SRAM path carries a 10% derate, and
timing figures on those paths are estimates. Read data is registered as it
leaves a RAM, because clock-to-output is about 240 ps with the derate.

Point 37, for example, lies in coordinate word 18, bits 127:64, and its
features lie in word 18 of feature RAM 1.

The index RF holds 56 positions for each centroid slot: 0 to 7 for scale 0, 8
to 23 for scale 1 and 24 to 55 for scale 2. Word w of a slot (address
8 x slot + w) holds positions 7w to 7w+6, position 7w+f in bits 9f+8:9f, and
bit 63 is written 0. The first neighbour of scale 2, position 24, is field 3
of word 3.

Only the index RF has two ports. The coordinate RAM serves tile writes first,
then the gather, then the ball query. Tile writes come first because the chain
has no backpressure and a beat cannot wait. A tile write to a feature RAM takes
that bank, and a gather read of the other bank goes ahead in the same cycle. A
weight write takes its weight RAM in the cycle it arrives.

Pipeline and schedule
---------------------

The ball query reads coordinate words 0 to ceil(P/2) - 1, one a cycle, and
compares both points against the three radii. A tile of 512 points takes 256
cycles plus a few cycles of pipeline. The fill counters then write the slot's
8 index words. The next scan starts as soon as the fill counters can take it,
so the ball query can run ahead of the MLP by as many centroids as are queued.

The gather reads an index word, one coordinate word and the features of each
neighbour, forms the relative coordinates and keeps at least two prepared
neighbours queued. The MLP takes one about every 51 cycles, so the gather
stays a few cycles ahead and the MLP does not wait at a scale or centroid
boundary.

The MLP reads one 256-bit weight row a cycle and broadcasts one activation a
cycle to all 32 columns. Each column is a three-stage pipeline of activation
and weight registers, product and accumulator. The activation register is
replicated for each group of columns, so that no single net drives all 32.
Layer 1 of a neighbour takes 19 cycles (3 relative coordinates and 16
features) and layer 2 takes 32.

Within a scale of k neighbours the layers run in the order L1(0), L1(1),
L2(0), L1(2), L2(1), ..., L1(k-1), L2(k-2), L2(k-1). At the end of each layer
the accumulators are copied to hold registers, and two serial requantization
lanes work through the 32 channels in 16 cycles while the next layer runs.
L2(n) needs the h values of neighbour n, which were requantized during
L1(n+1), so it does not wait. Layer 1 results go to an h buffer of two banks
by neighbour parity, because L2(n) reads one bank while the results of L1(n+1)
are written to the other. For k = 3 the schedule is as follows (pipeline
latency of a few cycles left out):

===========  ===============  =======================
cycles       MAC array        requantization
===========  ===============  =======================
0-18         L1(0)
19-37        L1(1)            h of neighbour 0
38-69        L2(0)            h of neighbour 1
70-88        L1(2)            out of neighbour 0
89-120       L2(1)            h of neighbour 2
121-152      L2(2)            out of neighbour 1
153-         next scale       out of neighbour 2
===========  ===============  =======================

With k = 1 no layer hides the requantization, so L2(0) waits for h. With 16
columns each layer runs twice, first for channels 0 to 15 from row bits 127:0
and then for channels 16 to 31 from bits 255:128.

Pooling keeps two result buffers. The next centroid pools into one while the
packet of the previous one waits for empty cycles on the result chain, and the
MLP stalls only when both are full.

Scale boundary
~~~~~~~~~~~~~~

The 12 bias and multiplier rows of a scale (rows 51 to 62) sit in registers.
The rows of the next scale are preloaded from its own weight RAM, which is
idle while the current scale runs, during the 32 cycles of the last
neighbour's layer 2. The preload reads them in this order:

==========  ======================  ============================================================
rows        register                read
==========  ======================  ============================================================
51-54       layer 1 biases          first, since L1(k-1) has already loaded the current ones
59-60       layer 1 multipliers     next, since the requantization of L1(k-1) has ended
55-58       layer 2 biases          once the current ones have entered the accumulators for L2(k-1)
61-62       layer 2 multipliers     last, into the second bank
==========  ======================  ============================================================

The layer 2 multipliers have two banks, because the requantization of L2(k-1)
still reads the current ones for 16 cycles after the layer ends. With one bank,
channels 18 to 31 of that neighbour would use the next scale's multipliers.
After scale 2 the next centroid's scale 0 is preloaded in the same way. Only
the first scale after idle is preloaded before it starts, which costs a few
cycles once.

Throughput
~~~~~~~~~~

With the preload hidden, the scale boundary costs no cycle, and the 3 x 12
preload cycles of the first estimate (2,892 cycles) disappear. The figures
below are cycles and hold at both speed grades.

==============================  ======================================  ===============  =========
figure                          derivation                              value (cycles)   goal
==============================  ======================================  ===============  =========
centroid, 32 columns            (8 + 16 + 32) x (19 + 32)               2,856            3,000
centroid, 16 columns            2 x 2,856                               5,712            6,000
tile load                       select beat + 64 x (3 + 8) beats        705              720
scan of 512 points              256 + at most one cycle per neighbour   256 to 312       hidden
==============================  ======================================  ===============  =========

The centroid figure holds for k = 8, 16 and 32 with centroids back to back,
and leaves 144 cycles (5%) against the goal. The goal is stated for 32 columns
and applies to centroid cycles x MAC_COLUMNS / 32. The testbench measures the
interval between the result headers of back-to-back centroids on a 512-point
tile, and the tile load from the select beat to the first cycle in which a
centroid may follow. It prints them as ``FIGURE centroid_cycles``,
``FIGURE tile_load_cycles`` and ``FIGURE mac_columns``.

The gather needs one coordinate read for each neighbour, about one every 51
cycles, and it takes the port ahead of the ball query. A scan is therefore
stretched by at most one cycle for each of the 56 neighbours of the centroid in
the MLP, to 312 cycles, far below the 2,856 cycles that the MLP spends on that
centroid.

Memory and accumulator activity
-------------------------------

Each SRAM and the accumulators are enabled only in the cycles in which a unit
reads or writes them, so that their power follows the work. A single-port RAM
has its chip enable high in exactly its read and write cycles, and its write
enable in the write cycles alone. The index RF has a read enable and a write
enable of its own. The accumulators of all columns share one clock gate, which
is enabled three cycles after a weight row is issued, when the products of
that row arrive. Each enabled cycle adds one product to each accumulator,
starting from the bias on the first row of a pass, and the hold registers load
one cycle after the last row of the pass.

The counts follow from the schedule above and from the tile format in
*Pastelle-SA interface*, section "Broadcast chain". A tile of P points arrives
as G = ceil(P/8) groups, each of three coordinate beats and eight feature
beats, and a centroid with effective K values k0, k1 and k2 has
K = k0 + k1 + k2 neighbours. With 32 columns each neighbour takes 19 + 32 = 51
weight rows. A read that loses its RAM to a tile write or to the gather is
repeated and does not enable the RAM, so only granted reads count.

==================  ========================================  ==============  ===================  ===================
memory              enabled in                                per tile load   per centroid         pair bench workload
==================  ========================================  ==============  ===================  ===================
coordinate RAM      tile writes, 4 words per group,           4G writes       ceil(P/2) + K reads  256 writes,
                    ball query reads, one word a cycle,                                            312 reads
                    gather reads, one word per neighbour
feature RAM 0, 1    tile writes, one word per feature beat    4G writes each  K reads, over both   256 writes each,
                    of the RAM's parity, gather reads, one                                         56 reads
                    word per neighbour
index RF            fill writes, the slot's 8 words after     none            8 writes, K reads    8 writes, 56 reads
                    the scan, gather reads, one word per
                    neighbour
weight RAM s        MAC reads, one row a cycle while scale s  none            51 x ks + 12 reads   420, 828 and 1,644
                    runs, 12 preload reads, writes during a                                        reads
                    weight load
accumulators        three cycles after each issued row        none            51 x K cycles,       2,856 cycles,
                                                                              2 x K hold loads     112 hold loads
==================  ========================================  ==============  ===================  ===================

The pair bench's workload run (``+test=workload``) loads a tile of P = 512
points (G = 64) into each instance and sends each 8 centroids with k = 8, 16
and 32 (K = 56), then 4 more, with k = 3, 11 and 31 in the west and the
maximum group sizes in the east. Its basic run (``+test=basic``) uses tiles of
64 and 40 points and k between 1 and 3. Both run on 32 columns. With 16
columns the weight reads of the MAC, the accumulator cycles and the hold loads
double.

Each centroid reads each weight RAM 12 times for the preload, also the last
one before idle, because the preload of scale 0 for the next centroid runs
during the last neighbour of scale 2. With centroids back to back the weight
RAM of the running scale and the accumulators are therefore enabled in all
2,856 cycles of a centroid, and the other two weight RAMs only for their 12
preload rows.

A weight load of R rows writes R rows into the RAM of the selected scale, one
in the cycle after each high half arrives, and no other RAM. After a reset
the preload reads the 12 rows of scale 0 once. What a load costs in preload
reads depends on the revision.

In release 1.1 each weight write restarts the preload of scale 0, which
reads row 51 of weight RAM 0 in every cycle between two writes and then all
12 rows after the last one. A load of R rows sent back to back thus also
costs up to R + 11 reads of weight RAM 0 (74 for the loads of 63 rows in the
bench), of which only the last 12 are kept.

In revision eco1 the preload restarts only for a weight half row of the
scale that the parameter registers hold or are loading (``loaded_scale``) at
rows 51 to 62, and ``loaded`` falls with the first such half row, so the MLP
waits for the new parameters as it does after reset. The next half row of
such rows, one cycle later in a load sent back to back, restarts it again,
so the preload reads nothing while they arrive and 12 rows after the last
one. In a cycle that writes the RAM of ``loaded_scale``, at any row, the
preload neither reads nor advances, because the write takes the single port
and the RAM would return the old contents of the row being written. A load
of another scale, or of rows 0 to 50 or 63 only, costs no read of the held
scale's RAM. The row and scale of a half row are decoded from the broadcast
port's registers one cycle ahead and registered, so the restart and the
hold reach the weight RAMs' chip enables from flip-flops alone.

====================================  ============  ============
reads of weight RAM 0 (RAMs 0, 1, 2)  release 1.1   eco1
outside centroids, scale 0 held
====================================  ============  ============
after a reset                         12            12
load of scale 0, rows 0 to 63         up to 74      12
load of scale 1 or 2, rows 0 to 63    up to 74      0
workload run, each instance           216, 0, 0     24, 0, 0
basic run, west instance               216, 0, 0     24, 0, 0
basic run, east instance               290, 0, 0     24, 0, 0
====================================  ============  ============

The release 1.1 figures of a load are upper bounds (R + 11 for R = 63),
and the workload's 216 is 12 + 65 + 65 + 74. In both pair bench runs each
instance loads the parameter rows of scale 0 once after the reset (the east
instance of the basic run takes a fourth load), so the eco1 count is the 12
reads after the reset and the 12 after that load. Centroid cycles (2,856) and
tile load cycles (705) are the same in both revisions.

The block is idle in a cycle when, in that cycle and the four before it, its
synchronized reset is high, the broadcast port takes no tile or weight beat,
the centroid table is empty, the ball query, the fill counters and the gather
are in their idle states with the neighbour queue empty, the MLP sequencer has
no layer running or waiting, and the parameter registers hold their scale with
no preload running. The four cycles cover the longest delay from a unit's
state to an enable, the hold load one cycle after the accumulation of the last
row. In an idle cycle no chip enable, write enable, read enable, accumulator
enable or hold load may be high.

The activity check (``make check-activity``) counts these enables in both
instances of the pair bench for each tile load, weight load and centroid of
the workload and basic runs, and holds the idle cycles to the rule above.

Floorplan and clocking
----------------------

The outline is a rectangle whose west-east width is half its height, at 54%
starting utilization::

   core area = (standard-cell area + 9,163 um²) / 0.54
   width     = sqrt(core area / 2),  height = 2 x width

With the first estimate of 8,000 um² of cells the core area is 31,783 um², or
about 126 x 252 um. The outline is recomputed from the first synthesis,
rounded to the row and site grid, and fixed at RTL freeze. The released die is
124.416 x 248.832 um around a core of 122.256 x 246.240 um (run 015). Its width
is a multiple of 1.728 um, the least common multiple of the site width and the
M1, M3, M5 and M7 pitches, so that abutted instances all sit on the same
tracks. The derivation is in *013: RTL freeze*, section "Changes after freeze".
Revision compact has a smaller outline, which the chip sets, and a
floorplan to match (section "Revision compact").

The floorplan follows the data flow in three bands.

- North band: the coordinate RAM, both feature RAMs and the index RF in facing
  pairs, mirrored so that their pin edges share a channel, with the ball query
  and the gather below them.
- Middle band: the chain buses. Their pins sit at the same heights on both
  edges, where standard-cell rows reach the edge, since the RAMs block M1 to M4.
- South band: the three weight RAMs along the west and east edges, facing a
  central MAC column, with requantization and pooling beside it.

The channels at the RAM pins leave room for hold buffers, about five for each
SRAM input. No row beside a macro is narrower than 14 um.

=========================================  ====================
signals on the west edge                   pins, and as many
                                           on the east edge
=========================================  ====================
broadcast chain (128 data, valid, 4 type)  133
result chain (64 data, valid, 4 ID)        69
configuration ring (data, frame)           2
scan                                       8
total                                      212
=========================================  ====================

Every east pin sits at the offset and layer of its west partner, on M4 or M6.
The north edge carries the other 10 pins (``clk``, ``ring_clk``, ``rst_n``,
``ring_rst_n``, ``scan_en``, ``test_mode`` and ``inst_id``), also on M4 and
M6. Those layers run horizontally along a horizontal edge, which the pin placer
rejects, so the north pins are drawn by script. Each is a wire of its layer's
width on the top track just inside the die, which the router can enter, and
the top level reaches it from above by a via. Signals route on M1 to M7.

Chain timing
~~~~~~~~~~~~

Between two abutted instances each chain is one flat path, from the last
forwarding register of the west instance to the first one of the east
instance. Each block is constrained with 500 ps of input and output delay at
both grades, so with 28 ps of setup uncertainty it may spend the rest of the
period on its own side:

=======================================  =========================  =========================
budget                                   1.067 GHz                  1.2 GHz
=======================================  =========================  =========================
one block's side, period - 500 - 28      937.5 - 528 = 409.5 ps     833.3 - 528 = 305.3 ps
flat path, period - 28                   937.5 - 28 = 909.5 ps      833.3 - 28 = 805.3 ps
shared edge before OCV, flat - 2 sides   909.5 - 819.0 = 90.5 ps    805.3 - 610.6 = 194.7 ps
=======================================  =========================  =========================

With the uncertainty left in, each block's side is the period less 500 ps, so
two abutted blocks use at most 2 x 437.5 = 875 ps of the 937.5 ps period, and
2 x 333.3 = 666.6 ps of the 833.3 ps period. The array therefore closes in one
cycle at both grades. The shared edge keeps more at 1.2 GHz, because the
500 ps port budgets do not shrink with the period; the paths inside each block
get 104.2 ps less. The scan ports take the same 500 ps. The ring ports take
1.8 ns of the 4 ns ring period at both grades, and their paths are one
register and a pin on each side.

The limits put the minimum input and output delay of chain, scan and ring
ports at 0, so each block repairs hold on its own side as though its neighbour
added no delay. That alone would leave only the 8 ps of hold uncertainty for
clock skew between abutted instances (*Pastelle-SA design review*, row C3). The
constraints therefore set the minimum delays of these ports to -15 ps, so each
block keeps 15 ps of hold margin at every abutted port. Two neighbours then
close hold flat with up to 30 ps of clock skew between them, and the
integration notes state that limit. Hold does not depend on the period, so
this holds at both grades. Setup keeps 90.5 ps at the shared edge at 937.5 ps
and 194.7 ps at 833.3 ps.

Crossing bounds
~~~~~~~~~~~~~~~

Some paths have no phase relation to the clock that captures them. The
constraints bound each of them by a maximum delay of one ``clk`` period of the
grade, 937.5 ps or 833.3 ps, with clock latency ignored, and give them no hold
check:

- the asynchronous resets ``rst_n`` and ``ring_rst_n``, into the first stage
  of their reset synchronizers, and ``inst_id``, which the top level ties
  (functional mode),
- ``ring_clk`` into the first stages of the synchronizers in ``clk``
  (``u_cdc.u_core_sync``: the commit and clear requests), and ``clk`` into the
  first stages of the synchronizers in ``ring_clk`` (``u_cdc.u_ring_sync``:
  the acknowledges and the sticky status), in both modes,
- ``ring_clk`` into ``u_cdc.staging_config`` (the ring's configuration) and
  ``u_cdc.sticky_status`` (the clear mask), which the ring holds while their
  request stands and ``clk`` samples only after the request has passed its
  synchronizer, in both modes.

A bound of one period lets a change reach a first stage at most one edge later
than it would with no delay, and every synchronizer behind these paths takes
two cycles of its clock in functional mode: 1,875 ps at 937.5 ps, 1,666.6 ps
at 833.3 ps, and 8 ns in ``ring_clk`` (20 ns for both clocks in shift mode).
Each bound is therefore under the two cycles of the synchronizer that follows,
at 1.2 GHz as well, and a held bus has settled before ``clk`` samples it. The bound follows the grade: 937.5 ps kept at the
833.3 ps period would exceed one ``clk`` period and could delay a ring
reset's fall in ``clk`` by one more cycle (section "Resets", and
*Pastelle-SA design review*, row S7).

Clocks, power and cells
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` and ``ring_clk`` enter at the middle of the north edge, and each has
its own tree. The far corners lie about 311 um away (62 + 249 um), so each tree
needs a trunk on M5 to M7 to keep insertion delay at or below 350 ps at SS at
every register, the port registers on both edges included. Skew is at most
80 ps. Equal insertion at the port registers of every instance is what lets the
array time as one. These limits are the same at both grades.

The grid has M1 rails and straps on M2 to M7, with the block's supply pins on
M7. The M5 straps stand 2.7 um apart, twice as dense as the first grid,
because the index RF dropped 1.1% with straps 5.4 um apart. M8 and M9 carry
the chip grid. Of the 3% static drop allowed on each rail, 1% is spent
inside the block and 2% in the chip grid, which pastelle_pair and
pastelle_pair_1200 model, at both grades. The drop is analysed at the typical
supply of 0.7 V, so 1% is 7 mV. The analysis assumes 2 mW for each SRAM macro, so the IR figures are
estimates.

Cells are mainly LVT. SLVT is allowed on at most 32% of the cells at both
grades, the SLVT cells that the 1.2 GHz grade's resizing brings in included.

Resets
------

Each reset passes a two-stage synchronizer in its own domain, for assertion as
well as release, and only the synchronized reset reaches logic. Control
registers take a synchronous reset. Datapath registers, RAM contents and the
forwarding registers of both chains and the ring take none. A pin edge reaches
the logic at the second clock edge after it arrives at the first stage, or at
the third when the first stage resolves late, and it arrives there within one
``clk`` period of the grade (section "Crossing bounds"). The effect of each
reset at the ports is given in *Pastelle-SA interface*, section "Resets".

A reset of ``clk`` alone also lowers the commit and clear acknowledges. A
commit still pending on the ring side then sees no acknowledge, and it is taken
again once the reset ends.

A reset of ``ring_clk`` alone clears the ring registers and drops the commit
and clear requests, while the clk domain keeps its active configuration. A
commit that the clk domain has already copied is dropped as well, because the
clk side applies its copy only if the request still stands 4 cycles later.

The commit request falls at the ``ring_clk`` edge that clears the ring
registers, and it reaches the first stage of its synchronizer within one
``clk`` period of the grade, so that stage takes the fall at the first ``clk``
edge after the clear or at the next, one edge later if it resolves late, and
the second stage passes it on one edge after that. The synchronized request
therefore falls at most 3 ``clk`` cycles after the first ``clk`` edge that
follows the clear, at both grades:

==========  ============================  ================================
grade       after the first clk edge      after the clear itself
==========  ============================  ================================
1.067 GHz   3 cycles, 2,812.5 ps          at most 4 periods, 3.75 ns
1.2 GHz     3 cycles, 2,499.9 ps          at most 4 periods, 3.33 ns
==========  ============================  ================================

Both lie within the 4 ns ``ring_clk`` period that follows the clear. A copy
taken at that first edge or later, which includes every copy taken while the
registers changed, is checked in its fourth cycle against a request that has
already fallen, and is not applied. The request then stays low for at least
the length of the ring reset, 4 ``ring_clk`` cycles (16 ns in the bench), or
17 ``clk`` cycles at 937.5 ps and 19 at 833.3 ps, so the synchronizer cannot
miss the fall. The count rests on the crossing bound being one period of the
grade: with a bound of 937.5 ps at the 833.3 ps period, the fall could reach
the first stage after the second ``clk`` edge, and the synchronized request
could fall 4 cycles after the first edge, in the very cycle that applies a
copy taken at that edge.

Minimum lengths
~~~~~~~~~~~~~~~

Both clocks must run during a reset. The minimum lengths in the interface
follow from the terms below, in cycles of the reset's own clock.

=============================================================  ========  ==========
term                                                           clk       ring_clk
=============================================================  ========  ==========
assertion through the synchronizer, late first stage included  3         3
one edge of synchronous reset                                  1         1
reset held past one ring_clk period (4 ns)                     4         0
one instance alone                                             8         4
forwarding registers of a row or ring of N instances           3N        N
all instances together at power-up                             3N + 8    N + 4
=============================================================  ========  ==========

In the clk domain we keep the logic in reset for at least 5 cycles, longer
than one ring_clk period at both grades (4.69 ns at 937.5 ps and 4.17 ns at
833.3 ps), so that the ring side samples the lowered acknowledges and cleared
status levels at least once. Four cycles would not do at either grade (3.75
and 3.33 ns), so the table holds for both.

At power-up the forwarding registers and the synchronizers hold random
values. With both chain inputs idle at the west end, every forwarding register
of a row of N instances holds an empty beat after 3N edges, and the
single-instance length on top gives each instance a full reset on a clean
chain. A row of eight needs 32 clk cycles (30 ns at 937.5 ps, 26.7 ns at
833.3 ps), and a ring of 16 instances 20 ring_clk cycles (80 ns). A common
reset of 10 cycles, for example, would let random beats of the western
instances reach instance 7, and one with valid 1, type 6 and ID 7 would be
taken as a centroid.

The ring registers, the commit request among them, also hold random values
until the ring reset acts, and the clk domain takes a standing request once
its own reset has ended. ``rst_n`` must therefore be released no earlier than
``ring_rst_n``. The ring reset acts within 4 ``ring_clk`` cycles of its
assertion and is held for at least 5 at power-up (N + 4), so the request has been
low for at least one ``ring_clk`` period, 4 ns, when ``ring_rst_n`` is
released. Its fall passes the synchronizer into ``clk`` within 4 ``clk``
periods (section "Resets"), 3.75 ns at 937.5 ps and 3.33 ns at 833.3 ps, so
the clk logic, which leaves reset at least two cycles after ``rst_n`` is
released, never sees the power-up request. With ``rst_n`` released first, a
request of random value can be taken, and 4 cycles later the active
configuration holds the ring registers' power-up contents.

The row bench (``make check-row-reset``) holds eight instances, and a second
run sixteen. It starts them from random contents and resets them together
for exactly these lengths. Both resets are asserted at time 0, and ``rst_n``
is released first, about 18 ns before ``ring_rst_n`` in the row of eight and
28 ns in the row of sixteen, after the ring reset has acted and its request
has crossed. No bench runs the release order above, which rests on the
derivation alone. The bench runs at 937.5 ps only, because its period is
fixed in the locked bench. The lengths are counted in cycles and the RTL is
the same at both grades, but no row bench has run at 833.3 ps.

Hazards
-------

The outcome of every request that meets another at the ports is given in
*Pastelle-SA interface*, section "Requests that meet". Inside the block these
cases resolve as follows, in addition to the RAM priorities and the scale
boundary described above.

- A tile or weight beat is written in the cycle it arrives. While centroids are
  outstanding it can overwrite data in use or take the weight RAM from an MLP
  read. The results of those centroids are then unspecified and status bit 1
  is set, but no unit waits for data that does not come, so the packets still
  leave with the right tag and ID.
- The clk domain copies a commit only when the centroid table is empty, and
  applies the copy 4 cycles later only if the table has stayed empty, so the
  configuration never changes under a centroid. A centroid beat reaches the
  table two cycles after ``bc_in`` samples it, which sets the port cycles of
  the interface.
- A centroid table entry is also the centroid's index RF slot, so a slot is
  not refilled before its header has been inserted. The result port frees the
  entry at the edge that puts the header into its output register. A
  seventeenth centroid finds no free entry and is dropped.
- The insertion select of the result port depends only on registered signals,
  the synchronized reset among them, so a reset cannot change it inside the
  setup window of the rc_out registers.

Test
----

The block has full scan on SDFH flip-flops, which have only an inverted
output, so the chains invert. Eight chains are stitched in clock order once
the clock tree stands. Each chain visits the leaves of the tree from the
latest arrival to the earliest, and the flops of one leaf by nearest
neighbour. Stitching by location alone made a third of all shifts miss hold
at FF and took about 8,000 hold buffers, where clock order takes about 2,200.
Chains 0 to 6 hold the clk registers with balanced lengths, and chain 7 holds
the ring_clk registers and shifts on ``ring_clk``. No chain ends on the first
stage of a synchronizer. The SRAM macros are not scanned.

Clock gates are ICG cells behind ``pastelle_clock_gate``, and their test
enable is ``scan_en`` or ``test_mode``. Synthesis infers more gates, which
come with the test enable tied low, and the scan stage connects it to
``scan_en`` so that the flops behind them shift. In test mode both reset
synchronizers pass the pin straight through, and the tester controls reset
directly.

=======  =========  ===========  ==================  ================  ==========
mode     scan_en    test_mode    clk, 1.067 GHz      clk, 1.2 GHz      ring_clk
=======  =========  ===========  ==================  ================  ==========
func     0          0            937.5 ps            833.3 ps          4 ns
shift    1          1            10 ns               10 ns             10 ns
=======  =========  ===========  ==================  ================  ==========

Uncertainty is 28 ps for setup and 8 ps for hold in both modes, at both
grades.

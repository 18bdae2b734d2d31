036: revision compact, the lp block in the chip's denser outline
================================================================

Revision compact lays out the lp RTL (release 1.1 with ``eco/preload.patch``
and lp's two patches, unchanged) in the outline that the chip asks for,
110.592 x 221.184 um, 21% less area than the release's 124.416 x 248.832 um.
It keeps lp's pins, memories, chains, clock structure, spare cells and power
recovery, and it is handed off as its own cell, ``pastelle_sa_compact``.

All runs below were made at commits between ``dd8f295`` and the commit of
this record, with 8 threads for layout and sign-off, and the locked limits
beside the checkout.

Plan
----

The first synthesis of the revision is lp's, byte for byte: 39,986 cells,
7,135 um² of standard cells and 9,163 um² of memories. In the
108.432 x 218.160 um core that gives a starting utilization of 68.9%.
``make REVISION=compact outline`` shows what the release's rule would have
drawn at 0.70, a die of 108.864 x 217.728 um, so the chip's outline is a
little larger than the rule's.

Before the first trial we took the area of run 035's lp block by band and by
unit (``compact/area_by_band.tcl``; synthesis is flat, so a cell takes the
unit of the nearest register through its nets). The bands are bounded by the
memories: south of the top of the two-RAM stack, north of the bottom of the
north RAMs. "Rows" is the row area outside the memories and their 2 um halos.

====================  ===========  ===========  ===========  ===========
lp, routed (run 035)  south        middle       north        block
====================  ===========  ===========  ===========  ===========
cells                 3,286 um²    3,676 um²    2,053 um²    9,015 um²
rows in lp's core     6,495 um²    8,083 um²    4,926 um²    19,504 um²
density in lp         51%          45%          42%          46%
rows in compact       5,189 um²    4,102 um²    3,910 um²    13,200 um²
same cells there      63%          90%          53%          68%
====================  ===========  ===========  ===========  ===========

Left where lp has them, the middle band's cells would fill it to 90%. Most
of its area belongs to four units: requantization (911 um² at lp's
placement), pooling (676), the parameter rows (504) and the centroid table
(459). Requantization feeds on the MAC array to its south, and pooling hands
its results to the result buffer and takes the MAC outputs, so the plan was
to let requantization move south into the MAC column and pooling north into
the two channels, and to fence pooling and the result buffer above the east
weight RAM only if the placer left the middle band well above the average.

The memories follow the plan's north band. The index RF abuts feature RAM 0
(a 0.04 um gap on the site grid), the coordinate channel is 24.914 um and the
feature channel 24.948 um, and the ten north pins stand in the coordinate
channel, centred at x = 30.3 um. The south band is the release's, with a MAC
column of 41.9 um between the weight RAMs. The placement density target is
0.72, above the 68% that routed cells take in the rows.

Floorplan trial 1
-----------------

``make REVISION=compact trial`` runs the stages through the clock tree and
then global routing alone, with the repairs that the route stage makes on
global routes, and reports the area by band, the routing demand by layer
from the guides (``compact/congestion_map.py``) and the timing at SS with
OCV and uncertainty, scan flops and clock gates in place.

.. image:: pastelle_sa_compact_place.png
   :width: 200
   :alt: Placed compact block: the logic fills the two north channels, the middle band and the MAC column evenly

With the density target alone the placer did what the plan asked. Pooling
went 434 um² into the north channels and requantization 268 um² into the
MAC column, and no band stands more than 3 points from the block's average:

====================  ===========  ===========  ===========  ===========
compact, placed       south        middle       north        block
====================  ===========  ===========  ===========  ===========
cells                 3,445 um²    2,622 um²    2,461 um²    8,528 um²
density               66%          64%          63%          65%
====================  ===========  ===========  ===========  ===========

So no fence was drawn. At global route the trial had no overflow (the
congested edges fell from 6,017 to none in the router's passes), and its
tightest gcell is at 100% of what detailed routing can fill, against 97% in
lp. Usage by layer from the router's final report:

========  ======  ======  ======  ======  ======  ======
layer     M2      M3      M4      M5      M6      M7
========  ======  ======  ======  ======  ======  ======
lp        16%     27%     36%     17%     28%     20%
compact   23%     36%     44%     22%     33%     26%
========  ======  ======  ======  ======  ======  ======

The guide map (``runs/pastelle_sa_compact_congestion.png``, M2 to M7 from
left to right, blue empty to red full, memories grey) shows the MAC column
and the middle band as the busiest on M3 and M4, as in lp, with no layer
overfull over a band. Its band means on M4 are 0.78, 0.82 and 0.59 of
capacity (lp 0.66, 0.58 and 0.38). The guides count a whole gcell for each
net that passes, so these ratios are only for comparing floorplans.

.. image:: pastelle_sa_compact_congestion.png
   :width: 450
   :alt: Routing demand by layer of the compact trial, M2 to M7

Timing at placement with ideal clocks was -21.7 ps (lp -3.6 ps), and after
the tree and the repair on global routes it was +33.1 ps setup and +7.0 ps
hold (lp +21.2 and +7.3). The worst path at global route is an adder chain in
requantization, from ``u_mlp.u_requant.row[40]`` to ``product[47]``, logic
rather than wire. With no overflow and timing met, detailed routing was
started on this floorplan, and it is the one kept.

Layout and sign-off
-------------------

The full flow took 2 minutes. Recovery found 4,067 SLVT cells and moved 3,263
of them to LVT, keeping 804, and took the flow's setup from +37.9 to
+20.0 ps. Sign-off of the routed block passes every check::

    PASS  slack        36 of 36 items passed, 206 s
    PASS  ir           2 of 2 items passed, 1123 s
    PASS  mutants      2 of 2 items passed, 1217 s
    PASS  goals        4 of 4 items passed, 0 s
    setup/func/SS | 0.023321 ns (at least 0), u_mlp.u_mac_array.accumulate_layer2[2]$_DFF_P_/QN to u_mlp.u_mac_array.accumulator[693]$_DFF_P_/D
    hold/func/FF | 0.008881 ns (at least 0), u_mlp.u_mac_array.activation[33]$_DFF_P_/QN to u_mlp.u_mac_array.weight[159]$_DFF_P_/SI
    drop/VDD | 0.26786 % (at most 1), 1.87 mV at clkbuf_leaf_11_clk (70.416, 216.81)
    SIGNOFF PASS pastelle_sa_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 20.7 minutes on 8 threads. Its figures went into
``runs/signoff.csv``.

.. image:: pastelle_sa_compact_final.png
   :width: 200
   :alt: Routed compact block: four RAMs along the north edge with the index RF against feature RAM 0, three weight RAMs in the south corners

==============================  ==========================  ==========================
figure                          lp (runs 034, 035)          compact (run 036)
==============================  ==========================  ==========================
die                             124.416 x 248.832 um        110.592 x 221.184 um
die area                        30,959 um²                  24,461 um² (goal 24,470)
core                            122.256 x 246.240 um        108.432 x 218.160 um
starting utilization            54.1%                       68.9%
final utilization               60.4%                       77.1%
placed cells                    48,028                      47,511
cell area                       9,023 um²                   8,982 um²
wire length (sign-off)          470,771 um                  442,610 um
overflow at global route        0                           0
setup at SS                     +23.4 ps                    +23.3 ps
hold at SS and FF               +10.1 ps                    +8.9 ps
power in the workload at TT     32.62 mW                    32.49 mW (goal 42.5)
static IR drop in the block     0.29%                       0.27%
clock insertion, skew at SS     285 ps, 31 ps               284 ps, 38 ps
SLVT share                      1.99%                       1.69%
hold buffers                    3,672                       3,837
spare groups, largest distance  69, 17.7 um                 65, 15.7 um
mutants caught (block)          100%                        100%
==============================  ==========================  ==========================

Power is 0.13 mW below lp's. Standard-cell leakage is 0.084 mW (lp 0.086),
the clock tree 3.25 mW (lp 3.32) and the hold buffers 0.14 mW (lp 0.17), by
``lp/power_table.py`` on both sign-off folders. The memories' clock pins are
the same 2.60 mW, since the function and the workload are lp's. The drop is
lower than the plan's 0.42%: the cells draw no more in all, and every part
of the smaller core is closer to the M7 pins. The clock tree reaches the
far corner with the same insertion as lp, and the skew of 38 ps is within the
80 ps limit. The spare grid is lp's, seven columns and fourteen rows over the
core, so its pitch shrinks with the core to 15.5 x 15.6 um; 65 of the 98
points have rows (33 lie under memories), 520 spare cells and 65 tie cells,
1.09% of the standard cells.

The project's checks on the compact layout all pass and each fails on its
bad input: the floorplan and scan targets (68.9% start, narrowest row beside
a memory 20.9 um), scan shift through all eight chains of the routed
netlist, the Vt share, the clock figures (insertion 246 to 284 ps, skew 38 ps
at ``clk``), the view timing, the spare cells and the memory clock gates
(each enable meets by 149 ps or more at placement with 100 ps held back, and
hold at the macros by 17 ps or more on the final block). The activity,
defined-read, reset and row reset checks run on the lp RTL that compact
reads, and pass.

Recovery
--------

lp's recovery moves an SLVT cell to LVT where its setup slack stays 10 ps
over the repair margin and it had 10 ps more than that to give. In lp this
took standard-cell leakage from 0.115 to 0.086 mW (0.03 mW, 0.1% of the
block's power) and setup from +42.9 to +23.4 ps: about 20 ps of timing
margin for 0.03 mW. Compact keeps the same rule, since the plan allows no
change of lp's rule and a denser layout should not buy back margin with SLVT
leakage. It ends at +23.3 ps, the same margin as lp.

Pair
----

``pastelle_pair_compact`` abuts two compact blocks as the other pairs do,
with the chip grid on the same four columns and eight rows of bumps per
block (a pitch of 27.6 um in place of 31.1), and each instance at the compact
block's 32.5 mW. The block's abstract first stopped on a wire of ``scan_en``
in the opening over ``rst_n``'s pin, because the north pins now stand close
together in the coordinate channel. The 1.2 GHz grade met the same case, and
compact now narrows the opening as that grade does
(``abstract_narrow_openings``).

Its sign-off is open on the same three tool rows as every other pair, with
every other check passing, ``levels`` included. The rows were tried again
with sign-off 1.6d and fail as before::

    fail output_setup/func/SS: -0.17113 ns (at least 0), u_east/scan_out[1] to scan_out[1]
    fail hold/func/SS: -0.21083 ns (at least 0), bc_in_data[7] to u_west/bc_in_data[7]
    fail port_buffers: 424 ports meet logic with no buffer or pad between
    fail SS: 424 of 660 loaded nets have no or partial parasitics (unrouted or open?)
    drop/VDD | 0.76886 % (at most 2), 5.38 mV at u_west (52.864, 110.16)
    drop/VSS | 0.77514 % (at most 2), 5.43 mV at u_west (51.68, 110.16)
    SIGNOFF OPEN pastelle_pair_compact (not signed off): 25 passed; open: parasitics, slack, electrical

The chip grid drops 0.78% (lp 0.85%). The pair's bench catches 28 of 30
mutants and 19 of 20 control mutants. The three survivors are lp's
(``fetch_valid``, the scale 1 weight RAM gate's enable and ``index_write``
stuck at 1), and ``make REVISION=compact check-activity-lp`` catches all
three. The run took 56 minutes on 8 threads, 2.8 times the block's.

.. image:: pastelle_pair_compact_final.png
   :width: 300
   :alt: The compact pair: two blocks side by side under the chip grid, with the north channel above them

``make REVISION=compact flat-timing`` passes with 30 ps of skew either way
(hold +46.3 ps at FF at the worst edge path) and fails at 120 ps (138 hold
paths under 0 at FF), as it must. In the same run the pair's outer input
ports meet their hold budget at FF by only +0.28 ps (lp +12.1 ps), which
passes but leaves no margin. It is listed as open below.

Hand-off
--------

``make REVISION=compact handoff`` builds the 15 files under the cell name
``pastelle_sa_compact`` in ``build/handoff_compact/``, with clk's minimum
period at 937.5 ps in all three Liberty files. On them the hand-off SDC
check compares 862, 862, 838 and 838 figures (func at SS and FF, shift at
SS and FF) with the project's timing, worst difference 0.000 ps; the grade
check finds the compact cell name in all 16 files and neither
``pastelle_sa`` nor ``pastelle_sa_1200``; and the repeat check rebuilds all
15 files to the same bytes. ``check-handoff-lef-compact`` holds the LEF to
release 1.1's in pin names and order (436 pins), layers, sides (212 west and
east pairs, 10 north pins) and each east pin at its west partner's offset,
and fails on a copy with ``bc_in_data[5]`` moved 0.128 um and on one with
``rc_out_valid`` moved in from the east edge. Each of these checks fails on
its bad input.

The eco1 hand-offs of release 1.2 and the lp hand-off of release 1.3 now
have their manifests in ``checks/``, copied from the manifests that runs 032
and 035 wrote, and ``check-handoff-release`` compares them at those
revisions. With the layout scripts of commit ``a6f8a42``, whose changes
for compact touch every stamp, make rebuilt the release, eco1 and lp layouts
and hand-offs at their thread counts of run 035 (8 threads at 1.067 GHz, 7
at 1.2 GHz), and all five released hand-offs equal their manifests byte for
byte, while a copy with one hash changed fails::

    HANDOFF RELEASE PASS: all 15 files of build/handoff equal release 1.0.1 (run 027)'s (checks/release-1.0.1-manifest.txt) byte for byte, and a changed hash fails
    HANDOFF RELEASE PASS: all 15 files of build/handoff_eco1 equal release 1.2 (run 032)'s (checks/release-1.2-eco1-manifest.txt) byte for byte, and a changed hash fails
    HANDOFF RELEASE PASS: all 15 files of build/handoff_1200 equal release 1.1 (run 029)'s (checks/release-1.1-1200-manifest.txt) byte for byte, and a changed hash fails
    HANDOFF RELEASE PASS: all 15 files of build/handoff_1200_eco1 equal release 1.2 (run 032)'s (checks/release-1.2-1200-eco1-manifest.txt) byte for byte, and a changed hash fails
    HANDOFF RELEASE PASS: all 15 files of build/handoff_lp equal release 1.3 (run 035)'s (checks/release-1.3-lp-manifest.txt) byte for byte, and a changed hash fails

The compact block rebuilt with those scripts equals run 036's layout byte
for byte (DEF, netlist, SPEF and GDS), so its sign-off stands for them.

CI
--

``.ci/run`` passed on a fresh clone of ``3bccb85`` with an empty build
folder and an empty HOME in 982 s, every step passing. The compact steps
took 14 s (lock and design), 175 s (flow through the spare cells with the
early check), 9 s (floorplan targets), 25 s (netlist proof), and the pair
bench patch 9 s. The longest lane is the pair's coverage at 914 s, so the
new steps end within it.

Release plan
------------

Run 035 took 4.3 h with lp's lane (block 61 min, pair 129 min on three
threads) ending half an hour before the others. Here the compact block took
21 minutes and its pair 56 on eight threads. ``make signoff`` now builds
lp's and compact's inputs side by side and runs the sign-off command in
three lanes: each grade with its eco1 revision on four cores, and lp and
compact (both blocks, then both pairs) on five, with the checks on two.
Compact's inputs are built at 8 threads, as in this record, since a layout
repeats exactly only at its thread count.
Scaled from run 035, the grade lanes take about 4.4 h and the lp and
compact lane about 3.8 h, so the run should end near 5.3 h with three
sign-off runs beside the checks, the load under which run 035 peaked at
41.9 GB.

Not run or open
---------------

Only one floorplan was tried, since it routed and closed. The pair's outer
input ports meet hold at FF by +0.28 ps in flat timing, a thin margin that no
limit misses today. The die-area goal
is met, so no fallback outline was needed. The figures of power and drop rest
on the memories' typical views and the assumed 2 mW a memory, as in lp.

034: revision lp, the 1.067 GHz block laid out for power
========================================================

Revision lp takes the eco1 function of the 1.067 GHz block (release 1.1 RTL
with ``eco/preload.patch``) and lays it out anew with a clock gate in front of
every SRAM macro's clock pin, defined values for the RTL's out-of-range
reads, spare cells, and a recovery step that moves SLVT cells with slack back
to LVT. Record 033 gave the power of the eco1 block before any change: 53.09
mW, of which 22.94 mW was the clock-pin energy of eight macro clock pins on
the free-running clock. The goal is 42.5 mW at most in the workload at TT,
with every other limit of ``pastelle_sa`` held.

All runs below were made at commits between ``2ed177c`` and the commit of
this record, with 8 threads for the layout. The sign-off runs are those of
the command itself, with the locked limits beside it.

Runs
----

The first trial laid out the lp RTL with the memory gates alone (no spare
cells, no defined reads), from the release's stages by hand, and ran
sign-off's power check on it. It gave 32.57 mW, so the memory gates alone
reach the goal with about 10 mW in hand, and the logic levers of record 033
(at most 0.8 mW) were left out. That layout also showed how the tree builder
places the gates: each gate's clock pin hangs one level above the registers
and drives its macro through a buffer of its own, 65 to 68 ps from the gate
to the macro, so the macro is clocked within about 10 ps of the registers
that launch its inputs. The release's own step that hangs each macro on a
buffer beside a leaf finds no macro on the clock nets any more and does
nothing.

The first run through make stopped in the recovery step, which had asked for
the LVT twin of SLVT fill cells. Recovery now skips fill, decap and taps.

The second reached the final stage at +6.7 ps setup. Recovery had left the
block at +20.0 ps, and the scan-shift hold repair after it put a 32 ps hold
buffer at the D pin of the MAC accumulators, on a path that functional
timing shares. The functional ECO of lp now repairs setup under 20 ps
(``eco_setup_margin``), as the 1.2 GHz grade does under 10 ps, and the
third run ended at +20.0 ps setup and +10.5 ps hold in the flow's timing.

Sign-off of that layout stopped in its netlist reader, because each spare
group's tie cell and tie net had the same name (``spare_0_2_tie``). The net
is now ``spare_R_C_low``. The fourth layout, the one of the tables below,
signs off with every check passing but ``record``, for which the block had
no row in ``runs/signoff.csv`` yet. The run with ``--record`` wrote the rows
and gave ``SIGNOFF PASS``::

    SIGNOFF PASS pastelle_sa_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=32.616 period_ns=0.9375 setup_slack_ns=0.023362 hold_slack_ns=0.010065 ...

Layout
------

The recovery step was first written as the router's own power recovery
(``repair_timing -recover_power 100`` above the setup margin, then an
incremental route). Tried on the release's routed database, it changed no
cell: LVT 43,249, SLVT 3,686 and 8,903.6 um² of cells before and after. The
step is therefore the project's own pass over the SLVT cells, which needs no
new wire, and no cell is downsized. Recovery found 3,888 SLVT cells with at
least 30 ps of setup slack and moved 2,967 of them to LVT. The block went from 3,913 SLVT cells (8.2%) to 946
(1.99%). The spare-cell stage put 69 groups on the grid of the specification
(29 of the 98 grid cells lie under the memories), 552 cells and 69 tie cells,
1.15% of the standard cells, with every standard cell within 17.7 um of a
group (``check-spares-lp``; the bound is 20 um).

==============================  ==========================  ==========================
figure                          eco1 (run 032)              lp (run 034)
==============================  ==========================  ==========================
setup at SS                     +42.9 ps                    +23.4 ps
hold at SS and FF               +8.3 ps                     +10.1 ps
power in the workload at TT     53.09 mW                    32.62 mW (goal 42.5)
static IR drop in the block     0.86%                       0.29%
placed cells                    47,412                      48,028 (621 spare and tie)
SLVT share                      7.7%                        1.99%
clock insertion, skew at SS     276 ps, 30 ps               285 ps, 31 ps
die area                        30,959 um2                  30,959 um2
mutants caught (block)          100%                        100%
==============================  ==========================  ==========================

Memory clock gates
------------------

``make REVISION=lp check-gates-lp`` reports each gate's enable slack at
placement with ideal clocks and 100 ps held back for the tree, after the
tree with propagated clocks, and on the final block with its extracted
wires, all at SS. ``ce`` is the macro's own enable pin, the path that
existed before the gate. The clock columns are the arrival at the gate and
at the macro, and the arrival at the latest register that launches a macro
input. Skew is the macro's arrival against the farthest of those registers,
and hold the worst hold slack at the macro's inputs at FF.

All figures in ps.

==========  ================================================  ======  ======  ========  =========  =======  ==========  ======  ======
stage       gate                                              enable  ce      gate clk  macro clk  to leaf  launch clk  skew    hold
==========  ================================================  ======  ======  ========  =========  =======  ==========  ======  ======
5_place     u_coord_mem.u_ram.u_clock_gate.u_icg               321.6   325.0         -          -        -           -       -       -
5_place     u_feature_mem.g_bank[0].u_ram.u_clock_gate.u_icg   188.5   190.7         -          -        -           -       -       -
5_place     u_feature_mem.g_bank[1].u_ram.u_clock_gate.u_icg   174.4   177.5         -          -        -           -       -       -
5_place     u_index_mem.u_ram.u_read_clock_gate.u_icg          497.0   500.1         -          -        -           -       -       -
5_place     u_index_mem.u_ram.u_write_clock_gate.u_icg         507.3   509.6         -          -        -           -       -       -
5_place     u_mlp.g_weights[0].u_weights.u_clock_gate.u_icg    249.8   250.5         -          -        -           -       -       -
5_place     u_mlp.g_weights[1].u_weights.u_clock_gate.u_icg    315.8   323.0         -          -        -           -       -       -
5_place     u_mlp.g_weights[2].u_weights.u_clock_gate.u_icg    281.5   293.2         -          -        -           -       -       -
6_cts       u_coord_mem.u_ram.u_clock_gate.u_icg               319.9   379.6     218.8      284.8     66.0       285.6     1.6    18.1
6_cts       u_feature_mem.g_bank[0].u_ram.u_clock_gate.u_icg   221.4   282.6     217.5      285.3     67.8       286.9     3.5    21.4
6_cts       u_feature_mem.g_bank[1].u_ram.u_clock_gate.u_icg   207.8   269.5     218.1      285.0     66.9       286.9     3.2    20.3
6_cts       u_index_mem.u_ram.u_read_clock_gate.u_icg          514.1   495.4     218.6      283.7     65.1       288.9    -5.2    20.1
6_cts       u_index_mem.u_ram.u_write_clock_gate.u_icg         512.7   575.2     218.5      286.9     68.4       288.9     7.7    20.1
6_cts       u_mlp.g_weights[0].u_weights.u_clock_gate.u_icg    266.2   323.6     213.4      280.6     67.2       288.1    -7.5    20.3
6_cts       u_mlp.g_weights[1].u_weights.u_clock_gate.u_icg    335.6   309.3     223.1      289.3     66.2       288.1     7.7    16.8
6_cts       u_mlp.g_weights[2].u_weights.u_clock_gate.u_icg    277.5   340.3     212.0      278.2     66.2       288.1    -9.9    40.0
8_final     u_coord_mem.u_ram.u_clock_gate.u_icg               392.2   384.3     196.0      261.2     65.2       262.6     2.0    18.8
8_final     u_feature_mem.g_bank[0].u_ram.u_clock_gate.u_icg   289.1   348.7     195.5      262.1     66.6       269.1    -7.0    19.0
8_final     u_feature_mem.g_bank[1].u_ram.u_clock_gate.u_icg   281.3   340.5     196.0      261.5     65.5       269.1    -7.6    18.3
8_final     u_index_mem.u_ram.u_read_clock_gate.u_icg          539.6   521.4     195.7      260.5     64.7       270.4   -10.0    18.2
8_final     u_index_mem.u_ram.u_write_clock_gate.u_icg         537.0   596.8     196.3      263.2     66.8       270.4    -7.3    18.2
8_final     u_mlp.g_weights[0].u_weights.u_clock_gate.u_icg    276.9   334.4     198.2      265.4     67.2       271.4    -6.1    21.6
8_final     u_mlp.g_weights[1].u_weights.u_clock_gate.u_icg    337.7   311.6     206.6      272.7     66.1       271.4     9.3    18.1
8_final     u_mlp.g_weights[2].u_weights.u_clock_gate.u_icg    304.3   365.2     196.8      263.0     66.3       271.4    -8.4    25.7
==========  ================================================  ======  ======  ========  =========  =======  ==========  ======  ======

Every enable meets by 174 ps or more at placement, with the margin, and by
276 ps or more on the final block, so the 100 ps margin of the plan costs
nothing here. Hold at every macro input meets by 18 ps at least. The check
fails with 600 ps held back at placement, as it must.

Power
-----

The lp block draws 32.62 mW in the workload at TT, 20.48 mW (39%) below
eco1 and 9.9 mW under the goal. Almost all of it is the macros' clock pins:
each now toggles in its enabled cycles alone (0.090 per cycle for the
coordinate RAM, whose enable is high in 9.0% of them), so the view's
clock-pin energy falls from 22.94 to 2.60 mW. The tree is 0.11 mW larger,
for the eight gates' own buffers, and recovery took standard-cell leakage
from 0.115 to 0.086 mW. The rest moved by under 0.1 mW a class, with a new
placement. The 14.00 mW that sign-off assumes for the memories does not
depend on activity and stays.

By component (mW; eco1 from sign-off of run 032, record 033, lp from
sign-off of run 034, both by ``lp/power_table.py``):

=====================================  ============  ===========  ========
component                              eco1 (032)    lp (034)     change
=====================================  ============  ===========  ========
memory clock pins, view energy         22.94         2.60         -20.34
memory signal pins and leakage         1.20          1.19         -0.01
memory, assumed 2 mW each              14.00         14.00        0
clock tree buffers                     3.21          3.32         +0.11
clock gates                            0.22          0.16         -0.06
flops                                  7.43          7.33         -0.10
MAC array datapath                     2.77          2.66         -0.11
other logic                            1.17          1.18         +0.01
hold buffers                           0.15          0.17         +0.02
port buffers                           0.01          0.01         0
spare cells                            n/a           0.00         0
total                                  53.09         32.62        -20.48
=====================================  ============  ===========  ========

By unit, the largest (mW, same runs):

=====================  ============  ===========
unit                   eco1 (032)    lp (034)
=====================  ============  ===========
u_mlp.g_weights        9.33          2.93
u_mlp.u_mac_array      6.17          6.06
u_feature_mem          6.02          0.37
u_index_mem            5.87          0.18
u_coord_mem            3.02          0.41
u_mlp.u_requant        2.44          2.44
clock tree             3.21          3.32
other units            3.03          2.91
assumed macro power    14.00         14.00
=====================  ============  ===========

Each memory's clock pin power and its enable's duty in run 034 (the duty is
that of run 032, since the function and the workload are the same):

=======================  =========  ==============  ==============  ==============
macro                    clock pin  toggles/cycle   eco1 pin (mW)   lp pin (mW)
=======================  =========  ==============  ==============  ==============
coordinate RAM           clk        0.090           2.868           0.259
feature RAM, bank 0      clk        0.016           2.868           0.047
feature RAM, bank 1      clk        0.015           2.868           0.044
index RF, read port      rclk       0.015           2.868           0.042
index RF, write port     wclk       0.002           2.868           0.006
weight RAM, scale 0      clk        0.113           2.868           0.325
weight RAM, scale 1      clk        0.220           2.868           0.630
weight RAM, scale 2      clk        0.434           2.868           1.246
=======================  =========  ==============  ==============  ==============

These figures rest on the memory views' clock-pin energy of 1.345 pJ an edge
and on the assumed 2 mW a memory, so they are estimates. A compiled SRAM
with clock gating of its own would gain less from the gates.

Function and tests
------------------

The locked block bench passes on the lp RTL (2,856 cycles per centroid, 705
per tile load, 32 columns), in the simulator and in sign-off's bench and
gate simulation. ``check-activity-lp`` runs the pair bench's workload and
basic runs with the eco1 counts and a clock check for each of the eight
memory clocks: each pulses in exactly its enabled cycles (for example 3,956
of 3,956 for the coordinate RAM of the west instance in the workload) and
never while idle, and preload reads outside centroids are 24, 0, 0. It fails
on a copy whose 256x128 SRAM gate is held open and on the pair's three
surviving mutants. ``check-reset-x``, ``check-row-reset``, the scan shift
through all eight chains and ``check-defined-reads-lp`` pass on lp.

The pair bench compares result beats with ``!=``, so a beat of unknown value
passes: with the weight RAM clocks held closed, 224 beats were x and the
bench still printed ``BENCH PASS``. The memory clock check of
``check-activity-lp`` covers the lp gates, but the weakness stays in the
locked bench.

Pair
----

``pastelle_pair_lp`` abuts two lp blocks as the other pairs do, with each
instance at the lp block's 32.6 mW (``flow/pair/settings_lp.tcl``, which
``check-pair-grade`` holds equal to the sign-off configuration's figure).
Its sign-off is open on the same three tool rows as every other pair, with
every other check passing::

    fail output_setup/func/SS: -0.13942 ns (at least 0), u_east/scan_out[0] to scan_out[0]
    fail hold/func/SS: -0.21996 ns (at least 0), bc_in_data[122] to u_west/bc_in_data[122]
    fail port_buffers: 424 ports meet logic with no buffer or pad between
    fail SS: 424 of 660 loaded nets have no or partial parasitics (unrouted or open?)

The first run of the pair's sign-off read the block's report of the run
without ``--record``, whose verdict was FAIL, so its levels check failed
too. The second, after the block's run with ``--record``, wrote the pair's
rows and ended::

    SIGNOFF OPEN pastelle_pair_lp (not signed off): 25 passed; open: parasitics, slack, electrical

``make REVISION=lp flat-timing`` stands in for the port rows. With both
routed lp netlists and their SS and FF parasitics, every path across the
shared edge meets with 30 ps of skew either way, and it fails with 120 ps:

====================  ============  ============  ============
case                  setup SS      hold SS       hold FF
====================  ============  ============  ============
as built              +463.37 ps    +189.09 ps    +88.33 ps
u_east +30 ps         +493.37 ps    +159.09 ps    +58.33 ps
u_east -30 ps         +433.37 ps    +219.09 ps    +118.33 ps
u_east +120 ps        +583.37 ps    +69.09 ps     -31.67 ps
====================  ============  ============  ============

The chip grid's drop is 0.85% on VSS and 0.60% on VDD (1.38% and 0.98% in
eco1), since each instance draws less. Mutants: 93.3% and 95% caught at
the pair (28 of 30 and 19 of 20), with the pair's three survivors of the
earlier releases: ``fetch_valid`` stuck at 1, the weight RAM 1 enable stuck
at 1 (now the enable of its clock gate, which also drives ``ce_in``) and
``index_write`` stuck at 1. ``check-activity-lp`` fails on each of them.

Hand-off
--------

``make REVISION=lp handoff`` writes the 15 files of the release hand-off
into ``build/handoff_lp/`` under the cell name ``pastelle_sa``. The timer's
minimum period of ``clk`` in the lp views is 917.5, 673.4 and 549.0 ps at
SS, TT and FF, and the hand-off sets it to 937.5 ps in each. The lp LEF
keeps release 1.1's outline, symmetry and 436 pins with their 458 shapes
(``check-handoff-lef-lp``, which fails on a copy with ``bc_in_data[5]``
moved by 0.128 um); it is in fact byte-equal to release 1.1's, since the
abstract covers the core whole and opens only over the north pins.
``check-handoff-timing`` times the hand-off's netlist, SPEF and SDC at SS and
FF in both modes and finds every one of 3,396 figures 0.000 ps from the
project's constraints. ``check-handoff-repeat`` built the lp hand-off twice
and found its 15 files equal byte for byte.

CI
--

``make ci`` with the lp steps passed on a fresh clone of ``8ecdd94`` with an
empty build folder and empty HOME, run on 7 of the 15 cores beside the
pair's sign-off, in 1,594 s. Its lp steps took 73 s (lock, design and
bench), 20 s (activity), 55 s (defined reads), 332 s (flow through the
spare cells with the early check) and 31 s (proof of the netlist). On all
15 cores, ``.ci/run`` passed on a fresh clone of ``1472cf3`` with an empty
build folder and empty HOME in 1,002 s, its lp steps taking 63, 15, 38, 194
and 27 s.

Not run or open
---------------

The hold buffers (3,771 in eco1, 0.15 mW) were left as they are: their cause
is the port budget of the abutment and the clock arrival between gated
branches (record 033), and neither is worth changing for 0.3% of the power.
No logic clock gate was added, since the goal is met without one, and no
cell was downsized after routing (see above). Sign-off 1.6d fails the
pair's three tool rows as before. Release
1.3's ``make signoff`` of all ten levels from a clean checkout has not run
yet.

030: revision eco1, the functional ECO of the parameter preload
================================================================

Revision eco1 fixes the parameter preload (*Pastelle-SA specification*,
section "Memory and accumulator activity") as a functional ECO on the routed
and filled database of each grade's release 1.1 build, which make rebuilds
from committed files first. This record covers the ECO runs of both grades,
the failed ones among them, and the first sign-off of the two eco1 blocks.

The patch
---------

``eco/netlist_diff.py`` reads the release's synthesized netlist, the eco1
netlist (the patched RTL synthesized with the release's script at the
grade's period) and the release's routed netlist. It gives every compare
point of the eco1 netlist (register next state and clock enable, macro
input, output port) a structural signature of its fan-in cone, cut at
registers, ports and macro outputs. Points whose structure differs are
proven one by one with yosys (``equiv_simple``), and those with a
counterexample differ:

====================================  ==========  ==========
figure                                1.067 GHz   1.2 GHz
====================================  ==========  ==========
compare points                        30,168      30,168
differing in structure                7,728       8,179
proven equal                          7,666       8,117
differing                             62          62
cells copied (patch)                  906         915
nets of the routed block reused       1,719       1,719
points reconnected                    60          60
flops added                           2           2
cells removed (drive nothing)         935         931
cells added by timing repair          5           18
nets routed anew by the patch         2,704       2,708
====================================  ==========  ==========

The 62 points are the same at both grades:

- the chip enables of the three weight RAMs;
- the next states of ``loading``, ``loaded``, ``step[0..3]``,
  ``fetch_valid`` and ``store_valid`` of ``u_mlp.u_parameters``;
- the D inputs of the two new registers, ``parameter_beat`` and
  ``held_write``;
- ``u_mlp.u_mac_array.fetch_activation[0..6]`` and 42 bits of
  ``u_result.rc_out_data``.

The last 49 are not part of the fix. Their RTL is unchanged, but it reads
past the end of an array (``hidden[issue_bank][issue_row]`` with a 5-bit row
of a shorter array, and the result mux behind ``rc_out_data``), so its value
there is x, and each synthesis fills the x anew. The two netlists differ
only in those states. Sign-off's equiv compares the final netlist with the
eco1 netlist register by register, so these cones are patched as well. They
account for about 840 of the 906 copied cells; the fix itself is about 50.
An equivalence run of the release's routed database against the eco1
netlist (``--only equiv``) named the same 57 registers and three chip enables.

Each copied cone is walked back from its point until it meets a net whose
signature the release netlist also has and whose driver the routed block
still holds. That net is reused, so the new cells stop at it.

ECO stages
----------

``eco/eco.mk`` runs the stages after the release's ``8_final.odb``, with a
database saved after each:

- ``1_patch`` (``eco/patch.tcl``): fill out, new nets and cells in, each
  point on its new cone, dead cells removed, the new flops hung on clock
  leaves and stitched into chains, the new cells placed with every start
  cell fixed, the changed nets routed anew, fill back in, extraction.
- ``2_repair`` and ``3_repair_shift`` (``eco/repair.tcl``): setup and hold
  repair in ``func``, then hold in ``shift``, at SS and FF. Start cells and
  nets among them are dont_touch, so only patch cells are sized and only
  their nets take buffers. Only the nets of added, resized or moved cells
  are routed anew.
- ``8_final``: the final stage of the release flow, then the mode report
  and the timing through the patch (``eco1_cone_timing.txt``).

The new flops are ungated in the eco1 netlist. Each hangs on the clock leaf
of the nearest flop in one of the shortest ``clk`` chains whose path to
``clk`` runs through buffers only, and follows that flop in its chain:

::

     flop u_mlp.u_parameters.held_write$_DFF_P_: clock clknet_leaf_143_clk of u_bcast.stage3_data\[106\]$_DFF_P_, chain 4 after it, 7.5 um away
     flop u_mlp.u_parameters.parameter_beat$_DFF_P_: clock clknet_leaf_149_clk of u_result.stage1_data\[51\]$_DFF_P_, chain 5 after it, 27.2 um away
     chain lengths after the patch 2003 2003 2003 2004 2004 2004 2004 277

(1.067 GHz; at 1.2 GHz the same two chains take them.)

Runs that failed
----------------

**Cell placement.** The first version put each new cell at the mean of the
placed pins on its nets and legalized it with the start cells locked. Many
cones share that mean, where the release leaves few free sites, so the
legalizer moved 369 (1.067 GHz) and 417 (1.2 GHz) cells over 12 rows away.
At 1.067 GHz the route closed and the patched cones missed setup by
45.8 ps before repair, and repair reached +17.4 ps at 25 ps of margin. At
1.2 GHz the router stopped with 5,599 violations in one 30 x 30 um window
(x 70 to 100 um, y 130 to 160 um), and extraction refused the layout
(1,254 faults). A site of padding on each side of each new cell made it
worse (540 cells moved, 4,374 violations after three router calls). Twenty
rounds of pin-mean placement were tried once as well and gave -69.5 ps
before repair at 1.067 GHz.

The fix: with every start cell fixed, the global placer spreads the new
cells from their pin-mean places over the free sites around (target density
0.7), then the legalizer places them. At 1.2 GHz 6 cells then moved over 12
rows, the router closed in seven passes with no violation left, and setup
before repair went from failing to +22.7 ps.

**Rerouting in every repair stage.** The first repair script routed every
net of every patch cell anew in each stage. The shift-mode stage, which
changed no cell, then took the 1.067 GHz cones from +30.5 to -32.6 ps. Each
stage now routes only the nets of cells it added, resized or moved.

Timing
------

The release 1.1 figures are the mode report of the release's ``8_final``
database, the eco1 figures that of the eco1 ``8_final`` database, both from
the layout tool's timer with extracted wires:

============================  ============  ============  ============  ============
worst slack (ps)              1.067 GHz     1.067 GHz     1.2 GHz       1.2 GHz
                              release 1.1   eco1          release 1.1   eco1
============================  ============  ============  ============  ============
func setup at SS              +30.6         +30.6         +31.3         +31.3
func hold at FF               +8.3          +9.4          +7.6          +7.6
shift setup at SS             +743.2        +744.1        +644.8        +644.7
shift hold at FF              +8.3          +9.4          +7.6          +7.6
============================  ============  ============  ============  ============

The worst paths are the release's own at both grades. Through the patch
cells alone (``eco1_cone_timing.txt``):

===============================  ============  ============
worst slack through the patch    1.067 GHz     1.2 GHz
===============================  ============  ============
func setup at SS (ps)            +45.5         +53.0
func hold at FF (ps)             +20.4         +17.6
shift hold at FF (ps)            +20.4         +17.6
===============================  ============  ============

Sign-off of the eco1 blocks
---------------------------

Each eco1 block was then signed off without ``--record`` (sign-off's
``record`` check fails until ``runs/signoff.csv`` has a row, which the
release run writes). Every other check passed on both, ``frozen`` with
exactly the listed changes:

::

     pastelle_sa_eco1
     PASS  frozen       7 of 7 items passed, 172 s
             note: placement: frozen.except allows 935 changes
             note: clock_tree: frozen.except allows 2 changes
     PASS  equiv        6 of 6 items passed, 197 s
     PASS  rtl          7 of 7 items passed, 897 s
     PASS  mutants      2 of 2 items passed, 1191 s
     PASS  goals        8 of 8 items passed, 0 s
     ERROR record       0 of 1 items passed, 0 s
     SIGNOFF FAIL pastelle_sa_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

     pastelle_sa_1200_eco1
     PASS  frozen       7 of 7 items passed, 170 s
             note: placement: frozen.except allows 931 changes
             note: clock_tree: frozen.except allows 2 changes
     PASS  equiv        6 of 6 items passed, 204 s
     PASS  rtl          7 of 7 items passed, 1105 s
     PASS  mutants      2 of 2 items passed, 1897 s
     PASS  goals        8 of 8 items passed, 0 s
     SIGNOFF FAIL pastelle_sa_1200_eco1 (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

======================  ============  ============  ============  ============
sign-off figure         1.067 GHz     1.067 GHz     1.2 GHz       1.2 GHz
                        release 1.1   eco1          release 1.1   eco1
======================  ============  ============  ============  ============
setup at SS             +43.0 ps      +42.9 ps      +35.5 ps      +35.5 ps
hold at FF              +8.3 ps       +8.3 ps       +7.3 ps       +7.4 ps
shift setup at SS       +748.3 ps     +748.3 ps     +647.6 ps     +647.6 ps
placed cells            47,434        47,412        48,160        48,164
power in the workload   53.1 mW       53.1 mW       57.9 mW       57.9 mW
static drop             0.86%         0.86%         0.94%         0.94%
cells_added             -             913           -             935
cells_removed           -             935           -             931
cells_resized           -             0             -             0
cells_moved             -             0             -             0
nets_rerouted           -             3,722         -             3,727
======================  ============  ============  ============  ============

The ECO's goals in the eco1 configurations bound these figures by the patch
of this record with about 5% in hand: cells_added at most 960 and 980,
cells_removed at most 980, nets_rerouted at most 4,300, and no start cell
moved or resized. Sign-off counts as rerouted each net whose wires differ
from the start, which includes neighbours that the router moved, so its
figure lies above the patch's own count of changed nets (2,704 and 2,708).

The directed preload bench is an extra bench of both eco1 configurations.
Its first version watched the weight RAMs' pins inside the design, which
sign-off's mutant runs cannot build (``Can't find definition of 'u_mlp'``).
Under the define ``PORTS_ONLY``, which the configurations set, it checks the
results at the ports alone; the project's ``check-preload-eco1`` runs it with
the internal watch. The mutants check passed with 100% by the design's own
bench alone.

Also checked
------------

``make REVISION=eco1 signoff-checks-beside`` at both grades on these
layouts: the eco1 activity and preload checks and their bad runs, scan shift
through all eight chains (two of them one flop longer), the SLVT share, the
clock figures, the views against the routed block, flat timing of each eco1
pair (hold at FF +54.1 ps at 1.067 GHz with 30 ps of skew) and its bad run,
and the hand-off checks, the LEF check among them. The target check first
crashed on the routed DEF (it had only read placed ones, whose nets carry no
wires), and the pair-grade check refused the eco1 folders; both were mended
(targets read routes from the DEF's NETS section, and fail on a copy with M7
wires moved to M8; the pair-grade check takes the revision).

Not run or open
---------------

- DRC ran on 65 of each block's 325 windows, as at release 1.1.
- The patch is larger than the plan's few tens of cells, because of the 49
  points whose value the RTL leaves unknown (above). The fix itself is the
  three chip enables, eight parameter registers and two new flops.
- The rtl check rests part of its compare points on random cycles, as at
  release 1.1 (1,093 and 1,077 of 44,468 at the two grades).
- The hand-off repeat check of eco1 ran only in the release run (record
  031).

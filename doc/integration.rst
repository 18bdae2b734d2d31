Pastelle-SA integration
=======================

The chip carries 16 instances of the hardened block in two rows of eight,
``pastelle_sa`` at 1.067 GHz or ``pastelle_sa_1200`` at 1.2 GHz. Within a
row the instances abut west to east, so the broadcast chain, the result
chain, the configuration ring and the scan chains pass from one instance
straight into the next, with no wiring at the chip level. The chip brings the clocks, resets, test inputs and instance ID to the north edge
of every instance, and runs its own supply grid on M8 and M9 over them.

We check the array on ``pastelle_pair``, two abutted instances ``u_west``
(ID 0) and ``u_east`` (ID 1) with the north wiring, the chip grid and the
bumps that a row needs, and at 1.2 GHz on ``pastelle_pair_1200``, the same
pair of two 1.2 GHz blocks. Figures on this page are those of the 1.067 GHz
grade and come from run 027, the ``make signoff`` of release 1.0.1 (commit
``9832d1e``) from a clean checkout, which rebuilt the block and the pair on
the released outline. Its layout and figures are those of release 1.0 (runs
015, 016 and 018). The figures of the 1.2 GHz layout come from run 028
(record 028), the first layout of that grade.

Speed grades
------------

The block comes in two speed grades of the same RTL. Both run at SS, 0.63 V
and 100 C, with ``ring_clk`` at 4 ns.

======================  =========  ========  ============================  ========================  ========================
cell at hand-off        grade      clk       layout built in               hand-off                  pair checked
======================  =========  ========  ============================  ========================  ========================
``pastelle_sa``         1.067 GHz  937.5 ps  ``build/pastelle_sa/``        ``build/handoff/``        ``pastelle_pair``
``pastelle_sa_1200``    1.2 GHz    833.3 ps  ``build/pastelle_sa_1200/``   ``build/handoff_1200/``   ``pastelle_pair_1200``
======================  =========  ========  ============================  ========================  ========================

The grades share the outline, the pins and their places, the memories, the
chains, the clock and reset structure, the supply pins and every limit except
the period of ``clk``. They are different layouts of one function, so each
has its own hand-off and its own cell name. A row should hold blocks of one
grade: each pair checks two blocks of its own grade, and no pair of mixed
grades is checked.

Each grade also comes in revision eco1 (release 1.2), whose hand-off is in
``build/handoff_eco1/`` or ``build/handoff_1200_eco1/`` under the same cell
name, with the release's LEF (section "Revision eco1"). The 1.067 GHz grade
also comes in revision lp (release 1.3), built for power, in
``build/handoff_lp/`` (section "Revision lp"), and in revision compact
(release 1.4), the lp block in a smaller outline, handed off as the cell
``pastelle_sa_compact`` in ``build/handoff_compact/`` (section "Revision
compact").

Outline and abutment
--------------------

The block is 124.416 um wide and 248.832 um tall (run 027). The width is 72
steps of 1.728 um, the least common multiple of the 54 nm site and the 36,
48 and 64 nm pitches of the vertical layers M1, M3, M5 and M7, and the height
is exactly twice the width. Once the first instance of a row is placed on
the chip's sites and tracks, every other instance of the row is too. The
earlier 125.28 um die left every second instance 32 nm off the M7 tracks,
which the pair's DRC showed at the clock pins.

The next instance of a row goes 124.416 um further east, at the same y and
in orientation R0. This connects every chain, because each chain input on
the west edge has its output partner on the east edge at exactly the same
height and on the same layer. The side pins sit in the middle band of the edge,
where standard-cell rows reach it between the memories, and alternate
between M4 and M6. Every pin is 0.24 um deep. The heights below are read
from the block's LEF. They did not change with the new outline, because the
core and its rows kept their place and the extra 0.432 um of height went to
the north margin. The 1.2 GHz block has the same outline and places its pins
with the same settings, at the same heights. Revision compact has a different
outline and pin positions (section "Revision compact").

=========================================  =====  ==============  ================
signals (west input, east output)          pins   layers          height (um)
=========================================  =====  ==============  ================
``bc_*_data``                              128    M4, M6          98.928-135.264
``bc_*_type``, ``bc_*_valid``              5      M4, M6          135.792-136.968
``cr_*_data``, ``cr_*_frame``              2      M6, M4          136.960-137.544
``rc_*_data``                              64     M4, M6          137.536-155.976
``rc_*_id``, ``rc_*_valid``                5      M4, M6          155.968-157.152
``scan_in`` / ``scan_out``                 8      M4, M6          157.680-159.456
=========================================  =====  ==============  ================

The chain inputs at the west end of a row and the outputs at the east end
are the chip's to drive and load, with the budgets of *Pastelle-SA
specification*, section "Chain timing". At both grades the chip has 500 ps of
input and output delay at the chain and scan ports and 1.8 ns at the ring
ports, counted from the mean clock arrival at the port registers. The block
keeps the rest of the period on its side:

=========================================  ===========  ===========
budget                                     1.067 GHz    1.2 GHz
=========================================  ===========  ===========
chip's side of a chain or scan port        500 ps       500 ps
block's side, period - 500 - 28 ps         409.5 ps     305.3 ps
flat path between two blocks, period - 28  909.5 ps     805.3 ps
left at the shared edge before OCV         90.5 ps      194.7 ps
ring port, of the 4 ns ring period         1.8 ns       1.8 ns
=========================================  ===========  ===========

Two abutted blocks use at most 2 x 437.5 ps of the 937.5 ps period and
2 x 333.3 ps of the 833.3 ps period, so the array closes in one cycle at both
grades.

North edge
----------

The north pins are wires of their layer's width on the top track inside the
outline, and the chip reaches each one by a via from the layer above. The M4
pins lie at y = 248.784-248.808 um and the M6 pins at 248.768-248.800 um.

================  =====  ===============  ==========================================
pin               layer  x (um)           driven in the pair by
================  =====  ===============  ==========================================
``inst_id[3:0]``  M4     57.120-59.616    a tie cell on each bit, next to the pin
``scan_en``       M4     60.192-60.384    one ``BUFx4`` for both instances
``rst_n``         M4     60.960-61.152    a ``BUFx4`` of its own from ``west_rst_n``
                                          or ``east_rst_n``
``clk``           M6     61.728-61.920    a ``BUFx8`` at the middle of the pair
``ring_clk``      M6     62.496-62.688    a ``BUFx8`` at the middle of the pair
``ring_rst_n``    M4     63.264-63.456    a ``BUFx4`` of its own from
                                          ``west_ring_rst_n`` or ``east_ring_rst_n``
``test_mode``     M4     64.032-64.224    one ``BUFx4`` for both instances
================  =====  ===============  ==========================================

The ``inst_id`` pins are 0.768 um apart, bit 3 furthest west.

The block keeps the chip's landing free. On the layer above each north pin
(M5 over the M4 pins, M7 over ``clk`` and ``ring_clk``) it has no metal and
no via from 0.2 um west of the pin to 0.2 um east of it, and from three
spacings below the pin up to the north edge. On the pin's own track, over
the same stretch, only the pin's own net has metal. The floorplan blocks
that area for the block's router, which reaches every north pin from below
or along its own track, and the abstract is not written if any shape of the
block lies there. The chip can therefore land its via anywhere along a north
pin and run its wire on the layer above to the edge, in every instance
alike.

The abstract in the block's views closes every used layer over the whole
block, the north pins included, and no router can reach them through it. The
chip should take the pair's abstract, which is the same closed abstract with
these two openings at each north pin, or views written the same way. The
hand-off's LEF is that abstract: ``build/pastelle_pair/block/pastelle_sa.lef``
at 1.067 GHz, and ``build/pastelle_pair_1200/block/pastelle_sa.lef`` with the
cell renamed to ``pastelle_sa_1200`` at 1.2 GHz.

The pair is 248.832 x 253.422 um, with its north wiring in a channel of 17
standard-cell rows (4.59 um) above the blocks. Its clock pins (M7) are at
the middle, where both clock branches are equally long, and each reset pin
(M5) stands above the instance pin that it drives.

Clocks
------

Inside the block, each clock has its own tree from its north pin, and the
insertion delay must stay at or below 350 ps at SS at every register, at both
grades. The routed blocks have these figures at SS (``make
check-clock-figures``; run 027 at 1.067 GHz, run 028 at 1.2 GHz):

==========  =========  =========  ========  ========  ========  =======
clock       grade      registers  min       mean      max       skew
==========  =========  =========  ========  ========  ========  =======
clk         1.067 GHz  14,023     245.5 ps  261.5 ps  276.2 ps  30.6 ps
ring_clk    1.067 GHz  277        105.2 ps  109.2 ps  112.3 ps  7.1 ps
clk         1.2 GHz    14,023     238.6 ps  254.3 ps  282.5 ps  43.9 ps
ring_clk    1.2 GHz    277        115.1 ps  118.1 ps  125.7 ps  10.6 ps
==========  =========  =========  ========  ========  ========  =======

The chip must deliver ``clk`` and ``ring_clk`` to the north pins of
neighbouring instances within 30 ps of each other, at both grades. This
limit comes from the abutted ports, and hold does not depend on the period.
Each block meets hold at every chain and scan port with 15 ps of margin on
its own side, counted from its mean clock arrival, so two neighbours together
cover 30 ps of skew. In the pair the clock pins of the
two instances lie within 0.2 ps of each other (run 027).

The flat timing below shows more room than that, because the budget counts
the neighbour's output from its clock edge, while the real path also passes
its last register's clock-to-output delay and the cells behind it. The chip
should still plan for 30 ps, since the margin beyond it is not designed in
and can shrink with any change to the block.

Resets
------

Both resets are asynchronous at the pins. The chip drives each instance's
``rst_n`` and ``ring_rst_n``, and may share one net among all instances.
Both clocks must run during a reset.

==============  ===================  ========================================================
reset           one instance         at power-up, all instances together, row or ring of N
==============  ===================  ========================================================
``rst_n``       8 clk cycles         3N + 8 clk cycles, with ``bc_in_valid`` and
                                     ``rc_in_valid`` 0 at the west end of the row,
                                     and released no earlier than ``ring_rst_n``
``ring_rst_n``  4 ring_clk cycles    N + 4 ring_clk cycles, with ``cr_in_frame`` 0 at the
                                     start of the ring
==============  ===================  ========================================================

A row of eight needs 32 clk cycles at power-up (30 ns at 937.5 ps, 26.7 ns
at 833.3 ps), and a ring of all 16 instances 20 ring_clk cycles (80 ns). The
lengths in cycles are the same at both grades. The longer power-up reset lets
the idle chain inputs flush the random contents of every forwarding register
in the row before any instance leaves reset. If ``rst_n`` were released
before ``ring_rst_n``, an instance could take a commit of its ring
registers' random power-up contents (*Pastelle-SA specification*, section
"Minimum lengths").

The row bench (``tb/pastelle_row_tb.sv``, run by ``make check-row-reset``)
is the test that shows these lengths. It chains eight instances as a row of
the chip does, starts them from random state, resets them together for
exactly the row lengths with idle inputs, and checks that no instance takes
a beat or returns a packet that was not asked for. It asserts both resets at
time 0 and releases ``rst_n`` about 18 ns before ``ring_rst_n``, so it does
not run the release order, which rests on the derivation alone. Its period
is fixed at 937.5 ps in the locked bench, so it runs at the 1.067 GHz grade
only; no row bench has run at 833.3 ps.

Power and the chip grid
-----------------------

The block's supply pins are twelve M7 straps of each net, 0.544 um wide and
10.8 um apart along x, from y = 1.071 to 247.329 um. The VSS straps are
centred at x = 3.08 + 10.8k um and the VDD straps 1.184 um further east. The
chip grid runs over them, and M7 joins M8 at every crossing over a block.

=====  =========  ======  =======  ===========================================
layer  direction  width   spacing  centres of the VDD straps
=====  =========  ======  =======  ===========================================
M8     x          1.6 um  1.0 um   y = 5.1 + 5.2k um, VSS 2.6 um higher
M9     y          1.6 um  1.0 um   x = 1.0 + 5.2k um, VSS 2.6 um further east
=====  =========  ======  =======  ===========================================

The pair places this grid from its own lower-left corner, which is that of
``u_west``. It assumes bumps with 16 um pads on a grid of 31.104 um both
ways, four columns and eight rows over each block, with the first bump
centre at (15.552, 15.552) um from the block's lower-left corner. VDD and
VSS alternate in both directions. The bump at column i and row j is VDD when
i + j is even, and each rail's bumps lie 44 um apart on the diagonal.
A bump feeds each M9 strap of its net that lies wholly under its pad, at the
pad's centre line and 6 um above and below it. For example, the first VDD
bump of ``u_west`` feeds the VDD straps at x = 11.4, 16.6 and 21.8 um, at
y = 9.552, 15.552 and 21.552 um. ``tclsh flow/pair/bumps.tcl`` prints these
points, and the pair's sign-off configuration lists them as its power
sources.

Of the 3% static drop allowed on each rail, 1% is spent inside the block and
2% in the chip grid, up to the block's M7 pins, at both grades. The sign-off
of ``pastelle_pair`` takes 53.1 mW for each instance and draws it at one
point in the middle of the instance's supply pins, which puts its figures on
the safe side. ``pastelle_pair_1200`` draws the power of the 1.2 GHz block in
the same way, 57.9 mW for each instance, not the 1.067 GHz figure.

=========================  =========  ======  ======  =====  =======
static drop                grade      VDD     VSS     limit  run
=========================  =========  ======  ======  =====  =======
inside the block           1.067 GHz  0.86%   0.83%   1%     027
chip grid of the pair      1.067 GHz  0.98%   1.38%   2%     027
inside the block           1.2 GHz    0.94%   0.90%   1%     028
chip grid of the pair      1.2 GHz    1.07%   1.50%   2%     028
=========================  =========  ======  ======  =====  =======

Sign-off puts the block's power at 53.1 mW at TT on the workload bench
(run 027), 38.1 mW of it in the seven memories. The activity comes from a
simulation without cell delays and leaves glitch power out. The memories'
share rests on their typical-only views with 2 mW added for each, and the
power and both drop figures are therefore estimates. At 1.2 GHz the block's
power is 57.9 mW on the same bench at 833.3 ps (run 028); its grid is that
of the 1.067 GHz block and keeps the drop under 1%.

Timing views
------------

The Liberty views at SS, TT and FF come from the block's routed database,
at each grade from its own. Each is written in a session with only its own corner loaded, from
constraints without ``set_driving_cell``. ``make check-view-timing`` holds
every port figure of a view within 10 ps of the routed block, and the worst
difference is 1.9 ps at each corner (run 027), and 1.9 ps at the 1.2 GHz
grade (run 028).

The views include the block's clock insertion in every arc. A top level that
times the block by its views alone therefore counts a port delay from the
block's clock pin, about 250 ps before the port registers at SS, while the
block's own budgets count from the registers' mean arrival. Flat timing has
no such gap.

The memories have typical views only. Every memory path inside the block
carries a 10% derate, and its slack is an estimate. No port arc of the views
passes through a memory, because every chain, ring and scan port meets a
register first. The chip's timing of the ports therefore does not rest on
the memories' views.

Flat timing
-----------

``make flat-timing`` links both routed block netlists under the pair's
netlist, reads each instance's SPEF of each corner into it, and times the
pair's and the block's constraints at SS and FF. ``make GRADE=1200
flat-timing`` does the same for ``pastelle_pair_1200`` at 833.3 ps. Every
path from ``u_west`` into ``u_east`` must have non-negative setup slack at SS and hold slack at
SS and FF, with the clocks as built and with ``u_east``'s clocks 30 ps late
and 30 ps early. These paths cross the 212 pins of the shared edge and end
at 441 registers of ``u_east``.

===============  ==========  ==========  ==========
u_east clock     setup SS    hold SS     hold FF
===============  ==========  ==========  ==========
as built         +439.5 ps   +169.2 ps   +84.4 ps
30 ps late       +469.5 ps   +139.2 ps   +54.4 ps
30 ps early      +409.5 ps   +199.2 ps   +114.4 ps
===============  ==========  ==========  ==========

All figures above are from run 027, at 937.5 ps. ``pastelle_pair_1200`` at
833.3 ps (run 028):

===============  ==========  ==========  ==========
u_east clock     setup SS    hold SS     hold FF
===============  ==========  ==========  ==========
as built         +386.6 ps   +175.3 ps   +87.9 ps
30 ps late       +416.6 ps   +145.3 ps   +57.9 ps
30 ps early      +356.6 ps   +205.3 ps   +117.9 ps
===============  ==========  ==========  ==========

Its own west inputs and east outputs keep +11.6 ps and +18.4 ps of hold
at FF, and with 120 ps of skew hold at FF misses by 32.1 ps at 205
endpoints, as the bad run must. The same run 027 shows the pair's
own west inputs and east outputs against the mean clock arrival at the port registers
inside the instances. Their worst hold slack at FF is +11.5 ps at the inputs
and +17.4 ps at the outputs. ``make flat-timing-bad`` repeats the check with
120 ps of skew, which must fail. In run 027 hold at FF missed by 35.6 ps at
114 endpoints.

Hand-off
--------

``make handoff RUN=027`` collects what the chip takes into
``build/handoff/``, with a manifest.

========================  ============================================================
file                      content
========================  ============================================================
``pastelle_sa.gds``       layout, with the memories as empty cells
``pastelle_sa.lef``       the pair's abstract, open over the north pins
``pastelle_sa.v``         netlist without fill, decap and tap cells
``pastelle_sa_*.lib``     Liberty view at SS, TT and FF
``pastelle_sa_*.spef``    parasitics of each corner, the ones its Liberty view was
                          written from
``sdc/``                  ``MODE_CORNER.sdc`` for func and shift at SS, TT and FF, the
                          block's constraints, which need no other file
``manifest.txt``          size and sha256 of every file, the commit and whether its
                          tree was clean, and the run named by ``RUN``
========================  ============================================================

Without ``RUN`` the target fails and writes no manifest.

Each grade has its own hand-off. ``make GRADE=1200 handoff RUN=NNN``, where
NNN is the run (029 for release 1.1), builds that of the 1.2 GHz grade
into ``build/handoff_1200/``, with the same 15 files and a manifest. Its cell
is named ``pastelle_sa_1200`` in the LEF, the GDS, the netlist, the Liberty
views and the SPEF, the SDC's ``current_design`` names it too, and the files
are named after it (``pastelle_sa_1200.gds`` and so on). The layout and the
netlist inside are the block's build at 833.3 ps in
``build/pastelle_sa_1200/``, whose module is still ``pastelle_sa``: the cell
is renamed at hand-off only, as each file is copied, and nothing else changes
but the minimum period below. A chip's libraries can therefore hold both
grades without a clash of names.

The hand-off of the 1.067 GHz grade (``build/handoff/``, cell
``pastelle_sa``) is unchanged from release 1.0.1 byte for byte, as the
release requires. ``make check-handoff-release`` builds it and compares the
size and sha256 of all 15 files with the manifest of run 027, and fails if
any differs.

Each grade's Liberty views give ``clk`` a ``minimum_period``, so that chip
timing flags a block of the wrong grade. At 1.2 GHz the hand-off sets it to
833.3 ps in the views at SS, TT and FF. The 1.067 GHz views keep the values
of release 1.0.1, which the timer wrote from the routed block: 906.9 ps at
SS, 649.6 ps at TT and 526.0 ps at FF (run 027). The SS value lies above
833.3 ps, so chip timing at SS flags a 1.067 GHz block in a chip at 1.2 GHz.
At TT and FF the values lie below 833.3 ps, so only the SS views flag it. A
1.2 GHz block is not flagged in a chip at 937.5 ps, but it is signed off at
833.3 ps only.

This departs from the architecture plan, section "Speed grade 1.2 GHz", which
gives the 1.067 GHz views a minimum period of 937.5 ps. Raising the value to
937.5 ps would change the Liberty files of the 1.067 GHz hand-off and
break its byte-for-byte equality with release 1.0.1, which the release
requires, so the 1.067 GHz views keep the timer's 906.9 ps at SS.
``make check-handoff-grade`` reads each grade's hand-off for the cell name
and the Liberty views for ``minimum_period``: 833.3 ps in every view at
1.2 GHz, and at 1.067 GHz above 833.3 ps at SS and at most 937.5 ps at every
corner.

Every file is rebuilt only when the content of its inputs changes, and an
unchanged hand-off keeps its manifest. The GDS is written without time
stamps, so the same layout always gives the same bytes. ``make
check-handoff-repeat`` builds the hand-off, deletes the GDS, the timing
views, the abstract and the SDC with their stamps, builds them again from
the same routed database and compares the two manifests: in run 027 all 15
files had the same sha256 in both builds. The netlist is written by the
flow's last stage, which this check does not rerun; a whole rebuild of the
flow from a clean checkout gave the same netlist in runs 018 and 027.
No file of the hand-off is known to differ between builds.

Revision eco1 (release 1.2)
---------------------------

Revision eco1 fixes the parameter preload of the MLP. Release 1.1 restarts
it on every weight write, so each weight load reads weight RAM 0 up to 74
times for nothing, 216 times in the pair bench's workload where 24 are
needed. In eco1 only a load of the held scale's parameter rows restarts it,
and a write to that RAM holds it for one cycle (*Pastelle-SA
specification*, section "Memory and accumulator activity"). Nothing that
the ports show changes: the same beats give the same results and status in
the same cycles.

The change was made as a functional ECO on each grade's routed release
database, so for the chip the block keeps its outline, pins, abstract and
timing budgets. The LEF of each eco1 hand-off is byte-equal to release
1.1's (``make REVISION=eco1 check-handoff-lef-eco1``), and the cell names
stay ``pastelle_sa`` and ``pastelle_sa_1200``. The GDS, netlist, Liberty
views, SPEF and SDC change. ``make REVISION=eco1 handoff RUN=NNN`` and
``make GRADE=1200 REVISION=eco1 handoff RUN=NNN`` write them into
``build/handoff_eco1/`` and ``build/handoff_1200_eco1/``, beside the release
hand-offs, and the manifest has a ``revision eco1`` line. Each eco1 Liberty
view gives ``clk`` the grade's period as its ``minimum_period`` at SS, TT
and FF, 937.5 or 833.3 ps, since the eco1 files need not repeat release
1.0.1's bytes.

The ECO copied the changed cones into the placed and routed block, removed
the cells that then drove nothing, hung two new flops on ungated clock
leaves in two scan chains, and routed only the changed nets. No start cell
was moved or resized, and no clock-tree cell was added, moved or resized.
Most of the patch is not the fix: 49 of its 62 points are registers whose
RTL reads past the end of an array, where each synthesis fills the unknown
value anew (record 030).

===========================  ================  ================  ================  ================
figure                       1.067 GHz, 1.1    1.067 GHz, eco1   1.2 GHz, 1.1      1.2 GHz, eco1
===========================  ================  ================  ================  ================
setup at SS                  +43.0 ps          +42.9 ps          +35.5 ps          +35.5 ps
hold at FF                   +8.3 ps           +8.3 ps           +7.3 ps           +7.4 ps
placed cells                 47,434            47,412            48,160            48,164
power in the workload        53.1 mW           53.1 mW           57.9 mW           57.9 mW
static drop in the block     0.86%             0.86%             0.94%             0.94%
cells added by the ECO       -                 913               -                 935
cells removed by the ECO     -                 935               -                 931
nets routed anew             -                 3,722             -                 3,727
===========================  ================  ================  ================  ================

The release figures are those of run 029, the eco1 figures those of the
eco1 sign-off runs of record 030, which the release runs 031 and 032
repeat from a clean checkout. The pairs of eco1 are built on the eco1
blocks, and their flat timing across the shared edge passes at each grade's
period with 30 ps of skew either way.

Revision lp (release 1.3)
-------------------------

Revision lp is the 1.067 GHz block built again for power, with the eco1
function, and is a drop-in replacement for ``pastelle_sa`` of release 1.1
and eco1. Its hand-off keeps the cell name, the LEF's size, symmetry and
pins (names, layers, shapes and order, ``make REVISION=lp
check-handoff-lef-lp``), the SRAMs, scan chains, clock structure and every
timing budget, and its Liberty views give ``clk`` 937.5 ps as minimum
period at SS, TT and FF. ``make REVISION=lp handoff RUN=NNN`` writes it into
``build/handoff_lp/`` with a ``revision lp`` line in the manifest. The
ports behave exactly as in eco1: the same beats give the same results and
status in the same cycles.

Inside, each SRAM macro's clock passes a clock gate that opens only in the
cycles that access the macro, the RTL's out-of-range reads give defined
values, 69 groups of spare cells (NAND2, NOR2, inverter, buffer, AOI22,
OAI22, AO22 and a scan flop, inputs tied low) lie on a grid with every
cell within 20 um of one for later metal-only changes, and SLVT cells with
slack went back to LVT after routing. The spare flops are in no chain and
their clock pin is tied off.

By component, in the workload at TT (mW):

=====================================  ==============  ==============
component                              eco1 (run 032)  lp (run 034)
=====================================  ==============  ==============
memory clock pins                      22.94           2.60
memory signal pins and leakage         1.20            1.19
memory, assumed 2 mW each              14.00           14.00
clock tree and gates                   3.43            3.48
flops                                  7.43            7.33
logic, hold and port buffers           4.09            4.02
total                                  53.09           32.62
=====================================  ==============  ==============

The first three rows, and so the total, rest on the memory views: their
clock-pin energy of 1.345 pJ an edge, which the gates save on every edge
without an access, and the 2 mW assumed for each memory, which nothing in
the block changes. A compiled SRAM that gates its own clock would show a
smaller saving. The logic figures come from the block's own cells. Sixteen
lp instances draw about 522 mW where eco1 draws about 850 mW.

===========================  ================  ================
figure                       eco1 (run 032)    lp (run 034)
===========================  ================  ================
setup at SS                  +42.9 ps          +23.4 ps
hold at FF                   +8.3 ps           +10.1 ps
placed cells                 47,412            48,028
power in the workload        53.1 mW           32.6 mW
static drop in the block     0.86%             0.29%
SLVT share                   7.7%              2.0%
===========================  ================  ================

The lp pair, ``pastelle_pair_lp``, draws the lp block's 32.6 mW for each
instance, and its flat timing across the shared edge passes at 937.5 ps
with 30 ps of skew either way (hold +58.3 ps at FF).

Revision compact (release 1.4)
------------------------------

Revision compact is the lp block laid out in a smaller outline, 110.592 x
221.184 um, for a chip that needs its 16 instances in less area. Its ports
behave exactly as lp's, so the same beats give the same results and status
in the same cycles, and it keeps lp's SRAMs, scan chains, clock structure
and timing budgets. Its outline and pin positions differ, so it is no
drop-in replacement for ``pastelle_sa``, and it is handed off under another
cell name, ``pastelle_sa_compact``. A row holds compact blocks only, since a
compact block and a release block side by side would not meet at their
chain pins.

===========================  ==========================  ==========================
figure                       ``pastelle_sa``             ``pastelle_sa_compact``
===========================  ==========================  ==========================
die                          124.416 x 248.832 um        110.592 x 221.184 um
steps of the 1.728 um grid   72 x 144                    64 x 128
row of eight, width          8 x 124.416 = 995.3 um      8 x 110.592 = 884.7 um
two rows, height             2 x 248.832 = 497.7 um      2 x 221.184 = 442.4 um
bump pitch of the pair       31.104 um                   27.648 um
===========================  ==========================  ==========================

The pins keep release 1.1's names, layers, shapes, order and sides, and each
lies as far inside its edge as in the release. Each east pin sits exactly
at the offset of its west partner, so compact blocks abut as the release's
do: the next instance of a row goes 110.592 um further east, at the same y
and in orientation R0. The positions along the edges follow the new
outline. The side pins stand at mid-height on both edges, in the compact
block's middle band, and the ten north pins stand in the channel beside the
coordinate RAM, centred at about x = 30.3 um (run 036). The heights and x
positions given in sections "Outline and abutment" and "North edge" do not
apply to this cell, so take them from its LEF.

``make REVISION=compact check-handoff-lef-compact`` compares the hand-off's
LEF with release 1.1's, which it first checks against the release manifest.
Every pin must be there in the same order, with the same layers and shapes,
on the same side and at the same distance from that edge, with each east
pin at its west partner's offset and every shape inside the die. On each
edge the pins of one layer keep the release's order, and the ten north pins
keep its spacing, all moved west by the same 31.968 um. The check fails on
a copy with one pin moved up by 0.128 um, on one with an east pin moved
0.128 um in from the east edge, on one with two west pins and their east
partners swapped, and on one with a north pin moved 0.384 um along the
edge. It does not know where the coordinate channel lies; the layout script
stops if a north pin would stand above a memory.

The north pins keep the landing rule of section "North edge", with one
difference. They stand close together in the channel, and the block's
router ran a ``scan_en`` wire into the opening over ``rst_n``'s pin, so on
that pin's layer the opening stops one spacing short of the wire, as in
the 1.2 GHz grade's abstract. It still spans the pin and one least width
beyond it.

Compact hand-off
~~~~~~~~~~~~~~~~

``make REVISION=compact handoff RUN=NNN`` writes the 15 files into
``build/handoff_compact/``, named after the cell (``pastelle_sa_compact.gds``
and so on), with a ``revision compact`` line in the manifest. As at 1.2 GHz,
the cell is renamed in the LEF, the GDS, the netlist, the Liberty views and
the SPEF, and in the SDC's ``current_design``, as each file is copied. The
layout in ``build/pastelle_sa_compact/`` keeps the RTL's module name
``pastelle_sa``. The LEF is the compact pair's abstract
(``build/pastelle_pair_compact/block/pastelle_sa.lef``) renamed, and the
Liberty views give ``clk`` 937.5 ps as minimum period at SS, TT and FF.
``make REVISION=compact check-handoff-grade`` reads every file for the cell
name, which must be ``pastelle_sa_compact`` and not ``pastelle_sa`` or
``pastelle_sa_1200``, and each view for the minimum period.

Compact timing and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The port budgets of section "Outline and abutment" hold unchanged. At SS
the clock insertion of ``clk`` is 246 to 284 ps and its skew 38 ps (run
036), within the limits of 350 ps and 80 ps. The chip must still deliver
``clk`` and ``ring_clk`` to neighbouring instances within 30 ps of each
other. ``make REVISION=compact flat-timing`` links both routed compact
netlists under ``pastelle_pair_compact`` and times the shared edge at
937.5 ps. It passes with 30 ps of skew either way, with +46.3 ps of hold at
FF on the worst edge path, and with 120 ps it fails on 138 hold paths at
FF, as it must.

===========================  ================  =================
figure                       lp (run 034)      compact (run 036)
===========================  ================  =================
die area                     30,959 um²        24,461 um²
setup at SS                  +23.4 ps          +23.3 ps
hold at SS and FF            +10.1 ps          +8.9 ps
placed cells                 48,028            47,511
power in the workload        32.62 mW          32.49 mW
static drop in the block     0.29%             0.27%
SLVT share                   1.99%             1.69%
clock insertion, skew at SS  285 ps, 31 ps     284 ps, 38 ps
===========================  ================  =================

Compact power and bumps
~~~~~~~~~~~~~~~~~~~~~~~

The compact block draws 32.49 mW in the workload at TT, under the goal of
42.5 mW and 0.13 mW below lp, so sixteen instances draw about 520 mW. This
figure and the block's drop rest on the memory views, as in lp. The views
are typical only, their clock-pin energy gives the 2.60 mW of the gated
memory clocks, and 2 mW is assumed for each memory, 14 mW of the total.
Both figures are therefore estimates, and only the logic's share comes from
the block's cells.

``pastelle_pair_compact`` lays the chip grid of section "Power and the chip
grid" over two compact blocks, with four columns and eight rows of bumps
over each block as before. The pitch is now 27.648 um both ways
(110.592 / 4 and 221.184 / 8), so the first bump centre lies at
(13.824, 13.824) um from the block's lower-left corner and each rail's
bumps lie 39.1 um apart on the diagonal. The pads stay 16 um across. For
example, the first VDD bump of ``u_west`` feeds the VDD straps at x = 11.4
and 16.6 um, at y = 7.824, 13.824 and 19.824 um.
``FLOW_SETTINGS=flow/pair/settings_compact.tcl tclsh flow/pair/bumps.tcl``
prints these points. The pair's sign-off draws 32.5 mW for each instance at
one point in the middle of its supply pins.

=============================  =========================  =====
static drop                    figure                     limit
=============================  =========================  =====
inside the block               0.27% (run 036)            1%
chip grid of the pair, VDD     0.77% (run 036)            2%
chip grid of the pair, VSS     0.78% (run 036)            2%
=============================  =========================  =====

The pending list names the same three tool rows for
``pastelle_pair_compact`` as for every other pair, and they mean the same
for the chip (section "Open items").

Hand-off constraints
--------------------

The project's own constraints count every port budget from the mean clock
arrival at the registers, which sign-off's procedure ``at_mean_arrival``
finds in the built tree and turns into a ``-reference_pin``. The chip does
not have that procedure, so the hand-off carries one SDC for each mode and
corner, written from the routed block. For each, the timer loads that
corner's cells and memory views, the routed netlist and the corner's SPEF,
reads the mode's constraints with the tree taken as built, and writes them
out with ``write_sdc``. The SPEF is read first and one corner stands alone,
as sign-off reads them, so each port delay names the clock pin of the
register that sign-off's procedure picks at that corner.

Each file holds, in plain SDC:

- both clocks with their uncertainty, propagated,
- the mode's case analysis on ``scan_en`` and ``test_mode``,
- the input and output delays, with their reference pins,
- the driving cell and load at the ports,
- the 5% derates on cells and nets and the memories' own 10%,
- the bounds and hold cuts of the crossings and of the reset and ID inputs,
  with the synchronizer cells listed one by one.

There is no ``source``, no procedure and no variable, and no file is named.
A finishing step replaces the writer's opening comments, which list the
library files, and drops the ``-library`` from ``set_driving_cell``, so that
the cell is found in whichever library set is loaded. ``make handoff`` stops
if a file holds anything but SDC commands or names a path, and ``make
check-handoff-sdc-bad`` shows the check failing on an SDC that sources the
shared constraints.

The reference registers depend on the layout and the corner, so the files
are written again with every run and serve that layout only. Use the file
of the corner that is loaded. In shift mode ``test_mode`` holds every clock
gate open, and the kit's clock-gate model then passes no clock edge in
OpenSTA, so there the reference is the register nearest the mean of the
flops that no gate feeds. Sign-off clocks the gated flops in that mode too.

The open timer writes these files, not the layout tool. With the same
constraints the layout tool's ``at_mean_arrival`` picks other registers,
and in shift mode it picks gated flops that OpenSTA leaves unclocked, so its
file would time the ports against a pin with no clock in OpenSTA. The layout
tool also credits the clock path shared by a port's register and the
reference register, so it reads output paths up to about 30 ps better than
OpenSTA from the same file (``tools/README.rst``).

To time the block with the hand-off alone, load one corner per session. At
SS in OpenSTA, from the repository root, with the kit's SS cells and the
three memory views that ``flow/platform.tcl`` lists::

   source flow/settings.tcl
   foreach lib [concat $slow_libs $macro_libs] { read_liberty $lib }
   read_verilog build/handoff/pastelle_sa.v
   link_design pastelle_sa
   read_spef build/handoff/pastelle_sa_ss.spef
   read_sdc build/handoff/sdc/func_ss.sdc
   report_checks -path_delay min_max

For the 1.2 GHz grade, read the files of ``build/handoff_1200/`` instead and
link ``pastelle_sa_1200``. Its func SDC creates ``clk`` at 833.3 ps, that of
the 1.067 GHz grade at 937.5 ps.

``make check-handoff-timing`` does this in both modes at SS and FF, at each
grade, and times the same netlist and SPEF with the project's own
constraints, read after the SPEF. Every figure must agree within 1 ps: worst setup and hold,
the worst path from an input and to an output, the worst path launched by
a memory, and the worst setup and hold of every port. The check also runs
the func SDC at SS with the setup delay of ``bc_in_data[5]`` made 5 ps
larger, which must fail. In run 027 every figure agreed to 0.000 ps, 862
figures in func mode and 836 in shift mode at each corner, and the check
with the later input delay failed on that port alone
(``runs/027-release-1.0.1.rst`` gives the figures side by side).

Open items
----------

The items below are those of the 1.067 GHz grade. In run 027 the block signs
off, with ``lock`` passing, and the pair's whole sign-off ends
``SIGNOFF OPEN``, with every failure on the pending list.
Its other checks pass, among them DRC and gate simulation. The items of ``signoff/pending``
mean this for the chip:

- Sign-off cannot time the pair's outer ports from the block's views,
  because it sees no register inside a hardened block and counts the port
  budgets from the ideal clock edge (setup -128.8 ps and hold -201.2 ps at
  the outer ports, run 027). A chip that times the block by its views meets
  the same gap (see "Timing views"), so it should time the abutted edges
  flat, as ``make flat-timing`` does.
- Sign-off wants a buffer at each of the pair's 424 chain ports, which are
  the blocks' own pins by abutment. Each block has a buffer behind every
  chain pin, which its own sign-off checks, and the chip adds none at an
  abutted edge.
- Extraction stops at a port that lies inside an instance pin, so the
  pair's 424 port nets carry no parasitics. An abutted net has no wire of
  its own, and the block's SPEF covers it up to the pin.

At the 1.2 GHz grade ``make signoff`` must end with ``SIGNOFF PASS`` for
``pastelle_sa_1200`` and with ``SIGNOFF OPEN`` for ``pastelle_pair_1200`` on
the same three items only, with flat timing passing at 833.3 ps. The same
items mean the same for the chip. The outer-port setup figure moves with the
period: run 027's -128.8 ps less the 104.2 ps by which the period shrinks is
about -233 ps. Run 028 read -211.0 ps (``u_east/bc_out_data[127]``) and an
outer-port hold figure of -221.8 ps (``bc_in_data[52]``), both counted from
the ideal clock edge.

Two weaker points stand outside the pending list; the figures below are
those of the 1.067 GHz block. Sign-off's rtl check proves the netlist against the RTL, but 1,070 of its 44,462 compare points (the
ball-query products) rest on 64 random runs of 20,000 cycles (run 027). The equivalence
job of CI passes with the RTL's unknown values taken as free, so at the 13
places where the RTL reads past the end of an array the netlist may give any
value (record 020).

With the kit's clock-gate model, OpenSTA times shift mode on the 2,778
flops that no clock gate feeds and on none of the gated flops or memory
paths, whichever SDC it reads. The block's own sign-off times shift mode
in full. A chip that times shift mode in OpenSTA from the hand-off leaves
those paths out unless its clock-gate model passes the clock.

The DRC deck covers part of each die only, as sign-off draws its windows.
The rules it judges showed no marker on 65 of the block's 325 windows and
on 130 of the pair's 650 (run 027). Markers in the rules that
stock blocks break too are not judged.

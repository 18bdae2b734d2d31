Pastelle-SA integration
=======================

The chip carries 16 instances of the hardened ``pastelle_sa`` block in two
rows of eight. Within a row the instances abut west to east, so the broadcast
chain, the result chain, the configuration ring and the scan chains pass from
one instance straight into the next, with no wiring at the chip level. The
chip supplies the clocks, resets, test inputs and instance ID from above the
north edge, and the chip grid on M8 and M9 over every instance.

``pastelle_pair`` is two abutted instances, ``u_west`` (ID 0) and ``u_east``
(ID 1), with the north wiring, the chip grid and the bumps that a row needs.
We use it to show that the array times flat across a shared edge before the
block is handed off. This page is what the chip team needs from both.

Abutment
--------

The block is 125.28 um wide and 248.4 um tall. Each chain input on the west
edge has its output partner on the east edge at exactly the same height and
on the same layer, so placing the next instance 125.28 um further east, at
the same y and in orientation R0, connects every chain. The side pins sit in
the middle band of the edge, where standard-cell rows reach it, and alternate
between M4 and M6. Every pin is 0.24 um deep.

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

The exact shape of every pin is in the block's LEF. The chain inputs at the
west end of a row and the outputs at the east end are the chip's to drive and
load, with the budgets of *Pastelle-SA specification*, section "Chain timing".

North edge
----------

The north pins are wires of their layer's width on the top track inside the
outline, reached from above by a via. Within 0.2 um of each pin, no other net
of the block has metal or vias on the pin's track or on the layer above it.

================  =====  ======================  ==========================================
pin               layer  x (um)                  driven in the pair by
================  =====  ======================  ==========================================
``clk``           M6     62.160-62.352           ``BUFx8`` at the middle of the pair
``ring_clk``      M6     62.928-63.120           ``BUFx8`` at the middle of the pair
``rst_n``         M4     61.392-61.584           a ``BUFx4`` of its own from ``west_rst_n``
                                                 or ``east_rst_n``
``ring_rst_n``    M4     63.696-63.888           a ``BUFx4`` of its own from
                                                 ``west_ring_rst_n`` or ``east_ring_rst_n``
``scan_en``       M4     60.624-60.816           one ``BUFx4`` for both instances
``test_mode``     M4     64.464-64.656           one ``BUFx4`` for both instances
``inst_id[3:0]``  M4     57.552-60.048           a tie cell on each bit, next to the pin
================  =====  ======================  ==========================================

The pair's own north pins stand on the north edge of a 4.59 um channel of
standard-cell rows above the blocks. The clock pins (M7) are at the middle,
so the two clock branches are equally long, and each reset pin (M5) stands
above the instance pin that it drives. The channel is as tall as one M8 strap
of each supply net needs, so that the channel's rails reach both without
entering the blocks.

The abstract in the block's views closes every used layer over the whole
block, the north pins included, so no router can reach them. The pair is
therefore built with an abstract of its own (``make pair-abstract`` writes it
to ``build/pastelle_pair/block/pastelle_sa.lef``). It is the same closed
abstract with two openings at each north pin, one on the pin's track and one
on the layer above it, each 0.2 um beyond the pin on both sides. The flow
checks on the block's database that no other net has metal or vias there.
The chip should take this abstract, or views written the same way.

Inside the block, ``clk`` and ``ring_clk`` reach their pins on M7, with a V6
cut onto each pin at x = 62.208-62.240 um and 62.976-63.008 um, which no
abstract shows. A via from above must keep 45 nm from these cuts,
and must not join their M7 wires with a jog. The block is 125.28 um wide, no
multiple of the 64 nm M7 pitch, so in every second instance of a row these
wires lie 32 nm off the chip's M7 tracks. The pair still breaks the two rules
at these pins (*010: first pair layout and chip grid*).

Clocks
------

Inside the block, each clock has its own tree from the north pin. At SS the
insertion delay must be at most 350 ps at every register (the routed block
has 256.4 ps on average and 284.3 ps at most for ``clk``). The chip must
deliver ``clk`` and ``ring_clk`` to the north pins of neighbouring instances
within 30 ps of each other. This limit comes from the abutted ports. Each
block meets hold at every chain and scan port with 15 ps of margin on its
own side, counted from its mean clock arrival, so two neighbours together
cover 30 ps of skew. In the pair the two instances' clock pins lie within
0.2 ps of each other.

The flat timing below shows more room than the 30 ps. As built, the worst
hold path across the shared edge has 83.2 ps of slack at FF, because the
budget counts the neighbour's output from its clock edge, while the real
path also passes its last register's clock-to-output delay and the cells
behind it. The chip should still plan for 30 ps, since the margin beyond it
is not designed in and can shrink with any change to the block.

Resets
------

Both resets are asynchronous at the pins. The chip drives each instance's
``rst_n`` and ``ring_rst_n``, and may share one net among all instances.

==============  ===================  ========================================================
reset           one instance         at power-up, all instances together, row or ring of N
==============  ===================  ========================================================
``rst_n``       8 clk cycles         3N + 8 clk cycles, with ``bc_in_valid`` and
                                     ``rc_in_valid`` 0 at the west end of the row
``ring_rst_n``  4 ring_clk cycles    N + 4 ring_clk cycles, with ``cr_in_frame`` 0 at the
                                     start of the ring
==============  ===================  ========================================================

Both clocks must run during a reset. A row of eight needs 32 clk cycles
(30 ns) at power-up and a ring of all 16 instances needs 20 ring_clk cycles
(80 ns). The longer power-up reset lets the idle chain inputs flush the
random contents of every forwarding register in the row before any instance
leaves reset.

Power
-----

The block's supply pins are its M7 straps, VDD and VSS in turn every 10.8 um
along x, across the whole height. The chip grid runs over them:

=====  =========  ======  =========  ===================================
layer  direction  width   spacing    centres of the VDD straps
=====  =========  ======  =========  ===================================
M8     x          1.6 um  1.0 um     y = 5.1 + 5.2k um, VSS 2.6 um higher
M9     y          1.6 um  1.0 um     x = 1.0 + 5.2k um, VSS 2.6 um further east
=====  =========  ======  =========  ===================================

M7 joins M8 at every crossing over a block. The pair places its grid from
its own lower-left corner, which is the lower-left corner of ``u_west``.

The pair assumes bumps with 16 um pads on a grid of 31.32 um in x and
31.05 um in y, four columns and eight rows over each block, with the first
bump centre at (15.66, 15.525) um from the block's lower-left corner. VDD and
VSS alternate in both directions, so the bump at column i and row j is VDD
when i + j is even. Each rail's bumps are 44 um apart on the diagonal. A bump
feeds each M9 strap of its net that lies wholly under its pad, at the pad's
centre line and 6 um above and below it. For example, the first VDD bump of
``u_west`` feeds the VDD straps at x = 11.4, 16.6 and 21.8 um, at y = 9.525,
15.525 and 21.525 um. The sign-off configuration of the pair lists these
points as its power sources.

Of the 3% static drop allowed on each rail, 1% is spent inside the block and
2% in the chip grid, up to the block's M7 pins. The block's analysis takes
2 mW for each of its seven memories. With the block's own sign-off power of
53 mW for each instance, sign-off reads 0.98% on VDD and 1.44% on VSS for the
chip grid of the pair. It draws each instance's whole current at one point in
the middle of its supply pins, so these figures are on the safe side.

Views
-----

Every view comes from the block's routed database, by ``make`` from the
project root.

========================  ==========================================================  ====================
view                      file                                                        target
========================  ==========================================================  ====================
LEF abstract              ``build/pastelle_sa/views/pastelle_sa.lef``                 ``views``
LEF with pin access       ``build/pastelle_pair/block/pastelle_sa.lef``               ``pair-abstract``
GDS                       ``build/pastelle_sa/final.gds``                             ``final``
netlist                   ``build/pastelle_sa/final.v``                               ``final``
Liberty, SS, TT and FF    ``build/pastelle_sa/views/pastelle_sa_*.lib``               ``views``
SPEF                      ``build/pastelle_sa/8_final.spef``                          ``final``
SDC                       ``constraints/func.sdc``, ``shift.sdc``, ``common.sdc``     in the repository
========================  ==========================================================  ====================

Each Liberty view is written in a session with only its own corner loaded,
from constraints without ``set_driving_cell``. The views include the block's
clock insertion in every arc. A top level that times the block by its views
alone therefore counts a port delay from the block's clock pin, about 250 ps
before the port registers at SS, while the block's own budgets count from
the registers' mean arrival. Flat timing has no such gap.

``make handoff RUN=016`` collects what the chip takes into ``build/handoff/``:
the GDS, the LEF with pin access, the netlist without fill, decap and tap
cells, the Liberty view and SPEF of each corner, and the SDC of both modes.
Each corner's SPEF is the one its Liberty view was written from
(``views/pastelle_sa_ss.spef`` and so on). The ``sdc`` folder holds
``func.sdc`` and ``shift.sdc`` with the ``common.sdc`` that both source,
without ``set_driving_cell``, as the views read it. Both mode files also
source ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, which the folder does
not contain. ``manifest.txt`` gives every file's size and sha256, the commit
and whether its tree was clean, and the run named by ``RUN``. Without ``RUN`` the target fails and writes no manifest.

Only what is out of date is rebuilt. The layout stages go by the content of
their inputs, but the GDS and the views go by file times, so in a fresh
checkout beside an older build they are written once more. Note that the GDS
records the time it was written, so a rebuilt GDS gets a new sha256 even where
its layout is the same.

Flat timing
-----------

``make flat-timing`` links both routed block netlists under the pair's
netlist, reads each instance's parasitics into it, and times the pair's and
the block's constraints at SS and FF. Every path from ``u_west`` into
``u_east`` must have non-negative setup slack at SS and hold slack at SS and
FF, with the clocks as built and with ``u_east``'s clocks 30 ps late and
30 ps early. ``make flat-timing-bad`` repeats the check with 120 ps of skew,
which must fail.

===============  ===========  ==========  ==========
case             setup SS     hold SS     hold FF
===============  ===========  ==========  ==========
as built         +457.4 ps    +185.3 ps   +83.2 ps
u_east +30 ps    +487.4 ps    +155.3 ps   +53.2 ps
u_east -30 ps    +427.4 ps    +215.3 ps   +113.2 ps
u_east +120 ps   +577.4 ps    +65.3 ps    -36.8 ps
===============  ===========  ==========  ==========

The same run shows the pair's own west inputs and east outputs against the
mean clock arrival at the port registers inside the instances. Their worst
hold slack at FF is +12.5 ps at the inputs and +17.8 ps at the outputs.

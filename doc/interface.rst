Pastelle-SA interface
=====================

An instance of Pastelle-SA sits in a row of abutted instances. It forwards
the broadcast chain, the result chain and the configuration ring to its east
neighbour, acts on what is addressed to it, and inserts its own results into
empty cycles of the result chain. The testbench checks the block against this
page and the reference model alone.

Cycle numbers count rising clk edges. "Sampled at edge E" means the value that
a register captures at E. A beat on an input in cycle n is sampled at edge n,
and a beat leaves on an output in cycle n when the output register took it at
edge n-1.

Ports
-----

=================  =====  ======  ========  ===================================================
port               dir    width   clock     use
=================  =====  ======  ========  ===================================================
clk                in     1                 core clock, 937.5 or 833.3 ps by speed grade
ring_clk           in     1                 configuration ring clock, 4 ns, asynchronous to clk
rst_n              in     1       async     core reset, active low
ring_rst_n         in     1       async     ring reset, active low
scan_en            in     1       static    scan shift enable, 0 in functional operation
test_mode          in     1       static    test mode, 0 in functional operation
inst_id            in     4       static    instance ID, tied at the top level
bc_in_data         in     128     clk       broadcast chain, west
bc_in_valid        in     1       clk
bc_in_type         in     4       clk
bc_out_data        out    128     clk       broadcast chain, east
bc_out_valid       out    1       clk
bc_out_type        out    4       clk
rc_in_data         in     64      clk       result chain, west
rc_in_valid        in     1       clk
rc_in_id           in     4       clk
rc_out_data        out    64      clk       result chain, east
rc_out_valid       out    1       clk
rc_out_id          out    4       clk
cr_in_data         in     1       ring_clk  configuration ring, west
cr_in_frame        in     1       ring_clk
cr_out_data        out    1       ring_clk  configuration ring, east
cr_out_frame       out    1       ring_clk
scan_in            in     8       clk       scan chain inputs, west
scan_out           out    8       clk       scan chain outputs, east
=================  =====  ======  ========  ===================================================

Every east port sits at the offset and layer of its west partner, so
``bc_out_*`` of one instance abuts ``bc_in_*`` of the next. The north edge
carries clocks, resets, ``scan_en``, ``test_mode`` and ``inst_id``.

Broadcast chain
---------------

The chain has no backpressure. Every beat, whatever its type or target, leaves
on ``bc_out_*`` exactly 3 cycles after it arrived on ``bc_in_*``, unchanged.
When ``bc_in_valid`` is 0 the data and type are don't-care. The forwarding
registers have no reset and keep forwarding while the block is in reset.

The block acts on a beat only when its own clk logic is out of reset (see
`Resets`_). Beat types:

=====  ================  ==========================================================
type   name              use
=====  ================  ==========================================================
1      tile select       selects instances for the tile beats that follow
2      tile coordinates  three beats carry the coordinates of eight points
3      tile features     one beat carries the 16 features of one point
4      weight select     selects instances, a scale and a first row
5      weight half row   half of one 256-bit weight row, low half first
6      centroid          one centroid for one instance
other                    forwarded and ignored
=====  ================  ==========================================================

Tile select (type 1)

==========  =====================================================================
bits        field
==========  =====================================================================
15:0        instance mask, which selects instance ``inst_id`` when bit ``inst_id`` is 1
25:16       point count P, 0 to 512 (a larger value is taken as 512)
127:26      reserved, 0
==========  =====================================================================

A selected instance sets its point count to P and restarts both tile write
counters at 0. An instance that is not selected stops taking tile beats until
the next tile select that selects it.

A tile is sent as G = ceil(P / 8) groups. Each group is three coordinate beats
followed by eight feature beats, so a tile of 512 points takes 704 beats after
its select beat. Other orders are not supported and give unspecified tile
contents. A centroid may follow the last tile beat in the next cycle.

Coordinate beats of group g hold points 8g to 8g+7. The three beats form a
384-bit word W = {beat 2, beat 1, beat 0} (beat 0 first on the chain). Point
8g+j takes ``W[48j+47:48j]``, with x in bits 15:0, y in 31:16 and z in 47:32,
each signed 16-bit. Feature beat f of the tile (f = 0, 1, ... counted over the
whole tile) holds the features of point f, feature i in bits ``8i+7:8i`` as
signed INT8. Points at P and above are written but never used. Beats beyond
the 64th group are ignored.

Weight select (type 4)

==========  =====================================================================
bits        field
==========  =====================================================================
15:0        instance mask, as for a tile select
17:16       scale, 0 to 2 (3 selects no scale, so the half rows that follow are ignored)
23:18       first row, 0 to 63
127:24      reserved, 0
==========  =====================================================================

An instance that is not selected stops taking half rows until the next weight
select that selects it.

Weight half rows (type 5) then fill rows from the first row upwards: the low
half (bits 127:0) of a row, then its high half (bits 255:128), then the next
row. Half rows beyond row 63 are ignored. A row is written when its high half
arrives.

Weight rows of one scale

======  =====================================================================
rows    content
======  =====================================================================
0-18    layer 1 weights: row i holds input i, channel c in bits ``8c+7:8c`` (INT8)
19-50   layer 2 weights: row 19+j holds input j, channel c in bits ``8c+7:8c`` (INT8)
51-54   layer 1 biases: row 51+q holds channels 8q to 8q+7, channel c in bits ``32(c mod 8)+31:32(c mod 8)`` (INT32)
55-58   layer 2 biases, laid out as layer 1
59-60   layer 1 multipliers: row 59+q holds channels 16q to 16q+15, channel c in bits ``16(c mod 16)+15:16(c mod 16)`` (UINT16)
61-62   layer 2 multipliers, laid out as layer 1
63      unused
======  =====================================================================

Centroid (type 6)

==========  =====================================================================
bits        field
==========  =====================================================================
3:0         instance ID, the only instance that takes the centroid
7:4         reserved, 0
15:8        tag, returned in the result header
31:16       x, signed 16-bit
47:32       y
63:48       z
127:64      reserved, 0
==========  =====================================================================

Result chain
------------

Every valid beat on ``rc_in_*`` leaves on ``rc_out_*`` exactly 3 cycles later,
unchanged. The block inserts a beat of its own only into a cycle whose incoming
beat is empty: its beat then leaves on ``rc_out_*`` with ``rc_out_valid`` 1 and
``rc_out_id`` equal to ``inst_id``, in the cycle in which the empty beat would
have left. Beats of one packet keep their order but may be separated by
upstream traffic. The forwarding registers have no reset.

A result packet is one header beat and twelve feature beats.

Header beat

==========  =====================================================================
bits        field
==========  =====================================================================
63          1
62:15       0
14:12       empty flags, bit 12 for scale 0, set when no candidate lay inside that radius
11:8        instance ID
7:0         tag of the centroid
==========  =====================================================================

Feature beat b (b = 1 to 12) holds scale ``(b-1) / 4`` and channels
``8((b-1) mod 4)`` to ``8((b-1) mod 4) + 7``, channel ``8((b-1) mod 4) + j`` in
bits ``8j+7:8j``. Pooled features lie between 0 and 127, so bit 63 of a feature
beat is always 0, and a receiver finds the next header after a truncated
packet. An empty scale returns 32 zero features.

Packets leave in the order in which their centroids were taken.

Configuration ring
------------------

The ring runs on ``ring_clk``. A packet is 48 bits, most significant bit first,
one bit per cycle, with ``cr_in_frame`` high for exactly those 48 cycles. At
least one cycle with the frame low separates two packets.

==========  =====================================================================
bits        field
==========  =====================================================================
47          1 for a write, 0 for a read
46          broadcast: a write is taken by every instance, and a read is served by none and passes unchanged
45:42       instance ID
41:36       register address
35:32       reserved, 0
31:0        data
==========  =====================================================================

Every instance forwards data and frame through one register, so
``cr_out_*`` follows ``cr_in_*`` by exactly one ``ring_clk`` cycle. The addressed
instance takes a write once its 48th bit has arrived, and overwrites the data
field of a read with the register's value as the packet passes. A frame that is
not exactly 48 bits long is not taken, and sets the malformed status bit of
every instance that it passes. It is forwarded unchanged, except that in a read
addressed to the instance the 17th to 48th bits sent, as far as the frame
reaches, carry the register's value.

Registers

=======  ==============  ==========  =============================================================
addr     name            access      bits
=======  ==============  ==========  =============================================================
0x00     ID              R           3:0 ``inst_id``, 15:8 MAC columns, 31:16 0x5053
0x01     STATUS          R           0 centroid overflow, 1 write while busy, 2 malformed packet,
                                     3 write during commit, 4 commit pending, 5 clear pending
0x02     STATUS_CLEAR    W, reads 0  3:0 mask of sticky bits 3:0 to clear
0x03     COMMIT          R/W         a write requests a commit, and bit 0 reads the commit pending flag
0x04     R2_0_LO         R/W         31:0 of r² for scale 0
0x05     R2_0_HI         R/W         1:0, bits 33:32 of r² for scale 0
0x06     R2_1_LO         R/W         scale 1, as 0x04
0x07     R2_1_HI         R/W         scale 1, as 0x05
0x08     R2_2_LO         R/W         scale 2, as 0x04
0x09     R2_2_HI         R/W         scale 2, as 0x05
0x0A     K               R/W         5:0 k of scale 0, 13:8 scale 1, 21:16 scale 2
0x0B     REL_SHIFT       R/W         3:0 relative-coordinate shift of scale 0, 11:8 scale 1, 19:16 scale 2
0x0C     RQ_SHIFT_L1     R/W         5:0 layer 1 requantization shift of scale 0, 13:8 scale 1, 21:16 scale 2
0x0D     RQ_SHIFT_L2     R/W         layer 2, as 0x0C
other                    R           reads 0, and writes are ignored
=======  ==============  ==========  =============================================================

Unused bits read 0. All registers reset to 0. A k of 0 or above its scale's
maximum (8, 16 and 32) is taken as that maximum, while the register reads back
the value written.

Configuration registers 0x04 to 0x0D sit in the ring domain and do nothing
until a commit. A write to COMMIT sets the pending flag and hands a request to
the clk domain. The clk domain waits until no centroid is outstanding (section
`Requests that meet`_) and copies every configuration register at once. With
the request standing, this is the cycle in which the last outstanding header
leaves on ``rc_out``. A copy taken in cycle c is applied at the end of cycle
c+4 if the request still stands and no centroid is on ``bc_in`` in cycles c-2
to c+1. Otherwise it is dropped and taken again in the same way, so every
centroid runs with one configuration. The pending flag falls once the copy is
applied. A host that keeps centroids outstanding therefore delays a commit. A
write to registers 0x04 to 0x0D while a commit is pending is dropped and sets
status bit 3.

Status bits 0 and 1 are set in the clk domain and held there until cleared.
They reach STATUS through a two-stage synchronizer, so a read sees an event
about 3 ``ring_clk`` cycles after it happened. A write to STATUS_CLEAR clears
bits 2 and 3 at once and hands bits 0 and 1 to the clk domain by a
request/acknowledge handshake, and the clear pending flag is high until the
handshake ends. A mask without bit 0 or 1 starts no handshake. A second clear
of bits 0 and 1 written while one is pending is dropped. An event in the clk
domain during that handshake may or may not survive the clear.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - tile select, coordinate, feature, weight select or half-row beat that
       the instance takes while a centroid is outstanding
     - The beat is acted on at once, because the chain cannot wait, and status
       bit 1 is set. The packets of those centroids are still sent with the
       right tag and ID, but their features and empty flags are unspecified.
       Beats that the instance ignores set nothing.
   * - 17th outstanding centroid
     - Dropped, and status bit 0 is set. Counted at the ports, a centroid is
       outstanding from the cycle in which it is on ``bc_in`` until two cycles
       before its header leaves on ``rc_out``, so a centroid on ``bc_in`` from
       two cycles before a header leaves on sees that entry free.
   * - centroid for a tile of fewer points, or r² of 0
     - The ball query scans the P points of the current tile. A scale with no
       hit returns zeros and sets its empty flag.
   * - k of 0 or above the maximum
     - Taken as the maximum.
   * - commit while centroids are outstanding
     - Waits until none is outstanding, as section `Configuration ring`_ gives.
   * - COMMIT written while a commit is pending
     - Merged into it, or, in the cycle that ends it, runs it once more with
       the same registers. The pending flag falls after the last.
   * - config write while a commit is pending
     - Dropped, and status bit 3 is set.
   * - coordinate RAM: tile write, gather and ball query in one cycle
     - Tile writes first, then the gather, then the ball query. Only the
       latency of a centroid changes. A tile sent again with the values the
       RAMs already hold therefore leaves every packet as it was, although
       status bit 1 is set.
   * - two events on one sticky status bit
     - The bit is a level, which any number of events set once.
   * - clear and event in the same cycle
     - Order free. The event may or may not survive.

Resets
------

Both resets are asserted and released asynchronously at the pins. Each passes
a two-stage synchronizer in its own domain, for assertion and release alike,
so the logic never sees a reset edge near a clock edge.

``rst_n``. A beat on ``bc_in`` sampled at edge E is acted on if and only if
``rst_n`` was high at edge E-1. The block inserts a beat of its own at edge E
only if ``rst_n`` was high at edge E-2. While the clk domain is in reset the
block takes no beat, inserts no result beat and keeps forwarding both chains.
A packet cut by the reset is truncated, and the block sends nothing more of
it. After the reset no instance is selected for tile or weight beats, the
point count is 0, the centroid table is empty, the active configuration holds
reset values until the next commit, and status bits 0 and 1 are 0. RAM
contents are kept. A tile load cut by the reset leaves the tile unspecified
until it is sent again in full. A commit that is pending in the ring domain is
taken after the reset.

``ring_rst_n``. A ring packet whose first bit is sampled at edge F and last
bit at edge L is taken if and only if ``ring_rst_n`` was high at every
``ring_clk`` edge from F-3 to L-1 (two for the synchronizer, one to see the
gap before the frame). A read cut by the reset returns unspecified data. The
reset returns the ring registers to 0, drops a pending commit or clear that the
clk domain has not yet applied, and leaves the active configuration in the clk
domain as it was.

Minimum lengths

==============  ===================  ======================================================================
reset           alone                at power-up, all instances together, in a chain or ring of N
==============  ===================  ======================================================================
``rst_n``       8 clk cycles         3N + 8 clk cycles, with ``bc_in_valid`` and ``rc_in_valid`` 0 at the west end,
                                     and released no earlier than ``ring_rst_n``
``ring_rst_n``  4 ring_clk cycles    N + 4 ring_clk cycles, with ``cr_in_frame`` 0 at the start of the ring
==============  ===================  ======================================================================

At power-up the forwarding registers hold random values. The longer power-up
length lets the idle chain input flush every forwarding register of the row
before any instance leaves reset, so no random beat is taken as a centroid.
Releasing ``rst_n`` no earlier than ``ring_rst_n`` keeps the clk domain from
taking a commit of the ring registers' power-up contents.

Test
----

``scan_en`` and ``test_mode`` are 0 in functional operation. In scan shift
both are 1, every clock gate is open, both reset synchronizers pass the pin
value straight through, and the eight chains shift from ``scan_in`` to
``scan_out`` on ``clk``. Chain 7 holds the ``ring_clk`` registers and shifts on
``ring_clk``. Chains invert, because the scan flip-flops have only an inverted
output.

Pastelle-SA design review
=========================

Before any design work the plan was reviewed against the requirements
alone. Concrete cases were worked through it for one kind of failure at a
time (ordinary operation, limits and mode changes, and the budgets), and only
faults that a failing case could show were kept. Findings raised more than
once were merged, and the plan was fixed as below. Rows R1 to R9 come from
that review. Rows C1 to C3 come from a second review of the resets and port
budgets of *Pastelle-SA specification*, and any later change to the
architecture gets rows in the same way.

Each row names the test or run that must show the fix. The budgets that held
under review were the outline of about 126 x 252 um at 54% (the released die
is 124.416 x 248.832 um, run 015), the 212 pins on each abutting edge, the
500 ps chain budgets, the SRAM read path, the fill-counter loop and a cell
count near 50,000. Clock insertion from the north edge and the split of the
IR drop are close to their limits and are watched.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The ball query had first claim on the single-port coordinate RAM. With
       centroids back to back a 256-cycle scan blocked the gather, and the MAC
       array idled 154 to 208 cycles a centroid (3,046 to 3,100 cycles against
       a goal of 3,000).
     - high
     - Priority is now tile writes, then the gather, then the ball query. A
       scan stretches to at most 312 cycles, hidden under the 2,856 cycles of
       the MLP.
     - Workload run (``FIGURE centroid_cycles``), and a run with a scan in
       progress during a gather.
   * - R2
     - A 4-entry command queue served 16 centroids in flight. Sixteen centroid
       beats back to back lost the sixth and later ones, since the chain has no
       backpressure, and x, y, z and the tag were lost at dequeue although the
       gather and the header need them.
     - high
     - A 16-entry centroid table with one entry per index RF slot, freed when
       the result header leaves.
     - Sixteen centroids back to back to one instance, all returned, and a
       seventeenth that sets the overflow bit and is dropped.
   * - R3
     - MAC_COLUMNS between 17 and 31 needs two passes per weight row. At 24
       columns a centroid took 5,748 cycles, or 4,311 scaled to 32 columns.
     - medium
     - MAC_COLUMNS is 16 or 32, checked at elaboration.
     - The elaboration check, and the workload figures at the chosen value.
   * - R4
     - A tile of 256 coordinate beats and 512 feature beats took 769 cycles
       against the required "about 700".
     - medium
     - Eight points are packed in three coordinate beats, interleaved with
       the feature beats, so a tile takes 704 beats after its select beat.
       The goal is 720 cycles.
     - Workload run (``FIGURE tile_load_cycles``), and tiles of 1, an odd
       number and 512 points against the model.
   * - R5
     - The preload of the next scale wrote its layer 2 multipliers while the
       last neighbour of the current scale was still being requantized, so
       channels 18 to 31 used the wrong multipliers.
     - medium
     - A second bank for the layer 2 multipliers and a preload order that
       overwrites nothing in use (*Pastelle-SA specification*, section "Scale
       boundary"). The boundary costs no cycle.
     - Back-to-back centroids with different multipliers in every channel and
       scale, against the model.
   * - R6
     - A clk reset of one instance cut its neighbours' chain traffic. A
       16-cycle reset of instance 3 during a tile load to instance 5 lost 16
       coordinate beats and shifted every later word. A truncated result packet
       left receivers out of step.
     - high
     - The forwarding registers of both chains and the ring take no reset.
       Header beats have bit 63 set, which no feature beat can have.
     - Runs of pastelle_pair with a reset of one instance during the other's
       tile load and during its own result packet.
   * - R7
     - Overflow was a one-cycle clk pulse synchronized into ring_clk, which
       catches it about 23% of the time. Two overflows in consecutive cycles
       also cancelled in a toggle.
     - medium
     - Status events are sticky levels in clk, synchronized as levels and
       cleared by a request/acknowledge handshake.
     - Overflows in consecutive cycles, read back over the ring, cleared, and
       read again.
   * - R8
     - With 500 ps as the minimum port delay as well, each block passed hold
       alone while the flat pair failed by about 40 ps at FF.
     - medium
     - The minimum input and output delay is 0 on chain, scan and ring ports,
       locked in the specification's limits, so each block repairs its own
       half.
     - Flat timing of pastelle_pair at SS and FF across the shared edge.
   * - R9
     - The north pins on M4 and M6 are horizontal layers on a horizontal edge,
       which the pin placer rejects.
     - medium
     - No change to the layers, because the requirements put every pin on M4
       and M6. The north pins are drawn by script at the boundary and reached
       from above by a via.
     - The pin check script in CI, and the routing of pastelle_pair.
   * - C1
     - rst_n is asserted asynchronously while an instance inserts a result
       beat. The insertion select changes inside the setup window of the 69
       rc_out registers, so some capture the inserted beat and others the idle
       input, and a valid beat with a wrong ID or damaged data reaches the
       neighbour. Neither simulation nor static timing shows it.
     - high
     - Both resets are synchronized on assertion as well as release by two
       stages, and only the synchronized reset reaches logic. No register has
       an asynchronous reset, since no ASAP7 scan flip-flop has one. The
       minimum reset lengths include the two synchronizer cycles.
     - The reset run, with an access in the cycle on each side of the edge
       after reset, and the crossings check of sign-off, which shows that the
       reset pin reaches only the synchronizer.
   * - C2
     - A reset length derived for one block does not flush the unreset
       forwarding registers of a row. After a common 10-cycle reset, random
       beats from the western instances still reach instance 7, and a beat
       with valid 1, type 6 and ID 7 is taken as a centroid.
     - high
     - The power-up minimum is derived from the whole chain: 3N + 8 clk
       cycles for a row of N and N + 4 ring_clk cycles for a ring of N, all
       instances together with idle inputs. One instance alone needs 8 and 4.
     - The reset derivation in *Pastelle-SA specification*, section "Minimum
       lengths", the reset runs, and the row bench (``tb/pastelle_row_tb.sv``,
       ``make check-row-reset``). It resets a row of eight from random starts
       for exactly 3N + 8 clk and N + 4 ring_clk cycles, sees no unrequested
       packet and no changed register, and then serves one centroid in each
       instance against the model.
   * - C3
     - With minimum port delays of 0, the 8 ps hold uncertainty is the only
       allowance for clock skew between abutted instances. A clock 20 ps later
       at the east instance fails hold by 12 ps, while setup has 90.5 ps to
       spare.
     - medium
     - Fixed. The minimum delay of every chain, ring and scan port is -15 ps
       in both modes, so each block keeps 15 ps of hold margin and neighbours
       may differ by 30 ps of clock arrival. The integration notes state that
       limit.
     - Flat timing of pastelle_pair at SS and FF with 30 ps of skew either
       way across the shared edge.

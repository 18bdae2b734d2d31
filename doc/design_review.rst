Pastelle-SA design review
=========================

Before any design work the plan was reviewed against the requirements
alone. Concrete cases were worked through it for one kind of failure at a
time (ordinary operation, limits and mode changes, and the budgets), and only
faults that a failing case could show were kept. Findings raised more than
once were merged, and the plan was fixed as below. Rows R1 to R9 come from
that review. Rows C1 to C3 come from a second review of the resets and port
budgets of *Pastelle-SA specification*, and any later change to the
architecture gets rows in the same way. Rows S1 to S7, in section "Speed grade
1.2 GHz", come from the review of the second speed grade. The rows C1 to C5
of section "Area derivative, revision compact (release 1.4)" belong to that
section and are distinct from the rows C1 to C3 above.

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

Speed grade 1.2 GHz
-------------------

The architecture plan, section "Speed grade 1.2 GHz", adds a grade at 1.2 GHz
(833.3 ps) beside the released 1.067 GHz grade: the same RTL, outline,
memories, pins, chains and clock structure, at a shorter period. The design
review of that section worked it through against the requirements, the
released grade's limits and the project as it stood, once for the budgets and
once for the limits, errors and mode changes. Its findings S1 to S7 are
carried forward below, with the fixes made to the plan and to the locked list
of open items.

The plan's arithmetic held. The worst path of release 1.0.1 (+43.0 ps of
setup at 937.5 ps, run 027) needs 866.5 ps against the 805.3 ps that 833.3 ps
leaves after uncertainty, so 61 ps are to be found. Each block keeps
305.3 ps on its side of a chain port, and 194.7 ps are left at the shared
edge. The static drop was estimated at about 0.94% in the block and 1.51% in
the chip grid, against 1% and 2%; these are estimates, not run figures. The
crossing bounds stay under two ``clk`` periods, and the reset lengths stay
longer than a ``ring_clk`` period. Run 028 (record 028) is the first layout
of the grade: it found 833.3 ps closed with the release recipe (+35.5 ps of
setup at sign-off), a block drop of 0.94% and a chip-grid drop of 1.50%.
Run 029, the release 1.1 run of ``make signoff`` from one clean checkout
(record 029), covers every row below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Floorplan, macro-pin, placement, grid or RTL changes for 1.2 GHz in
       scripts that both grades read would re-place the released 1.067 GHz
       block. Moving a weight RAM or strengthening the grid changes its GDS
       and netlist against the 15 files of the release 1.0.1 manifest, and
       its setup slack could fall from the +43.0 ps of run 027 to +24.3 ps
       and still pass sign-off's record check, which allows 2% of the period
       (18.75 ps).
     - high
     - The grade (``make GRADE=1200``) selects every floorplan, pin,
       placement, grid, Vt and ECO setting of the 1.2 GHz build, and the
       1.067 GHz grade keeps those of release 1.0.1 (commit ``9832d1e``). An
       RTL change for 1.2 GHz is a patch that make applies to a copy for that
       build alone.
     - ``make signoff``, which builds and signs off both grades, and the
       project check ``check-handoff-release``, which compares the 1.067 GHz
       hand-off with the release 1.0.1 manifest byte for byte, in run 029.
   * - S2
     - The pair's inputs did not follow the grade: the block's build folder,
       the configuration's macro paths, the block power of 53.1 mW (run 027),
       the design file's period and the flat-timing constraints at 937.5 ps.
       The block's views hold no register-to-register check, so
       pastelle_pair_1200 could be built and signed off on two 1.067 GHz
       blocks with a clean shared edge. Both grades also handed off a cell of
       one name.
     - high
     - One grade setting drives the pair's block views, block power, period
       and flat-timing constraints, and a check fails when the pair's block
       views come from the other grade. The 1.2 GHz hand-off names its cell
       pastelle_sa_1200, and each grade's Liberty gives ``clk`` a minimum
       period: 833.3 ps at 1.2 GHz. The 1.067 GHz views keep the 906.9 ps at
       SS of release 1.0.1 (run 027), not the plan's 937.5 ps, so that the
       hand-off stays equal to that release (*Pastelle-SA integration*,
       section "Hand-off").
     - ``check-pair-grade``, seen to fail on a 1.067 GHz block under
       pastelle_pair_1200 (``check-pair-grade-bad``, runs 028 and 029); ``flat-timing`` at 833.3 ps for
       pastelle_pair_1200; and ``check-handoff-grade``, which reads each
       grade's hand-off Liberty for the cell name and ``minimum_period``.
   * - S3
     - The functional ECO repaired setup only where slack was negative, which
       never happened at 937.5 ps and will at 833.3 ps. A scan flop swapped
       to SLVT for setup after the scan-shift ECO has a faster clock to QN
       (the kit's SDFHx1 at FF: 38.9 ps in LVT, 33.5 ps in SLVT), which can
       leave its hop to the next scan input short of hold in shift mode at FF
       (about -4 ps in the worked case), and only ``make signoff`` would see
       it.
     - medium
     - The 1.2 GHz flow applies its Vt and sizing plan on the routed block
       (stage ``7_vt``) before the scan-shift ECO, its functional ECO
       (``7_eco``) repairs setup wherever the slack is under 10 ps, a
       hold-only pass in shift mode (``7_eco_shift_hold``) follows it, and
       the final stage reports both modes. The 1.067 GHz flow keeps its
       stages.
     - The final mode report of run 029
       (``build/pastelle_sa_1200/8_final_modes.txt``: func and shift at SS
       and FF), and sign-off's slack in shift mode.
   * - S4
     - The plan asked both pairs to sign off, which the three 'tool:' rows of
       an abutted top forbid at either grade. Sign-off counts the pair's
       outer port budgets from the ideal clock edge, and the outer-port setup
       figure of -128.8 ps (run 027) becomes about -233 ps at 833.3 ps,
       104.2 ps worse.
     - medium
     - ``make signoff`` must end with SIGNOFF PASS for pastelle_sa and
       pastelle_sa_1200 and with SIGNOFF OPEN for pastelle_pair and
       pastelle_pair_1200 on those three rows only, with flat timing passing
       at each grade's period.
     - The verdicts of ``make signoff`` for both pairs in the release 1.1
       run, open only on the three 'tool:' rows.
   * - S5
     - The first locked list of open items had one row, '*', which also
       admitted rows for pastelle_sa and pastelle_pair. A hold miss of 2 ps on
       the released block could be listed and leave it SIGNOFF OPEN unseen.
     - medium
     - The locked list admits rows for pastelle_sa_1200, pastelle_pair_1200
       and own checks with 1200 in their key, and names the pair's three
       'tool:' rows, so a row for pastelle_sa fails the lock.
     - Sign-off's lock check in CI.
   * - S6
     - The locked activity checks bind internal names, and count accumulator
       enables three cycles and hold loads four cycles after the row. A
       register added in the weight-row path moves them, and the check fails
       although the results stay bit-exact.
     - low
     - An RTL change for 1.2 GHz keeps those names and offsets, and one that
       cannot is listed and reported. The 1.2 GHz grade builds the RTL of
       release 1.0.1 unchanged, so no name or offset has moved.
     - ``check-activity`` on the 1.2 GHz grade (``make GRADE=1200
       check-activity``).
   * - S7
     - The specification said that a ring reset's fall reaches ``clk`` within
       at most 3 ``clk`` cycles. With the crossing bound kept at 937.5 ps at
       the 833.3 ps period, the fall can reach the first synchronizer stage
       after the second ``clk`` edge and land 4 cycles after the first one,
       in the cycle that applies a copy taken at that edge. The constraint
       comments also said "one clk period" for a fixed 937.5 ps bound.
     - low
     - Every crossing, reset and ``inst_id`` bound is one ``clk`` period of
       the grade (``CLK_PERIOD_PS``: 937.5 or 833.3 ps), and the comments say
       so. The specification gives the bound for each grade: 3 ``clk``
       cycles after the first ``clk`` edge that follows the clear, 2,812.5 ps
       at 937.5 ps and 2,499.9 ps at 833.3 ps (*Pastelle-SA specification*,
       sections "Crossing bounds" and "Resets").
     - The specification's per-grade bounds, the corrected constraint
       comments, and the sign-off bench of pastelle_sa_1200 with
       ``+period_ns=0.8333`` on every test, its reset tests among them. The
       bench and the gate simulation run without delays, so they show the
       reset behaviour at the 833.3 ps period but not a late arrival at a
       first stage; that is bounded by the constraints, which sign-off
       times.

Functional ECO (release 1.2)
----------------------------

The plan's section on the functional ECO of the parameter preload was given
with the requirements, the earlier findings and the project as released to a
reviewer who had no part in it, and a second reading of the same section was
made by another reviewer with the same material. The figures held: 216 reads
of weight RAM 0 outside centroids in release 1.1 (12 + 65 + 65 + 74), 24 under
the new rule in the workload and basic runs, centroid and tile load cycles
unchanged, and the chip-enable slacks of run 028. Both readings found the
faults E1 to E5, and the plan was fixed as below. Record 030 covers the ECO
runs and records 031 and 032 the release runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - With weight writes no longer restarting the preload, a load of scale 0
       rows 0 to 50 sent right after a load of rows 51 to 62 writes rows 0 to
       4 in the cycles of preload steps 3, 5, 7, 9 and 11. The write takes the
       single port and the RAM returns the old row, so five parameter rows
       fill with it while ``loaded`` still rises. A load just after reset does
       the same, a 64-row load writes row 63 during the second preload step,
       and a load during a centroid spoils the parameters of a centroid sent
       after it.
     - high
     - In a cycle that writes the held scale's RAM, at any row, the preload
       neither reads nor advances (``held_write``), and a half row at rows 51
       to 62 restarts it (``parameter_beat``). Both are decoded a cycle ahead
       from the broadcast port's registers.
     - The directed runs of ``eco/pastelle_preload_tb.sv`` against the model
       (``make REVISION=eco1 check-preload-eco1``): split, reset, full, gaps,
       other_scale and busy, and the split run failing on a copy whose writes
       no longer hold the preload. The same bench is an extra bench of both
       eco1 sign-off configurations.
   * - E2
     - Patching only the fan-in cones of registers leaves the weight RAMs'
       chip enables on the release 1.1 logic, which still enables RAM 0 in
       each low-half cycle of rows 52 to 62 (35 reads where 24 are due), and
       equiv fails on the macro's input.
     - high
     - The patch (``eco/netlist_diff.py``) compares every point that
       equivalence compares, register next states with their clock-gate
       enables, macro inputs and outputs, and copies the cone of each point
       that differs. It found 62 such points at each grade, the three chip
       enables among them.
     - equiv of each eco1 block against its eco1 netlist, and the preload
       counts of ``check-activity-eco1`` on the eco1 RTL (records 030, 031).
   * - E3
     - ``[frozen]`` in the released configurations cannot pass: their design
       files list release 1.1's RTL, so the rtl check fails on the patched
       netlist, and pointing them at the patched RTL would change the start
       database as well.
     - high
     - The ECO'd block is a revision with levels of its own, whose design
       files list a copy of ``rtl/`` with ``eco/preload.patch`` applied, with
       locked copies of their grade's limits. ``rtl/`` stays release 1.1's.
     - ``make signoff`` on the four eco1 levels and the lock check (records
       031, 032).
   * - E4
     - A new flop hung on the nearest leaf buffer lands among the gated
       parameter flops, for example under the layer-1 bias gate, and clocks
       only when that gate opens. Restarts are missed and equiv fails on the
       register's clock.
     - medium
     - Both new flops are ungated in the eco1 netlist, so each hangs on a leaf
       whose path to ``clk`` runs through buffers only, that of the nearest
       flop in one of the shortest chains, and follows that flop in its chain.
       No clock-tree cell is added, moved or resized.
     - equiv (clocks item), ``[frozen]`` clock_tree (only the two flops added)
       and ``check-scan-shift`` on the eco1 blocks (records 030, 031).
   * - E5
     - Taking the activity checks out of the lock to assert the new count
       would break CI, since the check simulates release 1.1's RTL, which
       gives 216.
     - medium
     - The testbench stays locked whole. The count is asserted by
       ``eco/activity_checks.patch`` on a copy of the activity checks, run on
       the eco1 RTL.
     - ``make REVISION=eco1 check-activity-eco1`` in CI and in ``make
       signoff``, and its run on release 1.1's RTL, which must fail on 216.

Power recovery, revision lp (release 1.3)
-----------------------------------------

The plan's section on revision lp was given with the requirements, the
earlier plan and the project as released to one reviewer who had no part in
it, who worked through ordinary operation, limits and mode changes, and the
budgets from the specification, the integration notes, the run records and
the memory views. The plan was then fixed as below. Record 033 gives the
power of the eco1 block before any change, and record 034 the lp runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - P1
     - The plan took the seven SRAMs as a fixed 14 mW and set 47.8 mW, which
       left 5.3 mW to take from logic. Sign-off puts 38.1 mW in the
       memories, 22.9 mW of it clock-pin energy on the free-running clock,
       and only 15.0 mW in logic and clock, most of whose flops are already
       behind gates.
     - high
     - Each SRAM wrapper gets a clock gate enabled by the macro's own enable
       (one per port of the index RF), worth about 20 mW on the views. The
       goal is 42.5 mW, 20 % below 53.1.
     - The breakdown of record 033 before any change, sign-off power of
       ``pastelle_sa_lp`` against the locked goal, and ``make REVISION=lp
       check-activity-lp``, which fails on a copy with a memory gate held
       open.
   * - P2
     - A gate enabled only by a register's load condition blocks that
       register's synchronous reset.
     - medium
     - The synchronized reset goes into every new enable, or the register
       stays ungated. Revision lp adds no logic gate, because the memory
       gates alone take the block well under the goal (record 034). The
       memory gates clock only the macros, which have no reset.
     - Mid-traffic reset runs of the block bench, ``check-reset-x`` and
       ``check-row-reset`` on the lp RTL.
   * - P3
     - With ideal clocks at placement an enable looks 40 to 80 ps better
       than after the tree, since a gate sees the edge before its leaves.
     - medium
     - At placement each memory gate's enable meets with 100 ps held back,
       and it is judged again after the tree with propagated clocks.
     - ``make REVISION=lp check-gates-lp``, with the table of gates at
       placement, after the tree and on the final block in record 034, and
       sign-off slack.
   * - P4
     - lp adds a block and a pair that follows it, so ``make signoff`` with
       ten levels in the two lanes of run 032 would take about 4.7 h.
     - medium
     - lp gets a lane of its own, and the run's time and memory peak are
       measured for ten levels.
     - The release 1.3 ``make signoff`` record.
   * - P5
     - The spare group named MUX2, which the loaded libraries lack, and the
       recovery step moved cells to a higher Vt than the flow loads.
     - low
     - The group uses AO22 in place of a mux. Recovery moves SLVT cells back
       to LVT only, and no RVT cell is used.
     - ``make REVISION=lp check-spares-lp`` and ``check-vt-share`` on
       ``pastelle_sa_lp``.

Area derivative, revision compact (release 1.4)
-----------------------------------------------

The plan's section on revision compact was given with the requirements, the
earlier plan and the project as released to one reviewer who had no part in
it, and the plan was then fixed as below. Record 036 gives the compact runs.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - The plan split the release into one run from a clean checkout for
       each grade. Neither run rebuilds every level, and the design counts
       as signed off only when one ``make signoff`` passes at every level.
       Queuing compact behind lp in the third lane of run 035 does not fit
       either, because that lane already took lp's block (61 minutes) and
       pair (129 minutes) alone.
     - high
     - One ``make signoff`` of all twelve levels, its lanes rebalanced from
       the time and memory of each level's steps in run 035 to end in about
       5.5 h, started at the beginning of a working session. Runs limited
       to some grades or revisions serve development only.
     - Run 037 (record 037): one ``make signoff`` of all twelve levels
       from a clean checkout of ``53928c7`` in 19,307 s, memory peak
       38.5 GB, every part passing.
   * - C2
     - The outline rule rounded up from the synthesized area, so 49 um² more
       cells than estimated (7,297 against 7,248 um²) gave a die of 65 steps
       and 25,232 um², above the locked 24,470 um². The fallback also spoke
       of an outline that signs off, which no larger die can do under that
       limit.
     - high
     - The target is the outline that the chip asks for, 110.592 x
       221.184 um, with the starting utilization stated from the first
       synthesis. A fallback outline keeps the locked goal and is listed as
       missing it, so that level stays open and is not signed off.
     - The size and goals items of sign-off on ``pastelle_sa_compact``, and
       ``make REVISION=compact check-targets-floorplan`` in CI, which holds
       the die to exactly the settings' 110.592 x 221.184 um and the
       starting utilization within 0.70 +- 0.02.
   * - C3
     - The north band has three gaps: the coordinate channel, the gap from
       the index RF to feature RAM 0 with the north pins, and the feature
       channel, about 20.0, 23.8 and 20.0 um in the release. The new core
       leaves 49.9 um for them, so channels of 20 um leave a middle gap of
       9.9 um, under the 14 um row minimum, and the released memory
       placement stops on channels too narrow for a halo above 1.28 um.
     - medium
     - The index RF abuts feature RAM 0, whose facing edges carry no pins.
       Two channels of about 24.9 um remain, and the north pins move into
       the coordinate channel.
     - ``make REVISION=compact check-targets-floorplan`` and
       ``check-targets`` (rows beside memories at least 14 um, keep-outs,
       pin sides), which fail on a floorplan with a 10 um row
       (``tests/cases/narrow_row.tcl``). The narrowest row in run 036 is
       20.9 um.
   * - C4
     - The middle band falls from about 67 to 40 um high and loses about half
       its standard-cell area (8,239 to 4,320 um²), the other bands about a
       fifth. At the release's average density its cells fill it to about
       82%, before the halos and the escapes of the 424 side pins. The
       plan's block average of 62% hid this.
     - medium
     - The placed cell area of lp by band is measured before the first
       trial, and units move out of the middle band (the gather into the
       north channels, pooling and the result buffer above the east weight
       RAM) until no band stands well above the average.
     - The area-by-band tables of record 036 (``compact/area_by_band.tcl``),
       and the routing demand by layer at global route (``make
       REVISION=compact trial``, ``compact/congestion_map.py``).
   * - C5
     - The plan put the rise in power density at 27%, from the whole core.
       The standard-cell area outside the macros falls from about 20,900 to
       14,500 um², so the density where the drop arises rises about 44%,
       and lp's 0.29% becomes about 0.42%.
     - low
     - The figure is corrected. The block's limit of 1% still holds with
       margin.
     - Sign-off's ir item on ``pastelle_sa_compact``: 0.27% in run 036,
       below the corrected 0.42%, because the cells draw no more in all and
       every part of the smaller core lies closer to the M7 pins.

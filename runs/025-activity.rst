025: SRAM and accumulator activity, and a check for the pair's last survivors
==============================================================================

Run 024 left three mutants standing at the pair, all in the west instance,
and none of them changes a port. Sign-off's bench sees only the ports of
``pastelle_pair``, so no run of it can catch them. They do change the power,
because each one enables a RAM or the accumulators in cycles where the block
has nothing to do, and the power figures rest on the bench's activity. We
therefore stated in the specification, section "Memory and accumulator
activity", in which cycles each SRAM and the accumulators are enabled and how
often per tile load and per centroid, and wrote a check of our own that
counts them in simulation. No RTL changed. The RTL is that of commit
``cc7912b`` and the pair bench that of ``8c2ecd7``.

The counts
----------

The counts were derived from the schedule in the specification and the tile
format of the interface, before any simulation. At the pair bench's workload
settings (P = 512, k = 8, 16 and 32, 32 columns) a tile load writes 256
coordinate words and 256 words into each feature RAM, and a centroid reads
312 coordinate words, 56 feature words and 56 index words, writes 8 index
words, reads 420, 828 and 1,644 rows of the three weight RAMs and enables the
accumulators for 2,856 cycles with 112 hold loads.

``tb/pastelle_activity_checks.sv`` is bound into both instances of the pair
bench. It gives each enabled cycle at the macro pins (``ce_in``, ``we_in``,
``wen_in`` and ``ren_in``) and at the accumulator and hold gates to the unit
that asked for it, counts it for that unit's tile load, weight load or
centroid, and compares the count with the specification's. Accumulator cycles
count for the centroid that issued their row three cycles before. Any enable
in an idle cycle, any enable outside a unit's work and any unknown pin fail.
Idle is taken from the units' own states, as the specification defines it, and
never from the enables.

The workload and basic runs pass in both instances, with every per-centroid,
per-tile and per-weight-load count as derived (24 centroids in the workload
run, 18 in the basic run). The totals of the west in the workload run agree
with the counts: 8 x 2,856 + 4 x 51 x 45 = 32,028 accumulator cycles for its
8 full centroids and 4 with k = 3, 11 and 31.

::

   activity pastelle_pair_tb.dut.u_west: 12 centroids, 1 tile loads, 3 weight loads, 14708 idle cycles
   activity pastelle_pair_tb.dut.u_west: preload reads outside centroids 216, 0, 0
   activity pastelle_pair_tb.dut.u_west: accumulator enable 32028 cycles
   activity pastelle_pair_tb.dut.u_west: hold register load 1256 cycles
   ACTIVITY PASS pastelle_pair_tb.dut.u_west
   ACTIVITY PASS pastelle_pair_tb.dut.u_east

One difference from the derivation was found. After a weight load only the 12
parameter rows of scale 0 need to be read again, but each weight write
restarts the preload, so weight RAM 0 is also read in the cycle between two
writes. The 216 reads above are the 12 after reset and 65, 65 and 74 for the
three loads of 63 rows. The results are right, because the last preload runs
whole, and the extra reads cost power only while weights load. The RTL is
frozen, so the specification now states this behaviour, and the check holds
these reads only to the rule that the preload must be running.

Known-bad inputs
----------------

``make check-activity`` runs both runs with the checker, then the workload run
on three copies of the RTL under ``build/checks/activity/``. Each copy has one
survivor put in by a sed script in ``tests/cases/`` (``stuck_fetch_valid``,
``stuck_weight_enable`` and ``stuck_index_write``), and each must print its
own FAIL line for the west. The copy is shared by both instances, so the
east fails as well. The scale 1 weight RAM enable is tied in the MLP, where
the wrapper passes it straight to ``ce_in``, so that the other two scales
keep theirs. The whole target takes 3.7 s on four cores.

::

   ACTIVITY FAIL pastelle_pair_tb.dut.u_west accumulator enable cycles while idle: 14708, expected 0 (cycle 48522, 45513000)
   ACTIVITY FAIL pastelle_pair_tb.dut.u_west weight RAM 1 read cycles while idle: 14708, expected 0 (cycle 48522, 45513000)
   ACTIVITY FAIL pastelle_pair_tb.dut.u_west index RF write cycles while idle: 14708, expected 0 (cycle 48522, 45513000)
   activity check: pass in runs workload basic, and fails on fetch_valid, the scale 1 weight RAM enable and index_write stuck at 1

The scale 1 RAM also fails every centroid (2,856 reads against 828), and the
index RF every fill (272 to 280 writes against 8). With ``fetch_valid`` stuck
the accumulators miss their count by one cycle in only two of the twelve
centroids. With centroids back to back they are busy in every cycle anyway,
which is why the mutant shows only in the 14,708 idle cycles.

Sign-off's mutants
------------------

``signoff run signoff/pastelle_pair.toml --only mutants -j 4`` ran again with
the checker in place (942 s), with inputs identical to those of run 024. The three
mutants still survive, as they must, because sign-off's bench may not reach
inside the DUT.

::

   PASS  mutants      2 of 2 items passed, 942 s
   all: 93.333 % (at least 85), 28 of 30 caught (0 others proved equivalent)
   control: 95 % (at least 70), 19 of 20 caught (2 others proved equivalent)

========  ===========================================================  ===================================
survivor  mutant                                                       caught by
========  ===========================================================  ===================================
2         ``pastelle_mac_array.sv:59``, ``u_west.u_mlp.u_mac_array``   ``check-activity``, accumulators
          ``.fetch_valid`` stuck at 1                                  enabled while idle
11        ``pastelle_sram_64x256.sv:11``, ``ce_in`` of                 ``check-activity``, weight RAM 1
          ``u_west.u_mlp.g_weights[1].u_weights`` stuck at 1           read while idle and per centroid
95        ``pastelle_fill.sv:162``, ``u_west.u_fill.index_write``      ``check-activity``, index RF written
          stuck at 1                                                   while idle and per fill
========  ===========================================================  ===================================

Results
-------

==================================  ======================  ======================
figure                              before (run 024)        after (run 025)
==================================  ======================  ======================
pair mutants, all                   28 of 30                28 of 30
pair mutants, control               19 of 20                19 of 20
pair survivors caught by a check    0 of 3                  3 of 3
activity counts in the spec         none                    7 RAMs, accumulators
activity check                      none                    2 runs pass, 3.7 s
==================================  ======================  ======================

Not run or not checked
----------------------

The check covers the workload and basic runs only. The other ten runs of the
pair bench pass its idle rule and centroid counts, but not all its tile
counts. The load and packet reset runs send a tile select without a tile
after the reset. The padding run leaves its last feature beat valid on the
chain while it configures over the ring, so each instance takes 472 more
feature beats than its 40-point tile has, up to the 512-point limit. The
bench's model takes the same beats and no packet changes, but the feature
RAMs are written 256 times each instead of 20. A reset drops the counts
that are open, unchecked. The extra preload reads during a weight load are not held to a count, and the
operand and product registers of the MAC array are not checked. The checker
runs in the project's simulator alone, not in Verilator, and only on the RTL.
No whole sign-off and no gate simulation were run for this record.
``check-activity`` runs in ``make ci`` and in ``make signoff``.

024: bench additions for test mode, the pair's survivors and a row of eight
===========================================================================

Three gaps in the benches were closed on the frozen RTL of commit ``cdb8e7a``.
No RTL changed. Sign-off's bench and mutants checks ran on the block's final
bench (``--only bench,mutants``). At the pair they ran once on the bench
with the first commit sweep, and the mutants check alone ran again on the
final bench, whose twelve runs were also run in Verilator from two random
starts. The new row check runs by make.

Test mode at the block
----------------------

Run 012 left one survivor at the block: the test enable of the clock gate of
centroid table entry 7 tied low. No functional run raised ``test_mode``, so
no gate's test enable mattered. The overflow run now fills the table, holds
one centroid beat on the chain with valid low and raises ``test_mode`` for
two cycles while the ball query is still on the first centroid. Every entry
then loads that beat's fields, so all sixteen packets must carry its tag and
its result. This is done three times, with the table five entries further on
each time, so every entry is checked at least twice. ``scan_en`` stays low,
because in gate simulation it would shift the stitched chains.

::

   survivor 19 (all): ... u_centroids.g_entry[7].u_gate.u_icg ... test_enable stuck at 0   (run 012)
   19,all,caught,test=overflow,...                                                          (run 024)

The pair's survivors
--------------------

Run 014 left four survivors in the draw over all modules and one in control
logic. Two have new tests.

- Neighbour 30 of scale 2 in the west (``pastelle_fill.sv:145``, bit 2 of the
  kept index inverted during padding). The padding run adds a tile of 40
  points inside every radius in which only point 30 has large features, with
  every weight 1 and k = 32 at scale 2. The pooled maximum then shows whether
  the 31st neighbour kept its index.
- The east's idle condition for a commit (``pastelle_sa.sv:377``). In
  sign-off's mutant it feeds only the start of the copy, so a copy is started
  and dropped again while the table is busy, and the commit lands a cycle
  early once the table empties. The commit run adds two sweeps of one east
  centroid. In the first the centroid is sent 0 to 24 cycles after a commit's
  last ring bit. In the second the commit is sent while two centroids wait
  behind a full result chain, the chain is released, and the third centroid
  follows 0 to 24 cycles later. Every packet must match the old or the new
  configuration whole, never old after new, and the new one must first show
  at 13 and at 17 cycles. These switch points were measured with the bench's
  clock phases and are pinned, not derived. With the mutant emulated in a
  copy of the RTL the second moved to 16. A copy applied although a centroid
  was taken during its 4-cycle wait moved the first to 9.

Sign-off caught the first with the padding run and the second with the
commit run; the bench with only the first sweep caught 27 of 30.

::

   8,all,caught,test=padding,"rtl/pastelle_fill.sv:145: ... g_scale[2].g_position[30].value ..."
   14,all,caught,test=commit,"rtl/pastelle_sa.sv:377: u_east.table_busy stuck at 0 in '!table_busy' ..."

Three survivors are left, each of which we believe changes no port:

- ``fetch_valid`` of the west MAC array stuck at 1. The accumulators then add
  a product in every cycle, but each pass starts from the bias and the hold
  registers are loaded one cycle after the last row, as before. A reset that
  stops the MLP on a layer's last row leaves the hold load high while idle.
  A sweep of 64 such resets over the start of scale 1, and of 90 over the next
  centroid's scale 0, showed no port difference with the mutant emulated in
  both instances and the assertions left out, so that sweep was not kept.
- The chip enable of the west's scale 1 weight RAM stuck at 1. Only the RAM's
  read data while idle changes, which no register takes. The block's run sets
  such a mutant aside by rule; at the pair the analysis does not finish.
- ``index_write`` of the west fill stuck at 1. While idle the fill rewrites
  word 0 of the slot it filled last with the same data, and while it collects
  it writes the new slot's word 0, which the write state overwrites.

Row of eight
------------

``tb/pastelle_row_tb.sv`` chains eight instances as in a row (IDs 0 to 7,
every chain and the ring from each instance into the next). The simulator
starts every instance from random two-state contents, and both resets are
held from time 0 for exactly 3N + 8 = 32 clk and N + 4 = 12 ring_clk cycles
with idle chain inputs. After the chains have flushed, no beat may leave the
result chain for 4,000 cycles, and every instance must read STATUS, COMMIT
and K as 0 and its own ID. Weights, a 64-point tile and a configuration are
then broadcast, and one centroid is sent to each instance. The eight packets
are checked against the model.

``make check-row-reset`` runs it with seeds 1 to 4, then once with a centroid
for instance 7 put on the chain at cycle 22 of the reset, which must fail.
It takes 4.4 s on three cores, so it runs in ``ci`` and in ``signoff-checks``.

::

   rst_n low for 32 clk cycles
   ring_rst_n low for 12 ring_clk cycles
   7 valid broadcast beats from the random start left the east end
   ROW RESET PASS
   ...
   ROW RESET FAIL unrequested result beat 8000000000007777 from ID 7 (cycle 2954, 2770000)

Between 7 and 15 valid random beats left the east end during the flush with
the four seeds, so the random start is real. A reset of only 10 cycles still
passed with seeds 1 and 2: a random beat is taken as a centroid only with
valid 1, type 6 and the right ID, about one in 512, so a short reset is not a
reliable known-bad input and the injected centroid stands in for it.

Results
-------

==============================  ======================  ======================
figure                          before                  after (run 024)
==============================  ======================  ======================
block mutants, all              29 of 30 (run 012)      30 of 30
block mutants, control          20 of 20 (run 012)      20 of 20
pair mutants, all               26 of 30 (run 014)      28 of 30
pair mutants, control           19 of 20 (run 014)      19 of 20
block bench runs                12 pass                 12 pass
pair bench runs                 12 pass                 12 pass
row of eight                    no bench                4 seeds pass, 4.4 s
==============================  ======================  ======================

Not run or not checked
----------------------

Sign-off's gate simulation was not run at either level. The block's overflow
run alone was simulated on the synthesized and on the final netlist of run
012, in four states from unknown and with the cell models from Liberty, and
passed on both (34,535 cycles). No whole sign-off was run. The two switch
points of the commit sweeps hold only for the bench's clock phases and the
present crossing latency, so a change to either needs them measured again.
The row bench runs on RTL only, and a ring of 16 instances (N + 4 = 20 ring_clk
cycles) was not simulated. The first row runs, with the assertions on,
fired the centroid table's assertion at the first clock edge in instance 6:
from the random start the synchronized reset was low at an edge at time 0,
high at the next and then low for the rest of the reset, so the hold-off of
record 013 let the assertions act after a single reset edge. The hold-off
now waits for two low edges in a row (record 013), and the row check runs
with every assertion active (seeds 1 to 10 pass).

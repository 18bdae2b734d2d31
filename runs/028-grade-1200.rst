028: the 1.2 GHz grade at 833.3 ps
==================================

Run 028 is the first layout of the 1.2 GHz grade, ``pastelle_sa_1200`` and
``pastelle_pair_1200``: the RTL of release 1.0.1, the flow of release 1.0.1
at ``clk`` = 833.3 ps (``make GRADE=1200``), and the stages that the grade
adds (``flow/settings_1200.tcl``). It ran in the working tree of commits
``42af18f`` to ``cc0bfc0``, with 8 threads in every layout stage. Its
figures are those of the flow's own reports, of the sign-off command run on
the result (``signoff run signoff/pastelle_sa_1200.toml``, whole, and
``signoff/pastelle_pair_1200.toml``), and of the project's checks at
``GRADE=1200``. The 1.067 GHz grade was built beside it from the same
commits, and its hand-off equals release 1.0.1's in all 15 files
(``check-handoff-release``).

A probe came first: a scratch clone with 833.3 ps written into the
constraints in place of 937.5 ps, laid out through placement and then to
the final stage, with ``signoff --only slack,electrical``. It gave the
figures below to the tenth of a picosecond, so the grade's own flow starts
from the same layout.

Worst paths by class
--------------------

Synthesis maps at the constraints' period, so the netlist of the 1.2 GHz
grade is not the 1.067 GHz one under a shorter clock: synthesis estimated
the 833.3 ps clock missed by 6 ps on the port path ``u_bcast.stage3_data[82]``
to ``bc_out_data[82]``, with 40,410 cells against the
release's 40,403 at 937.5 ps. ``scripts/path_classes.tcl`` reports the
worst setup slack of each class of paths that the plan named, at placement
(estimated wires, ideal clocks) and on the final database (extracted wires,
propagated clocks), both at SS. The 1.067 GHz columns come from the same
script on the 1.067 GHz build of the same commits.

==================================  ===========  ===========  ==========  ==========
class (endpoints)                   1.067 place  1.067 final  1.2 place   1.2 final
==================================  ===========  ===========  ==========  ==========
requantization partial products     +42.3 ps     +41.2 ps     +35.8 ps    +33.6 ps
weight row to MAC array (products)  +36.2 ps     +35.2 ps     +18.1 ps    +31.6 ps
MAC accumulators and hold           -3.2 ps      +48.1 ps     +35.4 ps    +46.7 ps
gather                              +120.1 ps    +102.3 ps    +50.3 ps    +99.7 ps
fill counters                       +305.9 ps    +161.8 ps    +213.8 ps   +76.9 ps
ball query                          +36.6 ps     +30.6 ps     +17.1 ps    +31.3 ps
chain ports in                      +304.2 ps    +146.1 ps    +193.1 ps   +84.4 ps
chain ports out                     +212.5 ps    +176.4 ps    +117.5 ps   +60.0 ps
ring ports                          +1657.2 ps   +1669.1 ps   +1726.4 ps  +1739.3 ps
SRAM outputs                        +505.3 ps    +464.8 ps    +380.7 ps   +330.6 ps
SRAM inputs                         +177.0 ps    +113.0 ps    +193.1 ps   +62.7 ps
==================================  ===========  ===========  ==========  ==========

The worst path of the final 1.2 GHz block runs from the ring's radius
register ``u_cdc.active_config[67]`` through 22 cells of the radius compare
to ``u_ball_query.hit_lane[0]`` (+31.3 ps). The fill counters' worst final
endpoint is a scan input (``SI``), whose hold buffers lengthen it; their
one-cycle update keeps +206.9 ps at ``D`` on placed wires. Chain ports keep
+60.0 ps out and +84.4 ps in against the 500 ps budgets, measured from the
built tree's mean arrival as sign-off measures them.

Vt and sizing plan, placement, pins and grid
--------------------------------------------

No class misses 833.3 ps at any stage, and every one keeps at least
+31.3 ps at the final stage, so the plan adds no SLVT cell of its own:

- Synthesis and the repairs choose between LVT and SLVT as before. The
  block has 4,461 SLVT cells of 48,160, 9.26% (``check-vt-share``), against
  7.77% at 1.067 GHz; the limit is 32%.
- Stage ``7_vt`` resizes, with SLVT allowed, wherever setup slack on the
  routed block's extracted wires is under 15 ps, before the scan-shift ECO.
  Here it read +31.3 ps and left the block as routed:
  ``vt plan: setup slack is over the margin of 15 ps, no cone to resize``.
- No placement, macro-pin or grid change follows from the paths. Global
  routing ended without overflow (at most 2 in one cell on any layer before
  its own repair), and the router left 0 markers. The block's static drop is
  0.94% (below), under its 1% without a stronger grid.
- Hold at FF: the final netlist holds 4,271 hold buffers, all LVT
  (3,116 BUFx2 and 1,155 BUFx4), against 3,774 at 1.067 GHz; the shift-mode
  ECO added 300 of them (499 at 1.067 GHz). Sign-off hold is +7.3 ps at FF.

No RTL change was needed, so no patch exists, and no internal name or MAC
array offset moved (``check-activity`` at 833.3 ps passes).

Stages after routing
--------------------

::

     7_vt        vt plan before: setup 31.255, hold 3.948, cells LVT 43399 SLVT 4461
     7_vt        vt plan: setup slack is over the margin of 15 ps, no cone to resize
     7_eco_shift shift before: setup 644.801, hold -20.787, limit violations 0, nets at router markers 0
     7_eco_shift shift after: setup 644.801, hold 7.572, limit violations 0
     7_eco       func before: setup 31.255, hold 7.572, limit violations 0, nets at router markers 0
     7_eco       func: nothing to mend
     7_eco_shift_hold  shift before: setup 644.801, hold 7.572, limit violations 0, nets at router markers 0
     7_eco_shift_hold  shift: nothing to mend
     8_final     MODE func slow setup 31.3 hold 22.3
     8_final     MODE func fast setup 171.3 hold 7.6
     8_final     MODE shift slow setup 644.8 hold 22.3
     8_final     MODE shift fast setup 735.1 hold 7.6

The functional ECO would have repaired setup under 10 ps, and the hold-only
shift pass would have mended any shift hold that the functional ECO broke;
at this layout neither had work (finding S3 of the design review).

Sign-off of the block
---------------------

``signoff run signoff/pastelle_sa_1200.toml`` (whole, 7 threads) passed 28
checks and failed one, ``record``, because ``runs/signoff.csv`` had no row
for ``pastelle_sa_1200`` yet; that row is written by ``make signoff`` with
``--record``. ``lock`` passed (3 of 3).

::

     PASS  slack        36 of 36 items passed, 599 s
     PASS  ir           2 of 2 items passed, 1028 s
     PASS  rtl          7 of 7 items passed, 923 s
     ERROR record       0 of 1 items passed, 0 s
             error run: runs/signoff.csv has no row for pastelle_sa_1200: run once with --record, and commit it
     figures: ... die_area_um2=30959 ... power_mw=57.904 period_ns=0.8333 setup_slack_ns=0.03549 hold_slack_ns=0.007338 ...
     SIGNOFF FAIL pastelle_sa_1200 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

==============================  ============  ============
figure                          1.067 (027)   1.2 (028)
==============================  ============  ============
setup slack at SS               +43.0 ps      +35.5 ps
hold slack at FF                +8.3 ps       +7.3 ps
placed cells                    47,434        48,160
power in the workload           53.1 mW       57.9 mW
static drop in the block        0.86%         0.94%
clock insertion at SS, max      276.2 ps      282.5 ps
clock skew at SS                30.6 ps       43.9 ps
SLVT share                      7.77%         9.26%
==============================  ============  ============

Sign-off's setup slack in shift mode at SS is +647.6 ps and its hold
+7.3 ps at FF, the same endpoint as in func mode. Power and drop rest on the SRAMs' assumed 2 mW each and their typical-only
views, so they are estimates. The rtl check rests 1,068 of 44,462 compare
points on random cycles, as at 1.067 GHz.

The pair
--------

The pair's abstract of the 1.2 GHz block stopped at first:
``test_mode lies in an opening over a north pin on M4``. The router had run
test_mode's M4 wire from its pin 0.46 um west to a via at x = 63.573 um,
0.12 um short of the ``ring_rst_n`` pin (63.264 to 63.456 um) and inside the
opening of 0.2 um that the abstract cuts on each side of that pin. The
1.067 GHz block has no such wire. Under the 1.2 GHz setting
``abstract_narrow_openings`` the opening now stops one spacing short of the
wire, where it still spans the pin and a least width beyond it:

::

     opening over the pin of ring_rst_n on M4 narrowed to 63.064..63.549 um, clear of test_mode
     opened 20 windows over the north pins in build/pastelle_pair_1200/block/pastelle_sa.lef

The pair then routed with 0 markers and 0 antenna violations. Each block
counts at its own sign-off power, 57.9 mW. Flat timing of both routed
1.2 GHz netlists at 833.3 ps (``make GRADE=1200 flat-timing``):

::

     edge hold FF   as built     worst  +87.92 ps over 441 endpoints, 0 failing
     edge setup SS  u_east +30 ps worst +416.55 ps over 441 endpoints, 0 failing
     edge hold FF   u_east +30 ps worst  +57.92 ps over 441 endpoints, 0 failing
     edge setup SS  u_east -30 ps worst +356.55 ps over 441 endpoints, 0 failing
     edge hold FF   u_east -30 ps worst +117.92 ps over 441 endpoints, 0 failing
     FLAT TIMING PASS
     edge hold FF   u_east +120 ps worst  -32.08 ps over 441 endpoints, 205 failing
     flat timing check: fails with 120 ps of skew between the instances

Sign-off of the pair reads its three 'tool:' rows as at 1.067 GHz: outer
ports at setup -211.0 ps (``u_east/bc_out_data[127]`` to ``bc_out_data[127]``)
and hold -221.8 ps (``bc_in_data[52]`` to ``u_west/bc_in_data[52]``), 424
ports with no buffer, and 424 port nets with no parasitics. These rows stand
in ``signoff/pending`` for ``pastelle_pair_1200`` with their own reasons.

The whole sign-off of ``pastelle_pair_1200`` (8 threads, 3,275 s) passed 24
checks, DRC (130 of 650 windows), IR, gatesim and mutants among them. It
failed two besides its three open rows, both for want of ``--record``:
``levels``, since the block's report said FAIL on its own ``record`` item,
and ``record`` itself. The chip grid's drop is 1.50% on VSS and 1.07% on VDD
with each block at 57.9 mW, against 2%. The mutants leave the same three
survivors as at 1.067 GHz, which ``check-activity`` catches.

::

     OPEN  parasitics   0 of 3 items passed, 14 s
     OPEN  electrical   12 of 13 items passed, 15 s
     OPEN  slack        28 of 36 items passed, 17 s
     PASS  ir           2 of 2 items passed, 2556 s
     PASS  gatesim      24 of 24 items passed, 2696 s
     PASS  drc          3 of 3 items passed, 3257 s
     PASS  mutants      2 of 2 items passed, 3275 s
     FAIL  levels       0 of 1 items passed, 0 s
             fail pastelle_sa: build/signoff/pastelle_sa_1200/report.json says FAIL
     ERROR record       0 of 1 items passed, 0 s
     SIGNOFF FAIL pastelle_pair_1200 (not signed off): 24 passed; failed: levels, record; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults

Memory stayed under 10.2 GB in all, with CI running beside it on 7 cores.

Project checks at 1.2 GHz
-------------------------

``make GRADE=1200 signoff-checks-beside`` passed every check, and each failed
on its known-bad input:

::

     ACTIVITY PASS pastelle_pair_tb.dut.u_west / u_east      (runs workload and basic, +period_ns=0.8333)
     activity check: pass in runs workload basic, and fails on fetch_valid, the scale 1 weight RAM enable and index_write stuck at 1
     target check: pass, and fails on a moved east pin, a die off the 1.728 um grid and a die not 1:2
     SCAN SHIFT PASS: 8 chains shift their pattern through
     VT SHARE PASS: SLVT 9.26% of cells, limit 32%
     CLOCK FIGURES PASS: insertion at most 350 ps and skew at most 80 ps at SS
     VIEW TIMING PASS (SS), (TT), (FF): every port within 10.0 ps of the routed block   (worst -1.9 ps)
     FLAT TIMING PASS
     HANDOFF TIMING PASS (func ss): 862 figures within 1.0 ps; worst sta +0.000 ps (hold)
     HANDOFF TIMING PASS (shift ss): 840 figures within 1.0 ps; worst sta +0.000 ps (hold)
     HANDOFF GRADE PASS: build/handoff_1200 names pastelle_sa_1200 in all 16 files and never pastelle_sa, and its clk minimum_period fits grade 1200
     PAIR GRADE PASS: signoff/pastelle_pair_1200.toml and the pair's views take the grade 1200 block from build/pastelle_pair_1200/ and build/pastelle_sa_1200/, and its power as flow/pair/settings_1200.tcl
     pair grade check: fails on a 1.067 GHz block under pastelle_pair_1200

``check-handoff-grade`` failed once on a missing manifest, since only the
1.067 GHz release check had built one; it now builds the hand-off itself
(commit ``cc0bfc0``). The hand-off repeat check was not run here, since it
rebuilds the views and GDS that the pair's sign-off was reading; it runs at
the end of ``make signoff``.

Not run
-------

- The reset, assertion and row-reset checks simulate the RTL alone, which
  is the same at both grades, and ran at 1.067 GHz only. The row bench's
  period is fixed in the locked bench (937.5 ps).
- Sign-off's DRC drew sampled windows, as at 1.067 GHz.

029: release 1.1
================

Release 1.1 is commit ``9e84ac8``. It adds the 1.2 GHz grade,
``pastelle_sa_1200`` and ``pastelle_pair_1200``, beside the 1.067 GHz grade
of release 1.0.1 (commit ``9832d1e``, run 027), from one set of scripts and
the same RTL (record 028). Its release run is 029: one ``make signoff`` in a
fresh clone of main laid beside the project's locked limits, as CI lays it,
with an empty build folder, then ``make handoff RUN=029`` and ``make
GRADE=1200 handoff RUN=029``. The commits after ``9e84ac8`` change only
records and documents.

Run 029: make signoff
---------------------

``make signoff`` started at 20:47:37 and ended with status 0 after
7,192 s (two hours) on the 15 cores:

::

     make signoff: started at 20:47:37
     make signoff: signoff-inputs at grade 1067 passed at 20:52:24
     make signoff: signoff-inputs at grade 1200 passed at 20:53:36
     make signoff: signoff-checks-beside at grade 1067 passed at 21:06:39
     make signoff: signoff-block-run at grade 1067 passed at 21:08:24
     make signoff: signoff-checks-beside at grade 1200 passed at 21:19:29
     make signoff: signoff-block-run at grade 1200 passed at 21:23:11
     make signoff: signoff-pair-run at grade 1067 passed at 22:01:32
     make signoff: signoff-pair-run at grade 1200 passed at 22:43:17
     make signoff: check-handoff-repeat at grade 1067 passed at 22:46:38
     make signoff: check-handoff-repeat at grade 1200 passed at 22:47:29
     make signoff: 7192 s, every part passed

- Both grades' layouts, views, pairs and hand-off files were built side by
  side (1.067 GHz on cores 0-7, 1.2 GHz on 8-14), in 5 and 6 minutes.
- The sign-off command then ran at one level at a time with 12 threads on
  cores 0-11, each with ``--record``: ``pastelle_sa`` (888 s),
  ``pastelle_sa_1200`` (887 s), ``pastelle_pair`` (2,301 s) and
  ``pastelle_pair_1200`` (2,506 s). Each grade's project checks ran
  beside it on cores 12-14 and had passed by 21:19.
- The hand-off repeat check of each grade ran last, side by side.

Memory peaked at 23.6 GB of 47 GB (sampled every 30 s).

Sign-off verdicts
-----------------

Both blocks sign off, with ``lock`` passing, and every figure of each block
is that of its earlier run: ``pastelle_sa`` as in run 027,
``pastelle_sa_1200`` as in run 028.

::

     pastelle_sa
     PASS  drc          3 of 3 items passed, 823 s
     PASS  mutants      2 of 2 items passed, 840 s
     PASS  ir           2 of 2 items passed, 875 s
     PASS  gatesim      24 of 24 items passed, 878 s
     N/A   record       18 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS pastelle_sa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

     pastelle_sa_1200
     PASS  drc          3 of 3 items passed, 819 s
     PASS  ir           2 of 2 items passed, 825 s
     PASS  mutants      2 of 2 items passed, 840 s
     PASS  gatesim      24 of 24 items passed, 877 s
     N/A   record       18 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS pastelle_sa_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==============================  ==================  ===================
figure                          pastelle_sa         pastelle_sa_1200
==============================  ==================  ===================
clk period                      937.5 ps            833.3 ps
setup slack at SS (func)        +43.0 ps            +35.5 ps
hold slack at FF (func, shift)  +8.3 ps             +7.3 ps
setup slack at SS (shift)       +748.3 ps           +647.6 ps
placed cells                    47,434              48,160
power in the workload           53.1 mW             57.9 mW
static drop in the block        0.86%               0.94%
==============================  ==================  ===================

Power and drop rest on the SRAMs' typical-only views and the assumed 2 mW
each, so they are estimates. The 1.2 GHz flow's stages after routing did
what they did in run 028 (``7_vt`` found +31.3 ps and resized nothing, the
functional ECO and the hold-only shift pass had nothing to mend), and its
final stage reported both modes:

::

     MODE func slow setup 31.3 hold 22.3
     MODE func fast setup 171.3 hold 7.6
     MODE shift slow setup 644.8 hold 22.3
     MODE shift fast setup 735.1 hold 7.6

Both pairs are open on their three 'tool:' rows only, each with its own
row in ``signoff/pending``, and ``levels`` passes on each block's report
of this run:

::

     pastelle_pair
     PASS  lock         3 of 3 items passed, 0 s
     OPEN  parasitics   0 of 3 items passed, 7 s
     OPEN  electrical   12 of 13 items passed, 7 s
     OPEN  slack        29 of 36 items passed, 7 s
     PASS  ir           2 of 2 items passed, 1923 s
     PASS  mutants      2 of 2 items passed, 2278 s
     PASS  drc          3 of 3 items passed, 2295 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF OPEN pastelle_pair (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

     pastelle_pair_1200
     PASS  lock         3 of 3 items passed, 0 s
     OPEN  parasitics   0 of 3 items passed, 8 s
     OPEN  electrical   12 of 13 items passed, 9 s
     OPEN  slack        28 of 36 items passed, 9 s
     PASS  ir           2 of 2 items passed, 1219 s
     PASS  drc          3 of 3 items passed, 1950 s
     PASS  mutants      2 of 2 items passed, 2500 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF OPEN pastelle_pair_1200 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

The open items read as before: at 1.067 GHz setup -128.8 ps at
``scan_out[6]`` and hold -201.2 ps at ``scan_in[0]`` at the outer ports, at
1.2 GHz setup -211.0 ps at ``bc_out_data[127]`` and hold -221.8 ps at
``bc_in_data[52]``; 424 ports with no buffer and 424 port nets with no
parasitics at each grade. Flat timing stands in for them and passes at each
grade's period (below). The pairs' mutants leave the same three survivors at
both grades, each caught by ``check-activity``.

Project checks
--------------

All passed at both grades, and each failed on its known-bad input. The
reset, assertion and row-reset checks simulate the RTL alone, which is the
same at both grades, and ran at the 1.067 GHz grade only. The 1.067 GHz
hand-off equals release 1.0.1's in all 15 files.

::

     1.067 GHz and 1.2 GHz
     TARGETS PASS (floorplan), TARGETS PASS; chain lengths 2003 2003 2003 2004 2003 2003 2004 277
     target check: pass, and fails on a moved east pin, a die off the 1.728 um grid and a die not 1:2
     ACTIVITY PASS pastelle_pair_tb.dut.u_west, u_east (runs workload and basic; at 0.8333 ns for 1.2 GHz)
     activity check: pass in runs workload basic, and fails on fetch_valid, the scale 1 weight RAM enable and index_write stuck at 1
     SCAN SHIFT PASS: 8 chains shift their pattern through
     scan shift check: fails on swapped scan inputs in chain 0
     VT SHARE PASS: SLVT 7.77% of cells, limit 32%          (1.067 GHz)
     VT SHARE PASS: SLVT 9.26% of cells, limit 32%          (1.2 GHz)
     CLOCK FIGURES PASS: insertion at most 350 ps and skew at most 80 ps at SS
     VIEW TIMING PASS (SS), (TT), (FF): every port within 10.0 ps of the routed block
     edge hold FF   u_east +30 ps worst  +54.36 ps over 441 endpoints, 0 failing   (1.067 GHz)
     edge hold FF   u_east +30 ps worst  +57.92 ps over 441 endpoints, 0 failing   (1.2 GHz)
     FLAT TIMING PASS
     edge hold FF   u_east +120 ps worst  -35.64 ps over 441 endpoints, 114 failing   (1.067 GHz)
     edge hold FF   u_east +120 ps worst  -32.08 ps over 441 endpoints, 205 failing   (1.2 GHz)
     flat timing check: fails with 120 ps of skew between the instances
     stand-alone SDC check: fails on an SDC that sources the shared constraints and sign-off's procedure
     HANDOFF TIMING PASS (func ss), (func ff): 862 figures within 1.0 ps; worst sta +0.000 ps (hold)
     HANDOFF TIMING PASS (shift ss), (shift ff): 836 (1.067 GHz) and 840 (1.2 GHz) figures within 1.0 ps
     hand-off timing check: fails on the func SDC with the setup delay of bc_in_data[5] 5 ps later
     HANDOFF GRADE PASS: build/handoff names pastelle_sa in all 16 files and never pastelle_sa_1200, and its clk minimum_period fits grade 1067
     HANDOFF GRADE PASS: build/handoff_1200 names pastelle_sa_1200 in all 16 files and never pastelle_sa, and its clk minimum_period fits grade 1200
     hand-off grade check: fails on the netlist's module and the SS clk minimum_period of the other grade
     PAIR GRADE PASS: signoff/pastelle_pair.toml and the pair's views take the grade 1067 block from build/pastelle_pair/ and build/pastelle_sa/, and its power as flow/pair/settings.tcl
     PAIR GRADE PASS: signoff/pastelle_pair_1200.toml and the pair's views take the grade 1200 block from build/pastelle_pair_1200/ and build/pastelle_sa_1200/, and its power as flow/pair/settings_1200.tcl
     pair grade check: fails on a 1.067 GHz block under pastelle_pair_1200
     hand-off repeat check: 15 files repeat byte for byte in two builds, and a changed hash fails   (each grade)

     1.067 GHz only
     HANDOFF RELEASE PASS: all 15 files equal release 1.0.1's (run 027) byte for byte, and a changed hash fails
     reset check: pass, and fails on an unknown chain input
     assertions: silent after a legal start from random state, and fire on a second start to the fill unit
     row reset check: pass with seeds 1 2 3 4 at 8 instances and seed 1 at 16, and fails on a centroid sent during the reset

Hand-off
--------

``make handoff RUN=029`` wrote the 1.067 GHz manifest, whose 15 files are
those of run 027 (release 1.0.1), and ``make GRADE=1200 handoff RUN=029``
that of the 1.2 GHz grade, in ``build/handoff_1200/`` of the release clone:

::

     design pastelle_sa_1200
     run 029
     commit 9e84ac8d15fca4a8305e6e628669d724b7a0f4c9 clean

     file bytes sha256
     pastelle_sa_1200.gds 78432862 777808b52e2d39f15fda42d3850b4194224777142cef47911266e155011c9267
     pastelle_sa_1200.v 6523844 0f45bca6a3442d32708a0f569272f6280f36476ceb1ae9fb52c3a393cd2f449f
     pastelle_sa_1200.lef 73490 9625fc8223203991309d69e849b0782cd7183829f478d6d4c57723155ca1a8e1
     pastelle_sa_1200_ss.lib 1068652 1756500571aecd7ff218e2c13701e1d01a1989e0b940c9da7d81a470e7925202
     pastelle_sa_1200_ss.spef 68040173 782c59d4600c48fca1245524807f60c2427f2e8b3353aa0b98dbbda975ab490a
     pastelle_sa_1200_tt.lib 1066054 df04e41e6d75f326896c5b331655c666869c8a5e88a4a78a37dcb70fae1be2fc
     pastelle_sa_1200_tt.spef 68040184 1a4a66500f05fe2da554da0b0c54ec0730cca73f669994e53e29ccfcc309cf5c
     pastelle_sa_1200_ff.lib 1086865 b053a6babfe7f1d90bf5514e9780ca168657e0c31b3c3583d9c93833794203b2
     pastelle_sa_1200_ff.spef 68040176 530a106178b2d7f7a6d21845d4b188be69d07ddf23706b53547ddd3ba9cf7f84
     sdc/func_ss.sdc 232210 6e685ecc813ff19a12a44e58e4c3abf39177a1fdc21a46a460efb8d43a8caf5b
     sdc/func_tt.sdc 221394 5bd9ee02da07a6fe515cf06a9a0955914029044cc19a1576cd2dc03d12252151
     sdc/func_ff.sdc 222946 03810ae795fb22ebe8e2395c0bbd5d08dce08cd8d0752fa6300be59836313b52
     sdc/shift_ss.sdc 206379 03a3c6359921031640d82f7ecf736c2daaff3f25c95324e50e0d98db57f1a806
     sdc/shift_tt.sdc 211591 591cbc77b76b84e5a9cc1d9af0fb9a2dd9e0daf4c1c789aa5c0696ddf2db4957
     sdc/shift_ff.sdc 214795 62c9b7dd7da3e647e99a5e220980cf5c0e6381b8a4bc1ffb3293f80fc7e2cb2b

``runs/signoff.csv`` now holds the rows that ``--record`` wrote for
``pastelle_sa_1200`` and ``pastelle_pair_1200``; those of ``pastelle_sa``
and ``pastelle_pair`` are unchanged.

CI
--

``.ci/run`` passed with an empty ``HOME`` in a fresh clone of commit
``9e84ac8``, after the release run had ended and with nothing else running.
``make ci`` took 925 s on the 15 cores, its longest lanes being the pair's
coverage (920 s) and bench (848 s). The 1.2 GHz steps ran in the block and
flow lanes:

::

     CI step ci-signoff-block-at-1200: 62 s, pass
     CI step ci-flow-at-1200: 35 s, pass
     CI step check-targets-at-1200: 35 s, pass
     CI step ci-early-at-1200: 271 s, pass
     CI step ci-signoff-pair: 848 s, pass
     CI step ci-coverage-pair: 920 s, pass
     CI total: 925 s
     CI: every step passed

Not run
-------

- ``make ci`` is not part of ``make signoff``; it ran once on its own (CI
  below).
- Sign-off drew 65 of each block's 325 DRC windows and 130 of each pair's
  650. Its rtl check rests about 1,070 of 44,462 compare points on random
  cycles at each grade, and the equivalence job of CI takes the RTL's
  unknown values as free (record 020).
- The three pair mutants that survive sign-off's bench survive at both
  grades; only the project's activity check catches them.
- The hand-off SDC at TT is written and checked to stand alone, but not
  timed against the project's constraints.
- The row bench runs at 937.5 ps only, since its period is fixed in the
  locked bench.

031: release 1.2
================

Release 1.2 is commit ``43965a3``. It adds revision eco1 of both grades,
``pastelle_sa_eco1``, ``pastelle_sa_1200_eco1`` and their pairs, the
functional ECO of the parameter preload on the routed blocks of release 1.1
(record 030), beside the released levels. Its release run is 031: one
``make signoff`` in a fresh clone of main laid beside the project's locked
limits, as CI lays it, with an empty build folder, then ``make handoff``
for each grade and revision. The commits after ``43965a3`` change only
records and documents.

Two attempts stopped before it, each from an empty build folder:

- On commit ``92ce85b`` the eco1 synthesis of both grades read RTL files
  that nothing had made, because a clean checkout has no patched copy yet
  and the synthesis stamp reads its sources without depending on them.
  Commit ``7864132`` makes the copy first, once for both grades.
- On commit ``7864132`` every layout was built and the sign-off runs had
  begun when the target check failed at the 1.067 GHz release: its new M8
  case moved M7 routes that stand only in the supply straps of the clock-tree
  DEF, so the copy had no signal wire on M8 and passed. Commit ``43965a3``
  moves M7 routes of the NETS section alone, and runs the case only where
  there are some (the routed eco1 layouts). The hand-off repeat check of
  both eco1 grades passed on that attempt's layouts before it was stopped.

Run 031: make signoff
---------------------

``make signoff`` started at 03:58:12 and ended after 9,245 s (2.6 hours)
with status FAILED. It failed only because the sign-off runs of the two
released pairs, ``pastelle_pair`` and ``pastelle_pair_1200``, were stopped
as they began (05:15:55 and 05:16:31). At six threads a lane a pair's
sign-off took about 66 minutes, and the four pairs one after another in two
lanes would have run past the end of the working session. The eco1 pairs,
the new levels, went first instead. The released pairs' layouts are built
as in release 1.1 (their blocks' hand-offs equal the release manifests, and
their flat timing and project checks passed in this run), and their last
sign-off is run 029, ``SIGNOFF OPEN`` on the three 'tool:' rows alone; they
were not signed off again in run 031. Everything else passed:

::

     make signoff: started at 03:58:12
     make signoff: signoff-inputs at grade 1067 passed at 04:03:47
     make signoff: signoff-inputs at grade 1200 passed at 04:05:17
     make signoff: signoff-inputs at grade 1067 revision eco1 passed at 04:15:38
     make signoff: signoff-inputs at grade 1200 revision eco1 passed at 04:15:53
     make signoff: signoff-checks-beside at grade 1067 passed at 04:30:44
     make signoff: signoff-checks-beside at grade 1067 revision eco1 passed at 04:45:25
     make signoff: signoff-block-run at grade 1067 passed at 04:46:05
     make signoff: signoff-block-run at grade 1200 passed at 04:46:25
     make signoff: signoff-checks-beside at grade 1200 passed at 04:59:03
     make signoff: signoff-checks-beside at grade 1200 revision eco1 passed at 05:13:27
     make signoff: signoff-block-run at grade 1067 revision eco1 passed at 05:15:48
     make signoff: signoff-pair-run at grade 1067 FAILED at 05:15:55
     make signoff: signoff-block-run at grade 1200 revision eco1 passed at 05:16:23
     make signoff: signoff-pair-run at grade 1200 FAILED at 05:16:31
     make signoff: signoff-pair-run at grade 1200 revision eco1 passed at 06:22:25
     make signoff: signoff-pair-run at grade 1067 revision eco1 passed at 06:22:42
     make signoff: check-handoff-repeat at grade 1067 passed at 06:26:20
     make signoff: check-handoff-repeat at grade 1200 passed at 06:27:30
     make signoff: check-handoff-repeat at grade 1067 revision eco1 passed at 06:32:11
     make signoff: check-handoff-repeat at grade 1200 revision eco1 passed at 06:32:17
     make signoff: 9245 s, FAILED

- The patched RTL copy was made once, then the release layouts, views,
  pairs and hand-off files of both grades side by side (1.067 GHz on cores
  0-7, 1.2 GHz on 8-14), in 6 and 7 minutes, then those of eco1, in 10
  minutes more.
- The sign-off command ran in two lanes of six threads, 1.067 GHz on cores
  0-5 and 1.2 GHz on 6-11, each with ``--record``: the block (about 30
  minutes), the eco1 block (30), the pair (stopped) and the eco1 pair (66).
- The project checks of each grade and revision ran on cores 12-14 and
  had passed by 05:13. The hand-off repeat checks came last.

Memory stayed under 33 GB of 47 GB (sampled by hand).

``make handoff RUN=031`` then wrote the four hand-offs. Each eco1 LEF is
the release's (sha256 ``ec5f0919...`` at 1.067 GHz, ``9625fc82...`` at
1.2 GHz), and the release hand-offs equal their manifests.

Sign-off verdicts
-----------------

All four blocks sign off, with ``lock`` passing, and on the eco1 blocks
``frozen``, ``equiv``, ``rtl`` and ``goals`` passing. Every figure of each
block is that of its earlier run: the release blocks as in run 029, the
eco1 blocks as in run 030.

::

     pastelle_sa
     PASS  drc          3 of 3 items passed, 1746 s
     PASS  mutants      2 of 2 items passed, 1802 s
     N/A   record       18 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS pastelle_sa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

     pastelle_sa_eco1
     PASS  frozen       7 of 7 items passed, 214 s
     PASS  equiv        6 of 6 items passed, 274 s
     PASS  rtl          7 of 7 items passed, 1556 s
     PASS  mutants      2 of 2 items passed, 1767 s
     PASS  goals        8 of 8 items passed, 0 s
     SIGNOFF PASS pastelle_sa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

     pastelle_sa_1200
     SIGNOFF PASS pastelle_sa_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

     pastelle_sa_1200_eco1
     PASS  frozen       7 of 7 items passed, 220 s
     PASS  equiv        6 of 6 items passed, 286 s
     PASS  rtl          7 of 7 items passed, 885 s
     PASS  mutants      2 of 2 items passed, 1785 s
     PASS  goals        8 of 8 items passed, 0 s
     SIGNOFF PASS pastelle_sa_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

======================  ============  ============  ============  ============
figure                  pastelle_sa   _eco1         _1200         _1200_eco1
======================  ============  ============  ============  ============
setup at SS (func)      +43.0 ps      +42.9 ps      +35.5 ps      +35.5 ps
hold at FF              +8.3 ps       +8.3 ps       +7.3 ps       +7.4 ps
placed cells            47,434        47,412        48,160        48,164
power in the workload   53.1 mW       53.1 mW       57.9 mW       57.9 mW
static drop             0.86%         0.86%         0.94%         0.94%
cells_added             n/a           913           n/a           935
cells_removed           n/a           935           n/a           931
cells_moved, _resized   n/a           0, 0          n/a           0, 0
nets_rerouted           n/a           3,722         n/a           3,727
======================  ============  ============  ============  ============

Both eco1 pairs are open on the three 'tool:' rows alone, which stand
under their own names in ``signoff/pending``; signoff 1.6d still fails them
as 1.6 did (the issue list asked to try them again). Flat timing of each
eco1 pair passed in the project checks with 30 ps of skew either way.

::

     pastelle_pair_eco1
     OPEN  slack        29 of 36 items passed, 20 s
             fail output_setup/func/SS: -0.12401 ns (at least 0), u_east/scan_out[6] to scan_out[6]; 209 of 212 endpoints miss [open: tool: ...]
             fail hold/func/SS: -0.20161 ns (at least 0), scan_in[0] to u_west/scan_in[0]; 212 of 424 endpoints miss [open: tool: ...]
     OPEN  electrical   12 of 13 items passed, 18 s
     OPEN  parasitics   0 of 3 items passed, 18 s
     PASS  drc          3 of 3 items passed, 4000 s
     PASS  mutants      2 of 2 items passed, 4001 s
     SIGNOFF OPEN pastelle_pair_eco1 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

     pastelle_pair_1200_eco1
     OPEN  slack        28 of 36 items passed, 16 s
             fail output_setup/func/SS: -0.21283 ns (at least 0), u_east/bc_out_data[127] to bc_out_data[127]; 209 of 212 endpoints miss [open: tool: ...]
             fail hold/func/SS: -0.22184 ns (at least 0), bc_in_data[52] to u_west/bc_in_data[52]; 212 of 424 endpoints miss [open: tool: ...]
     SIGNOFF OPEN pastelle_pair_1200_eco1 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

=========================  ====================  ====================
figure                     pastelle_pair_eco1    pastelle_pair_1200_eco1
=========================  ====================  ====================
mutants caught             93.3%                 93.3%
chip-grid drop             1.38%                 1.50%
flat timing, hold at FF    +54.1 ps              +58.2 ps
=========================  ====================  ====================

Project checks
--------------

The project's checks of each grade and revision ran beside the sign-off
lanes on cores 12 to 14, and all four sets passed, each bad run failing as
it must (1.067 GHz at 04:30, its eco1 at 04:45, 1.2 GHz at 04:59, its eco1
at 05:13). Lines of the 1.2 GHz eco1 set:

::

     activity check eco1: preload reads 24, 0, 0 in both instances in runs workload basic, and release 1.1 fails on the weight RAM 0 count
     preload check eco1: pass in runs split reset full gaps other_scale busy, and the split run fails with preload_write_unheld.sed
     target check: fails on the routed layout's M7 signal wires moved to M8
     SCAN SHIFT PASS: 8 chains shift their pattern through
     VT SHARE PASS: SLVT 9.17% of cells, limit 32%
     FLAT TIMING PASS
     HANDOFF TIMING PASS (func ss): 862 figures within 1.0 ps; worst sta +0.000 ps (hold)
     hand-off grade check: fails in revision eco1 on a TT clk minimum_period of 649.64856 ps
     HANDOFF LEF PASS: build/handoff_1200_eco1/pastelle_sa_1200.lef equals the LEF of release 1.1 (run 029) byte for byte (73490 bytes), and a LEF with its SIZE line changed fails

The release sets include ``check-handoff-release`` at both grades: the
1.067 GHz hand-off equals release 1.0.1's and the 1.2 GHz hand-off release
1.1's, in all 15 files. The reset, assertion and row checks run in the
release sets; on the eco1 RTL the reset and row checks also passed outside
the run, on the working build of record 030.

Not run or open
---------------

- The released pairs were not signed off in this run (above); run 029 was
  their last sign-off until run 032 (record 032), the whole release run of
  the same commit, which ran the sign-off of every level with nothing
  stopped.
- ``make ci`` was not run by hand on this commit; its new steps ran one by
  one on the working build (``ci-signoff-block-at-eco1`` in 74 s,
  ``equiv-synth-at-eco1`` in 22 s, the eco1 activity and preload checks in
  seconds).
- DRC ran on 65 of each block's 325 windows and 130 of each pair's 650.
- The three pair survivors of release 1.1 survive at eco1 too (93.3%), and
  the project's activity check still catches them at the release; at eco1
  the activity check is the eco1 one, which runs no stuck-at copy.

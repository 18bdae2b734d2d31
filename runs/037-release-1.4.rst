037: release 1.4, the whole sign-off of twelve levels
=====================================================

Run 037 is the release run of release 1.4, commit ``53928c7``: one ``make
signoff`` in a fresh clone of that commit, laid beside the project's locked
limits as CI lays it, with an empty build folder outside the checkout, then
``make handoff RUN=037`` for each grade and revision, compact included.
Nothing was stopped or skipped. Release 1.4 adds revision compact of the
1.067 GHz block (``pastelle_sa_compact``, ``pastelle_pair_compact``, record
036), the lp RTL in the chip's 110.592 x 221.184 um outline, beside the ten
levels of release 1.3, which it leaves as they were.

Run 037: make signoff
---------------------

``make signoff`` started at 03:38:28 and ended after 19,307 s (5.4
hours) with every part passing::

     make signoff: started at 03:38:28
     make signoff: signoff-inputs at grade 1067 passed at 03:44:09
     make signoff: signoff-inputs at grade 1200 passed at 03:45:25
     make signoff: signoff-inputs at grade 1067 revision eco1 passed at 03:56:24
     make signoff: signoff-inputs at grade 1200 revision eco1 passed at 03:56:30
     make signoff: signoff-inputs at grade 1067 revision compact passed at 04:03:38
     make signoff: signoff-inputs at grade 1067 revision lp passed at 04:03:44
     make signoff: signoff-checks-beside at grade 1067 passed at 04:23:24
     make signoff: signoff-block-run at grade 1067 revision lp passed at 04:40:27
     make signoff: signoff-checks-beside at grade 1067 revision eco1 passed at 04:41:26
     make signoff: signoff-block-run at grade 1200 passed at 04:45:49
     make signoff: signoff-block-run at grade 1067 passed at 04:46:20
     make signoff: signoff-checks-beside at grade 1200 passed at 04:59:01
     make signoff: signoff-block-run at grade 1067 revision compact passed at 05:13:27
     make signoff: signoff-checks-beside at grade 1200 revision eco1 passed at 05:17:27
     make signoff: signoff-block-run at grade 1200 revision eco1 passed at 05:28:14
     make signoff: signoff-block-run at grade 1067 revision eco1 passed at 05:29:04
     make signoff: signoff-checks-beside at grade 1067 revision lp passed at 05:36:36
     make signoff: signoff-checks-beside at grade 1067 revision compact passed at 05:54:50
     make signoff: signoff-pair-run at grade 1067 revision lp passed at 06:17:37
     make signoff: signoff-pair-run at grade 1200 passed at 07:13:10
     make signoff: signoff-pair-run at grade 1067 passed at 07:14:38
     make signoff: signoff-pair-run at grade 1067 revision compact passed at 07:17:18
     make signoff: signoff-pair-run at grade 1200 revision eco1 passed at 08:45:35
     make signoff: signoff-pair-run at grade 1067 revision eco1 passed at 08:46:17
     make signoff: check-handoff-repeat at grade 1067 passed at 08:49:38
     make signoff: check-handoff-repeat at grade 1200 passed at 08:50:33
     make signoff: check-handoff-repeat at grade 1067 revision eco1 passed at 08:55:26
     make signoff: check-handoff-repeat at grade 1200 revision eco1 passed at 08:55:31
     make signoff: check-handoff-repeat at grade 1067 revision lp passed at 09:00:04
     make signoff: check-handoff-repeat at grade 1067 revision compact passed at 09:00:15
     make signoff: 19307 s, every part passed

How it ran, as ``make signoff`` schedules it (``checks/checks.mk``):

- The patched RTL copies of eco1 and lp were made once. The release
  layouts, views, pairs and hand-off files of both grades were built side
  by side (1.067 GHz on cores 0-7, 1.2 GHz on 8-14) in 6 and 7 minutes,
  then those of eco1 on them in 11 minutes more, then the lp and compact
  layouts and pairs side by side (lp on cores 0-7, compact on 8-14, both at
  8 threads) in 7 minutes.
- The sign-off command then ran in three lanes, each with ``--record``, one
  level after another. Lane A (1.067 GHz) on cores 0-3 and lane B (1.2 GHz)
  on cores 4-7 had 4 threads each: the block (42 minutes each), the eco1
  block (43 and 42), the pair (105 each) and the eco1 pair (92 each).
  Lane C on cores 8-12 had 5 threads: the lp block (36 minutes), the
  compact block (33), the lp pair (64) and the compact pair (60). Lane C
  ended at 07:17, an hour and a half before lanes A and B.
- The project checks of the six grade and revision sets ran on cores 13-14
  beside the lanes and had all passed by 05:54. The hand-off repeat checks
  came last, in 14 minutes.
- Used memory, sampled once a minute by a loop started with the run, peaked
  at 38.5 GB of 47 GB (04:09, as the three lanes started beside the checks).
  Run 035 peaked at 41.9 GB.

The run took 1.0 hour longer than run 035's 4.3 hours for ten levels, and
0.1 hour longer than the plan of record 036 (5.3 hours). Lane C beat its
plan: both blocks and both pairs took 3.2 hours against 3.8, where run
035's lp lane alone took 3.2 hours on three threads. The grade lanes took
4.7 hours against 4.4. With 4 threads in place of 5, each block took 6 to
7 minutes longer than in run 035, each release pair 105 minutes against 69
and 73, and each eco1 pair 92 against 73 and 76; the pairs' power, static
drop and DRC items took most of the difference. The grade lanes therefore
set the run's length, and lane C's five cores stood idle for its last hour
and a half. A next release run could move one eco1 pair into lane C after
the compact pair, which would end that lane near the grade lanes.

Sign-off verdicts
-----------------

Every level gave the verdict that release 1.4 asks for, on signoff 1.6d.
``lock`` passed at all twelve levels.

::

     SIGNOFF PASS pastelle_sa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pastelle_sa_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pastelle_sa_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pastelle_sa_compact: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pastelle_sa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pastelle_sa_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF OPEN pastelle_pair (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record
     SIGNOFF OPEN pastelle_pair_1200 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record
     SIGNOFF OPEN pastelle_pair_lp (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record
     SIGNOFF OPEN pastelle_pair_compact (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record
     SIGNOFF OPEN pastelle_pair_eco1 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record
     SIGNOFF OPEN pastelle_pair_1200_eco1 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

     pastelle_pair_compact
     OPEN  parasitics   0 of 3 items passed
     OPEN  slack        29 of 36 items passed
     OPEN  electrical   12 of 13 items passed
     PASS  ir           2 of 2 items passed, 2772 s
     PASS  drc          3 of 3 items passed
     PASS  mutants      2 of 2 items passed, 3575 s
     PASS  levels       1 of 1 items passed, 0 s

The six pairs are open on their three 'tool:' rows alone (parasitics,
slack, electrical:port_buffers), each under its own name in
``signoff/pending``; every other check passed at each pair, ``levels``
among them, on the PASS of its block in the same run. The tool rows were
tried again, as at every release, and signoff 1.6d fails them as before.
No pair is signed off; the project's flat timing of both routed instances
stands in for the slack row and passes at each pair (below).

Figures, each equal to the run that first gave it (run 032 for the eight
levels of release 1.2, run 034 for lp, run 036 for compact):

=======================  ============  ============  ============  ============  ============  ============
block figure             pastelle_sa   _eco1         _lp           _compact      _1200         _1200_eco1
=======================  ============  ============  ============  ============  ============  ============
setup at SS (func)       +43.0 ps      +42.9 ps      +23.4 ps      +23.3 ps      +35.5 ps      +35.5 ps
hold at FF               +8.3 ps       +8.3 ps       +10.1 ps      +8.9 ps       +7.3 ps       +7.4 ps
die                      30,959 um²    30,959 um²    30,959 um²    24,461 um²    30,959 um²    30,959 um²
placed cells             47,434        47,412        48,028        47,511        48,160        48,164
power in the workload    53.1 mW       53.1 mW       32.6 mW       32.5 mW       57.9 mW       57.9 mW
static drop              0.86%         0.86%         0.29%         0.27%         0.94%         0.94%
mutants caught           100%          100%          100%          100%          100%          100%
=======================  ============  ============  ============  ============  ============  ============

=======================  ==============  ============  ============  ============  ============  ============
pair figure              pastelle_pair   _eco1         _lp           _compact      _1200         _1200_eco1
=======================  ==============  ============  ============  ============  ============  ============
mutants caught           93.3%           93.3%         93.3%         93.3%         93.3%         93.3%
chip-grid drop           1.38%           1.38%         0.85%         0.78%         1.50%         1.50%
flat timing, hold at FF  +54.4 ps        +54.1 ps      +58.3 ps      +46.3 ps      +57.9 ps      +58.2 ps
=======================  ==============  ============  ============  ============  ============  ============

The power of ``pastelle_sa_compact`` is 32.487 mW against the goal of
42.5 mW and its die 24,461 um² against the goal of 24,470 um² (sign-off's
``goals``). The flat timing figure is the worst edge hold at FF with
``u_east`` 30 ps late, the worse of the two skews; every case passed
(``FLAT TIMING PASS`` in each set) and each bad run, with 120 ps of skew,
failed. ``runs/signoff.csv`` as written by ``--record`` in this run equals
the committed file line for line, so it is not committed again. The run's
twelve PNG pictures differ from the committed ones in no pixel (ImageMagick
``compare -metric AE`` counts 0 in each) and were not committed either.

Project checks and hand-off
---------------------------

All six sets of project checks passed, each bad run failing as it must. At
compact they are those of lp on the compact layout, among them
``check-activity-lp``, ``check-spares-lp`` (65 groups, 520 cells, 1.09%,
15.74 um), ``check-defined-reads-lp``, ``check-gates-lp``, the targets with
the narrow-row case, scan shift, Vt share, clock figures, view timing, flat
timing, hand-off timing and SDC, hand-off grade (the cell name
``pastelle_sa_compact`` in all 16 files), pair grade, the reset and row
reset checks and ``check-handoff-lef-compact``. At the release grades, eco1
and lp, ``check-handoff-release`` passed: the 1.067 GHz hand-off equals
release 1.0.1's manifest, the 1.2 GHz hand-off release 1.1's, both eco1
hand-offs release 1.2's and the lp hand-off release 1.3's, in all 15 files::

    HANDOFF RELEASE PASS: all 15 files of build/handoff equal release 1.0.1 (run 027)'s (checks/release-1.0.1-manifest.txt) byte for byte, and a changed hash fails
    HANDOFF RELEASE PASS: all 15 files of build/handoff_1200 equal release 1.1 (run 029)'s (checks/release-1.1-1200-manifest.txt) byte for byte, and a changed hash fails
    HANDOFF RELEASE PASS: all 15 files of build/handoff_eco1 equal release 1.2 (run 032)'s (checks/release-1.2-eco1-manifest.txt) byte for byte, and a changed hash fails
    HANDOFF RELEASE PASS: all 15 files of build/handoff_1200_eco1 equal release 1.2 (run 032)'s (checks/release-1.2-1200-eco1-manifest.txt) byte for byte, and a changed hash fails
    HANDOFF RELEASE PASS: all 15 files of build/handoff_lp equal release 1.3 (run 035)'s (checks/release-1.3-lp-manifest.txt) byte for byte, and a changed hash fails

The hand-off repeat check passed at each of the six grade and revision
sets.

``make handoff RUN=037`` then wrote the six hand-offs (``build/handoff``,
``_1200``, ``_eco1``, ``_1200_eco1``, ``_lp``, ``_compact``). The file
sections of the five released ones equal their release manifests in
``checks/`` line for line (compared with ``diff``), and that of compact
equals the hand-off of run 036's layout as rebuilt with the scripts of
commit ``a6f8a42``. Each manifest names run 037 and commit ``53928c7`` as
clean. The compact manifest is now ``checks/release-1.4-compact-manifest.txt``,
and after this run ``check-handoff-release`` runs at compact too (commit
``922c488``); it passed on that hand-off and failed on a copy with one hash
changed::

    HANDOFF RELEASE PASS: all 15 files of build/handoff_compact equal release 1.4 (run 037)'s (checks/release-1.4-compact-manifest.txt) byte for byte, and a changed hash fails

After the run
-------------

The commits after ``53928c7`` add checks and records and change no layout,
RTL or hand-off file, so release 1.4's files stand:

- ``0593840``: ``check-handoff-lef-compact`` also holds the release's pin
  order along each edge, layer by layer (106 pins each for M4 and M6 on
  the west and east edges, 8 M4 and 2 M6 on the north), and the north pins'
  spacing (all ten moved west by the same 31.968 um). It passes on the
  compact LEF and fails on a copy with ``bc_in_data[0]`` and
  ``bc_in_data[2]`` swapped with their east partners (two faults, one each
  edge) and on one with ``scan_en`` moved 0.384 um along the edge.
- ``a95d297``: the pair bench patch also requires every register read to be
  known and compares reads four-state, and ``make check-block-bench-patch``
  keeps the same correction for the block and row benches. Three ring cases
  (bit 31 of ID, the commit-pending bit of STATUS and the COMMIT read while
  pending, each made unknown by a one-line change of ``pastelle_ring.sv``)
  and the closed weight RAM gates pass the locked benches and fail the
  patched ones. The patched benches pass every sign-off run of the release,
  eco1 and lp RTL. The earlier listing of an unknown commit-pending bit
  counted as cleared was wrong: the polls read again on an unknown bit, and
  the locked benches fail a COMMIT that stays unknown.
- ``922c488``: the compact manifest and its release check (above).

CI
--

``.ci/run`` passed on a fresh clone of ``922c488`` (the commits above on
top of ``53928c7``) after the sign-off run, with an empty build folder and
an empty HOME, on the otherwise idle machine: every step passed, ``CI
total: 1211 s`` (1,218 s with the package install), exit status 0. Run
036's CI on ``3bccb85`` took 982 s. Every lane ran 6 to 19% longer than
then, the pair's bench 991 s against 836 and its coverage 1,047 against
914, on the same steps, and the block lane, which now also runs both bench
patches (47 and 37 s), is the longest at 1,206 s. Two attempts on the same
commit came first. The first was started with an emptied environment and
failed in its first synthesis step for want of the flow's environment. Some
of its sign-off processes outlived it and wrote into the second attempt's
build folder, in the same place, whose mutants step then refused that
folder. Both were ended by their process groups, and the run above, in a
folder of its own, is the one that counts.

Not run or open
---------------

- The six pairs are ``SIGNOFF OPEN`` on the three 'tool:' rows each, with
  ``make flat-timing`` standing in for the slack row; signoff 1.6d fails
  them as before.
- DRC ran on a fifth of each layout's windows: 65 of 325 at each release
  size block, 56 of 276 at compact, 130 of 650 at each release size pair and
  106 of 529 at the compact pair.
- The pair's three mutants survive sign-off's bench at every pair (93.3%);
  the activity check of each revision catches them.
- The compact pair's outer input ports meet their hold budget at FF by
  +0.28 ps in flat timing.
- The grade lanes set the run's length while lane C stood idle for an hour
  and a half; ``make signoff`` is not rebalanced yet.
- The other open items of the README's status stand unchanged.

035: release 1.3, the whole sign-off of ten levels
===================================================

Run 035 is the release run of release 1.3, commit ``8338a71``: one ``make
signoff`` in a fresh clone of that commit, laid beside the project's locked
limits as CI lays it, with an empty build folder, then ``make handoff
RUN=035`` for each grade and revision, lp included. Nothing was stopped or
skipped. Release 1.3 adds revision lp of the 1.067 GHz block
(``pastelle_sa_lp``, ``pastelle_pair_lp``, record 034) beside the eight
levels of release 1.2, which it leaves as they were.

Run 035: make signoff
---------------------

``make signoff`` started at 19:05:08 and ended after 15,562 s (4.3 hours)
with every part passing:

::

     make signoff: started at 19:05:08
     make signoff: signoff-inputs at grade 1067 passed at 19:10:46
     make signoff: signoff-inputs at grade 1200 passed at 19:12:08
     make signoff: signoff-inputs at grade 1067 revision eco1 passed at 19:23:04
     make signoff: signoff-inputs at grade 1200 revision eco1 passed at 19:23:29
     make signoff: signoff-inputs at grade 1067 revision lp passed at 19:31:04
     make signoff: signoff-checks-beside at grade 1067 passed at 19:49:44
     make signoff: signoff-block-run at grade 1067 passed at 20:05:47
     make signoff: signoff-block-run at grade 1200 passed at 20:06:54
     make signoff: signoff-checks-beside at grade 1067 revision eco1 passed at 20:09:11
     make signoff: signoff-checks-beside at grade 1200 passed at 20:28:10
     make signoff: signoff-block-run at grade 1067 revision lp passed at 20:31:41
     make signoff: signoff-block-run at grade 1067 revision eco1 passed at 20:41:55
     make signoff: signoff-block-run at grade 1200 revision eco1 passed at 20:42:43
     make signoff: signoff-checks-beside at grade 1200 revision eco1 passed at 20:46:17
     make signoff: signoff-checks-beside at grade 1067 revision lp passed at 21:05:02
     make signoff: signoff-pair-run at grade 1067 passed at 21:50:56
     make signoff: signoff-pair-run at grade 1200 passed at 21:55:14
     make signoff: signoff-pair-run at grade 1067 revision lp passed at 22:40:15
     make signoff: signoff-pair-run at grade 1067 revision eco1 passed at 23:04:01
     make signoff: signoff-pair-run at grade 1200 revision eco1 passed at 23:11:12
     make signoff: check-handoff-repeat at grade 1067 passed at 23:14:45
     make signoff: check-handoff-repeat at grade 1200 passed at 23:15:44
     make signoff: check-handoff-repeat at grade 1067 revision eco1 passed at 23:20:08
     make signoff: check-handoff-repeat at grade 1200 revision eco1 passed at 23:20:20
     make signoff: check-handoff-repeat at grade 1067 revision lp passed at 23:24:30
     make signoff: 15562 s, every part passed

How it ran, as ``make signoff`` schedules it (``checks/checks.mk``):

- The patched RTL copies of eco1 and lp were made once. The release
  layouts, views, pairs and hand-off files of both grades were built side
  by side (1.067 GHz on cores 0-7, 1.2 GHz on 8-14) in 6 and 7 minutes,
  then those of eco1 on them in 11 minutes more, then the lp layout and its
  pair on cores 0-7 in 8 minutes.
- The sign-off command then ran in three lanes, each with ``--record``, one
  level after another: lane A (1.067 GHz) on cores 0-4 and lane B
  (1.2 GHz) on cores 5-9 with 5 threads each, the block (35 and 36
  minutes), the eco1 block (36 each), the pair (69 and 73) and the eco1
  pair (73 and 76); lane C (lp) on cores 10-12 with 3 threads, the lp
  block (61 minutes) and then the lp pair (129 minutes, 7,707 s, of which
  DRC and mutants took the last hour). Lane C ended 24 and 31 minutes
  before lanes A and B.
- The project checks of the five grade and revision sets ran on cores 13-14
  beside the lanes and had all passed by 21:05. The hand-off repeat checks
  came last, in 13 minutes.
- Used memory, sampled once a minute by a loop started with the run, peaked
  at 41.9 GB of 47 GB (20:22, while the eco1 blocks of both grades, the lp
  block and the checks ran side by side). Run 032's two lanes peaked at
  28.3 GB. With no swap on the machine, 5 GB was left; a fourth lane or
  more threads per lane would not fit.

The time is 1.0 hour longer than run 032's 3.3 hours for eight levels: lp
adds its inputs (8 minutes) and its repeat check (4) in series, and its lane
takes cores from the others, so lanes A and B now have 5 threads in place of
6 and the checks 2 cores in place of 3; each of their levels took 8 to 17
minutes longer than in run 032. The design review's estimate (P4) was near four and a half
hours for ten levels with lp in a lane of its own.

Sign-off verdicts
-----------------

Every level gave the verdict that release 1.3 asks for, on signoff 1.6d.
``lock`` passed at all ten levels.

::

     SIGNOFF PASS pastelle_sa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pastelle_sa_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pastelle_sa_lp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pastelle_sa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF PASS pastelle_sa_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     SIGNOFF OPEN pastelle_pair (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record
     SIGNOFF OPEN pastelle_pair_1200 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record
     SIGNOFF OPEN pastelle_pair_lp (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record
     SIGNOFF OPEN pastelle_pair_eco1 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record
     SIGNOFF OPEN pastelle_pair_1200_eco1 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

     pastelle_pair_lp
     OPEN  parasitics   0 of 3 items passed, 3735 s
     OPEN  electrical   12 of 13 items passed, 3735 s
     OPEN  slack        29 of 36 items passed, 3735 s
             fail output_setup/func/SS: -0.13942 ns (at least 0), u_east/scan_out[0] to scan_out[0]; 209 of 212 endpoints miss, by 14.38 ns in all [open: tool: ...]
             fail hold/func/SS: -0.21996 ns (at least 0), bc_in_data[122] to u_west/bc_in_data[122]; 212 of 424 endpoints miss, by 40.36 ns in all [open: tool: ...]
             fail hold/func/FF: -0.15026 ns (at least 0), bc_in_data[122] to u_west/bc_in_data[122]; 212 of 424 endpoints miss, by 29.33 ns in all [open: tool: ...]
     PASS  drc          3 of 3 items passed, 7630 s
     PASS  mutants      2 of 2 items passed, 7707 s
     PASS  levels       1 of 1 items passed, 0 s

The five pairs are open on their three 'tool:' rows alone (parasitics,
slack, electrical:port_buffers), each under its own name in
``signoff/pending``; every other check passed at each pair, ``levels``
among them, on the PASS of its block in the same run. No pair is signed
off; the project's flat timing of both routed instances stands in for the
slack row and passes at each pair (below).

Figures, each equal to the run that first gave it (run 032 for the eight
levels of release 1.2, run 034 for lp):

=======================  ============  ============  ============  ============  ============
block figure             pastelle_sa   _eco1         _lp           _1200         _1200_eco1
=======================  ============  ============  ============  ============  ============
setup at SS (func)       +43.0 ps      +42.9 ps      +23.4 ps      +35.5 ps      +35.5 ps
hold at FF               +8.3 ps       +8.3 ps       +10.1 ps      +7.3 ps       +7.4 ps
placed cells             47,434        47,412        48,028        48,160        48,164
power in the workload    53.1 mW       53.1 mW       32.6 mW       57.9 mW       57.9 mW
static drop              0.86%         0.86%         0.29%         0.94%         0.94%
mutants caught           100%          100%          100%          100%          100%
=======================  ============  ============  ============  ============  ============

=======================  ==============  ============  ============  ============  ============
pair figure              pastelle_pair   _eco1         _lp           _1200         _1200_eco1
=======================  ==============  ============  ============  ============  ============
mutants caught           93.3%           93.3%         93.3%         93.3%         93.3%
chip-grid drop           1.38%           1.38%         0.85%         1.50%         1.50%
flat timing, hold at FF  +54.4 ps        +54.1 ps      +58.3 ps      +57.9 ps      +58.2 ps
=======================  ==============  ============  ============  ============  ============

The power of ``pastelle_sa_lp`` is 32.616 mW against the goal of 42.5 mW
(sign-off's ``goals``). The flat timing figure is the worst edge hold at FF
with ``u_east`` 30 ps late, the worse of the two skews; every case passed
(``FLAT TIMING PASS`` in each set) and each bad run, with 120 ps of skew,
failed. ``runs/signoff.csv`` as written by ``--record`` in this run equals
the committed file line for line, so it is not committed again. The run's
ten PNG pictures differ from the committed ones in no pixel (ImageMagick
``compare -metric AE`` counts 0 in each) and were not committed either.

Project checks and hand-off
---------------------------

All five sets of project checks passed, each bad run failing as it must.
At lp they are ``check-activity-lp`` (each memory clock pulses in exactly
its enabled cycles, preload reads 24, 0, 0, and it fails with the
256x128 SRAM's clock gate held open and on the three pair mutants),
``check-spares-lp`` (69 groups, 552 cells, 1.15%, 17.66 um; 24.17 um with a
group removed fails), ``check-defined-reads-lp`` (free and fixed unknowns
give equal netlists; eco1 fails), ``check-gates-lp``, the targets, scan
shift, Vt share (SLVT 1.99%), clock figures, view timing, flat timing,
hand-off timing and SDC, hand-off grade, pair grade, the reset and row reset
checks and ``check-handoff-lef-lp`` (the lp LEF keeps the outline and pins
of release 1.0.1's LEF, and a moved pin fails). At the release grades
``check-handoff-release`` passed (the 1.067 GHz hand-off equals release
1.0.1's manifest and the 1.2 GHz hand-off release 1.1's, in all 15 files)
and at eco1 ``check-handoff-lef-eco1``. The hand-off repeat check passed at
each of the five grade and revision sets.

``make handoff RUN=035`` then wrote the five hand-offs (``build/handoff``,
``_1200``, ``_eco1``, ``_1200_eco1``, ``_lp``). The file sections of the
four released ones equal those of run 032's manifests (release 1.2) line
for line, compared with ``diff`` on the manifests of both runs; that of lp
equals run 034's. Each manifest names run 035 and commit ``8338a71`` as
clean.

CI
--

``.ci/run`` ran on a fresh clone of ``5e358bb`` (this record's commit,
records and documents after ``8338a71``) after the sign-off run, with an
empty build folder and an empty HOME, on the otherwise idle machine: every
step passed, ``CI total: 1023 s``, exit status 0.

Not run or open
---------------

- The five pairs are ``SIGNOFF OPEN`` on the three 'tool:' rows each, with
  ``make flat-timing`` standing in for the slack row; signoff 1.6d fails
  them as before.
- The eco1 hand-offs of release 1.2 have no manifest in ``checks/``, so no
  project check compares them with their release; this run compared them
  with run 032's manifests by hand, outside the checks.
- DRC ran on 65 of each block's 325 windows and 130 of each pair's 650.
- The pair's three mutants survive sign-off's bench at every pair (93.3%);
  the activity check of each revision catches them.
- The other open items of the README's status stand unchanged.

032: release 1.2, the whole sign-off
====================================

Run 032 is the release run of release 1.2, commit ``43965a3``: one ``make
signoff`` in a fresh clone of that commit, laid beside the project's locked
limits as CI lays it, with an empty build folder, then ``make handoff
RUN=032`` for each grade and revision. Nothing was stopped or skipped. It
completes run 031 (record 031), which ran on the same commit but stopped
the sign-off runs of the two released pairs to fit the working session.

Run 032: make signoff
---------------------

``make signoff`` started at 06:52:50 and ended after 11,957 s (3.3 hours)
with every part passing:

::

     make signoff: started at 06:52:50
     make signoff: signoff-inputs at grade 1067 passed at 06:57:45
     make signoff: signoff-inputs at grade 1200 passed at 06:58:56
     make signoff: signoff-inputs at grade 1067 revision eco1 passed at 07:08:54
     make signoff: signoff-inputs at grade 1200 revision eco1 passed at 07:09:07
     make signoff: signoff-checks-beside at grade 1067 passed at 07:21:50
     make signoff: signoff-checks-beside at grade 1067 revision eco1 passed at 07:34:47
     make signoff: signoff-block-run at grade 1067 passed at 07:35:51
     make signoff: signoff-block-run at grade 1200 passed at 07:36:22
     make signoff: signoff-checks-beside at grade 1200 passed at 07:47:49
     make signoff: signoff-checks-beside at grade 1200 revision eco1 passed at 07:59:43
     make signoff: signoff-block-run at grade 1067 revision eco1 passed at 08:01:58
     make signoff: signoff-block-run at grade 1200 revision eco1 passed at 08:02:36
     make signoff: signoff-pair-run at grade 1200 passed at 08:58:11
     make signoff: signoff-pair-run at grade 1067 passed at 08:58:26
     make signoff: signoff-pair-run at grade 1200 revision eco1 passed at 10:00:52
     make signoff: signoff-pair-run at grade 1067 revision eco1 passed at 10:02:59
     make signoff: check-handoff-repeat at grade 1067 passed at 10:06:22
     make signoff: check-handoff-repeat at grade 1200 passed at 10:07:23
     make signoff: check-handoff-repeat at grade 1067 revision eco1 passed at 10:12:03
     make signoff: check-handoff-repeat at grade 1200 revision eco1 passed at 10:12:07
     make signoff: 11957 s, every part passed

How it ran, as ``make signoff`` schedules it (``checks/checks.mk``):

- The patched RTL copy of eco1 was made once. The release layouts, views,
  pairs and hand-off files of both grades were built side by side (1.067 GHz
  on cores 0-7, 1.2 GHz on 8-14) in 5 and 6 minutes, then those of eco1 on
  them in 10 minutes more.
- The sign-off command then ran in two lanes of six threads, 1.067 GHz on
  cores 0-5 and 1.2 GHz on 6-11, each with ``--record``, one level after
  another: the block (about 27 minutes), the eco1 block (26), the pair (56)
  and the eco1 pair (62 and 64). DRC and mutants take most of a pair's run
  (3,330 to 3,866 s).
- The project checks of the four grade and revision sets ran on cores 12-14
  beside the lanes and had all passed by 07:59. The hand-off repeat checks
  came last, in 9 minutes.
- Used memory, sampled once a minute by a loop started with the run, peaked
  at 28.3 GB of 47 GB (07:44, while the block runs and the checks ran side
  by side).

The run ended within the four hours that the plan allows for eight levels.

Sign-off verdicts
-----------------

Every level gave the verdict that release 1.2 asks for. ``lock`` passed at
all eight levels.

::

     pastelle_sa
     SIGNOFF PASS pastelle_sa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     pastelle_sa_eco1
     SIGNOFF PASS pastelle_sa_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     pastelle_sa_1200
     SIGNOFF PASS pastelle_sa_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     pastelle_sa_1200_eco1
     SIGNOFF PASS pastelle_sa_1200_eco1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

     pastelle_pair
     OPEN  parasitics   0 of 3 items passed, 16 s
     OPEN  slack        29 of 36 items passed, 16 s
             fail output_setup/func/SS: -0.12884 ns (at least 0), u_east/scan_out[6] to scan_out[6]; 209 of 212 endpoints miss [open: tool: ...]
             fail hold/func/SS: -0.20123 ns (at least 0), scan_in[0] to u_west/scan_in[0]; 212 of 424 endpoints miss [open: tool: ...]
     OPEN  electrical   12 of 13 items passed, 18 s
     PASS  corners      11 of 11 items passed, 19 s
     PASS  drc          3 of 3 items passed, 3360 s
     PASS  mutants      2 of 2 items passed, 3382 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF OPEN pastelle_pair (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

     pastelle_pair_1200
     OPEN  slack        28 of 36 items passed, 14 s
             fail output_setup/func/SS: -0.21096 ns (at least 0), u_east/bc_out_data[127] to bc_out_data[127]; 209 of 212 endpoints miss [open: tool: ...]
             fail hold/func/SS: -0.22184 ns (at least 0), bc_in_data[52] to u_west/bc_in_data[52]; 212 of 424 endpoints miss [open: tool: ...]
     SIGNOFF OPEN pastelle_pair_1200 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

     pastelle_pair_eco1
     SIGNOFF OPEN pastelle_pair_eco1 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

     pastelle_pair_1200_eco1
     SIGNOFF OPEN pastelle_pair_1200_eco1 (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

The four pairs are open on their three 'tool:' rows alone (parasitics,
slack, electrical:port_buffers), each under its own name in
``signoff/pending``; every other check passed at each pair, ``levels``
among them, on the PASS of its block in the same run. The pair is not
signed off. The block's views are written one corner a session, so that the
fast view keeps the fast clock-to-output: the pair's hold at the outer ports
reads -137.7 ps at FF against -201.2 ps at SS (1.067 GHz), and the
project's ``check-view-timing`` found each corner's view within 10 ps of
the routed block at SS, TT and FF. The sign-off command's ``corners``
check passed at every pair; in signoff 1.6d its items judge corner files,
spans and cell and wire delays, and none of them names the views.

Figures, each equal to run 031's and, for the released levels, to run
029's:

=======================  ============  ============  ============  ============
block figure             pastelle_sa   _eco1         _1200         _1200_eco1
=======================  ============  ============  ============  ============
setup at SS (func)       +43.0 ps      +42.9 ps      +35.5 ps      +35.5 ps
hold at FF               +8.3 ps       +8.3 ps       +7.3 ps       +7.4 ps
placed cells             47,434        47,412        48,160        48,164
power in the workload    53.1 mW       53.1 mW       57.9 mW       57.9 mW
static drop              0.86%         0.86%         0.94%         0.94%
cells_added, _removed    n/a           913, 935      n/a           935, 931
cells_moved, _resized    n/a           0, 0          n/a           0, 0
nets_rerouted            n/a           3,722         n/a           3,727
=======================  ============  ============  ============  ============

=======================  ==============  ============  ============  ============
pair figure              pastelle_pair   _eco1         _1200         _1200_eco1
=======================  ==============  ============  ============  ============
mutants caught           93.3%           93.3%         93.3%         93.3%
chip-grid drop           1.38%           1.38%         1.50%         1.50%
flat timing, hold at FF  +54.4 ps        +54.1 ps      +57.9 ps      +58.2 ps
=======================  ==============  ============  ============  ============

The flat timing figure is the worst edge hold at FF with ``u_east`` 30 ps
late, the worse of the two skews; every case passed (``FLAT TIMING PASS``
in each set). ``runs/signoff.csv`` as written by ``--record`` in this run
equals the committed file line for line, so it is not committed again. The
run's PNG pictures differ from the committed ones in no pixel (ImageMagick
``compare -metric AE`` counts 0 in each of the nine) and only in their date
fields, and were not committed either.

Project checks and hand-off
---------------------------

All four sets of project checks passed, each bad run failing as it must:
among them the flat timing of each pair, the activity check of each
revision (at eco1: preload reads 24, 0, 0, and release 1.1's RTL fails), the six
directed preload runs at both eco1 grades, the scan shift, Vt share, clock
figures and view timing checks, ``check-handoff-release`` (the 1.067 GHz
hand-off equals release 1.0.1's and the 1.2 GHz hand-off release 1.1's in
all 15 files) and ``check-handoff-lef-eco1`` (each eco1 LEF equals its
grade's release LEF). The hand-off repeat check passed at each grade and
revision.

``make handoff RUN=032`` then wrote the four hand-offs. Their 15 files each
are byte-equal to those of run 031 (the file sections of the manifests are
the same), and each manifest names run 032 and commit ``43965a3`` as clean.

CI
--

``make ci`` ran on a further fresh clone of ``43965a3`` after the sign-off
run, with an empty build folder and an empty HOME, on the otherwise idle
machine: every step passed, in 975 s. Its longest steps were the pair's
coverage (933 s) and the pair's sign-off checks (873 s), in lanes beside
the rest; the eco1 steps took 11 s (activity), 10 and 9 s (preload at each
grade), 69 and 68 s (block sign-off checks) and 30 s (equivalence through
the synthesized netlist).

::

     CI step ci-signoff-pair: 873 s, pass
     CI step check-activity-eco1-at-eco1: 11 s, pass
     CI step ci-coverage-pair: 933 s, pass
     CI step equiv-synth-at-eco1: 30 s, pass
     CI total: 975 s
     CI: every step passed

After the release: the eco1 activity check and the pair's mutants
-----------------------------------------------------------------

Three of the pair's mutants survive sign-off's bench, which sees only the
pair's ports (93.3% at every pair). At the release ``check-activity`` runs
the workload on copies of the RTL with each put in and must see its idle
enable (record 025). The eco1 activity check of release 1.2 ran no such
copy, so at eco1 no check caught them. Commit ``024b38a``, after this run,
adds the same three copies to ``check-activity-eco1`` (``eco/tests.mk``),
made from the patched eco1 RTL and checked with the eco1 counts; each must
print its own FAIL line. On the working build, at 4 threads:

::

     ACTIVITY FAIL pastelle_pair_tb.dut.u_west accumulator enable cycles while idle: 14723, expected 0 (cycle 48522, 45513000)
     ACTIVITY FAIL pastelle_pair_tb.dut.u_west weight RAM 1 read cycles while idle: 14723, expected 0 (cycle 48522, 45513000)
     ACTIVITY FAIL pastelle_pair_tb.dut.u_west index RF write cycles while idle: 14723, expected 0 (cycle 48522, 45513000)
     activity check eco1: preload reads 24, 0, 0 in both instances in runs workload basic, release 1.1 fails on the weight RAM 0 count, and eco1 fails on fetch_valid, the scale 1 weight RAM enable and index_write stuck at 1

The check took 11 s. It is a test change after the release; no design,
layout or sign-off input changed, so run 032 stands for release 1.2, whose
own eco1 activity check lacks these copies.

Not run or open
---------------

- The pairs are ``SIGNOFF OPEN`` on the three 'tool:' rows each, with
  ``make flat-timing`` standing in for the slack row; signoff 1.6d fails
  them as before.
- DRC ran on 65 of each block's 325 windows and 130 of each pair's 650.
- The three pair survivors of release 1.1 survive sign-off's bench at eco1
  too (93.3%). In release 1.2 only the release's activity check catches
  them; the eco1 activity check catches them from the commit after it
  (above).
- The other open items of the README's status stand unchanged.

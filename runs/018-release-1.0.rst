018: release 1.0
================

Release 1.0 is commit ``e4381e4``. In a fresh clone of it,
with an empty build folder, ``make signoff`` ran once as one command in 77
minutes on 8 cores: the block's flow to GDS and views (2 minutes), its whole
sign-off with ``--record`` (21 minutes), the pair's flow (under a minute),
the pair's whole sign-off with ``--record`` (53 minutes), and the project's
checks. ``make handoff RUN=018`` then collected the hand-off in 4 s, without
rerunning any stage.

Sign-off
--------

The block signs off. Its layout is the same as run 015's, figure for figure;
only the bench figures moved with the bench runs of record 024.

::

     PASS  slack        36 of 36 items passed
     PASS  gatesim      24 of 24 items passed
     PASS  drc          3 of 3 items passed
     PASS  mutants      2 of 2 items passed
     N/A   record       18 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS pastelle_sa: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The pair does not sign off. Every check passes but the three on the pending
list, where the sign-off command cannot serve an abutted top built from a
hardened block (record 016 gives their report lines and the check that
stands in):

::

     OPEN  parasitics   0 of 3 items passed, 8 s
     OPEN  slack        29 of 36 items passed, 14 s
     OPEN  electrical   12 of 13 items passed, 14 s
     PASS  ir           2 of 2 items passed, 2494 s
     PASS  gatesim      24 of 24 items passed, 2631 s
     PASS  drc          3 of 3 items passed, 3154 s
     PASS  mutants      2 of 2 items passed, 3161 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF OPEN pastelle_pair (not signed off): 24 passed; open: parasitics, slack, electrical; not applicable: lock, frozen, antenna, rebuilt, goals, faults, record

``lock`` reads not applicable in a clone outside the project's own tree,
which has no copy of the locked limits beside it; the limit files in
``signoff/`` are the locked ones (run 015 passed ``lock``). ``--record``
wrote both levels' figures, which are committed in ``runs/signoff.csv``. The
pair's row holds the figures of a run that is open, the outer ports' slack
among them, so a later pair run is compared with those.

==================================  ================  ================
figure                              block             pair
==================================  ================  ================
setup slack at SS                   +43.0 ps          -128.8 ps (open)
hold slack at FF                    +8.3 ps           -201.2 ps (open)
flat timing, edge hold FF, +30 ps   n/a               +54.4 ps
placed cells / cells of all levels  47,434            80,324 (synthesis)
static drop, VDD / VSS              0.86% / 0.83%     0.98% / 1.38%
power, workload at TT               53.1 mW           106.2 mW
line / branch coverage              99.7% / 99.0%     99.7% / 98.2%
mutants, all / control              100% / 100%       93.3% / 95%
DRC markers judged                  0 (65 windows)    0 (130 windows)
==================================  ================  ================

The pair's three surviving mutants are a MAC array fetch flag, a weight
RAM's chip enable and the fill unit's index write, each held to change no
port by reasoning only (record 024).

Project checks
--------------

All passed in the same run, and each failed on its known-bad input:

::

     reset check: pass, and fails on an unknown chain input
     assertions: silent after a legal start from random state, and fire on a second start to the fill unit
     row reset check: pass with seeds 1 2 3 4, and fails on a centroid sent during the reset
     target check: pass, and fails on a moved east pin, a die off the 1.728 um grid and a die not 1:2
     SCAN SHIFT PASS: 8 chains shift their pattern through
     VT SHARE PASS: SLVT 7.77% of cells, limit 32%
     CLOCK FIGURES PASS: insertion at most 350 ps and skew at most 80 ps at SS
     VIEW TIMING PASS (SS), (TT), (FF): every port within 10.0 ps of the routed block
     FLAT TIMING PASS
     flat timing check: fails with 120 ps of skew between the instances

Hand-off
--------

``build/handoff/manifest.txt`` of the release clone:

::

     run 018
     commit e4381e4033eed095f5bfe40a02cb08cdb1b45e37 clean

     file bytes sha256
     pastelle_sa.gds 78312146 60fe2b1601b147d09416629a219bf3c73f10a9b0d3d235c1d0be633101056132
     pastelle_sa.v 6460352 875c8d495df3bae8d7635557fcb11091111f34c10bc00e15459046de9816cdaa
     pastelle_sa.lef 73475 ec5f0919d7d49b4712b49f61bed8e492599d82016fc557bff7ffcd9fd3b43051
     pastelle_sa_ss.lib 1063230 781a253ce8f4b6bf21b7b72e328244d67023620e9e4c2e712ff77a869a772ba0
     pastelle_sa_ss.spef 68622512 2282505fd1c125dcf51ce0c240ff1d45845714875347809788ba28710e5447f4
     pastelle_sa_tt.lib 1066558 3c12e76d459c4ba4c929ba3784cf13ee9f99d4b66a6f91a8c9525d009ea42399
     pastelle_sa_tt.spef 68622505 838d165be8691ddaa47d3551b55a7dfb016be8efab7d7ef36c6c15b785b55e10
     pastelle_sa_ff.lib 1088454 ead84b6741182049bf189a3deea0de110a2741bbfb4ba97aad0d124c86c16310
     pastelle_sa_ff.spef 68622574 d02931fd5a41f16f2071d64d952631e03aed5b1ee6e00766bdfe2f798dd6bf4c
     sdc/func.sdc 2784 5e88a77757a9e5dd5140471e1a5969c3cc32b7ba74dc8139c89a550d2f929f61
     sdc/shift.sdc 1898 6bbd3e41c0a393e2efacc103f06bdc73de1baff5ecd7f14e4ca1dbad33aa29f7
     sdc/common.sdc 1824 d63b3b12671a636e5e8be88f0824623eebb636eb84f67d6427c090fa1c97213b

The GDS records the time it was written, so a rebuild gives another sha256
for the same layout. The Liberty views were compared with the routed block
and flat timing ran on the hand-off's netlist and SPEF, both in this run.

CI
--

``.ci/run`` passed in 1,001 s on commit ``b6fdb4d``, whose design and
checks are those of the release, and in 852 s on ``8fd1047``, this record's
first commit (record 017 gives the step times). The two
commits between it and the release add record 017 and drop the pair's record
row from ``signoff/pending``, neither of which CI reads.

Not run
-------

Sign-off drew 65 of the block's 325 DRC windows and 130 of the pair's 650.
The rtl check rests 1,070 of 44,462 compare points on 20,000 random cycles,
and the equivalence job of CI takes the RTL's unknown values as free (record
020). A ring of 16 instances was not simulated, and the row bench runs on
RTL only. Timing and power through the SRAMs rest on their typical-only views
and an assumed 2 mW each, so those figures are estimates.

Runs
====

Each run that moves the design's figures has a row here, and each run that
decided something has a record. The outline is taken from the first synthesis
of the full RTL and stays fixed from RTL freeze on.

Slack is the worst over both corners, on estimated wires up to placement and
on extracted wires once the block is routed. Markers are those the router
left, and area counts cells and memories over the core.

=====  ==========  ==========  ==========  ========  ========  ========  =======  ================
run    record      stage       setup WNS   TNS       hold WNS  overflow  markers  area
=====  ==========  ==========  ==========  ========  ========  ========  =======  ================
001    `001`_      synthesis   -82.6 ps    -3.1 ns   n/a       n/a       n/a      16,266 um²
002    `002`_      placement   +17.9 ps    0         -7.4 ps   n/a       n/a      17,785 um² (59%)
003    `003`_      routing     +23.8 ps    0         +3.3 ps   0         21       18,663 um² (62%)
004    `004`_      final       +40.1 ps    0         +5.0 ps   0         1        18,148 um² (60%)
005    `005`_      final       +40.3 ps    0         +2.2 ps   0         0        18,126 um² (60%)
006    `005`_      final       +40.9 ps    0         +8.6 ps   0         0        18,167 um² (60%)
007    `005`_      sign-off    +31.1 ps    0         +8.1 ps   0         0        18,172 um² (60%)
008    `006`_      sign-off    +32.5 ps    0         +7.9 ps   0         0        18,206 um² (60%)
009    `006`_      sign-off    +34.3 ps    0         +8.2 ps   0         0        18,176 um² (60%)
012    `012`_      sign-off    +43.5 ps    0         +8.0 ps   0         0        18,217 um² (60%)
015    `015`_      sign-off    +43.0 ps    0         +8.3 ps   0         0        18,104 um² (60%)
018    `018`_      sign-off    +43.0 ps    0         +8.3 ps   0         0        18,104 um² (60%)
027    `027`_      sign-off    +43.0 ps    0         +8.3 ps   0         0        18,104 um² (60%)
028    `028`_      sign-off    +35.5 ps    0         +7.3 ps   0         0        18,211 um² (60%)
029    `029`_      sign-off    +43.0 ps    0         +8.3 ps   0         0        18,104 um² (60%)
029    `029`_      sign-off    +35.5 ps    0         +7.3 ps   0         0        18,211 um² (60%)
030    `030`_      sign-off    +42.9 ps    0         +8.3 ps   0         0        18,107 um² (60%)
030    `030`_      sign-off    +35.5 ps    0         +7.4 ps   0         0        18,215 um² (61%)
031    `031`_      sign-off    +42.9 ps    0         +8.3 ps   0         0        18,107 um² (60%)
031    `031`_      sign-off    +35.5 ps    0         +7.4 ps   0         0        18,215 um² (61%)
032    `032`_      sign-off    +43.0 ps    0         +8.3 ps   0         0        18,104 um² (60%)
032    `032`_      sign-off    +35.5 ps    0         +7.3 ps   0         0        18,211 um² (60%)
032    `032`_      sign-off    +42.9 ps    0         +8.3 ps   0         0        18,107 um² (60%)
032    `032`_      sign-off    +35.5 ps    0         +7.4 ps   0         0        18,215 um² (61%)
034    `034`_      sign-off    +23.4 ps    0         +10.1 ps  0         0        18,186 um² (60%)
035    `035`_      sign-off    +43.0 ps    0         +8.3 ps   0         0        18,104 um² (60%)
035    `035`_      sign-off    +35.5 ps    0         +7.3 ps   0         0        18,211 um² (60%)
035    `035`_      sign-off    +42.9 ps    0         +8.3 ps   0         0        18,107 um² (60%)
035    `035`_      sign-off    +35.5 ps    0         +7.4 ps   0         0        18,215 um² (61%)
035    `035`_      sign-off    +23.4 ps    0         +10.1 ps  0         0        18,186 um² (60%)
036    `036`_      global      +33.1 ps    0         +7.0 ps   0         n/a      18,194 um² (77%)
036    `036`_      sign-off    +23.3 ps    0         +8.9 ps   0         0        18,145 um² (77%)
037    `037`_      sign-off    +43.0 ps    0         +8.3 ps   0         0        18,104 um² (60%)
037    `037`_      sign-off    +35.5 ps    0         +7.3 ps   0         0        18,211 um² (60%)
037    `037`_      sign-off    +42.9 ps    0         +8.3 ps   0         0        18,107 um² (60%)
037    `037`_      sign-off    +35.5 ps    0         +7.4 ps   0         0        18,215 um² (61%)
037    `037`_      sign-off    +23.4 ps    0         +10.1 ps  0         0        18,186 um² (60%)
037    `037`_      sign-off    +23.3 ps    0         +8.9 ps   0         0        18,145 um² (77%)
=====  ==========  ==========  ==========  ========  ========  ========  =======  ================

Run 001 gives synthesis's own timing with ideal clocks. Run 003 stitched the
scan chains by placement, run 004 in clock order, run 005 set the weight RAMs
apart, run 006 added the shift-mode ECO and the port buffers, and run 007 kept
those buffers from later repairs. Run 008 took the RTL fix in the MAC array
and the MLP, run 009 doubled the M5 supply straps, and run 012 took the last
back-end RTL and is the first whole sign-off to pass. Record `013`_ declares
the RTL freeze on that source. Run 015 rebuilt the block on the outline of
record 013's changes after freeze, whose width lies on the 1.728 um track
grid, and signs off. Record `020`_ gives the three attempts that made the
equivalence job of CI conclusive, record `024`_ the bench runs that catch the
last block mutant and two of the pair's and the row-of-eight reset bench, and
record `017`_ the time of CI before and after its steps ran in lanes. Run
018 is release 1.0: ``make signoff`` from a clean checkout of commit
``e4381e4``, with the same layout as run 015. Record `025`_ gives the check
of SRAM and accumulator activity that catches the pair's last three
mutants. Run 027 is release 1.0.1, ``make signoff`` from a clean checkout of
commit ``9832d1e`` with the same layout again; its record also gives run
026, the attempt before it, which failed the hand-off repeat check.

Run 028 is the first layout of the 1.2 GHz grade, ``pastelle_sa_1200``, at
833.3 ps: the release 1.0.1 recipe with the grade's Vt and sizing stage, its
functional ECO margin and its hold-only shift pass. Its record gives the
worst paths by class at placement and at the final stage for both grades.
Its area counts the same memories and 48,160 cells. Run 029 is release 1.1:
``make signoff`` from a clean checkout of commit ``9e84ac8``, which built
both grades again with the layouts of runs 027 (first row, 937.5 ps) and 028
(second row, 833.3 ps).

Run 030 is revision eco1, the functional ECO of the parameter preload on the
routed release database of each grade (first row 937.5 ps, second row
833.3 ps): the patch of 62 compare points, the failed placements before the
placer spread the new cells, and the first sign-off of both eco1 blocks. Run
031 is release 1.2: ``make signoff`` from a clean checkout of commit
``43965a3``, with the eco1 layouts of run 030 built again (rows for the eco1
blocks; the release blocks repeat run 029), and the released pairs' sign-off
stopped. Run 032 is the whole release run of the same commit, nothing
stopped, with rows for the 1.067 GHz and 1.2 GHz release blocks and then
their eco1 blocks; every figure repeats runs 029 and 031.

Record `033`_ splits the power of the eco1 block of run 032 by unit and
cell class before revision lp. Run 034 is revision lp, ``pastelle_sa_lp``:
the eco1 function laid out anew with gated memory clocks, defined
out-of-range reads, spare cells and the recovery step, at 32.6 mW against
eco1's 53.1 mW. Its record also gives the trial layout and the three runs
that failed before it. Run 035 is release 1.3: ``make signoff`` from a
clean checkout of commit ``8338a71``, which built all ten levels again, with
rows for the release blocks of both grades, their eco1 blocks and the lp
block; every figure repeats runs 032 and 034. Run 036 is revision compact,
``pastelle_sa_compact``: the lp RTL in the chip's outline of
110.592 x 221.184 um, with its one floorplan trial at global route (first
row) and the routed block that signs off at 32.5 mW (second row). Run 037
is release 1.4: ``make signoff`` from a clean checkout of commit
``53928c7``, which built all twelve levels again, with rows for the release
blocks of both grades, their eco1 blocks, the lp block and the compact
block; every figure repeats runs 032, 034 and 036.

The pair's runs build ``pastelle_pair`` on the block's latest run. Edge slack
is the worst over every path from ``u_west`` into ``u_east`` in the flat run,
with 30 ps of skew either way, and the drop is sign-off's, for the chip grid.
Run 011 took three bump points on each strap and run 014 the pair's own
abstract with openings over the north pins. Run 016 is the pair on run 015's
block, with no DRC marker, and runs 018 and 027 the releases' rebuilds of it,
with each block at its own sign-off power of 53.1 mW. Run 028 is
``pastelle_pair_1200`` on run 028's 1.2 GHz block, at 833.3 ps and 57.9 mW
a block, with the abstract's opening over ``ring_rst_n`` narrowed. Run 029
rebuilt both pairs in release 1.1 (first row 1.067 GHz, second 1.2 GHz).
Run 032 rebuilt all four pairs in release 1.2: the release pairs of both
grades, then ``pastelle_pair_eco1`` and ``pastelle_pair_1200_eco1`` on the
eco1 blocks. Run 034 is ``pastelle_pair_lp`` on run 034's lp block, at
32.6 mW a block. Run 035 rebuilt all five pairs in release 1.3, in the
order of run 032 and then the lp pair. Run 036 is ``pastelle_pair_compact``
on run 036's compact block, at 32.5 mW a block, with bumps on the same four
columns and eight rows a block and the abstract's opening over ``rst_n``
narrowed. Run 037 rebuilt all six pairs in release 1.4, in the order of run
035 and then the compact pair.

=====  ==========  ==========  ==========  ============  ============  =======
run    record      block run   edge setup  edge hold FF  drop VSS      markers
=====  ==========  ==========  ==========  ============  ============  =======
010    `010`_      008         +434.8 ps   +60.3 ps      2.10%         0
011    `011`_      009         +420.6 ps   +59.4 ps      1.44%         0
014    `011`_      012         +427.4 ps   +53.2 ps      1.44%         0
016    `016`_      015         +409.5 ps   +54.4 ps      1.37%         0
018    `018`_      018         +409.5 ps   +54.4 ps      1.38%         0
027    `027`_      027         +409.5 ps   +54.4 ps      1.38%         0
028    `028`_      028         +356.6 ps   +57.9 ps      1.50%         0
029    `029`_      029         +409.5 ps   +54.4 ps      1.38%         0
029    `029`_      029         +356.6 ps   +57.9 ps      1.50%         0
032    `032`_      032         +409.5 ps   +54.4 ps      1.38%         0
032    `032`_      032         +356.6 ps   +57.9 ps      1.50%         0
032    `032`_      032         +413.7 ps   +54.1 ps      1.38%         0
032    `032`_      032         +356.6 ps   +58.2 ps      1.50%         0
034    `034`_      034         +433.4 ps   +58.3 ps      0.85%         0
035    `035`_      035         +409.5 ps   +54.4 ps      1.38%         0
035    `035`_      035         +356.6 ps   +57.9 ps      1.50%         0
035    `035`_      035         +413.7 ps   +54.1 ps      1.38%         0
035    `035`_      035         +356.6 ps   +58.2 ps      1.50%         0
035    `035`_      035         +433.4 ps   +58.3 ps      0.85%         0
036    `036`_      036         +325.6 ps   +46.3 ps      0.78%         0
037    `037`_      037         +409.5 ps   +54.4 ps      1.38%         0
037    `037`_      037         +356.6 ps   +57.9 ps      1.50%         0
037    `037`_      037         +413.7 ps   +54.1 ps      1.38%         0
037    `037`_      037         +356.6 ps   +58.2 ps      1.50%         0
037    `037`_      037         +433.4 ps   +58.3 ps      0.85%         0
037    `037`_      037         +325.6 ps   +46.3 ps      0.78%         0
=====  ==========  ==========  ==========  ============  ============  =======

.. _001: 001-first-synthesis.rst
.. _002: 002-first-placement.rst
.. _003: 003-clock-tree.rst
.. _004: 004-first-route.rst
.. _005: 005-first-signoff-timing.rst
.. _006: 006-supply-drop.rst
.. _012: 012-block-signoff.rst
.. _013: 013-rtl-freeze.rst
.. _015: 015-outline-on-track-grid.rst
.. _016: 016-pair-on-track-grid.rst
.. _017: 017-ci-time.rst
.. _018: 018-release-1.0.rst
.. _020: 020-equivalence.rst
.. _024: 024-bench-additions.rst
.. _025: 025-activity.rst
.. _027: 027-release-1.0.1.rst
.. _028: 028-grade-1200.rst
.. _029: 029-release-1.1.rst
.. _030: 030-eco1.rst
.. _031: 031-release-1.2.rst
.. _032: 032-release-1.2-signoff.rst
.. _033: 033-power-breakdown.rst
.. _034: 034-lp.rst
.. _035: 035-release-1.3.rst
.. _036: 036-compact.rst
.. _037: 037-release-1.4.rst
.. _010: 010-pair-layout.rst
.. _011: 011-pair-flat-timing.rst

027: release 1.0.1
==================

Release 1.0.1 is commit ``9832d1e``. It changes no RTL, constraint or layout
step of release 1.0 (commit ``e4381e4``, run 018). It adds a hand-off SDC for
each mode and corner that reads without the sign-off command, writes the GDS
without time stamps, states the SRAM and accumulator activity in the
specification and checks it (record 025), and runs the row bench once as a
ring of sixteen. Its release run is 027; run 026, the first attempt, failed
in one project check and is described below.

Both runs were made in a fresh clone of main laid beside the project's
locked limits, as CI lays it, with an empty build folder: ``make signoff``
as one command, then ``make handoff RUN=NNN``.

Run 026: the hand-off did not repeat
------------------------------------

Run 026 on commit ``b0fba4e`` gave the same sign-off verdicts as run 027
below, with ``lock`` passing at both levels, and every project check passed
but one. ``check-handoff-repeat`` found ``sdc/func_ss.sdc`` and
``sdc/shift_ss.sdc`` different between its two builds. The two files held
the same lines, but the ``set_timing_derate`` lines of the three memory
cells came out of the timer in another order in each build. The finishing
step of the hand-off SDC now sorts those lines (commit ``9832d1e``).
Finishing the raw files of both builds again with it gave the same bytes in
all six SDC files. No other file differed.

Run 027: sign-off
-----------------

``make signoff`` ran in 5,741 s (96 minutes) on 8 cores: the block's
flow to GDS and views, its whole sign-off with ``--record`` (1,172 s), the
pair's flow, the pair's whole sign-off with ``--record`` (3,626 s), and the
project's checks. It ended with status 0. ``make handoff RUN=027`` then wrote
the manifest without rerunning any stage.

The block signs off, and ``lock`` passes, which read not applicable in
run 018. Every layout figure is that of run 018, and ``--record`` wrote the
same figures into ``runs/signoff.csv``.

::

     PASS  lock         2 of 2 items passed, 0 s
     PASS  slack        36 of 36 items passed, 201 s
     PASS  ir           2 of 2 items passed, 1014 s
     PASS  drc          3 of 3 items passed, 1105 s
     PASS  mutants      2 of 2 items passed, 1169 s
     PASS  gatesim      24 of 24 items passed, 1172 s
     N/A   record       18 figures were written to runs/signoff.csv, not compared
     SIGNOFF PASS pastelle_sa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The pair does not sign off. Every check passes but the three on the pending
list, whose reasons begin with 'tool:' (record 016 gives their report lines
and the check that stands in). They were tried again with sign-off 1.6d in
this run and fail as before.

::

     PASS  lock         2 of 2 items passed, 0 s
     OPEN  parasitics   0 of 3 items passed, 8 s
     OPEN  slack        29 of 36 items passed, 8 s
     OPEN  electrical   12 of 13 items passed, 8 s
     PASS  ir           2 of 2 items passed, 1974 s
     PASS  gatesim      24 of 24 items passed, 3118 s
     PASS  drc          3 of 3 items passed, 3567 s
     PASS  mutants      2 of 2 items passed, 3626 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF OPEN pastelle_pair (not signed off): 25 passed; open: parasitics, slack, electrical; not applicable: frozen, antenna, rebuilt, goals, faults, record

The open items read as in run 018: setup -128.8 ps at ``scan_out[6]`` and
hold -201.2 ps at ``scan_in[0]`` at the outer ports, 424 ports with no
buffer, and 424 port nets with no parasitics at each corner. The pair's
mutants are 28 of 30 and control 19 of 20, with the same three survivors,
each caught by ``check-activity`` below.

Project checks
--------------

All passed in the same run, and each failed on its known-bad input:

::

     SDC STANDALONE PASS: 1 files hold SDC commands only and name no file      (func and shift, SS and FF)
     stand-alone SDC check: fails on an SDC that sources the shared constraints and sign-off's procedure
     reset check: pass, and fails on an unknown chain input
     assertions: silent after a legal start from random state, and fire on a second start to the fill unit
     rst_n low for 56 clk cycles
     ring_rst_n low for 20 ring_clk cycles
     22 valid broadcast beats from the random start left the east end
     row reset check: pass with seeds 1 2 3 4 at 8 instances and seed 1 at 16, and fails on a centroid sent during the reset
     activity check: pass in runs workload basic, and fails on fetch_valid, the scale 1 weight RAM enable and index_write stuck at 1
     target check: pass, and fails on a moved east pin, a die off the 1.728 um grid and a die not 1:2
     SCAN SHIFT PASS: 8 chains shift their pattern through
     VT SHARE PASS: SLVT 7.77% of cells, limit 32%
     CLOCK FIGURES PASS: insertion at most 350 ps and skew at most 80 ps at SS
     VIEW TIMING PASS (SS), (TT), (FF): every port within 10.0 ps of the routed block
     FLAT TIMING PASS
     flat timing check: fails with 120 ps of skew between the instances
     HANDOFF TIMING PASS (func ss): 862 figures within 1.0 ps; worst sta +0.000 ps (hold)
     HANDOFF TIMING PASS (func ff): 862 figures within 1.0 ps; worst sta +0.000 ps (hold)
     HANDOFF TIMING PASS (shift ss): 836 figures within 1.0 ps; worst sta +0.000 ps (hold)
     HANDOFF TIMING PASS (shift ff): 836 figures within 1.0 ps; worst sta +0.000 ps (hold)
     hand-off timing check: fails on the func SDC with the setup delay of bc_in_data[5] 5 ps later
     hand-off repeat check: 15 files repeat byte for byte in two builds, and a changed hash fails

The ring of sixteen is the row bench at ``INSTANCES=16``: its derived reset
holds ``rst_n`` low for 3 x 16 + 8 = 56 clk cycles and ``ring_rst_n`` for
16 + 4 = 20 ring_clk cycles. The 22 valid broadcast beats that left the east end
came from the instances' random start and were flushed within the reset. No
result beat came back before a centroid was sent, every instance's registers
read their reset values, and each of the 16 instances returned its one
result packet.
The flat timing check with 120 ps of skew missed hold at FF by 35.6 ps at
114 endpoints, on this layout.

Hand-off
--------

``build/handoff/manifest.txt`` of the release clone:

::

     design pastelle_sa
     run 027
     commit 9832d1eaab333f543e2a7d8213c8a7c9098916e5 clean

     file bytes sha256
     pastelle_sa.gds 78312146 90918ad327fadd113efa0e9b7fda7d2682d8a038b027ecf91b5d122e6e7c0a7e
     pastelle_sa.v 6460352 875c8d495df3bae8d7635557fcb11091111f34c10bc00e15459046de9816cdaa
     pastelle_sa.lef 73475 ec5f0919d7d49b4712b49f61bed8e492599d82016fc557bff7ffcd9fd3b43051
     pastelle_sa_ss.lib 1063230 781a253ce8f4b6bf21b7b72e328244d67023620e9e4c2e712ff77a869a772ba0
     pastelle_sa_ss.spef 68622512 2282505fd1c125dcf51ce0c240ff1d45845714875347809788ba28710e5447f4
     pastelle_sa_tt.lib 1066558 3c12e76d459c4ba4c929ba3784cf13ee9f99d4b66a6f91a8c9525d009ea42399
     pastelle_sa_tt.spef 68622505 838d165be8691ddaa47d3551b55a7dfb016be8efab7d7ef36c6c15b785b55e10
     pastelle_sa_ff.lib 1088454 ead84b6741182049bf189a3deea0de110a2741bbfb4ba97aad0d124c86c16310
     pastelle_sa_ff.spef 68622574 d02931fd5a41f16f2071d64d952631e03aed5b1ee6e00766bdfe2f798dd6bf4c
     sdc/func_ss.sdc 221285 19752cfe5786305773f10ff00496d588e53ed8109b657b53268b02881a108d52
     sdc/func_tt.sdc 208761 77908ae24cd8f9df3b7b2b09540d9ce679e5aeab4885522e606bd0d1deacc338
     sdc/func_ff.sdc 222928 ec9d6f65ad6e6fa24f34714d85070e79d0900b95a9f654cd046dd727c6e1e47f
     sdc/shift_ss.sdc 212324 f4c4386491e5180ed67ed798b54f3cd1d609ab00cef6579d0fcdf3b644906795
     sdc/shift_tt.sdc 207224 0da3a6d7374648e76876a40dea2c363dbeee8f2e7bb262ad78fe5d9b52c410b1
     sdc/shift_ff.sdc 208074 f023ae7da514477eab6db60dccdc8a975362b567b86db5b9ff7faf40dd8b7b7e

The netlist, the abstract and the six Liberty and SPEF files have the same
sha256 as in release 1.0 (run 018), so the layout is the same. The GDS now
has no time stamp, and its sha256 is that of three earlier writes of the
same layout on main. ``check-handoff-repeat`` built this hand-off twice
within the run, with the GDS, the views, the abstract and the SDC deleted in
between, and all 15 files repeated. The three files of release 1.0's
``sdc/`` folder, which sourced the sign-off command's procedures, are
replaced by the six stand-alone files.

Hand-off timing against the project's constraints
-------------------------------------------------

``check-handoff-timing`` timed the routed netlist and SPEF of this hand-off
in OpenSTA with each hand-off SDC, and again with the project's own
constraints read after the SPEF, one corner per session. It compares 862
figures in func mode and 836 in shift mode (worst setup and hold, the worst
path from an input and to an output, the worst memory paths, and each port's
worst setup and hold). The difference is 0.000 ps in every figure. The worst
of each kind, in ps:

==============  ============  ============  ============  ============
figure          func SS       func FF       shift SS      shift FF
==============  ============  ============  ============  ============
setup           36.016        270.645       746.313       837.779
hold            22.923        8.341         22.923        8.341
input setup     145.033       270.645       8,773.770     9,073.063
input hold      44.941        18.621        28.420        8.350
output setup    175.507       287.496       9,256.650     9,364.669
output hold     75.364        28.559        72.950        27.462
memory setup    464.828       554.939       none          none
memory hold     165.678       175.463       none          none
==============  ============  ============  ============  ============

Each figure is the same with the hand-off SDC and with the project's
constraints. In shift mode OpenSTA clocks only the 2,778 flops that no clock
gate feeds, because the kit's clock-gate model passes no edge with its
enable held, so no memory path and no gated flop is timed there; sign-off
times that mode in full. The shift-mode port figures are large because
both clocks run at 10 ns in that mode. The check also ran with the
setup delay of ``bc_in_data[5]`` 5 ps later in the func SDC at SS, and
failed on that port alone, by -5.000 ps.

Before and after
----------------

==================================  ======================  ======================
figure                              release 1.0 (run 018)   release 1.0.1 (run 027)
==================================  ======================  ======================
block verdict                       SIGNOFF PASS, 27        SIGNOFF PASS, 28
                                    passed, lock N/A        passed, lock passes
pair verdict                        OPEN on 3 'tool:'       OPEN on 3 'tool:'
                                    rows, 24 passed         rows, 25 passed
block setup at SS / hold at FF      +43.0 / +8.3 ps         +43.0 / +8.3 ps
placed cells                        47,434                  47,434
block power, workload at TT         53.1 mW                 53.1 mW
block drop VDD / VSS                0.86% / 0.83%           0.86% / 0.83%
pair drop VDD / VSS                 0.98% / 1.38%           0.98% / 1.38%
flat timing, edge hold FF, +30 ps   +54.4 ps                +54.4 ps
pair mutants, all / control         28 of 30 / 19 of 20     28 of 30 / 19 of 20
pair survivors caught by a check    0 of 3                  3 of 3 (activity)
ring of sixteen simulated           no                      yes, passes
hand-off SDC                        3 files, source the     6 files, plain SDC
                                    sign-off procedures
hand-off SDC against project's      not compared            0.000 ps, 3,396 figures
files repeating in a rebuild        all but the GDS         15 of 15
make signoff                        77 minutes              96 minutes
==================================  ======================  ======================

Release 1.0's hand-off had 12 files: one GDS, one netlist, one abstract, six
views and three SDC. Its netlist, abstract and views have the same sha256 in
run 027. ``make signoff``
runs more checks than in release 1.0 (activity, ring of sixteen, the
hand-off's SDC, timing and repeat checks), and the pair's sign-off took
3,626 s against about 3,160 s.

CI
--

``.ci/run`` passed with an empty ``HOME`` in a fresh clone of commit
``5914ca0``, whose design, flow and checks are those of the release (it adds
a README row), after the release run had ended and with nothing else
running. ``make ci`` took 898 s, its longest lanes being the pair's coverage
(896 s) and bench (838 s). The flow lane now runs the ring of sixteen and
the activity check as well, in 5 s each.

::

     CI step check-row-reset: 5 s, pass
     CI step check-activity: 5 s, pass
     CI step ci-signoff-pair: 838 s, pass
     CI step ci-coverage-pair: 896 s, pass
     CI total: 898 s
     CI: every step passed

Not run
-------

- ``make ci`` is not part of ``make signoff``; it ran once on its own (CI
  above).
- The hand-off SDC at TT is written and checked to stand alone, but it was
  not timed against the project's constraints; the check covers SS and FF.
- ``check-handoff-repeat`` does not rerun the flow's last stage, which
  writes the netlist. The netlist's sha256 was the same in the whole
  rebuilds of runs 018 and 027.
- Sign-off drew 65 of the block's 325 DRC windows and 130 of the pair's
  650. Its rtl check rests 1,070 of the 14,300 registers' next states on
  64 random runs of 20,000 cycles, and the equivalence job of CI takes the
  RTL's unknown values as free (record 020).
- The three survivors still survive sign-off's mutants, whose bench sees
  only the pair's ports; only the project's activity check catches them.
- Timing and power through the SRAMs rest on their typical-only views and
  an assumed 2 mW each, so those figures are estimates.
- The layout pictures in ``runs/`` carry the time they were drawn in their
  PNG date fields, so each run rewrites them with other bytes. Those of run
  027 have the same pixels as the committed ones (``magick compare``, 0
  pixels differ) and were not committed again. They are not part of the
  hand-off.

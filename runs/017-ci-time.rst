017: CI time
============

CI aims at 20 minutes. The landed CI of commit ``b734365`` ran its steps one
after another and passed in 2,697 s (45 minutes) on the CI machine; on a
loaded machine it had taken about 75. Its steps printed no times, but runs of
the same checks show where the time went:

=====================================  ==============  ==========================================
step                                   time            from
=====================================  ==============  ==========================================
equivalence                            1,200 s budget  ended INCONCLUSIVE at its budget (record 020)
pair mutants                           600 s           ``--only mutants`` run of the pair
block mutants                          301 s           ``--only mutants`` run of the block
pair bench and coverage                1,416 s         first lane run below, two compiles in turn
block bench and coverage, flow, rest   a few minutes   first lane run below
=====================================  ==============  ==========================================

Three changes brought it down. Equivalence now proves the synthesized netlist
against the RTL and the clock-tree netlist against the synthesized one, with
the known-bad netlists, in about two and a half minutes (record 020). The
pair's mutants moved to ``make signoff``, where they run with the pair's whole
sign-off before every release. And ``make ci`` runs its steps in lanes side
by side, each on its own share of the cores, and prints each step's time.

The first lane run (commit ``7ba4521``, three lanes on 12 cores) took 1,515 s
and failed in ``ci-early``: inside a lane the step ran with the parent's job
slots, and the pair's abstract, which reads the block's database without
depending on it, started before the block was routed. Steps now run serially
inside their lane. In that run the pair's bench and its coverage took 1,416 s
together, nearly all of it compiling two models of two blocks in turn, so
each got a lane of its own. Four lanes on 12 cores (commit ``be4e8a4``)
passed in 709 s.

``.ci/run`` on commit ``b6fdb4d``, in a fresh clone with an empty HOME,
passed in 1,001 s. A stale CI run from an aborted start still compiled the
pair's two models on the same cores for most of that time, so the pair's two
lanes read about 300 s long against the 709 s run:

=====================  =====  ========  ========================
step                   lane   time      cores
=====================  =====  ========  ========================
ci-mutants-block       1      178 s     0-4
ci-signoff-block       1      80 s      0-4
ci-signoff-pair        2      943 s     5-7
ci-coverage-pair       3      999 s     8-10
ci-flow                4      29 s      11-14
check-targets          4      29 s      11-14
check-reset-x          4      1 s       11-14
check-assertions       4      1 s       11-14
check-row-reset        4      5 s       11-14
equiv                  4      157 s     11-14
ci-early               4      301 s     11-14
total                         1,001 s
=====================  =====  ========  ========================

``.ci/run`` on commit ``8fd1047`` (the release's records on top of
``b6fdb4d``'s design and checks), again in a fresh clone with an empty HOME
and with nothing else on the machine, passed in 852 s (14 minutes; 855 s with
the package step):

=====================  =====  ========
step                   lane   time
=====================  =====  ========
ci-mutants-block       1      153 s
ci-signoff-block       1      70 s
ci-signoff-pair        2      783 s
ci-coverage-pair       3      850 s
ci-flow                4      28 s
check-targets          4      30 s
check-reset-x          4      1 s
check-assertions       4      1 s
check-row-reset        4      4 s
equiv                  4      135 s
ci-early               4      255 s
total                         852 s
=====================  =====  ========

The pair's two compiles now set the total. The lanes take fifteenths of
``nproc``, so on a machine with fewer cores every lane gets at least one and
the total grows.

020: equivalence of the block in CI
====================================

``make equiv`` proves the last netlist of the CI flow, stage ``6_cts`` with
the scan chains stitched and the clock trees built, equal to the RTL. Up to
now it ended without an answer (exit 2) after its 1,200 s budget, on the
clock-tree netlist and on the synthesized one alike. We made three attempts on
the current build of the block (RTL of commit ``57e50b0``, which changed only
assertions since the freeze, so ``synth.v`` came out unchanged). The first one
passed, and the second one is now the CI job. The checker's own lines for
every run below are kept in ``tools/logs/020-equivalence.txt``.

Why the job stalled
-------------------

The checker searches for a relation between the registers of the RTL and of
the netlist. It gave up with 1,075 registers of the RTL still unknown, and
with six RTL registers that have no partner at all: two bits of the gather
queue, and the pass registers ``fetch_pass``, ``multiply_pass`` and
``accumulate_pass`` of the MAC array and ``job_pass`` of the requantizer.

Synthesis removed all six as unread. The pass registers have no reset and
select one pass of arrays that are ``CHANNEL_PASSES`` long, and with 32
channels on 32 columns that is one entry. A pass of 1 reads past the end, as
does a scale of 3 on the three-scale arrays, and synthesis warns of 13 such
reads in the block. The RTL then gives x, and the netlist reads entry 0 for
any pass, so the pass index is unread. The reads are reached in normal
operation, because ``job_pass`` in the MLP turns to 1 at the end of every job
and the pass registers of the MAC array follow it while the array is idle. The
job took an x of the RTL as a value that the netlist must match whatever it
is, so the registers loaded behind these reads (the weight row, bias and
accumulators of the MAC array among them) could not be related one to one with
the netlist's. Changing only that treatment of x closes the proof (attempt 1),
which bears this out.

A three-entry array read by a two-bit index shows the same on its own. With x
taken that way the checker finds no relation, and it names x as the likely
cause.

Attempt 1: x as a don't-care
----------------------------

The RTL leaves the value of a read past the end open, and synthesis takes any
value there, so the equivalence check has to let any value pass there too. We
changed only that setting of the job, and the proof closed:

=================================  ========  ==========
proof                              result    wall time
=================================  ========  ==========
clock-tree netlist against RTL     pass      23 s
synthesized netlist against RTL    pass      26 s
=================================  ========  ==========

Both ran side by side with two threads each. All 1,703 compare points (204
outputs and 1,358 macro pins among them) were decided, against none before.

Attempt 2: two proofs through the synthesized netlist
-----------------------------------------------------

Attempt 1 passes with two allowances over the whole chain: registers are
related by search rather than by name, and x is a don't-care. Neither is
needed for the layout, whose netlist has no x and keeps every register of
``synth.v`` under its name. So the CI job now proves ``synth.v`` against the
RTL as in attempt 1, and the clock-tree netlist against ``synth.v`` register
by register, from any start state and without a reset sequence. Both hold
``scan_en`` and ``test_mode`` low and leave ``scan_out`` out.

::

    equivalence, rtl: PASS
    equivalence, layout: PASS

The RTL proof took 19 s and the layout proof 3 s with four threads. All 14,722
flip-flops and clock gates of the clock-tree netlist were paired by name, and
3,743 tap cells were left out.

Attempt 3: registers paired by name against the RTL
---------------------------------------------------

Synthesis keeps every register under its RTL name, so a proof of ``synth.v``
against the RTL that pairs registers by name would not need the search for a
relation. It found no partner for 19,152 register bits and ended without an
answer after 336 s. The reference that the job writes holds each RTL register
as one word cell with a made-up name, while synthesis names every bit by its
RTL register. This attempt stays out of CI.

Known-bad netlists
------------------

``tests/cases/change_one_gate.py`` turns one AND2 into an OR2. With gate
``_45733_``, which decodes weight rows in the broadcast unit, both proofs fail
as they must. The RTL proof traces a run of 26 clocks to a wrong write enable
at weight RAM 0 (106 s), and the layout proof finds the changed gate at once
(3 s).

::

    equivalence, rtl_bad: FAIL as it must, on a synthesized netlist with one gate changed
    equivalence, layout_bad: FAIL as it must, on a clock-tree netlist with one gate changed

We tried four more gates against the RTL. Two more were found in about 200 s
on one thread each (wrong write enables at the coordinate RAM and at weight
RAM 2). Two ended without an answer, one after its 300 s budget and one after
1,200 s. An answer of that kind fails ``make equiv`` now that the step is no
longer listed as open, but only once the budget of 600 s has run out. With
the budget cut to 5 s (``make equiv-rtl EQUIV_RTL_BUDGET=5``) the RTL proof
ends that way, and the job fails::

    equivalence, rtl: FAIL (exit 2)

Results
-------

==================================  ====================  =====================
figure                              before                after
==================================  ====================  =====================
result                              no answer             pass
RTL proof                           1,236 s               19 s
layout proof                        none                  3 s
compare points decided              0 of 1,703            1,703 of 1,703
RTL registers left unknown          1,075                 none
peak memory of the RTL proof        3.7 GB                1.8 GB
equivalence step in CI, 4 threads   about 21 min          2 min 14 s
==================================  ====================  =====================

The 2 min 14 s of the step hold both proofs, the two known-bad runs
(1 min 49 s of it) and the reference and netlist writing. A second run of
``make equiv`` took 2 min 17 s, with 16 s for the RTL proof.
``equivalence`` is off ``signoff/pending``.

Unchecked
---------

- Where the RTL reads past the end of an array, the netlist may hold any
  value. The proof does not show that such a read is never used while its
  value matters. In the RTL the pass index is 1 only between jobs and
  before the first one.
- Scan mode is not compared (``scan_en`` and ``test_mode`` held low). The
  scan shift check covers the chains.
- Glitches on clocks and resets are not looked for, and crossings between
  ``clk`` and ``ring_clk`` are not judged. Clock gates are compared as the
  enables of their flip-flops.
- Registers without a reset may start in any state that serves the RTL after
  reset, in the RTL proof.
- The routed and final netlists are outside this job. Sign-off's own
  equivalence check covers them.

012: first whole sign-off of the block
======================================

The RTL took its last back-end changes before this run: the requantization
multiplier is built from byte products with one more pipeline stage, and the
MAC array keeps one activation copy per four columns. The whole flow ran from
synthesis to views in 97 s on 8 cores, and ``signoff run
signoff/pastelle_sa.toml --record`` then ran every check on the result in
17 minutes.

::

     PASS  slack        36 of 36 items passed, 185 s
     PASS  gatesim      24 of 24 items passed, 832 s
     PASS  drc          3 of 3 items passed, 941 s
     PASS  mutants      2 of 2 items passed, 993 s
     SIGNOFF PASS pastelle_sa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Run 009 had failed gate simulation in one bench run. The bench waited for
free centroid entries while it still drove its last centroid beat, so the beat
repeated every cycle and overflowed the table. With gate simulation's
all-ones start the bench's own counters began at -1 as well. Both were bench
faults: the bench now drives idle cycles while it waits and starts its state
at zero.

Run 012 figures, from sign-off's report (setup at SS, hold at FF):

==============================  ================  ================
figure                          run 009           run 012
==============================  ================  ================
setup slack, func               +43.7 ps          +43.5 ps
hold slack, func                +8.1 ps           +8.0 ps
clock latency / skew            233 / 23 ps       237 / 40 ps
placed cells                    47,393            48,856
static drop, VDD                0.86%             0.86%
power                           53.0 mW           53.1 mW
mutants caught, all / control   26 of 30 / 85%    29 of 30 / 100%
gate simulation                 1 run failed      pass
==============================  ================  ================

What sign-off left out or estimated, in its own notes: timing and power of
paths through the SRAM macros rest on typical-only views, so those figures
are estimates; drop assumes 2 mW per SRAM; the DRC deck ran on 65 of 325
windows; 1,072 of 44,462 points of the rtl check (ball-query products) rest
on 20,000 random cycles rather than a proof; shift mode was not searched for
crossings; and ``inst_id`` is taken as static on its stated reason.

The one mutant that survives ties a clock gate's test enable low. It shows
only in scan mode, which no functional bench enters, so the scan shift check
on the routed netlist stands for it. The RTL's internal assertions are
disabled only by the synchronized reset, so they fire when the RTL starts
from a random state before reset has acted; the block's gate simulation runs
netlists without them and passes, while the pair's, which simulates the
block as RTL, fails on them (``signoff/pending``).

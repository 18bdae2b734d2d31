013: RTL freeze
===============

The RTL is frozen at commit ``cdb8e7a``, the source of run 012. From here on
an RTL change needs a reason from a report, a review row or a failing test,
and is recorded here with that reason.

At freeze the benches pass at both levels, the block's whole sign-off passes
(run 012) and the specification's throughput goals hold: 2,856 cycles a
centroid with 32 columns and a 705-cycle tile load. The benches cover 99.7%
of the RTL's lines and 98.7% of its branches, and catch 29 of 30 mutants over
all modules and 20 of 20 in control logic (sign-off's coverage and mutants
checks, run 012). Coverage and mutants run in CI from here on.

Synthesized size
----------------

============================  ===============
figure                        at freeze
============================  ===============
cells                         40,179
registers                     14,300
standard-cell area            6,940 um²
memory area (7 macros)        9,163 um²
placed cells (run 012)        48,856
============================  ===============

Outline
-------

The outline was computed from the first synthesis of the full RTL (run 001:
7,103 um² of cells), as a rectangle whose width is half its height at 54%
starting utilization, on a grid of 8 sites by 8 rows:

    (7,103 + 9,163) um² / 0.54 = 30,122 um², so W = sqrt(30,122 / 2) = 122.7 um

which rounds to a core of 123.120 x 246.240 um inside a die of
125.280 x 248.400 um. At freeze the floorplan holds 7,148 um² of cells
(synthesis's cells plus the port buffers and ties of the floorplan stage), a
starting utilization of 53.8%, which the target check holds within a point of
54%. The outline is fixed from here on.

32 columns were kept: the specification accepts 16 to 32 after trial
synthesis, and 32 comes nearest the planned 50,000 placed cells (48,856). 16
columns would halve the MAC array, which was not synthesized on its own, and
double the cycles per centroid.

Changes after freeze
--------------------

**Outline.** The pair's DRC in run 014 showed markers at the clock pins of
``u_east``, whose M7 tracks lay 32 nm off the pair's: 125.28 um is not a
multiple of the M7 pitch (64 nm), so every second instance of a row sat off
the vertical tracks. The die width is now a multiple of 1.728 um, the least
common multiple of the site width (54 nm) and the M1, M3, M5 and M7 pitches
(36, 48 and 64 nm), and the height is exactly twice the width:

    sqrt(30,122 / 2) + 2 x 1.08 = 124.88 um, taken down to 72 x 1.728 = 124.416 um

which gives a die of 124.416 x 248.832 um (30,959 um², inside the
specification's 31,120 um² goal) around a core of 122.256 x 246.240 um (114
groups of 8 rows, 1.08 um margins on three sides and 1.512 um at the north
edge). The 7,148 um² of cells and 9,163 um² of memories fill 54.2% of the new
core at the start. The target check holds the width to the 1.728 um grid and
the ratio to exactly 1:2, and fails on a die of 125.28 um and on one a row
group short (``make check-targets``).

**Assertions.** The units' assertions were disabled only while the
synchronized reset was low. In the pair's gate simulation (run 014) the
block's RTL starts from random state, the synchronized reset can start high,
and the assertions fired before the reset reached the logic. Each unit now
holds its assertions off until its synchronized reset has been seen low at a
clock edge; after that every assertion is active as before. The change is
simulation-only (it stands outside synthesis), so the netlists are unchanged.
The row bench of record 024 then showed that from a random start the
synchronized reset can be low at an edge at time 0 and high at the next, so
the hold-off now waits until the reset has been low at two edges in a row.

**Parameter preload (revision eco1, release 1.2).** Release 1.1 restarts the
preload on every weight write, which costs 216 reads of weight RAM 0 outside
centroids in the pair bench's workload where 24 are needed (record 025). The
change goes into both released layouts as a functional ECO, so ``rtl/``
stays release 1.1's and is locked, and the change is ``eco/preload.patch``,
which make applies to a copy in ``build/eco1/rtl/``. It touches the
broadcast port (four outputs that show the half row in flight), the top
level and the MLP (their wiring) and the parameter registers (the restart on
a parameter half row of the held scale, and the hold in a cycle that writes
its RAM), and keeps the names that the locked activity checks bind. Records
030, 031 and 032 give the ECO and its sign-off.

**Revision lp (release 1.3).** The 1.067 GHz block is built again for power
from a copy of ``rtl/`` in ``build/lp/rtl/``, with ``eco/preload.patch`` and
two patches of its own applied by make, each opening with its reason.
``rtl/`` stays release 1.1's and locked.

================================  =============================================  ========================================
patch                             change                                         reason
================================  =============================================  ========================================
``lp/memory_clock_gates.patch``   a clock gate in front of each SRAM macro's     the views charge every clock edge,
                                  clock pin, enabled by its chip enable (one     22.9 mW of the eco1 block's 53.1 mW
                                  per port of the index RF); ``test_enable``     (record 033)
                                  into the memory units
``lp/defined_reads.patch``        13 reads past the end of an array give 0, or   each synthesis filled their x anew,
                                  take their pass index modulo the pass count    so an ECO copied about 840 cells
                                                                                 (record 030)
================================  =============================================  ========================================

Neither changes a name that the locked activity checks bind, nor a cycle at
the ports.

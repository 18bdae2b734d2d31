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

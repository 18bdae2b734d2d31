016: the pair on the track-grid block
=====================================

Run 016 rebuilds ``pastelle_pair`` on the block of run 015 (die 124.416 x
248.832 um, landing room above the north pins). The pair's abstract of the
block opened its 20 windows over the north pins and found no shape of the
block in them, and the pair's flow ran from synthesis to GDS in 27 s. The
bump rows moved with the new block height, so the sign-off file's power
sources were written again from ``flow/pair/bumps.tcl``.

``signoff run signoff/pastelle_pair.toml`` took 47 minutes on 8 workers:

::

     PASS  ir           2 of 2 items passed, 2134 s
     PASS  gatesim      24 of 24 items passed, 2153 s
     PASS  drc          3 of 3 items passed, 2797 s
     PASS  mutants      2 of 2 items passed, 2806 s
     PASS  levels       1 of 1 items passed, 0 s
     SIGNOFF OPEN pastelle_pair (not signed off): 25 passed; open: parasitics, slack, electrical, record

DRC shows no marker: the six of run 014 at the clock pins are gone, on the
130 of 650 windows that sign-off drew. Gate simulation passes from three
random starts and all ones, now that the block's assertions wait until the
synchronized reset has been low (record 013).

==============================  ================  ================
figure                          run 014           run 016
==============================  ================  ================
DRC markers                     6                 0
gate simulation                 every run fails   pass
edge setup, SS, as built        +457.4 ps         +439.5 ps
edge hold, FF, u_east +30 ps    +53.2 ps          +54.4 ps
chip-grid drop, VDD / VSS       0.98% / 1.44%     0.98% / 1.37%
mutants caught                  26 of 30          26 of 30
==============================  ================  ================

Flat timing (``make flat-timing``) now reads the block's SS and FF SPEF, the
files that the views were written from and the hand-off carries, one for each
corner. All 441 endpoints behind the shared edge meet setup and hold with the
clocks as built and with 30 ps of skew either way::

     edge hold FF   u_east +30 ps worst  +54.36 ps over 441 endpoints, 0 failing
     edge setup SS  u_east -30 ps worst +409.49 ps over 441 endpoints, 0 failing
     FLAT TIMING PASS

and ``make flat-timing-bad`` still fails at 120 ps (hold -35.6 ps at FF, 114
endpoints).

The open items are those where the sign-off command cannot serve an abutted
top built from a hardened block, each with its report line:

::

     fail SS: 424 of 660 loaded nets have no or partial parasitics (unrouted or open?): bc_in_data[0], ...
     fail output_setup/func/SS: -0.12884 ns (at least 0), u_east/scan_out[6] to scan_out[6]; 209 of 212 endpoints miss
     fail hold/func/SS: -0.20123 ns (at least 0), scan_in[0] to u_west/scan_in[0]; 212 of 424 endpoints miss
     fail port_buffers: 424 ports meet logic with no buffer or pad between: bc_in_data[0], ...

The 424 nets are the chain ports, which lie inside the blocks' own pins by
abutment, so extraction stops on them (ODB-0420) and no buffer can stand
between port and pin. The port budgets count from the ideal clock edge,
since sign-off sees no register inside a hardened block, while the block's
views carry its clock insertion of about 250 ps; so every outer port misses
by about the insertion. ``make flat-timing`` stands in for all three: it
reads each block's own parasitics for these nets and times every path across
the edge from the registers' real clock arrival. The record row stays open
until a run with ``--record``.

The pair's mutants catch 26 of 30 with this run's benches (86.7% against a
bar of 85%), and 19 of 20 in control logic.
The survivors are a MAC array fetch flag, one padding bit of the fill unit,
a weight RAM's chip enable and the table-busy term of the crossing unit's
idle flag.

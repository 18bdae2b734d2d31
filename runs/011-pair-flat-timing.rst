011: flat timing across the shared edge and the first whole sign-off
===================================================================

``make flat-timing`` links the block's final netlist twice under the pair's
netlist, reads the block's SPEF into each instance and the pair's own SPEF
into the top, and times ``pair_func.sdc`` with the block's ``common.sdc`` at
SS and FF. Every path from ``u_west`` into ``u_east`` passes one of the 212
pins of the shared edge, and together they end at 441 registers of
``u_east``. On the block of its run 012, which run 014 used, all 441 meet
setup and hold, with the clocks as built and with ``u_east``'s clocks 30 ps
late or early::

     edge hold FF   as built     worst  +83.18 ps over 441 endpoints, 0 failing
     edge hold FF   u_east +30 ps worst  +53.18 ps over 441 endpoints, 0 failing
     FLAT TIMING PASS

``set_clock_latency`` on a pin makes the clock ideal behind it, so the skew is
a generated clock on the first cells of each of ``u_east``'s clock trees,
with its edges shifted. A late ``u_east`` needs a multicycle of 2 for setup,
or the timer captures at the shifted edge just after launch.

The edge has far more hold margin than the 15 ps that each side keeps. The
block counts a neighbour's output from its clock edge with no delay, while
the real path also passes the last register's clock-to-output delay and the
cells behind it, 49 ps at FF on the worst path. So 60 ps of skew still
passes, and the bad case of ``make flat-timing-bad`` uses 120 ps::

     edge hold FF   u_east +120 ps worst  -36.82 ps over 441 endpoints, 151 failing
     FLAT TIMING FAIL: 1 cases with edge paths under 0 ps

=============  ===========  ==========  ==========
u_east clock   setup SS     hold SS     hold FF
=============  ===========  ==========  ==========
as built       +457.4 ps    +185.3 ps   +83.2 ps
30 ps late     +487.4 ps    +155.3 ps   +53.2 ps
30 ps early    +427.4 ps    +215.3 ps   +113.2 ps
120 ps late    +577.4 ps    +65.3 ps    -36.8 ps
=============  ===========  ==========  ==========

On the block of run 009 the same run gave +59.4 ps at 30 ps late, and 60 ps
late passed with +29.4 ps. The run also times the pair's own west inputs and
east outputs against the mean arrival at the port registers, which
``at_mean_arrival`` finds inside the instances. The worst are +12.5 ps of
hold at the inputs and +17.8 ps at the outputs, at FF.

Sign-off on the views
---------------------

Sign-off times the pair by the block's Liberty views. The shared edge meets
there too, but ``slack`` fails at every outer port::

     fail output_setup/func/SS: -0.14213 ns (at least 0), u_east/scan_out[0] to scan_out[0]; 209 of 212 endpoints miss
     fail hold/func/FF: -0.13925 ns (at least 0), bc_in_data[58] to u_west/bc_in_data[58]; 212 of 424 endpoints miss

A view carries the block's clock insertion in its arcs, and sign-off sees no
register inside a hardened block, so ``at_mean_arrival`` falls back to the
clock's ideal edge. The port budgets then count from about 250 ps before the
port registers at SS. The SDC cannot move them without breaking the budget
rule that min delays stay at or below 0 and max delays at or above 500 ps,
so the flat run is the check for these ports.

The first whole sign-off (run 011) failed in these checks besides:

- ``electrical`` fails ``port_buffers`` on all 424 chain ports, which meet
  the instances' pins with no buffer between. The pair's pins lie on the
  blocks' own pins, and each block has a buffer right behind every chain pin.
- ``parasitics`` found no wire on 636 nets, the 424 chain ports and the 212
  bits of the shared edge, which join by abutment alone. Each edge bit now
  gets a wire over both pins. The ports keep none, because extraction stops
  at a port inside an instance pin (``ODB-0420``, "tilepin inside iterm").
- ``crossings`` wanted entries for the four resets. A ``reset`` entry found
  no flip-flop behind the instance pins, so they are listed as ``other``:
  the synchronizers are inside the block and its own sign-off checks them.
- ``gatesim`` stops at time 0 on an assertion of ``pastelle_fill``
  (line 172) in ``u_east``. The block runs as RTL there, from a random start
  state, and the assertion is only disabled while the synchronized reset is
  low.
- ``mutants`` caught 20 of 30 (67%, at least 85), ``levels`` found the
  block's latest run failing, and ``record`` has no row yet.

Run 014 took the wires over the shared edge, the crossing entries and the
new abstract. Its whole sign-off passes 23 checks, LVS, routing, crossings,
mutants, levels and the drop among them, and fails in ``slack``,
``electrical`` and ``parasitics`` as above (424 ports left), in ``gatesim``
as above, in ``drc`` at the clock pins (*010: first pair layout and chip
grid*), and in ``record``, which needs a run with ``--record``.

Unchecked
---------

The flat run covers the functional mode only. Shift mode and the typical
corner are timed on the views alone. 192 drivers have no parasitics, all of
them outputs that nothing reads (``CON`` of adder cells and unused memory read
bits).

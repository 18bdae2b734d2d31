001: first synthesis of the full RTL
====================================

This is the first synthesis in which every unit of ``designs/pastelle_sa.json``
elaborates. It was run by ``make synth`` at the slow corner (SS, 0.63 V,
100 C) with the functional constraints, LVT as the main flavour and SLVT
allowed. Registers are kept one for one with the RTL and clock gates are
inferred on ``ICGx1_ASAP7_75t_L`` beside the instantiated ones.

Cell count
----------

================================  ==========  ===========
group                             cells       area (um²)
================================  ==========  ===========
flip-flops (``DFFHQNx*``)         14,098      4,111.5
clock gates (47 in the RTL)       422         110.8
buffers and inverters             7,356
other logic                       17,895
all standard cells                39,771      7,103.0
memories (LEF outlines)           7           9,162.6
================================  ==========  ===========

SLVT cells are 2,530 of the 39,771 (6.4%), against the limit of 32%. The
flip-flops take 58% of the cell area, so the scan swap will add a noticeable
share: ``SDFHx1`` is a quarter larger than ``DFFHQNx1``.

Synthesis estimates that the 937.5 ps clock is met with 2 ps to spare. Its
own timing with ideal clocks and wires by fan-out is more pessimistic::

    cells 39778
    registers 14098
    area 16058.197
    worst slack -82.5930
    total negative slack -3120.3927

The latest paths run from ``u_ball_query.difference`` to
``u_ball_query.cross_product`` and through the partial-product sums of
``u_mlp.u_requant``.

Outline
-------

The core is sized for 54% utilization with a width of half its height. We
round both sides up to a grid of 8 sites (0.432 um) by 8 rows (2.16 um), on
which rows, M4 tracks and the memory pins line up, and add a margin of 1.08 um
on every side for the die.

==============================  =======================================
figure                          value
==============================  =======================================
cells and memories              7,103.0 + 9,162.6 = 16,265.6 um²
core area at 54%                16,265.6 / 0.54 = 30,121.5 um²
width, sqrt(area / 2)           122.72 um, rounded to 123.120 um
height, twice the width         245.44 um, rounded to 246.240 um
core                            123.120 x 246.240 um (30,317 um², 53.7%)
die                             125.280 x 248.400 um
==============================  =======================================

``make outline`` prints these figures again from any netlist. The numbers go
into ``flow/settings.tcl`` (``core_width``, ``core_height``).

Unchecked
---------

No equivalence check was run on this netlist yet, and the register count has
not been compared with the RTL.

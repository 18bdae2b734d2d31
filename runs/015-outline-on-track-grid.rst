015: the block on the track-grid outline
========================================

The pair's run 014 left six DRC markers at the clock pins of both
instances. Two causes showed in the markers' positions. The die was
125.28 um wide, which is no multiple of the 64 nm M7 pitch, so ``u_east``
sat 32 nm off the M7 tracks that the pair's router used over it. And the
block reached ``clk`` and ``ring_clk`` from above, with its own M7 wire and
a V6 cut onto each M6 pin, which the abstract did not show; the pair's own
V6 onto the same pin then stood too close (V6.S.1-2-3) and its M7 wire
overlapped the block's (M7.AUX.3).

We changed the outline and the pin landing, not the abstract. The die is now
124.416 x 248.832 um: the width is 72 steps of 1.728 um, the least common
multiple of the site width and the M1, M3, M5 and M7 pitches, and the height
exactly twice the width. The derivation is in record 013. The floorplan
puts a routing obstruction on the layer above every north pin, 0.2 um beyond
the pin on each side and from three spacings below it to the edge, so the
block's router reaches these pins from below or along their own track. The
pair's abstract opens exactly that area, and its writer now fails if any
shape of any net, the pin's own included, lies there.

The whole flow ran from synthesis to views in 114 s on 8 cores (commit
``171f0c7``, with the assertion change of record 013 in the RTL), and
``signoff run signoff/pastelle_sa.toml`` took 21 minutes on 6 workers:

::

     PASS  slack        36 of 36 items passed, 477 s
     PASS  ir           2 of 2 items passed, 1014 s
     PASS  gatesim      24 of 24 items passed, 1137 s
     PASS  drc          3 of 3 items passed, 1196 s
     PASS  mutants      2 of 2 items passed, 1252 s
     SIGNOFF PASS pastelle_sa: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Figures from sign-off's report (setup at SS, hold at FF) and from the
project's checks on the same layout:

==============================  ================  ================
figure                          run 012           run 015
==============================  ================  ================
die                             125.28 x 248.4    124.416 x 248.832
die area                        31,120 um²        30,959 um²
starting utilization            53.8%             54.2%
setup slack, func               +43.5 ps          +43.0 ps
hold slack, func                +8.0 ps           +8.3 ps
clk insertion, mean / max       256 / 284 ps      262 / 276 ps
clk skew (project check)        41 ps             31 ps
placed cells                    48,856            47,434
static drop, VDD                0.86%             0.86%
power                           53.1 mW           53.1 mW
SLVT share                      6.1%              7.8%
Liberty against routed block    2.0 ps            1.9 ps
mutants caught, all / control   29 of 30 / 100%   29 of 30 / 100%
==============================  ================  ================

The placed-cell count is sign-off's, which counts the cells that the router
placed, without taps and fill, on the same basis as run 012's 48,856. Where
the 1,422 fewer cells come from was not analysed.

The target check (``make check-targets``) now holds the die width to the
1.728 um grid and the ratio to exactly 1:2, and fails on a die of 125.28 um
and on one a row group short. Scan shift, the Vt share, the clock figures and
the view comparison (``make check-layout``) pass on this layout.

What was not run or stays open: the DRC deck ran on 65 of 325 windows, as
sign-off draws them; 1,070 compare points of the rtl check rest on 20,000
random cycles; the SRAMs' typical-only views make their paths and power
estimates. The surviving mutant is the same clock gate's test enable as in
run 012.

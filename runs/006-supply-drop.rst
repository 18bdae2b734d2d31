006: first whole sign-off and the supply drop
=============================================

Run 007 was the first whole ``signoff run signoff/pastelle_sa.toml``. It
failed in ``crossings``, because the shift-mode entry for the resets matched
nothing (shift mode is not searched), and in ``gatesim`` and ``rtl``, because
the RTL fix in the MAC array and the MLP had come in after the netlist was
synthesized. We took the shift entry out of the configuration and ran the flow
again from synthesis with ``make final views`` (run 008). Its whole sign-off
passed every check of the layout but one, the static drop::

     fail drop/VDD: 1.1024 % (at most 1), 7.72 mV at u_index_mem.u_ram.u_macro (41.98, 230.64)
     fail drop/VSS: 1.066 % (at most 1), 7.46 mV at u_index_mem.u_ram.u_macro (41.98, 230.256)

The worst standard cell dropped 3.1 mV and the other memories 1.5 to 2.4 mV,
all with the same 2 mW. The index RF is 8.4 um wide, and with M5 straps every
5.4 um only two of each net crossed its M4 supply pins, so its whole current
went down through those few vias. The M5 straps now stand every 2.7 um. The
global router then found 938,741 M5 tracks instead of 1,038,057, 10% fewer,
and used 16% of what was left, so the router still has room there.

Results
-------

=================================  ==============  ==============
figure (sign-off)                  run 008         run 009
=================================  ==============  ==============
static drop, VDD / VSS             1.10 / 1.07%    0.86 / 0.83%
drop at the index RF               7.72 mV         6.04 mV
setup slack                        +39.3 ps        +43.7 ps
hold slack                         +7.3 ps         +8.1 ps
clock latency / skew               n/a             233 / 23 ps
power                              52.9 mW         53.0 mW
checks passed                      26              27
=================================  ==============  ==============

In run 009 every check of the layout, the timing and the logic passed. The
one failure is ``gatesim`` in a bench test that came in with run 009, which
fails from an all-ones start on the synthesized netlist as well as on the
routed one::

     fail synth/test=random,seed=2: fails from ones: BENCH FAIL bench: centroid meets a header at 16 outstanding (test random, cycle 15871, 14887000)

Unchecked
---------

The memories' power is the assumed 2 mW each, so the drop at them is an
estimate, and the index RF keeps less than 1 mV of margin on it. The gatesim
failure was not looked into here, since it does not depend on the layout.

033: power of the eco1 block before revision lp
===============================================

Revision lp must bring the block from 53.1 mW to 42.5 mW at most in the
workload at TT, so we first split the power of the block it starts from.
This record reads the sign-off of ``pastelle_sa_eco1`` in run 032 (commit
``43965a3``, record 032): its report, the per-instance power that the
power check wrote, the switching activity that check used, the memory views
it read, and the routed netlist that sign-off checked. Nothing was built or
signed off again.

``lp/power_table.py`` writes the tables below. It sums the per-instance
power by unit and by cell class, traces every flop's clock pin back through
the clock tree to its clock gate or clock port, and takes the enabled
shares from the activity of each gate's GCLK and ENA pins and each memory's
enable. Most logic cells carry no hierarchy in their names, so each takes
the unit of the nearest flop, gate or macro that it drives (4 cells reach
none and stay unattributed). Every table sums back to the report's 53.09 mW
with no remainder, and the classes sum to the report's clock, sequential,
combinational and macro figures within 1 uW.

Tables
------

.. Written by lp/power_table.py: python3 lp/power_table.py --signoff <run 032 sign-off folder> --netlist <run 032 routed netlist> --limits signoff/pastelle_sa_eco1.limits.toml --out build/lp/power_eco1.rst

Sign-off figures of pastelle_sa_eco1 (mW unless stated):

==========================  ==========
figure                      value
==========================  ==========
total                       53.09
internal                    32.29
switching                   5.78
leakage                     1.02
clock                       3.43
sequential                  7.43
combinational               4.09
macro                       38.14
workload time (ns)          28,537.37
clk / ring_clk period (ns)  0.9375 / 4
==========================  ==========

The instance table sums to 39.09 mW (internal 32.29, switching 5.78, leakage 1.02), the three figures of the report. Its 7 macro rows hold 24.14 mW, and the report's macro figure adds 14.00 mW, 2.00 mW for each macro, which appears in the total and the macro figure alone. That is the power.macro_mw of the limits, 2 mW for fakeram7_64x256, 2 mW for fakeram_256x128, 2 mW for fakeregfile_128x64.

Power by unit (mW). Cells without hierarchy in their names take the unit of the nearest flop, gate or macro that they drive, or else of the nearest that drives them:

================================  =======  ========  =========  =======  ======  =======
unit                              cells    internal  switching  leakage  total   share
================================  =======  ========  =========  =======  ======  =======
u_mlp.g_weights                   743      8.612     0.334      0.388    9.334   17.6 %
u_mlp.u_mac_array                 14,906   3.880     2.254      0.034    6.167   11.6 %
u_feature_mem                     254      5.741     0.018      0.258    6.017   11.3 %
u_index_mem                       693      5.737     0.001      0.130    5.867   11.1 %
u_coord_mem                       455      2.872     0.017      0.129    3.018   5.7 %
u_mlp.u_requant                   6,532    1.743     0.686      0.015    2.444   4.6 %
u_ball_query                      4,301    0.845     0.053      0.012    0.910   1.7 %
u_bcast                           2,412    0.661     0.033      0.005    0.699   1.3 %
u_cdc                             1,281    0.471     0.000      0.002    0.473   0.9 %
u_result                          1,601    0.285     0.027      0.002    0.314   0.6 %
u_gather                          2,558    0.120     0.010      0.006    0.137   0.3 %
u_mlp.u_pool                      2,317    0.089     0.031      0.007    0.126   0.2 %
u_mlp.u_parameters                4,939    0.070     0.015      0.014    0.099   0.2 %
u_centroids                       1,412    0.074     0.008      0.004    0.086   0.2 %
u_ring                            810      0.067     0.003      0.004    0.074   0.1 %
u_mlp                             213      0.051     0.015      0.000    0.066   0.1 %
u_fill                            1,299    0.041     0.003      0.004    0.048   0.1 %
u_core_reset                      8        0.004     0.000      0.000    0.004   0.0 %
u_ring_reset                      7        0.001     0.000      0.000    0.001   0.0 %
(clock tree)                      564      0.928     2.278      0.002    3.208   6.0 %
(tie, tap, fill and decap cells)  74,221   0.000     0.000      0.000    0.000   0.0 %
(unattributed)                    4        0.000     0.000      0.000    0.000   0.0 %
assumed macro power                                                      14.000  26.4 %
remainder                                                                0.000
total                             121,530  32.291    5.784      1.017    53.093  100.0 %
================================  =======  ========  =========  =======  ======  =======

Power by cell class (mW):

===========================================  =======  ========  =========  =======  ======  =======
class                                        cells    internal  switching  leakage  total   share
===========================================  =======  ========  =========  =======  ======  =======
macro u_coord_mem.u_ram.u_macro              1        2.868     0.005      0.129    3.002   5.7 %
macro u_feature_mem.g_bank[0].u_ram.u_macro  1        2.868     0.001      0.129    2.998   5.6 %
macro u_feature_mem.g_bank[1].u_ram.u_macro  1        2.868     0.001      0.129    2.999   5.6 %
macro u_index_mem.u_ram.u_macro              1        5.736     0.000      0.129    5.865   11.0 %
macro u_mlp.g_weights[0].u_weights.u_macro   1        2.868     0.034      0.129    3.031   5.7 %
macro u_mlp.g_weights[1].u_weights.u_macro   1        2.868     0.063      0.129    3.060   5.8 %
macro u_mlp.g_weights[2].u_weights.u_macro   1        2.868     0.191      0.129    3.188   6.0 %
tie, tap, fill and decap cells               74,221   0.000     0.000      0.000    0.000   0.0 %
other combinational logic                    17,310   0.405     0.735      0.030    1.169   2.2 %
MAC array datapath (u_mlp.u_mac_array)       10,710   1.158     1.589      0.022    2.768   5.2 %
port buffers                                 223      0.003     0.006      0.000    0.010   0.0 %
clock tree buffers and inverters             564      0.928     2.278      0.002    3.208   6.0 %
clock gates (ICG)                            422      0.198     0.012      0.009    0.218   0.4 %
hold buffers                                 3,771    0.110     0.032      0.005    0.146   0.3 %
flops                                        14,302   6.545     0.838      0.048    7.431   14.0 %
assumed macro power (7 x 2.00)                                                      14.000  26.4 %
remainder                                                                           0.000
total                                        121,530                                53.093  100.0 %
===========================================  =======  ========  =========  =======  ======  =======

The clock tree and clock gates make up the report's clock figure, the flops its sequential figure, the macros with the assumed power its macro figure, and the other classes its combinational figure, each within 1 uW.

Clock tree cells are the buffers and inverters between a clock port and the clock pins of flops, gates and macros (564 cells). Hold buffers are the cells named hold<n> (3771), and port buffers the other buffers whose input is an input port or whose outputs are output ports (223).

Clock tree cells by the part of the tree they drive (mW):

=====================  =====  =====
part                   cells  power
=====================  =====  =====
free-running clk       181    2.249
behind clock gates     364    0.782
memory clock buffers   7      0.134
free-running ring_clk  12     0.043
total                  564    3.208
=====================  =====  =====

Memory clock pins, with each pin's toggles per clk cycle, the duty of its enable, its power from the view's clock-pin energy, and the estimated saving if it were clocked in enabled cycles alone (mW):

=====================================  =========  =================  ======  ===========  ===============  =================
macro                                  clock pin  toggles per cycle  enable  enable duty  clock pin power  saving (estimate)
=====================================  =========  =================  ======  ===========  ===============  =================
u_coord_mem.u_ram.u_macro              clk        1.000              ce_in   9.0 %        2.868            2.608
u_feature_mem.g_bank[0].u_ram.u_macro  clk        1.000              ce_in   1.6 %        2.868            2.821
u_feature_mem.g_bank[1].u_ram.u_macro  clk        1.000              ce_in   1.5 %        2.868            2.824
u_index_mem.u_ram.u_macro              rclk       1.000              ren_in  1.5 %        2.868            2.826
                                       wclk       1.000              wen_in  0.2 %        2.868            2.862
u_mlp.g_weights[0].u_weights.u_macro   clk        1.000              ce_in   11.3 %       2.868            2.543
u_mlp.g_weights[1].u_weights.u_macro   clk        1.000              ce_in   22.0 %       2.868            2.237
u_mlp.g_weights[2].u_weights.u_macro   clk        1.000              ce_in   43.4 %       2.868            1.622
all macros                                                                                                 20.343
=====================================  =========  =================  ======  ===========  ===============  =================

Flops by unit and clock. The enabled share is the gate's GCLK toggles over its clock's toggles in the workload, averaged over the flops:

==================  =====================  ======  =====  =============  =====
unit                clock                  flops   gates  enabled share  power
==================  =====================  ======  =====  =============  =====
u_mlp.u_mac_array   behind a clock gate    3,032   5      47.0 %         3.235
u_mlp.u_mac_array   free-running clk       29             100.0 %        0.058
u_mlp.u_requant     behind a clock gate    467     68     1.2 %          0.068
u_mlp.u_requant     free-running clk       814            100.0 %        1.459
u_ball_query        behind a clock gate    149     22     4.3 %          0.019
u_ball_query        free-running clk       563            100.0 %        0.809
u_bcast             behind a clock gate    192     2      0.6 %          0.005
u_bcast             free-running clk       472            100.0 %        0.646
u_cdc               free-running clk       347            100.0 %        0.470
u_cdc               free-running ring_clk  8              100.0 %        0.003
u_result            free-running clk       207            100.0 %        0.276
u_mlp.u_parameters  behind a clock gate    3,840   15     0.1 %          0.034
u_mlp.u_parameters  free-running clk       25             100.0 %        0.033
u_ring              behind a clock gate    80      12     13.9 %         0.005
u_ring              free-running ring_clk  187            100.0 %        0.059
u_centroids         behind a clock gate    944     32     0.0 %          0.012
u_centroids         free-running clk       36             100.0 %        0.047
u_gather            behind a clock gate    689     101    1.0 %          0.021
u_gather            free-running clk       25             100.0 %        0.033
u_mlp.u_pool        behind a clock gate    1,590   42     0.0 %          0.033
u_mlp.u_pool        free-running clk       11             100.0 %        0.015
u_mlp               behind a clock gate    24      6      17.6 %         0.012
u_mlp               free-running clk       27             100.0 %        0.036
u_fill              behind a clock gate    515     116    0.0 %          0.006
u_fill              free-running clk       24             100.0 %        0.032
u_core_reset        free-running clk       2              100.0 %        0.004
u_feature_mem       free-running clk       1              100.0 %        0.001
u_ring_reset        free-running ring_clk  2              100.0 %        0.001
total                                      14,302  422                   7.431
==================  =====================  ======  =====  =============  =====

The twelve clock gates whose flops draw the most power, with the share of cycles that pass the gate (GCLK) and the duty of its enable pin (ENA):

===============================================  ==================  =====  =====  =============  ========  ==========
gate                                             unit                clock  flops  enabled share  ENA duty  flop power
===============================================  ==================  =====  =====  =============  ========  ==========
u_mlp.u_mac_array.u_accumulator_gate.u_icg       u_mlp.u_mac_array   clk    1,024  75.1 %         75.1 %    1.301
u_mlp.u_mac_array.u_product_gate.u_icg           u_mlp.u_mac_array   clk    512    75.1 %         75.1 %    1.072
u_mlp.u_mac_array.u_operand_gate.u_icg           u_mlp.u_mac_array   clk    320    75.1 %         75.1 %    0.706
u_mlp.u_mac_array.u_hold_gate.u_icg              u_mlp.u_mac_array   clk    1,024  2.9 %          2.9 %     0.150
clockgate$_235                                   u_mlp               clk    5      75.1 %         75.1 %    0.010
u_mlp.u_parameters.u_row_gate.u_icg              u_mlp.u_parameters  clk    256    1.0 %          1.0 %     0.008
u_mlp.u_mac_array.u_vector_gate.u_icg            u_mlp.u_mac_array   clk    152    1.5 %          1.5 %     0.006
clockgate$_234                                   u_mlp.u_requant     clk    4      50.1 %         50.1 %    0.006
u_bcast.u_weight_low_gate.u_icg                  u_bcast             clk    128    0.6 %          0.6 %     0.003
u_mlp.u_parameters.g_bias[2].u_bias1_gate.u_icg  u_mlp.u_parameters  clk    256    0.1 %          0.1 %     0.002
u_mlp.u_parameters.g_bias[2].u_bias2_gate.u_icg  u_mlp.u_parameters  clk    256    0.1 %          0.1 %     0.002
u_mlp.u_parameters.g_bias[3].u_bias2_gate.u_icg  u_mlp.u_parameters  clk    256    0.1 %          0.1 %     0.002
===============================================  ==================  =====  =====  =============  ========  ==========

Flops on a free-running clock (mW). A flop synthesized from a register with an enable (``$_DFFE_`` in its name) loads on a condition, and its output toggles are given per cycle of its clock:

==================  ========  =====  =====  ===========  ===========  ========================
unit                clock     flops  power  with enable  their power  output toggles per cycle
==================  ========  =====  =====  ===========  ===========  ========================
u_mlp.u_requant     clk       814    1.459  1            0.001        0.098
u_ball_query        clk       563    0.809  19           0.026        0.010
u_bcast             clk       472    0.646  58           0.078        0.007
u_cdc               clk       347    0.470  340          0.460        0.000
u_result            clk       207    0.276  0            0.000        0.020
u_ring              ring_clk  187    0.059  182          0.057        0.001
u_mlp.u_mac_array   clk       29     0.058  0            0.000        0.055
u_centroids         clk       36     0.047  35           0.046        0.000
u_mlp               clk       27     0.036  21           0.028        0.008
u_gather            clk       25     0.033  21           0.028        0.009
u_mlp.u_parameters  clk       25     0.033  11           0.014        0.002
u_fill              clk       24     0.032  23           0.031        0.001
u_mlp.u_pool        clk       11     0.015  7            0.010        0.000
u_core_reset        clk       2      0.004  0            0.000        0.000
u_cdc               ring_clk  8      0.003  0            0.000        0.000
u_feature_mem       clk       1      0.001  1            0.001        0.003
u_ring_reset        ring_clk  2      0.001  0            0.000        0.000
total                         2,780  3.982  719          0.781
==================  ========  =====  =====  ===========  ===========  ========================

Hold buffers by the first pin past their chain of buffers, and by what drives the chain (mW):

================================  =============  ==========  =======  =====
endpoint unit                     endpoint       driven by   buffers  power
================================  =============  ==========  =======  =====
u_mlp.u_mac_array                 functional D   logic       1,065    0.096
u_bcast                           functional D   input port  769      0.016
u_index_mem                       macro pin      logic       399      0.001
u_result                          functional D   input port  368      0.015
u_mlp.g_weights                   macro pin      logic       246      0.002
u_mlp.u_parameters                scan input SI  flop        109      0.003
u_bcast                           functional D   logic       86       0.001
u_mlp.u_mac_array                 scan input SI  flop        59       0.002
u_coord_mem                       macro pin      logic       58       0.002
u_mlp.u_requant                   scan input SI  flop        53       0.001
u_coord_mem                       logic input    logic       50       0.001
u_mlp.u_pool                      scan input SI  flop        47       0.000
u_gather                          functional D   logic       44       0.000
u_fill                            scan input SI  flop        34       0.000
u_centroids                       scan input SI  flop        29       0.000
u_feature_mem                     macro pin      logic       29       0.001
u_bcast                           logic input    flop        28       0.000
u_mlp.u_requant                   functional D   logic       28       0.001
ports                             output port    logic       27       0.001
u_gather                          scan input SI  flop        26       0.000
u_feature_mem                     logic input    logic       24       0.000
u_mlp.u_pool                      functional D   logic       22       0.000
u_result                          functional D   logic       22       0.001
27 other groups of fewer than 20                             148      0.001
total                                                        3,771    0.146
================================  =============  ==========  =======  =====

Standard cells by threshold voltage, tie, tap, fill and decap cells left out (mW):

=====  ======  =======  ======
Vt     cells   leakage  total
=====  ======  =======  ======
SLVT   3,671   0.043    1.557
LVT    43,631  0.072    13.393
total  47,302  0.115    14.950
=====  ======  =======  ======

.. End of the part written by lp/power_table.py

Where the power is
------------------

The seven memory macros take 38.14 mW, 72 % of the block. Of that, 14.00 mW
is the 2 mW per macro that sign-off adds from ``power.macro_mw`` of the
limits, which does not depend on activity, so no change of revision lp can
reduce it. The other 24.14 mW are the macros' rows in the instance table,
and 22.94 mW of those are clock-pin energy: each view charges 1.345 pJ on
every clock edge, and every clock pin of the eight (the index register file
has two) sees every edge of ``clk``. The chip enables are high in 0.2 % to
43 % of the workload, 1.5 % for the feature RAMs and the register file's
read port.

The flops take 7.43 mW and the clock tree and gates 3.43 mW. Flops behind a
gate draw little, except the MAC array's, whose gates pass 75 % of the
cycles (3.24 mW for 3,032 flops). 2,780 flops see every clock edge and draw
3.98 mW. The MAC array's logic is 2.77 mW and the rest of the logic 1.17 mW.
Hold buffers draw 0.15 mW and leakage of the standard cells 0.12 mW, so
neither matters for power.

What revision lp goes after
---------------------------

Each saving below is an estimate from the same activity and views, not a
measured figure. The lp block will be signed off with its own activity.

=====================================  =============  =============================================
change                                 saving (mW)    basis
=====================================  =============  =============================================
memory clock gates                     about 20       clock-pin power times the share of cycles
                                                      without enable, 20.34 mW, less the eight new
                                                      gates and their clock buffers
logic clock gates, flops with enable   0.5 to 0.8     internal power of the 719 ungated flops that
                                                      load on a condition, 0.46 mW in ``u_cdc``
hold buffers                           none planned   0.15 mW in all
Vt after routing                       under 0.1      standard-cell leakage 0.12 mW, SLVT 0.04 mW
=====================================  =============  =============================================

Memory clocks come first. The estimate assumes that a gated macro clock pin
toggles only in the cycles in which its enable is high, which is what
``lp/memory_clock_gates.patch`` does, and that the views' clock-pin energy
is what sign-off charges, which the tables show: 2.868 mW per pin at one
toggle pair per cycle. The goal needs 10.6 mW, about half of the estimate.
With the whole estimate the block would be near 33 mW. The seven
``clkbuf_memory`` buffers (0.13 mW) move behind the gates as well.

Logic clocks are worth adding only where flops on the free-running clock
load on a condition. The table of free-running flops shows them: 340 of
``u_cdc``'s 347 flops have an enable and their outputs barely toggle
(0.46 mW), and ``u_bcast`` (58 flops, 0.08 mW) and ``u_ring`` (182 flops on
``ring_clk``, 0.06 mW) follow. The 814 flops of ``u_mlp.u_requant`` draw
1.46 mW, but none loads on a condition in the netlist, so gating them would
need an RTL enable and is left out. With a few gates' own power taken off,
the logic clocks give at most about 0.8 mW.

The hold buffers serve mostly functional D pins: 1,065 in the MAC array
from its own logic, and 769 in ``u_bcast`` and 368 in ``u_result`` driven
straight from input ports. The port ones come from the abutment budget of
``constraints/func.sdc``: an input may change 15 ps before the mean clock
arrival at the port registers, so each input needs the flop's hold, the
8 ps of hold uncertainty, those 15 ps and its register's lateness against
the mean, about six buffers at FF. The MAC array's come from clock arrival
differences between its gated branches at FF. About 730 buffers sit before
macro pins. They draw 0.15 mW in all (0.3 % of the block), so lp changes
neither the port budget, which the pair's flat timing relies on, nor the
tree, and the memory gates only move the macros' own clock arrival.

Leakage is 1.02 mW, 0.90 mW of it the macros' view figure. The standard
cells leak 0.12 mW, and the 3,671 SLVT cells (7.8 % of the logic cells)
0.04 mW of it. No cell is RVT, and the table gives no reason to add it.
Moving SLVT cells with slack back to LVT saves less than 0.1 mW of
leakage, a little internal power as well, and SLVT share.

Checks
------

The generator was run once on a copy of the sign-off folder whose
``power/instances.tsv`` had line 5,000 cut to 40 characters, and once on a
copy of ``report.json`` without ``clock_power_mw``. Both runs stopped with
exit code 1 and wrote no output::

    power_table: <copy>/power/instances.tsv:5000: expected 6 fields, found 4
    power_table: <copy>/report.json: figure clock_power_mw is missing or not a number

The unit of an unnamed cell is a structural guess, so the unit table's
split of logic power between neighbouring units can be off, though its sum
cannot. The savings were not checked by a power run of a gated netlist.

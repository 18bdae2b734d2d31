005: first sign-off timing
==========================

The routed layout of run 005 went through ``signoff run
signoff/pastelle_sa.toml --only slack,electrical,clocks``. The clock checks
passed, and setup passed in both modes at every corner. Three faults were
left, and none of them showed in the flow's own reports.

Hold in shift mode
------------------

``rst_n`` and ``ring_rst_n`` missed hold into the first stage of their reset
synchronizers in shift mode, by 54 ps at SS::

     fail hold/shift/SS: -0.054167 ns (at least 0), rst_n to u_core_reset.u_sync.first_stage$_DFF_P_/D

In the functional mode these paths have a false path for hold, and the flow
timed the functional mode alone. In shift mode the port has a minimum input
delay of 0 from the mean clock arrival, and that synchronizer is clocked
48 ps after the mean. The ECO stage now runs once with the shift constraints
(``7_eco_shift``) and once with the functional ones (``7_eco``), and in each
mode it repairs hold on extracted wires.

Hold at the chain inputs
------------------------

One chain input missed hold at FF by 1.5 ps::

     fail hold/func/FF: -0.00145 ns (at least 0), rc_in_data[19] to u_result.stage1_data[19]$_DFF_P_/D

The flow read +2.2 ps for the worst hold end on its own extraction, so
sign-off reads some 3.6 ps worse. The ECO stage now pads every end that has
less than 5 ps of hold on extracted wires to 5 ps.

Port buffers and slew
---------------------

Six inputs reached logic without a buffer (``cr_in_data``, ``inst_id[0]``,
``inst_id[2]``, ``inst_id[3]``, ``ring_rst_n`` and one more), and nine clock
gate SE pins had 327 ps of slew at SS against a limit of 320 ps. The SE nets
come from ``scan_en`` and ``test_mode``, which are constant under case
analysis, so the repair on global routes had left them alone. We now lift the
case analysis around that repair as in the earlier stages, and put a buffer at
every data input in the placement stage. Setup repair removed the buffers of
``inst_id``, ``rst_n`` and ``ring_rst_n`` again and tied logic to the pins,
so the buffers and the nets between them and their pins are now marked
dont_touch.

Results
-------

Run 006 had the shift ECO, the ECO margin, the lifted case analysis and the
port buffers. Run 007 kept the port buffers from later repairs.

==========================  ==================  ==============  ==============
figure (sign-off)           run 005             run 006         run 007
==========================  ==================  ==============  ==============
setup, all modes            met                 met             met
hold, func FF               -1.5 ps (2 ends)    met             met
hold, shift SS / FF         -54 / -39 ps        met             met
slew violations             9 per mode          0               0
inputs without a buffer     6                   6               0
setup WNS in the flow       +40.3 ps            +40.9 ps        +31.1 ps
==========================  ==================  ==============  ==============

The shift ECO added 449 hold buffers in run 006 and the functional ECO none,
since the shift repair left every functional end with at least 8.6 ps of
hold. In run 007 the worst setup path in the flow is again a partial product
of ``u_mlp.u_requant``, 10 ps worse than in run 006. Nothing in that path was
changed, so we take it as the spread between placements, and the RTL split of
those products that run 002 suggested would still help.

===============================================
Channel tile: early sign-off and project checks
===============================================

Sign-off's early run reads the placed DEF (``csu_tile_place_4``) in both
modes with ideal clocks, and judges the constraints and the taps.

1. Early run
============

With the sign-off configuration as it stood, it failed only its sdc check,
since the configuration gives the tile no port budgets, drivers or loads:

.. code-block:: text

    FAIL  sdc          12 of 20 items passed
      fail input_delay/func: a_data[0], ... no [[timing.port]] gives input_ns
          (the SDC has [0, 0.15] ns as written at SS)
      fail output_delay/func: ch_data[0], ... no [[timing.port]] gives output_ns
          (the SDC has [-0.04, 0.08] ns as written at SS)

A copy of the configuration under ``build/`` with one ``[[timing.port]]``
entry for each mode (func: inputs 0 to 0.150 ns, outputs -0.040 to 0.080 ns;
shift: 0 to 2.0 and -0.040 to 2.0 ns; BUFx4_ASAP7_75t_R, 4 fF) gave
SIGNOFF PARTIAL, with lock, placement (taps, 9,518 cells), exceptions,
constrained (19 items) and sdc (20 items) passed, 4,520 endpoints timed.

2. Project checks seen to fail
==============================

Each check of the flow was run once on a bad input.

=====================  =============================================  ==================================
Check                  Bad input                                      Result
=====================  =============================================  ==================================
slice check            ``acc_i[5]`` moved one column east             FAIL acc_i[5] at (9.936 27.270),
                       (``make tile-slice-fault``)                    slice accumulate bit 5 is
                                                                      (8.478 27.270)-(9.936 28.080)
constrained            outputs without an output delay                35 unconstrained endpoints, stop
supplies               one VDD pin disconnected                       1 supply pin unconnected, stop
constraint match       port, cell and pin names that do not exist     5 warning lines found by the rule
SLVT share             first placement                                FAIL SLVT share 0.310 over 0.28
=====================  =============================================  ==================================

The slice check on the placed tile: 536 registers, 0 faults.

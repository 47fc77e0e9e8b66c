=========================================
Top level: the lanes' multiply stage
=========================================

Run 10 left the lanes' edge-5 partial products 68 ps short after placement.
The path of run 11 (``g_lane[1].u_lane.part_ii_high_e5[20]``, -82.1 ps)
shows why: the operand registers drive four multipliers each, and placement
put 150 ps of fan-out buffers behind them, ahead of a ripple of 14 full adders
that synthesis had chosen because its own layout estimate met the clock.

.. code-block:: text

    61.6   g_lane[1].u_lane.pole_e4[18]/QN (SDFHx2_ASAP7_75t_SL)
   219.5   fanout7998/Y (BUFx5_ASAP7_75t_L)      after three slew buffers
   ...     FAx1 / MAJx2 chain, 20 stages
   952.3   g_lane[1].u_lane.part_ii_high_e5[20]/D, slack -82.1

Two fixes went into run 12, both at the cause:

- The state and pole registers are copied for the cross products
  (``x_cross_e4``, ``pole_cross_e4``), so each bit drives two multipliers
  (commits 583c887 and the pole copy).
- The top is synthesized with 120 ps of setup uncertainty in place of the
  timing SDC's 28 ps, which covers the scan flops' longer setup (20 ps) and
  the fan-out buffers that synthesis does not see; synthesis then builds the
  multipliers with faster adders. The cost is 1,190 cells (23,152 to 24,342
  after synthesis).

Results at the slow corner, placement parasitics, tile views of 17:30:

=================================  ==============  ==============  ==============
Figure                             Run 10          Run 11          Run 12
=================================  ==============  ==============  ==============
Func WNS / TNS (ps)                -133.6 / -1193  -145.8 / -735   -138.0 / -138
Worst path besides ``cmd_ready``   lanes -68.2     lanes -82.1     none (met)
Hold, func (ps)                    27.6            26.2            26.0
Placed top cells                   34,928          not kept        35,517
SLVT share                         2.0%            not kept        1.2%
Utilisation, floorplan / placed    35.3 / 37.4%    --              35.5 / 37.5%
=================================  ==============  ==============  ==============

The only failing endpoint is ``cmd_ready`` from ``rst_n`` (plan review P-2).
The tiles' ``scan_en`` pins still miss in the flow's own view, where
``scan_en`` is free; sign-off times shift mode at 10 ns. No clock tree,
routing or hold repair was run on this placement.

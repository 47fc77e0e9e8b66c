==============================================
Array clutter synthesizer: interface datasheet
==============================================

The array clutter synthesizer (CSU) generates correlated radar clutter for one
16-channel subarray. A patch generator in the central spine updates one complex
AR(1) state for each clutter patch (128 range bins by 32 angles) once per pulse.
Sixteen channel tiles project the patches onto their channel through a steering
table, apply a channel gain and emit one complex sample per range bin. This
document gives everything that can be seen at the ports, fully enough to verify
the block from it. The implementation is described in the block specification.

1. Ports
========

1.1 Block ports (``csu_top``)
-----------------------------

The block has the following ports. Widths are for ``LANES`` = 3 and 16 scan
chains.

=================  ====  =====  ======  =============================================
Port               Dir   Width  Clock   Description
=================  ====  =====  ======  =============================================
``clk``            in    1      --      Compute clock, 1.0625 GHz (0.941 ns)
``fclk``           in    1      --      Fabric clock, 500 MHz, asynchronous to ``clk``
``rst_n``          in    1      async   Reset, active low
``cmd_valid``      in    1      fclk    Command word valid
``cmd_ready``      out   1      fclk    Command word accepted when high with valid
``cmd_data``       in    64     fclk    Command word
``trig``           in    1      clk     Pulse trigger, sampled on every ``clk`` edge
``ch_data``        out   512    clk     Channel k at bits 32k+31:32k, I in the upper half
``ch_valid``       out   16     clk     Channel k sample valid, one cycle per sample
``scan_en``        in    1      --      Scan shift enable
``scan_in``        in    16     shift   Scan chain inputs
``scan_out``       out   16     shift   Scan chain outputs
=================  ====  =====  ======  =============================================

1.2 Channel tile ports (``csu_tile``)
-------------------------------------

The tile is hardened once and placed sixteen times. Its ports are driven by the
spine and are listed here for integration and for the tile's own testbench.

=================  ====  =========  ===================================================
Port               Dir   Width      Description
=================  ====  =========  ===================================================
``clk``            in    1          Compute clock
``rst_n``          in    1          Synchronous reset, active low
``x_data``         in    96         Patch state of lane L at bits 32L+31:32L, I upper
``a_data``         in    96         Steering coefficient of lane L, same layout
``mac_valid``      in    1          ``x_data`` and ``a_data`` carry one patch each
``mac_first``      in    1          First slot of a range bin
``mac_last``       in    1          Last slot of a range bin
``gain_we``        in    1          Load ``gain_data`` into the gain register
``gain_data``      in    38         Shift at 37:32, gain I at 31:16, gain Q at 15:0
``ch_data``        out   32         Sample, I at 31:16, Q at 15:0
``ch_valid``       out   1          Sample valid, one cycle
``scan_en``        in    1          Scan shift enable
``scan_in``        in    2          Scan chain inputs
``scan_out``       out   2          Scan chain outputs
=================  ====  =========  ===================================================

The tile emits ``ch_valid`` exactly 14 cycles after the cycle in which
``mac_last`` is presented at its input. ``mac_first`` restarts the accumulator,
and a slot with ``mac_valid`` low adds nothing. ``mac_first`` and ``mac_last``
count only with ``mac_valid`` high, every bin starts with ``mac_first`` (the
accumulator holds no defined value after reset until one comes), and ``mac_last`` may come at most once in
four cycles, because the gain multiplier is shared over four cycles. The spine
presents one slot per cycle and a ``mac_last`` every 11 cycles. A gain
write applies to every bin whose ``mac_last`` comes in the same cycle or
later. A write between a bin's ``mac_last`` and its ``ch_valid`` is not
allowed, and the spine never makes one. During reset ``ch_data`` and
``ch_valid`` are zero from the first edge that samples ``rst_n`` low.

2. Clocks and reset
===================

``clk`` clocks everything but the write side of the command FIFO, which runs on
``fclk``. The two clocks have no phase relation.

``rst_n`` is asserted asynchronously and must be held low for at least 16
cycles of each clock with both clocks running, which is 32 ns with ``fclk`` at
500 MHz. That length covers every register that the reset clears, the
longest being the ``clk`` domain's reset through its synchronizer and the
spine's copies (block specification, section 7.3). The command FIFO's flush
handshake runs after the release, and ``cmd_ready`` rises when it ends, at
most 25.3 ns after the release with both clocks running. The command port's two
sides, the FIFO's write side on ``fclk`` and its read side with the parser on
``clk``, enter reset at the fall of ``rst_n``, whether their clock runs or
not. The rest of the ``clk`` domain enters it through a two-flop
synchronizer. The release is synchronized separately into each clock domain.
During reset, and after it until the flush handshake has ended, ``cmd_ready``
is low.
The other items below hold for a reset that the ``clk`` domain sees.

- ``cmd_ready`` is low. It falls combinationally with ``rst_n``, within
  1.0 ns at the block's pin, so that it is low at the fabric's register
  within one ``fclk`` period of ``rst_n`` falling. No word is accepted while
  the logic behind the port is in reset. A word that the fabric sees taken
  at an ``fclk`` edge less than 1.0 ns after the fall, before the low
  ``cmd_ready`` reaches it, is lost with the rest of the FIFO's contents.
- ``ch_valid`` is low and ``ch_data`` is zero from the sixth ``clk`` edge
  after ``rst_n`` falls (two synchronizer stages, three stages of the
  reset's copies along the spine and the edge at which the registers act).
  A fall that comes too close before an edge to be sampled by it adds one
  edge. Until then the outputs continue as in normal operation.
- ``trig`` is ignored, and the block is disarmed.

After reset the pole table, gains and arm register hold zero and each lane's
noise seed holds its default (section 4.3). The state and steering memories
hold unknown values until written, or cleared by an ARM with clear-state.

A reset seen by one domain alone (its clock running while the other is
stopped) flushes the command FIFO on both sides and returns the parser to
header position, so that no word taken before it is applied after it. After
a reset that only ``fclk`` saw, the ``clk`` domain keeps its tables, gains,
seeds, patch states and arm state, with whatever entries a packet cut by the
reset had already written. A write or an arm that the parser had issued
when ``clk`` stopped completes at the first ``clk`` edge after the restart.
A configuration packet that was waiting for its grant is dropped and does
not disarm the block. ``cmd_ready`` stays low
until both sides have flushed, also while the other clock is stopped. A word
taken once it has risen is kept, though the read side may hold it for a few
``clk`` cycles more while its own end of the flush completes. The host then
resends whole packets. Words of a cut packet that the host still sends
after the reset reach the parser in header position, which drops those
without the sync field (section 3.1).

A power-up in which one clock starts only after ``rst_n`` has risen is such
a reset. ``cmd_ready`` is low from the fall of ``rst_n`` and has a known
value throughout, in a four-state simulation too, and it rises once the late
clock has run both sides through their flush. If the late clock is ``clk``,
the ``clk`` domain has seen no reset: its state, ``ch_valid`` and
``ch_data`` among it, stays unknown until a reset that ``clk`` sees.

3. Command stream
=================

Commands are 64-bit words on a valid/ready stream. A word is transferred on a
rising ``fclk`` edge at which ``cmd_valid`` and ``cmd_ready`` are both high.
``cmd_data`` must be stable while ``cmd_valid`` is high and ``cmd_ready`` low.
``cmd_valid`` may fall before its word is taken.
Words are parsed in order as packets, each a header word followed by a payload
of ``length`` words.

3.1 Header word
---------------

The header word has the following fields.

=======  ==========  ==========================================================
Bits     Field       Description
=======  ==========  ==========================================================
63:48    sync        16'hC5A7. A word in header position without it is dropped
47:40    opcode      Section 3.2
39:24    param       Start index or pulse count, by opcode
23:16    flags       Bit 16: clear-state (ARM only). Other bits are ignored
15:0     length      Number of payload words that follow, 0 to 65535
=======  ==========  ==========================================================

3.2 Opcodes and payloads
------------------------

The opcodes and their payload words are listed below. An index starts at
the low bits of ``param`` that the table needs (STEER 9:0, POLE 4:0, GAIN 3:0)
and increases by one for each item, wrapping at the table size. The SEED lane
index is all 16 bits of ``param`` and does not wrap.

======  =======  ===================  =====================================================
Code    Name     param                Payload word
======  =======  ===================  =====================================================
8'h01   STEER    start index, 9:0     Two words per steering word: bits 127:64 first,
                                      then 63:0, each coefficient 16-bit I and Q,
                                      two's complement. A trailing odd word is
                                      discarded
8'h02   POLE     start angle, 4:0     c_I at 23:12, c_Q at 11:0 (Q1.11, two's complement)
8'h03   SEED     start lane, all 16   64-bit seed of the lane. A lane of 3 or more, the
                 bits                 start included, is read and skipped
8'h04   GAIN     start channel, 3:0   shift at 37:32, gain_I at 31:16, gain_Q at 15:0
8'h05   ARM      pulse count          Ignored. flags bit 16 is clear-state
others  --       --                   The packet is skipped by its length, with no effect
======  =======  ===================  =====================================================

A steering index is ``g*256 + r*32 + a``, where g (0 to 3) selects channels
4g to 4g+3, r (0 to 7) is the range group (bin / 16) and a is the angle. Channel
4g+j occupies bits 32j+31:32j of the 128-bit steering word, I in the upper half.
Each of the three lanes holds its own copy of the table, and a STEER packet
writes all three copies at once.

A zero seed is replaced by that lane's own default seed (section 4.3), since
xorshift64 stays at zero.

3.3 When configuration is applied
---------------------------------

STEER, POLE, SEED, GAIN and ARM are configuration packets. A configuration
packet is applied only while the block is disarmed and idle:

1. When its header is parsed, the parser requests the configuration and stops
   reading the stream. Triggers are ignored from then on.
2. The sequencer grants the request once no window is issuing and the last
   sample of the last window has left ``ch_valid``. The grant disarms the block.
3. The payload is applied in order. An ARM packet arms the block once its
   payload has been read.
4. The parser then reads the next packet.

With no window running and nothing ahead of it, a configuration packet is
granted within 6 ``clk`` cycles of the ``fclk`` edge that took its header,
and an ARM arms the block within 9 ``clk`` cycles of the ``fclk`` edge that
took its last word. Each packet ahead of it in the FIFO adds at most 6 cycles
and one for each of its payload words.

A STEER, POLE, SEED or GAIN packet of length 0 therefore disarms the block
and changes nothing else. An ARM packet replaces the pulse count and the
clear-state flag, whatever its length. An
unknown opcode is neither granted nor applied. Packets are applied in the order
in which they were sent. While a packet waits for its grant the parser reads
nothing more, so the FIFO fills with the 16 words that follow the header and
``cmd_ready`` falls.

4. Clutter generation
=====================

4.1 Arm, trigger and window
---------------------------

An ARM packet sets the pulse count and the clear-state flag. A pulse count of
zero takes triggers until the next configuration packet, and a count of N takes N
triggers and then disarms the block.

``trig`` is sampled on every ``clk`` edge. From release 1.2 a trigger is a
rising edge: an edge at which ``trig`` is sampled high after it was sampled low
at the edge before. Releases 1.0 and 1.1 follow the level rule, in which every
edge at which ``trig`` is sampled high is a separate trigger. The rule of each
release is given in the following table.

=======  ==================================================================
Release  Trigger
=======  ==================================================================
1.0      Every edge at which ``trig`` is sampled high (level rule)
1.1      Every edge at which ``trig`` is sampled high (level rule)
1.2      An edge at which ``trig`` is sampled high after a low sample at the
         edge before (rising edge), by a metal-only change
1.3      The rising edge, as release 1.2, held in the RTL
1.4      The rising edge, as release 1.3
1.5      The rising edge, as release 1.3
1.6      The rising edge, as release 1.3
=======  ==================================================================

A trigger is taken when:

- the block is armed,
- no configuration packet is waiting for its grant, and
- at least 1,408 cycles (128 bins of 11 cycles) have passed since the last
  trigger taken.

Any other trigger is ignored and has no other effect. Under the rising-edge
rule a refused edge is lost, never held over, and ``trig`` must fall and rise
again before the next trigger. Each trigger taken starts one window of 128
range bins, 11 cycles each, of which bin 0 comes first.

Both rules take single-cycle pulses alike. Triggers exactly 1,408 cycles apart
are all taken and give an unbroken stream of samples. Triggers 1,407 cycles
apart are taken and ignored in turn, so every second one is dropped. The
rules differ only where ``trig`` is high at two edges in a row. Held high,
``trig`` starts a window every 1,408 cycles under the level rule, and one
window under the rising-edge rule.

A reset ends the hold-off, so the first trigger after it needs no gap. A
reset also clears the register that captures ``trig``. Held high through a
reset, ``trig`` is therefore a rising edge at the first ``clk`` edge after
the reset ends, which the disarmed block ignores.

4.2 Timing of the samples
-------------------------

The edge at which a taken trigger is sampled is cycle 0. Channel k's sample of
bin b is presented with ``ch_valid[k]`` high in the cycle after edge
35 + 11b, so that ``ch_valid`` is high for one cycle every 11 cycles, in every
channel at once. Each channel thus gives 96.6 MS/s at 1.0625 GHz. Between
samples ``ch_data`` holds the last sample.

4.3 Noise
---------

Each lane L has a 64-bit xorshift64 generator with the shifts 13, 7 and 17:
``s ^= s << 13``, ``s ^= s >> 7``, ``s ^= s << 17``. Each lane has its own
default seed, listed below, so that no two lanes draw the same noise.

====  =====================
Lane  Default seed
====  =====================
0     64'h9E3779B97F4A7C15
1     64'h9E3779B97F4A7C16
2     64'h9E3779B97F4A7C17
====  =====================

For every patch of the lane the generator steps twice. The first result d1
gives the I noise and the second d2 the Q noise, and d2 is the new state. A
draw d gives

    w = d[11:0] + d[23:12] + d[35:24] + d[47:36] - 8190

so that w lies in -8190 to 8190. The generator steps only for the patches of
the lane in the order of section 4.4, never for an empty slot, and keeps its
state from one window to the next.

4.4 Patch update
----------------

Lane L processes slot s (0 to 10) of each bin, which is angle ``a = 3s + L``.
Slot 10 of lane 2 would be angle 32, which does not exist, so that slot is
empty. It updates no state, steps no generator and contributes x = 0, so it
adds exactly zero to every channel's sum. Each patch holds a complex state x
(16-bit I and Q, two's complement). The pole c of angle a is in signed Q1.11.
Once per window each patch is updated, bin by bin and slot by slot within a
bin:

    re = c_I*x_I - c_Q*x_Q
    im = c_I*x_Q + c_Q*x_I
    x_I' = sat16(floor((re + 1024) / 2048) + w_I)
    x_Q' = sat16(floor((im + 1024) / 2048) + w_Q)

where sat16 limits to -32768 to 32767. The first window after an ARM with
clear-state uses x = 0 for every patch. The updated state x' is stored and is
the value that the tiles use.

4.5 Channel sample
------------------

Channel k forms, for each bin b, the exact complex sum over the 32 angles of
the bin

    y = sum over a of A[k, b/16, a] * x'[b, a]

with 40-bit I and Q, where A is the steering coefficient. With the channel's
gain g (16-bit I and Q, two's complement) and shift n (0 to 63) it then forms

    v_I = y_I*g_I - y_Q*g_Q
    v_Q = y_I*g_Q + y_Q*g_I
    z   = sat16(floor((v + 2^(n-1)) / 2^n))      for n > 0
    z   = sat16(v)                               for n = 0

for I and Q alike, and presents z_I at ``ch_data[32k+31:32k+16]`` and z_Q at
``ch_data[32k+15:32k]``.

5. Behaviour at limits
======================

The following cases are defined.

======================================  ==================================================
Case                                    Outcome
======================================  ==================================================
Trigger while disarmed                  Ignored, with no samples
Trigger less than 1,408 cycles after    Ignored. The running window is unchanged
the last trigger taken
``trig`` held high for longer than a    One window from the rising edge (release 1.2 on).
window (2,125 cycles)                   Under the level rule a window starts every
                                        1,408 cycles while it is high
``trig`` high when the block is armed   No window until ``trig`` falls and rises
by an ARM packet, or held high          (release 1.2 on). Under the level rule a
through a reset                         window starts at the first edge at which the
                                        block is armed
Rising edge less than 1,408 cycles      Ignored and lost, and no window until ``trig``
after the last trigger taken, then      falls and rises (release 1.2 on). Under the
``trig`` held high past that point      level rule the first sample 1,408 cycles after
                                        the last trigger taken is taken
Trigger while a configuration packet    Ignored
waits or is applied
Configuration packet during a window    Waits until the window's last sample, then
                                        disarms the block and is applied
Pulse count reached                     The block disarms after the last trigger taken,
                                        and that window completes
Word without sync in header position    Dropped, until a header arrives
Unknown opcode                          Skipped by its length
Odd STEER length                        The last word is discarded
Zero seed                               The lane's default seed is loaded
Reset during a window                   Samples stop from the sixth ``clk`` edge
                                        (section 2). The state memory then holds
                                        unknown values until written or cleared
                                        (section 2)
Result beyond 16 bits                   Saturated to -32768 or 32767
======================================  ==================================================

6. Scan
=======

In shift mode (``scan_en`` = 1, both clocks at 100 MHz, ``rst_n`` high) every
flop of the block is on one of the 16 chains from ``scan_in[i]`` to
``scan_out[i]``. The chains
invert where the scan flops do, and the block specification lists each chain's
length and polarity. With ``scan_en`` low, ``scan_out`` carries no function.

=================================================
Trigger-edge ECO: patches and function checks
=================================================

Release 1.2 takes a trigger only on a rising edge of ``trig``, an edge at which
``trig`` is sampled high after a low sample at the edge before (interface
datasheet, section 4.1). The other conditions, the 35-cycle latency and the
rest of the block are release 1.1's. The change is made in metal on release
1.1's final top. This folder holds its RTL and bench changes, which make
applies to copies under ``build/eco/trigger_edge``, so that release 1.1's RTL,
bench and vectors stay as they are.

1. Logic
========

A history register ``trig_history`` takes ``trig_capture`` at every edge and
has no reset. The retime register takes ``trig_capture & ~trig_history`` in
place of ``trig_capture``. In reset the history register takes the cleared
capture register, so ``trig`` held high through a reset is a rising edge at
the first edge after it, which the disarmed block ignores.

2. Files
========

The files of this folder are listed in the following table.

===============  =============================================================
File             Contents
===============  =============================================================
rtl.patch        ``rtl/csu_top.sv``: the history register and the retime
                 register's new input
tb.patch         ``tb/csu_top_tb.sv``: vectors from ``build/eco/trigger_edge/
                 cases``, ``trig`` held at a level (op 8'h19), failures
                 counted and printed per phase
design.json      The block's design description with the patched top and
                 bench; every other unit is release 1.1's file
eco.mk           The make targets of section 3
rule_fault.py    Judges the runs of ``eco-rule-fault``
===============  =============================================================

The sign-off configuration is ``signoff/csu_top_trigger_edge.toml``.

3. Make targets
===============

Every target keeps to cores 0-5. The targets are listed in the following
table.

================  ============================================================
Target            What it does
================  ============================================================
eco-copy          Applies both patches to copies; fails unless every hunk
                  applies at its own line
eco-vectors       Writes the edge rule's vectors of all twelve runs, and a
                  phase list per run, into ``build/eco/trigger_edge/cases``
eco-vectors-same  Writes the level rule's vectors again into
                  ``build/eco-fn/level_cases`` and fails unless each file
                  equals ``tests/cases`` byte for byte
eco-synth         Synthesizes the patched top by the top's own recipe into
                  ``build/eco/trigger_edge/synth/csu_top.v``
eco-function      Sign-off's lock, design, bench, coverage and mutants checks
                  of the ECO configuration
eco-rule-fault    The patched bench and the edge rule's vectors in the
                  simulator, on the patched top and on release 1.1's
================  ============================================================

4. Cases
========

The rising-edge cases go into three of the bench's twelve runs. The model
follows each phase under both rules, and writes into the phase list whether
release 1.1's level rule gives other windows there. The cases are listed in
the following table.

========  =====  ===========================================  =============
Run       Phase  Case                                         Rules
========  =====  ===========================================  =============
triggers  2      Rising edge at 1,407 cycles after a trigger  differ
                 taken, held to 1,408 (held past the
                 hold-off)
triggers  6      Pulse held high for 2,125 cycles (2 us)      differ
triggers  7      ``trig`` high when the ARM packet is         differ
                 granted, and for three windows after
resets    8      ``trig`` high through a reset and the next   differ
                 configuration
stream    8      Runs of two high samples and one low, for    differ
                 four windows
stream    2      Single-cycle pulses 1,408 apart, back to     alike
                 back
stream    3      Single-cycle pulses 1,407 apart              alike
========  =====  ===========================================  =============

Each phase from triggers 6 on starts from new seeds and cleared states and
ends once any window of the level rule has drained, so that a difference
stays in its phase. ``eco-rule-fault`` requires each differing phase to fail
on release 1.1's top, and every other phase of every run to pass there. The
other nine runs are the same under both rules, and their vectors equal
release 1.1's but for the generator's line.

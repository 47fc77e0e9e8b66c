========================================
Function checks: mutant survivors
========================================

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, runs the bench on each, and counts one as caught when a run
fails. Both levels meet the bars: the tile 30 of 30 and 16 of 20 (run
``csu_tile_signoff_2``), the top 26 of 30 and 15 of 20 (run
``csu_top_signoff_10``). This record answers each survivor of those runs:
what the mutant changes, and why the bench, which sees the block only at
its ports, does not see it. The changes are quoted as ``mutants.csv`` of
each run gives them.

1. How the survivors were read
==============================

Each survivor was traced in the RTL and, where the mutated cell was not
plain from the report, in the mutated netlist that sign-off writes. Most
change only when a clock gate opens. The block specification (section 4)
says when each gate is open, but a gate that opens more often, or a flag
that only opens a gate, changes no output: only power. A bench that counts
gated clock edges while the block is idle would catch them. One was written
(a probe bound into every clock gate cell) and sign-off's design check
refused it, since a bench may not reach inside the design; it was taken
out. These survivors stay, and no port-level test can catch them.

2. Tile (run ``csu_tile_signoff_2``, control logic)
===================================================

========  =====================================================  ==========================================
Mutant    Change                                                 Why no output changes
========  =====================================================  ==========================================
97        ``front_enable``: the OR of its first five terms       The front gate is always open; the front
          stuck at 1                                             registers take what they would take
                                                                 anyway, and their valid flags feed
                                                                 nothing but the gate. Power only.
98        ``front_enable``: ``~rst_n`` stuck at 1                As 97: the front gate stays open.
110       ``front_enable``: the OR of its first three terms      As 97.
          stuck at 1
104       ``partial_valid`` loses its reset                      It takes ``in_valid``, which is reset, so
                                                                 it is 0 after the first edge of any reset;
                                                                 the flag feeds only ``front_enable``.
========  =====================================================  ==========================================

The valid flags ``in_valid`` to ``sum_valid`` feed only ``front_enable``;
the data path follows the ``first`` and ``last`` flags, so no change to a
valid flag alone reaches ``ch_data`` or ``ch_valid``.

3. Top (run ``csu_top_signoff_10``)
===================================

========  =====================================================  ==========================================
Mutant    Change                                                 Why no output changes
========  =====================================================  ==========================================
3         Tile 11, saturation mask: bit 2 of ``overflow_from``   The mutated comparator is the one of sum
          stuck at 0 in one comparator                           bit 23 (``5'h17 >= ...`` in the mutated
                                                                 netlist). Clearing bit 2 moves the bound
                                                                 down by 4 only where that bit is set, and
                                                                 ``23 >= from - 4`` differs from
                                                                 ``23 >= from`` only for ``from`` of 24 to
                                                                 27, none of which has bit 2 set. The
                                                                 mutant is equivalent; sign-off's proof did
                                                                 not finish within its minute.
9         Tile 5, gain-stage clock gate: its clock input         The gain stage's registers then take their
          inverted                                               values at the falling edge, half a cycle
                                                                 early, from registers that hold them for
                                                                 the whole cycle, and the output register
                                                                 reads the stage's last registers a cycle
                                                                 or more after they change (the bench's
                                                                 bit-exact windows agree). Function
                                                                 unchanged; the half-cycle paths are a
                                                                 timing matter.
20        ``gain_enable`` (spine gain pipeline gate):            The tiles' ``gain_we`` copy is not cleared
          ``|gain_tile_we`` stuck at 0                           until the gate next opens, so a tile loads
                                                                 the same ``gain_data`` again for those
                                                                 cycles, and its configuration gate stays
                                                                 open. Power only.
29        Lane 0: ``valid_e3`` stuck at 1                        ``valid_e3`` to ``valid_e7`` open the lane
                                                                 gate and select a write-back on an odd
                                                                 slot. Between windows the slot fields hold
                                                                 an even slot, so no write-back fires, and
                                                                 within a window the real slots pass anyway.
                                                                 Power only (traced, not proved).
92        Tile 14: ``in_valid`` dropped from ``front_enable``    Matters only for a single slot alone; the
                                                                 top always issues 16 slots in a row, and
                                                                 ``partial_valid`` covers the cycle after
                                                                 the last one.
94        Tile 8: ``front_enable``, the OR of its first three    As tile mutant 97.
          terms stuck at 1
99        Tile 12: ``in_valid`` takes 1 in place of              ``in_valid`` and the flags behind it feed
          ``mac_valid``                                          only ``front_enable``. Power only.
100       Tile 1: ``partial_valid`` stuck at 1 in                As tile mutant 97.
          ``front_enable``
111       Tile 14: ``gain_phase`` loses its reset                The phases shift in ``acc_last``, which is
                                                                 reset, so they are clear within eight
                                                                 edges of any reset, and the specification
                                                                 holds ``rst_n`` low for at least 16.
========  =====================================================  ==========================================

4. What would catch them
========================

- Gate activity (97, 98, 110, 94, 100, 99, 20, 29): a power figure of an
  idle stretch, or a probe inside the design, which the bench may not have.
- Short resets (104, 111): a reset of one or two edges, shorter than the
  specification allows.
- Single slots (92): only the tile's own bench can issue one slot alone;
  its mutants at the tile level come from another draw.
- 3 and 9: nothing; 3 is equivalent, and 9 changes timing, not function.

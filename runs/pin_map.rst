=============================================
Top level: pin map of the final abstract
=============================================

The pin tables of the integration notes (sections 3 to 5) are printed by
``scripts/pin_map.py`` from a level's abstract LEF. This record gives its
runs on the abstracts of the layouts of sign-off runs ``csu_top_signoff_17``
and ``csu_tile_signoff_3``, and on damaged copies.

1. Runs on the final abstracts
==============================

The top's abstract (``build/csu_top/final/csu_top.lef``, the same file as
the hand-off's) gave:

.. code-block:: text

   pin map: 631 signal pins, 2 supply pins, 0 faults

The 631 signal pins are 512 ``ch_data``, 16 ``ch_valid``, 64 ``cmd_data``,
16 each of ``scan_in`` and ``scan_out``, and ``clk``, ``fclk``, ``rst_n``,
``trig``, ``cmd_valid``, ``cmd_ready`` and ``scan_en``. Every one lies on
the north, south or west edge, and each channel's 33 pins on one edge. The
tile's abstract (``build/csu_tile/final/csu_tile.lef``) gave 274 signal
pins and 2 supply pins, with 0 faults, all on M5, ``ch_data`` and
``ch_valid`` on the north edge and every other pin on the south edge.

2. Runs on damaged abstracts
============================

Each copy below was run once. A fault is printed beside the tables and
the run exits 1. An input that cannot be read prints no table and exits 2.

================================  ==========================================  ====
Copy                              Printed                                     Exit
================================  ==========================================  ====
``trig`` moved 5 um into the die  ``FAIL trig: no shape on the die's edge``   1
``ch_valid[3]`` removed           ``FAIL channel 3: 32 data pins, valid pin   1
                                  missing``
An empty file                     ``no macro or size in /dev/null``           2
A file that does not exist        ``cannot read ...``                         2
================================  ==========================================  ====

The first run on the tile's abstract also failed, on channel 0, since the
tile's ``ch_valid`` has no index. The script then took a scalar
``ch_valid`` as channel 0, and the tile ran clean as in section 1. The
damaged copies are in ``build/csu_top/faults``.

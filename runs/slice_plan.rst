===============================
Channel tile: slice plan table
===============================

The slice plan is handed off as a table written from the final tile layout
(block specification, section 8.4). This record gives the run on the
layout of sign-off run ``csu_tile_signoff_3`` and the run on a damaged copy
of it.

1. Run on the final tile
========================

``make slice-plan`` read the inputs below. The layout is the one that
``csu_tile_signoff_3`` judged (the same SHA-256 in that run's report).

=================  ======================================  ================
Input              File                                    SHA-256
=================  ======================================  ================
Final tile layout  ``build/csu_tile/final/csu_tile.def``   135fda8072863b68
Slice plan         ``build/csu_tile/slices.tsv``           9db33ccb75d57e29
=================  ======================================  ================

It wrote ``build/handoff/csu_tile/slice_plan.csv`` in under 2 s and
printed:

.. code-block:: text

   slice plan: 732 registers in 40 columns, 0 faults, written to build/handoff/csu_tile/slice_plan.csv

The table's rows by band are listed below, as read from the table.

==========  =========  =======  ===========  =========================
Band        Registers  Columns  Rows in use  Orientation
==========  =========  =======  ===========  =========================
partial     384        0-31     12 of 13     192 ``R0``, 192 ``MX``
product     198        0-32     6 of 7       99 ``R0``, 99 ``MX``
lane_sum    70         0-34     2 of 3       35 ``R0``, 35 ``MX``
accumulate  80         0-39     2 of 3       40 ``R0``, 40 ``MX``
==========  =========  =======  ===========  =========================

No register needed its band's spare row, and every one lies in the column
of its bit with status ``FIXED``.

2. Refusal on a damaged layout
==============================

``make slice-plan-fault`` copies the final DEF with ``acc_q[7]`` renamed
(to ``spare_q[7]``, in every line that names it) and ``partial_qi[40]`` set
to ``UNPLACED``, and passes only if the script fails and leaves no table.
It printed:

.. code-block:: text

   FAIL partial_qi[40]: not placed
   FAIL acc_q[7]: not in the layout
   slice plan: 732 registers, 2 faults, no table written

The log is ``build/csu_tile/faults/slice_plan.log``. By hand, a copy with
``acc_i[5]`` moved one column east gave ``FAIL acc_i[5]: bit 5 in column 6``
and exit 1, a missing DEF ``missing input ... (SLICE_DEF)`` and exit 2, and
a missing LEF an error from the LEF reader and exit 1. None of them left a
table.

3. Not done
===========

The table comes from the layouts of ``csu_tile_signoff_3``. Once the tile
is laid out again, ``make slice-plan`` must be run on the new final DEF,
and the hand-off collection does not call it yet.

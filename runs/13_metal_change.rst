Release 1.2: first metal-only pass on release 1.1
==================================================

Run 13 is the first build of release 1.2 on release 1.1's final database
(``build/eco/final.odb``, the database that run 12 signed off), from the
working tree that commit e48de3d holds, with the logic table as it stood
before the hold delays below. It ran ``make eco12-metal`` and ``make
eco12-finish`` with ``CORES=8``.

The change
----------

The RTL change (``eco/release_1_2.patch``) adds the ``lost_mask`` flop to
``reg_core``, loaded from write-data bit 2 on a ``CONTROL`` write at the edge
that loads ``HOLD``, reads it back in ``CONTROL`` bit 2, and masks
``p5_lost``'s next value with it. We took the gates from the 1.2 synthesis's
structure for ``HOLD`` and ``core_rdata[0]`` in release 1.1's netlist:
``_40151_`` is the inverted CONTROL write, ``_31520_`` and ``_30825_`` are the
two terms that select ``HOLD`` into read data, and ``net12270`` is ``rst`` near
``reg_core``. ``eco/release_1_2_logic.txt`` writes the function of each spare
on those nets, and ``eco/pick_spares.tcl`` picks the free spare of each kind
nearest to the cells that it joins. The register group ``register_port_1``
sits 4 um from ``HOLD`` and has every cell that the register and its read
path need.

Before any routing we checked the table's logic. ``eco/metal.tcl``, stopped
after the pin moves, wrote the edited database, and ``signoff run --only
equiv,rtl`` on it against the 1.2 synthesis and RTL passed (equiv 6 of 6
items in 57 s, rtl 7 of 7 in 178 s).

Routing
-------

=================================  ==========
Spare cells used                   12
Pins moved                         43
Nets whose wires were destroyed    28
Detailed route                     1,912 s, 8 threads
Router violations                  0
=================================  ==========

The detailed route, although only 28 nets had lost their wires, ran its first
pass over the whole block, which left 294 violations that the later passes
cleared.

What the extraction showed
--------------------------

The finishing stage's timing on the extracted layout::

    Corner slow: setup 13.7 ps, hold -17.7 ps
    Corner fast: setup 258.4 ps, hold -11.7 ps
    u_publisher.p5_lost$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  369.65  351.96  -17.68 (VIOLATED)
    u_publisher.p5_lost$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  213.38  212.34   -1.04 (VIOLATED)

Setup was unchanged (release 1.1: 13.6 ps). The clock-pin slew at
``u_publisher.p5_lost``, read at TT on the extracted layout, fell from 59.4 to
43.6 ps, and the spare buffer's input reads 26.5 ps. That buffer
(``spare_publisher_3_bufx2_0``, an LVT ``BUFx2`` halfway along the leaf wire)
delays the clock at ``p5_lost`` by about 30 ps at TT (arrival 267.1 ps, with
the buffer's output at 259.5 and its input at 230.4), and those 30 ps came off
the hold of both inputs of ``p5_lost``. In release 1.1 its data input had
16.7 ps of hold at FF.

Fix: the table gives ``p5_lost`` spare delays, all on nets with about 1 ns
of setup to spare: a ``BUFx2`` and an inverter pair from ``recenter_pool_2``
after the masking gate, and a ``BUFx2`` and an inverter pair from
``publisher_0`` in front of the scan input. At global route, which read the
data input's hold 0.7 ps high in this run, the two inputs then read +38.7 and
+22.2 ps at SS and +16.7 and +8.2 ps at FF. Run 14 is the build with them.

Frozen counts of release 1.1 (review finding 2)
-----------------------------------------------

The frozen check of release 1.1 counts 748 added cells, and its patch report
786. We compared the component lists of both releases' final DEFs: release
1.1 adds exactly the 786 standard cells that the patch report lists, and no
other. Of these, 38 have no pin on any net (the 36 spare ``TIEHIx1`` cells and
the two spare ``TIELOx1`` cells beside the ``REVISION`` bits, all with their
output open). A frozen-only sign-off run on a copy of release 1.1's final
database, with each of those 38 outputs put on a net of its own and nothing
else changed, counted cells_added 786 (cells_removed 184, cells_resized 2 and
cells_moved 0 as before). So the check counts a cell only once one of its pins
is on a net, and the patch report's 786 is the number of cells that release
1.1 placed.

By kind, the 786 cells are 112 ``NAND2x1``, 102 ``BUFx2``, 69 ``NOR2x1``, 60
``INVx2``, 51 ``INVx1``, 38 ``TIEHIx1``, 38 ``TIELOx1``, 37 ``AO22x1``, 36
``SDFHx1``, 34 ``OA211x2``, 33 ``XOR2x1``, 31 ``AOI21x1``, 30 ``OAI21x1``, 23
``AOI22x1``, 17 ``OR3x1``, 16 ``AO32x1``, 12 ``AND2x2``, 12 ``OAI22x1``, 9
``AO21x1``, 8 ``AO222x2``, 5 ``HB1xp67``, 4 ``AND4x1``, 3 ``AND3x1``, 3
``MAJx2``, and one each of ``AND5x1``, ``OA21x2`` and ``OR2x2``.

The same behaviour shows in release 1.2. A frozen-only run on run 13's
edited database (pins moved, no routing) passed every item, placement and
base layers with 0 changes, but counted cells_added 2 and cells_removed 2:
the two spare ties that now drive ``REVISION`` bits 0 and 1, and the two
release 1.1 ties whose outputs the change left open. No cell was added or
removed. The patch report counts 0 and 0, and the README gives both.

Partial sign-off
----------------

A sign-off run on a copy of this database, with a frozen table written by
``eco/frozen_list.py`` from the run's report, left out the checks that need
the 1.2 testbench (design, bench, coverage, mutants, gatesim, power) and the
slow ones (ir, drc, lvs). It gave 17 passes, among them frozen, equiv, rtl,
clocks, placement and routing, and two failures::

    FAIL  slack        30 of 36 items passed, 293 s
        fail hold/func/SS: -0.017683 ns (at least 0), u_record_fifo.out_data[4]$_DFF_P_/QN to u_publisher.p5_lost$_DFF_P_/SI; 1 of 14068 endpoints miss
        fail hold/func/FF: -0.011729 ns (at least 0), u_record_fifo.out_data[4]$_DFF_P_/QN to u_publisher.p5_lost$_DFF_P_/SI; 2 of 14068 endpoints miss
    ERROR goals        1 of 4 items passed, 0 s

The hold misses are the two inputs of ``p5_lost`` above. ``goals`` failed
because the bench, which measures three of its figures, was not run.

Asana-BOOK integration notes
============================

Asana-BOOK is one flat hard block, and the chip places it eight times, once for
each book engine. Each copy takes updates from the feed parser that abuts its
west edge and sends top-of-book records to the trigger block across the channel
on its east edge. The register port and the scan ports use the south edge.
Inside are 22 SRAM macros and about 50,000 cells, clocked by ``clk`` at
805.66 MHz and by ``reg_clk`` at 100 MHz, which is asynchronous to ``clk``. The
ports, the register map and the outcome of each reset are specified in the
Asana-BOOK interface, and the design itself in the Asana-BOOK design
specification. These notes describe release 1.2, signed off by the release run
of run record 16, and every figure below comes from that run unless it names
another source. Release 2.0, the fast grade, differs only where the next
section says so.

Release 2.0, the fast grade
---------------------------

Release 2.0 runs the function of release 1.2, cycle for cycle, at 886.2 MHz
(``clk`` period 1128.4 ps), laid out anew in release 1.2's slot. ``make
signoff`` from a clean checkout passes for it (run record 20), but it is not
released yet. For the top level:

* The ports, the pin shapes, layers and order, the die (213.624 x 317.790 um)
  and the core are release 1.2's. The floorplan reads them from a DEF of
  release 1.2's die (``flow_2_0/release_1_2_die.def``), and the sign-off's
  frozen check compares the final layout with it (no change in run 20), so
  the top's floorplan and routing to the pins do not change.
* The ``clk`` period must be at least 1128.4 ps (886.2 MHz at most). ``reg_clk``
  and the shift clocks are unchanged, and so are the register map and
  ``REVISION`` (0x12).
* Latency, throughput and stall are the same in cycles (6 cycles from update
  to record in the bench, one update every two clocks), so the latency in time
  falls from 7.45 to 6.77 ns.
* The port budgets are the specification's, in picoseconds, as before
  (``upd_*`` 500 ps, ``rec_*`` 620 ps, ``reg_*`` 4.5 ns), so they take a larger
  share of the shorter period. The clock arrivals that the hand-off SDCs add
  to the port delays are release 2.0's own, at the slow corner (run 20):

  ==============  ===============  ===============
  Clock           Late (ps)        Early (ps)
  ==============  ===============  ===============
  ``clk``         277.6              233.7
  ``reg_clk``     170.8              148.7
  ==============  ===============  ===============

  The table in `Port timing`_ gives release 1.2's.
* Inside, everything is new: placement, clock tree, scan chains and their
  lengths, and the spare cells (482 in 30 groups of release 1.1's kinds,
  tied and outside the chains, listed in ``build/r20/layout/spare_map.txt``
  by the build).
* ``make views`` writes release 2.0's hand-off views to ``build/r20/views``;
  ``make RELEASE=1.2 views`` still writes release 1.2's.

Changes in release 1.2
----------------------

Release 1.2 is a change in the metal and via layers alone on the routed layout
of release 1.1. No cell was added, removed, moved or resized, so the outline,
the pins, the power grid and the base layers are those of release 1.1. For the
top level:

* ``CONTROL`` bit 2 is ``LOST_MASK``, read/write and 0 after core reset. While
  it is 1, every record carries ``lost`` = 0, for trigger blocks that still
  read record bits 15:11 as reserved. ``DROP_DISPLACED`` and ``DROP_EVICTED``
  count as before. The Asana-BOOK interface, section Masking lost, gives the
  record at which a write takes effect.
* ``INFO`` ``REVISION`` reads 0x12.
* The change took 12 of the 482 spare cells, so 470 are left (see `Spare
  cells`_). One of them is now the leaf buffer of ``u_publisher.p5_lost``
  (see `Clocks`_).
* The new register is on scan chain 2, which grew from 573 to 574 flops and
  now delivers its data as shifted in (see `Scan`_).
* Nothing changed at the ports. The clock arrivals that the hand-off SDCs add
  to the port delays are within 0.1 ps of release 1.1's (see `Port timing`_).

Changes in release 1.1
----------------------

Release 1.1 is a patch on the routed layout of release 1.0. The outline, the
pins and their order, the power grid and every release 1.0 cell that the patch
did not remove stand where they were, so the top's floorplan does not change.
For the top level:

* Record bit 11 is ``lost``. It was a reserved zero and is now driven by a flop
  of the record FIFO like the other record bits. A trigger block that ignored
  bits 15:11 needs no change. The Asana-BOOK interface defines the bit, section
  Lost levels.
* ``INFO`` bits 23:16 read ``REVISION``, 0x11 in this release and 0x00 in
  release 1.0. Software can tell the releases apart by it.
* The block carries spare cells (see `Spare cells`_).
* The scan chains gained the six new registers, so their lengths changed; the
  30 spare flops stand outside the chains (see `Scan`_).
* Timing at the ports: the port budgets are unchanged. The clock arrivals
  that the hand-off SDCs add to the port delays come from the release 1.1
  layout and are within 1.1 ps of release 1.0's (see `Port timing`_).

Hand-off views
--------------

``make views`` writes the views below into ``build/views/``. Each one is built
from the final routed database of release 1.2 (``build/eco12/final.odb``), and
make runs the flow first when that database is missing or its inputs have
changed.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - File
     - Content
   * - ``asana_book.gds``
     - Routed layout, streamed from the final DEF and the standard-cell GDS.
       The kit has no layout for the ``fakeram`` macros, so they stand as empty
       cells of their names.
   * - ``asana_book.v``
     - Final netlist with scan flops, chains, clock tree and repair cells.
       Physical-only cells (taps, fillers) are left out.
   * - ``asana_book.pwr.v``
     - The same netlist with its supply connections to ``VDD`` and ``VSS``.
   * - ``asana_book_func.sdc``, ``asana_book_shift.sdc``
     - One standalone SDC for each mode, in ps and fF. Neither sources another
       file, and port delays are plain values (see `Port timing`_).
   * - ``asana_book.lef``
     - Abstract with the outline, the signal pins, the supply pins on M9 and
       the obstructions described under `Routing blockages`_.
   * - ``asana_book_slow.lib``, ``asana_book_fast.lib``
     - Timing models of ``func`` mode at SS (0.63 V, 100 C) and FF, with
       ``VDD`` and ``VSS`` as supply pins. Both are marked as estimates in
       their ``comment`` attribute.
   * - ``asana_book_slow.spef``, ``asana_book_fast.spef``
     - Parasitics of the routed block, one file for each timing session.
   * - ``scripts/setup_platform.tcl``
     - Set-up script of the restricted platform (see `Memories`_).

Each Liberty model is written in a session that has only its corner loaded. With
both corners loaded, the fast model would take the slow clock-to-output and hide
hold misses at the top. The models are also timed from a copy of the ``func``
constraints without ``set_driving_cell``, because a timing model counts the
driver of ``clk`` (about 25 ps) into every arc, and hold at the top would then
look better than it is. The kit has one extraction rule set, so both SPEF files
are extracted with the same rules. Each is written in its corner's session and
read back there before the model is written.

The views are built from a clean checkout with the installed tools:

.. code-block:: sh

   make platform   # restricted platform under build/platform/asap7
   make views      # flow to the routed database if needed, then the views

``make check-views`` reads the views back in OpenROAD and checks the files, the
pin sides, the obstructions, the mode settings of both SDCs and the ports of
both models. ``make check-withdrawn-views`` checks the GDS, the abstract and
both netlists for the withdrawn macro.

Pins
----

The die is 213.624 x 317.790 um, and the core sits 2.7 um inside each edge
(208.224 x 312.390 um). The outline is fixed since RTL freeze. West pins lie at
x = 0 and east pins at x = 213.624 um on M4, and south pins at y = 0 on M5.
Positions below are pin centres along the edge, measured from the lower left
corner of the die, and a size gives the width along the edge first and then the
depth into the block.

The table was generated by ``scripts/pin_table.tcl`` from the placed database
(``build/asana_book/3_place.odb``), which is where the pins get their final
places. Placement orders the pins by the cells behind them, so the table is
regenerated whenever placement is rerun. The command below writes it to
``build/integration/pin_table.rst``:

.. code-block:: sh

   openroad -exit -no_init -threads 4 scripts/pin_table.tcl

A row holds one port, or the bits of one bus that lie within one range of an
edge. Pins sit on a step of two tracks (0.096 um), and a pitch given as "or
more" means that the bus shares its range with other ports. Most buses are not
in bit order, and the abstract gives the position of each bit.

.. Written by scripts/pin_table.tcl from 3_place.odb, die 213.624 x 317.790 um.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Size (um)
     - Ports
     - Pins
     - From (um)
     - To (um)
     - Pitch (um)
     - Bit order
   * - west
     - M4
     - 0.024 x 0.084
     - ``upd_data`` 87:16, 9:0
     - 82
     - 153.852
     - 163.260
     - 0.096 or more
     - mixed
   * - west
     - M4
     - 0.024 x 0.084
     - ``upd_valid``
     - 1
     - 157.212
     - 157.212
     -
     -
   * - west
     - M4
     - 0.024 x 0.240
     - ``clk``
     - 1
     - 158.892
     - 158.892
     -
     -
   * - west
     - M4
     - 0.024 x 0.084
     - ``upd_ready``
     - 1
     - 160.188
     - 160.188
     -
     -
   * - west
     - M4
     - 0.024 x 0.084
     - ``upd_data`` 127:88, 15:10
     - 46
     - 215.100
     - 219.420
     - 0.096
     - mixed
   * - east
     - M4
     - 0.024 x 0.084
     - ``rec_data`` 255:0
     - 256
     - 149.820
     - 174.780
     - 0.096 or more
     - mixed
   * - east
     - M4
     - 0.024 x 0.084
     - ``rec_valid``
     - 1
     - 150.780
     - 150.780
     -
     -
   * - east
     - M4
     - 0.024 x 0.084
     - ``rec_ready``
     - 1
     - 150.876
     - 150.876
     -
     -
   * - south
     - M5
     - 0.024 x 0.084
     - ``reg_wdata`` 31:0
     - 32
     - 95.292
     - 114.684
     - 0.096 or more
     - mixed
   * - south
     - M5
     - 0.024 x 0.084
     - ``scan_in`` 8:0
     - 9
     - 95.484
     - 96.252
     - 0.096
     - ascending
   * - south
     - M5
     - 0.024 x 0.084
     - ``reg_addr`` 15:0
     - 16
     - 98.940
     - 114.972
     - 0.096 or more
     - mixed
   * - south
     - M5
     - 0.024 x 0.084
     - ``rst_n``
     - 1
     - 102.300
     - 102.300
     -
     -
   * - south
     - M5
     - 0.024 x 0.084
     - ``scan_en``
     - 1
     - 102.396
     - 102.396
     -
     -
   * - south
     - M5
     - 0.024 x 0.084
     - ``scan_out`` 8:0
     - 9
     - 102.972
     - 114.876
     - 0.192 or more
     - mixed
   * - south
     - M5
     - 0.024 x 0.084
     - ``reg_rdata`` 31:0
     - 32
     - 103.068
     - 114.780
     - 0.096 or more
     - mixed
   * - south
     - M5
     - 0.024 x 0.084
     - ``reg_ack``
     - 1
     - 103.260
     - 103.260
     -
     -
   * - south
     - M5
     - 0.024 x 0.084
     - ``reg_req``
     - 1
     - 103.644
     - 103.644
     -
     -
   * - south
     - M5
     - 0.024 x 0.084
     - ``reg_rst_n``
     - 1
     - 105.756
     - 105.756
     -
     -
   * - south
     - M5
     - 0.024 x 0.084
     - ``reg_clk``
     - 1
     - 106.044
     - 106.044
     -
     -
   * - south
     - M5
     - 0.024 x 0.084
     - ``reg_we``
     - 1
     - 108.252
     - 108.252
     -
     -

``clk`` is the only pin placed by hand, at the middle of the west edge, on the
M4 track between two ``upd_data`` pins and deeper than the others. The bits in
the upper west range (``upd_data`` 127:88 and 15:10) are the reserved fields of
the update word, which the block ignores. They have no load inside, so the
parser may drive them with anything. The nine ``scan_in`` pins are the only bus
in bit order. North carries no signal pins.

Clocks
------

============  ==========================  ==========  ==========
Clock         Pin                         ``func``    ``shift``
============  ==========================  ==========  ==========
``clk``       west, M4, y = 158.892 um    1241.2 ps   10 ns
``reg_clk``   south, M5, x = 106.044 um   10 ns       10 ns
============  ==========================  ==========  ==========

Both trees are built inside the block. The figures below are measured on the
routed block of release 1.2 in ``func`` mode, from the clock pin to the clock
pins of the registers and macros. The specification limits insertion to 350 ps
and skew to 80 ps at the slow corner. The figures come from run 16: mean
insertion from the sign-off command, latest insertion and skew from the
project's clock-tree check, which make runs at all three corners.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Mean insertion (ps)
     - Latest insertion (ps)
     - Skew (ps)
   * - ``clk``
     - slow (SS, 0.63 V, 100 C)
     - 275.7
     - 326.9
     - 60.5
   * - ``clk``
     - typical (TT)
     - 212.5
     - 258.9
     - 54.1
   * - ``clk``
     - fast (FF)
     - 177.6
     - 223.2
     - 54.8
   * - ``reg_clk``
     - slow (SS, 0.63 V, 100 C)
     - 143.6
     - 174.1
     - 51.3
   * - ``reg_clk``
     - typical (TT)
     - 114.5
     - 141.2
     - 43.6
   * - ``reg_clk``
     - fast (FF)
     - 98.9
     - 123.5
     - 40.1

The patch of release 1.1 hangs each new and spare flop on the leaf net of its
nearest neighbour on the same clock gate, and gives the five new flops that
stand more than 15 um from that leaf's driver a leaf buffer of their own
beside the driver. Against release 1.0 (326.8 ps latest arrival and 60.1 ps
skew at SS) the tree is nearly unchanged, and release 1.2 moved only the clock
pin of the spare flop that became ``LOST_MASK``, to the leaf of ``HOLD``, and
the leaf buffer of ``u_publisher.p5_lost``. In release 1.1 that register's
own leaf buffer stood beside the gather clock's BUFx12 leaf driver, 65 um away,
and its clock pin read 59.4 ps of slew at TT against the specification's 60
ps. In release 1.2 the spare ``BUFx2`` of group ``publisher_0``, 18.9 um from
the register, takes the BUFx12's leaf net and drives the register, and the old
leaf buffer is off the tree. The clock pin reads 18.8 ps at TT, and the clock
reaches it 10 ps earlier at SS (309.8 ps). The worst clock-pin slew at TT is
44.7 ps, at the overflow pool's map registers, as in release 1.0 (run 16).

The port budgets count from the clock as the block's registers see it. The
top should therefore deliver ``clk`` to the flops of the parser and the trigger
block with the block's mean insertion at each corner, so that they see the same
edge as the block's registers. All eight engines are copies of one layout and
match one another by construction. ``reg_clk`` needs no balancing against
``clk``, because the block crosses between the two through synchronizers
inside. The register port budgets count from ``reg_clk`` at the block's
registers in the same way, so the top balances the register host against the
block's ``reg_clk`` insertion as it does for ``clk``.

Port timing
-----------

The budgets are the specification's. An input delay is the time that the
outside uses after the clock edge, and an output delay is the time that the
outside needs before the next edge. The minimum delay is 0 for all ports. The
block's SDC assumes the drivers and loads in the table, so the top's drivers
should be at least as strong as ``BUFx4_ASAP7_75t_L`` and its loads no larger.

.. list-table::
   :header-rows: 1
   :widths: 30 12 8 12 22 16

   * - Ports
     - Clock
     - Dir
     - Budget
     - Driver of inputs
     - Load on outputs
   * - ``upd_valid``, ``upd_data``
     - ``clk``
     - in
     - 500 ps
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``upd_ready``
     - ``clk``
     - out
     - 500 ps
     -
     - 2 fF
   * - ``rec_ready``
     - ``clk``
     - in
     - 620 ps
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``rec_valid``, ``rec_data``
     - ``clk``
     - out
     - 620 ps
     -
     - 10 fF
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - in
     - 4.5 ns
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - out
     - 4.5 ns
     -
     - 5 fF
   * - ``scan_in`` 7:0, ``scan_out`` 7:0
     - ``clk``
     - in, out
     - 620 ps in ``func``, 4.5 ns in ``shift``
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``scan_in`` 8, ``scan_out`` 8
     - ``reg_clk``
     - in, out
     - 4.5 ns
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``rst_n``, ``reg_rst_n``
     - none
     - in
     - see `Resets`_
     - ``BUFx4_ASAP7_75t_L``
     -

At 805.66 MHz the parser has 500 ps from its clock edge to the ``upd_*`` pins,
which leaves the block about 700 ps to its first register after 37 ps of
uncertainty. The block drives ``rec_*`` out within about 620 ps of the edge, and
the channel and the trigger block's setup get the other 620 ps. In ``shift`` all
data ports get 4.5 ns on their clock. ``scan_en`` is held constant in each
mode (see `Scan`_) and has no budget.

Inside the block each budget is measured from the clock arrival at one
register, the one whose arrival is nearest the mean. The top cannot see that
pin, so ``make views`` writes each port delay of the hand-off SDCs as a plain
value against the clock pin. The arrival at the reference register is added to
an input delay and subtracted from an output delay, using the late arrival for
``-max`` and the early one for ``-min``. For example, with a late ``clk``
arrival of ``A`` ps the ``-max`` input delay of ``upd_data`` is written as
``500 + A`` and the ``-max`` output delay of ``rec_data`` as ``620 - A``. The
arrivals are those of the slow corner, and each SDC lists them with the
reference pins in its header:

==============  ===============  ===============
Clock           Late (ps)        Early (ps)
==============  ===============  ===============
``clk``         300.7              250.8
``reg_clk``     151.9              130.5
==============  ===============  ===============

These values hold at the slow corner only. At the fast corner the block's clock
arrives earlier, so the written ``-min`` input delays are too large by the
difference of the early arrivals, and they would hide hold misses at the
boundary. The top must time the fast corner with ``asana_book_fast.lib``, or
flat with the netlist and the SPEF, and must not carry the written values over
to it. Both Liberty models carry the block's clock arrival at their corner in
their arcs and need no port delays.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and may be
asserted and released at any time, together or apart. Inside, each goes only to
the first flop of a three-flop synchronizer in its domain, so the top needs no
timing relation between a reset and either clock. The SDCs bound the path from
each reset pin to that flop to one ``clk`` period and leave it out of hold.

==============  ============  =============================================
Reset           Minimum low   After release
==============  ============  =============================================
``rst_n``       80 ns         256 ``clk`` cycles (318 ns) of reset sweep,
                              then ``upd_ready`` rises
``reg_rst_n``   80 ns         the register port takes requests again
==============  ============  =============================================

Each reset must be held low for at least 80 ns (eight cycles of ``reg_clk`` at
10 ns), which also covers ``shift``, where ``clk`` runs at 10 ns. The ports of a
domain close from the second edge of its clock after its reset falls, so a
neighbour that is not reset sees no transfer from then on. The parser must wait
for ``upd_ready`` after core reset rather than count cycles. A register request
made during the sweep waits and is served afterwards. The outcome of each reset
at each phase of a register transfer is tabulated in the Asana-BOOK interface,
section Resets.

Scan
----

Every register is on a chain, and no chain mixes clock domains. The 29 spare
flops that release 1.2 left unused (see `Spare cells`_) stand outside the
chains. The length of each chain and the polarity at ``scan_out`` are given in
the Asana-BOOK interface, section Scan.

The chains differ by up to four flops, because the six registers of release
1.1 joined the chains that pass nearest to them, and the ``LOST_MASK`` register
of release 1.2 joined chain 2 between ``core_rdata[15]`` and ``clear``. The
chains invert between flops, because the kit's scan flop has only an inverted
output, so a chain of odd length delivers its data inverted. Chain 2 therefore
delivered its data inverted in release 1.1 and delivers it as shifted in from
release 1.2.

Both clocks shift at up to 100 MHz. ``scan_en`` must be held at 0 in ``func``
and at 1 in ``shift``. With it high all clock gates are open and the macros are
neither read nor written. Each hand-off SDC holds ``scan_en`` constant by case analysis
(0 in ``asana_book_func.sdc``, 1 in ``asana_book_shift.sdc``), so neither times
it switching, and the top's test constraints must cover the change between
shift and capture. Both resets are held high while shifting.

The chains need no lockup latch inside the block. A chain of the top that joins
a ``clk`` chain to the ``reg_clk`` chain needs a lockup latch at the top. The
chain order is written by the flow to ``build/eco12/scan_chains.txt`` next
to the routed database of release 1.2. It changes whenever the layout is rebuilt, and it is
not among the views that ``make views`` writes.

Spare cells
-----------

Release 1.1 carries spare cells for later changes in the metal layers alone,
and release 1.2 used 12 of them (``eco/release_1_2_spares.txt`` names each
instance): the flop, two ``INVx2``, the ``BUFx2``, both ``AO22x1`` and two
``NOR2x1`` of the group ``register_port_1`` for the ``LOST_MASK`` register,
its read path and its scan link, the ``AOI21x1`` of ``recenter_pool_2`` for
the masking of ``lost``, the ``BUFx2`` of ``publisher_0`` as the leaf buffer
of ``p5_lost``, and two ties of the ``REVISION`` group. 470 spare cells are
left, among them 29 flops and the other register port group whole. Release
1.1's leaf buffer ``eco_clock_leaf_700``, which that spare replaced, stands
unused with its input tied low and its output open; it is not counted as a
spare. The
table below gives the cells as release 1.1 placed them.
They are placed in 30 groups among the logic of every region, and each group
has the gates that a one-flop fix needs: the flop, an AO22 with an inverter as
the select in front of it (the kit has no two-input multiplexer), NAND, NOR,
AOI21 and OAI21 for the condition, an XOR for a compare or a count, a buffer
for distance, and a TIEHI and a TIELO. Each region adds the gates that its own
logic uses most. The flow writes the place of every group to
``build/eco/spare_map.txt``.

======================  ======  =====  ==========================================
Region                  Groups  Cells  Added to each group
======================  ======  =====  ==========================================
ingress                 2       28     nothing
modify and forwarding   3       48     XOR2, MAJ (adder bits and carries)
publisher, record FIFO  5       80     AO22, AOI22 (selects among candidates)
re-center and pool      6       96     NOR2, AOI22 (masks and compares)
bank rows (4 banks)     12      192    AOI22, OAI22 (level enables and merges)
register port           2       30     AO22 (read select)
revision constants      8       8      one tie of the other value beside each
                                       ``REVISION`` bit
======================  ======  =====  ==========================================

By kind, the 482 cells are 30 SDFHx1 flops, 60 INVx2, 30 BUFx2, 60 NAND2x1, 66
NOR2x1, 30 AOI21x1, 30 OAI21x1, 23 AOI22x1, 12 OAI22x1, 37 AO22x1, 33 XOR2x1, 3
MAJx2, 36 TIEHIx1 and 32 TIELOx1, all LVT. That is about 1% of the placed
cells.

Every input of a spare gate, and the D, SI and SE inputs of a spare flop, are
tied to the group's TIELO, and the outputs are open, so the gates never switch
and the flop holds 0. The gates are marked dont_touch in the database, so no
repair removes them. The flops are not, because a dont_touch flop stops the
clock tree builder. Each spare flop is already clocked, from the leaf net of
its nearest register, which sits behind a clock gate. The spare flops stand
outside the scan chains: on a chain, with the output driving the next scan
input, the sign-off command's equivalence check left the next state of 20 of
the 30 spare flops undecided (run 10), and outside them it decides all of them
(runs 11, 12, 15 and 16). The chain description ``build/eco12/scan_chains.txt`` lists them as
``spare`` lines, and the project's scan check requires that each has its
output open. A metal-only change uses a group by cutting the tie from the
inputs that it needs and wiring them and the output in the metal layers, with
the base layers of the block unchanged. A change that takes a spare flop into
use also links it into the nearest chain of its clock, between two registers,
as release 1.2 does for ``LOST_MASK``. A
``REVISION`` bit is changed by moving its net from its own tie cell to the tie
of the other value that stands beside it. Such a change keeps the frozen
placement and base layers, and it needs a new extraction and sign-off run of
its own.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its pins are the M9 straps
of the block's grid, which run the height of the core and alternate between the
two nets 10.8 um apart. Below them the M8 straps carry the same pitch and width
across the block. The top's grid lands on the M9 straps. This table is also
generated by ``scripts/pin_table.tcl``.

.. Written by scripts/pin_table.tcl from 3_place.odb.

.. list-table::
   :header-rows: 1

   * - Net
     - Layer
     - Straps
     - Width (um)
     - First centre (um)
     - Last centre (um)
     - Pitch (um)
     - Extent (um)
   * - ``VSS``
     - M9
     - 10
     - 1.600
     - x 5.400
     - x 199.800
     - 21.600
     - y 2.691 to 315.099
   * - ``VDD``
     - M9
     - 10
     - 1.600
     - x 16.200
     - x 210.600
     - 21.600
     - y 2.691 to 315.099

Power is given at the typical corner from the gate-level activity of the
testbench workload. The sustained workload takes one update every two clocks,
and idle means clocks running with no updates. The specification allows idle
standard-cell power of at most 15% of that at full load, which is what the
chip's budget assumes for an engine between feed bursts.

=====================  ======================  ======================
Condition              Standard cells (mW)     Total (mW)
=====================  ======================  ======================
Sustained workload     11.11                      92.3
Idle                   0.65                       not measured
=====================  ======================  ======================

The standard-cell figures come from the project's idle-power check on the
final database (5.9% idle), the total from the sign-off command, whose power
run covers the workload only; the idle total with the macros was not
measured. The macro power is an estimate from their typical-only views.

Static IR drop is limited to 3% of the supply on each rail (21 mV at the
typical 0.7 V). The chip's drop down to the block's M9 pins adds to the block's
drop below them, so the 3% is shared between the two levels. The block's
figure is its drop from the M9 pins, with 1.5 mW on each 64x256 macro, 1.0 mW
on each 256x64 and 0.6 mW on the 128x64 (29.6 mW for all 22 macros, although
only one macro of a bank is enabled at a time).

======  =========================  ==========================
Rail    Block drop (mV)            Share of the 3% budget
======  =========================  ==========================
VDD     9.77 (worst rail)          1.40% of 0.7 V
VSS     see VDD                    see VDD
======  =========================  ==========================

The rest of the 21 mV on each rail is left to the chip's grid.

Routing blockages
-----------------

The abstract obstructs M1 to M8 over the whole outline and leaves M9 to the
supply pins. The specification asked for obstructions through M7, the block's
top signal layer. M8 carries the block's power mesh over the whole core, so it
is obstructed as well. Top-level routes can therefore cross the block only on M9
between the supply straps and on the Pad layer above.

The outline includes the 2.7 um margin around the core, which holds only pins
and the ends of the supply straps, so the block needs no keep-out beyond its
outline. Because M4 and M5 are obstructed up to the edge, the top reaches each
pin from outside the outline on the layer of that pin.

Memories
--------

The block uses only macros of the restricted list, which is the kit's ASAP7
list without the withdrawn shape:

======================  =====  ================================================
Macro                   Count  Use
======================  =====  ================================================
``fakeram7_64x256``     16     window store, four banks four deep
``fakeram_256x64``      5      series state and overflow pool
``fakeram7_128x64``     1      configuration
``fakeram7_256x256``    0      withdrawn in the current memory release
======================  =====  ================================================

``make platform`` runs ``scripts/setup_platform.tcl`` with ``tclsh``. The script
builds ``build/platform/asap7`` as a copy of the kit's ASAP7 platform made of
links, leaving out each file that names the withdrawn macro (its LEF, Liberty
and Verilog views and any list that names it). It writes
``build/platform/asap7.manifest`` with what it removed, and it fails if it finds
no withdrawn view or if one is left in the copy. ``FLOW_HOME`` selects the kit
(``/opt/orfs/flow`` by default), and make reruns the script when the script or
the kit changes. The flow reads only this copy, so a reference to the withdrawn
shape fails at read or link time. The chip is best built on a copy made
by the same script, so that the withdrawn shape cannot enter at the top either.

``scripts/check_withdrawn.tcl`` checks netlists, DEF, GDS and databases for the
withdrawn macro or any master that the restricted platform does not offer, and
it can be run on the chip's netlist and database too.

For simulation the kit's macro models cannot be used (two are empty stubs and
the third ORs each write into the old word). The project's models in
``models/`` have the kit's module and pin names and should be used at the top
as well.

Estimates and gaps
------------------

* Only the slow and fast Liberty models exist, and both are of ``func`` mode.
  There is no typical model and no model of ``shift``.
* The SRAMs have typical views only. The slow and fast models use them with a
  10% derate, so every arc through a macro is an estimate, as are the power and
  IR drop figures.
* The port delays of the hand-off SDCs use slow-corner clock arrivals (see
  `Port timing`_).
* The models were read back in OpenROAD only, and no other timer has read them.
* The kit has one extraction rule set, so the SPEF files cover no spread of
  wire resistance or capacitance between corners.
* The scan chain order is not part of the hand-off views.

Asana-BOOK integration notes
============================

Asana-BOOK is delivered as one flat hard block, placed eight times on the chip.
Each copy keeps the depth book of 128 option series, takes updates from the feed
parser that abuts its west edge and sends top-of-book records to the trigger
block across the channel on its east edge. Inside are 22 SRAM macros and about
50,000 cells, clocked by ``clk`` at 805.66 MHz and by a 100 MHz register clock.
The ports, registers and reset outcomes are given in the interface specification
(Asana-BOOK interface), and the design in the design specification. The block is
not signed off yet. No figure below has been measured, and each one that rests on
an estimate is marked planned.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - View
     - Content
     - Notes
   * - Routed GDS
     - the block's layout, written from the routed database
       ``build/asana_book/final.odb``
     - the kit has no layout for the ``fakeram`` macros, so they stand as empty
       cells of their names
   * - Netlist
     - final Verilog netlist with scan flops, chains, clock tree and repair
       cells
     - macros appear as ``fakeram*`` instances
   * - SDC
     - ``flow/asana_book_func.sdc`` and ``flow/asana_book_shift.sdc``
     - one file for each mode, in ps and fF
   * - LEF abstract
     - outline, signal pins, obstructions on M1 to M7, supply pins on M9
     - pin layers and positions as built
   * - Liberty
     - one timing model for each corner (SS, TT, FF)
     - see below
   * - SPEF
     - parasitics of the routed block
     - one RC set, as the kit has only one
   * - Platform set-up script
     - ``scripts/setup_platform.tcl``
     - builds the restricted platform, see `Memories`_

Each Liberty view is written in a session that has only its own corner loaded.
With several corners loaded, the fast view picks up the slow clock-to-output and
hides hold misses at the top. The views are also written from a copy of the
functional SDC without its driving cells, because the timing model would
otherwise add the driving cell of ``clk`` (about 25 ps) to every arc, and hold
at the top would look better than it is in flat timing. The macro views exist at
the typical corner only and are derated by 10% in the block's constraints, so
every figure in the SS and FF views that passes through a macro is an estimate.

Building the views
------------------

The views are built from a clean checkout with the installed tools:

.. code-block:: sh

   make platform   # restricted platform copy under build/platform/asap7
   make views      # flow to the routed database, then GDS, netlist, LEF, Liberty, SPEF

``make views`` runs the flow through routing first when the database is missing
or its inputs have changed. ``make check-withdrawn`` runs the withdrawn-macro check
on the built netlist and database, and ``make signoff`` rebuilds everything and
runs the sign-off with every project check. The views are written to
``build/views/``.

Clocks
------

===========  ============  ==========  ==========  ==========================================
Clock        Port side     ``func``    ``shift``   Insertion delay
===========  ============  ==========  ==========  ==========================================
``clk``      west, middle  1241.2 ps   10 ns       at most 350 ps, 288.5 ps mean at SS in
                                                   the first full pass
``reg_clk``  south         10 ns       10 ns       not balanced, asynchronous to ``clk``
===========  ============  ==========  ==========  ==========================================

The port budgets below count from the mean clock arrival at the block's own
registers, so the parser and the trigger block see the block's clock as arriving
one insertion delay after the ``clk`` pin. The top's tree should deliver ``clk``
to the registers of those neighbours with the same arrival, taking the block's
insertion from its Liberty view, and balance the eight engines alike. All engines
keep their insertion within 350 ps for this reason. ``reg_clk`` needs no
balancing against ``clk``, because the block crosses between the two internally.

Resets
------

``rst_n`` (core) and ``reg_rst_n`` (register port) are active low and may be
asserted and released at any time, together or apart. Inside, each goes only to
the first flop of a three-flop synchronizer in its own domain, so the top needs
no timing relation between a reset and either clock. Each reset must be held low
for at least 80 ns (8 ``reg_clk`` cycles). The ports of a domain close from the
second edge of its clock after its reset falls, so a neighbour that is not reset
sees no transfer from then on.

After ``rst_n`` rises, the block clears its series state and configuration for
256 ``clk`` cycles (about 318 ns) before it raises ``upd_ready``. The parser must
wait for ``upd_ready`` rather than count cycles. A register request made in that
time waits and is served afterwards.

Port timing
-----------

The budgets are the specification's limits. An input delay is the time that the
outside uses after the clock edge, and an output delay is the time that the
outside needs before the next edge. The minimum delay is 0 for every port.

.. list-table::
   :header-rows: 1
   :widths: 28 10 8 12 24 18

   * - Ports
     - Clock
     - Dir
     - Delay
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
   * - ``scan_in``, ``scan_out`` in ``shift``
     - both, 10 ns
     - in, out
     - 4.5 ns
     - ``BUFx4_ASAP7_75t_L``
     - 5 fF
   * - ``rst_n``, ``reg_rst_n``
     - none
     - in
     - bounded only
     - ``BUFx4_ASAP7_75t_L``
     -

At 805.66 MHz the parser has 500 ps from its clock edge to the ``upd_*`` pins,
which leaves the block about 700 ps to its first register after 37 ps of
uncertainty. The block drives ``rec_*`` out within about 620 ps of the edge, and
the channel and the trigger block's setup get the other 620 ps. ``scan_en`` is
static in each mode (low in ``func``, high in ``shift``) and carries no budget.

Pins
----

=======  ==========================================================================
Side     Pins
=======  ==========================================================================
west     ``clk`` at the middle of the edge, ``upd_valid``, ``upd_ready``,
         ``upd_data[127:0]``
east     ``rec_valid``, ``rec_ready``, ``rec_data[255:0]``, within the middle band
south    ``reg_clk``, ``rst_n``, ``reg_rst_n``, ``reg_*``, ``scan_en``,
         ``scan_in[8:0]``, ``scan_out[8:0]``, in a corridor of about 25 um near
         the middle of the edge
=======  ==========================================================================

The outline is a 1:1.5 rectangle with a core of 208.224 x 312.390 um, derived
from the first full-size synthesis (it is fixed at RTL freeze). The north and south
edges carry no signal pins. The LEF abstract gives the exact positions.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, with its pins on M9 over the
main mesh on M8 and M9. The top's grid joins those pins from above. Signals stay
on M7 and below.

The block's static IR drop is budgeted at 3% of the supply on each rail, measured
from its M9 pins. The drop of the chip's grid down to those pins adds to it, so
the chip budget must leave the block its 3%. The drop analysis assumes 1.5 mW for
each 64x256 macro, 1.0 mW for each 256x64 and 0.6 mW for the 128x64, 29.6 mW of
macro power in all, on every copy. Standard-cell power at one update every two
clocks comes from the testbench workload (11.6 mW of the 91.8 mW total in the
first full pass, an estimate). With clocks running and no
updates, standard-cell power must stay within 15% of that figure, which is what
the chip's power budget assumes for an engine between feed bursts.

Scan
----

======================  ============  ================================================
Chain                   Clock         Length
======================  ============  ================================================
``scan_in[0..7]`` to    ``clk``       573 or 574 flops each
``scan_out[0..7]``
``scan_in[8]`` to       ``reg_clk``   88 flops
``scan_out[8]``
======================  ============  ================================================

With ``scan_en`` high every flop shifts at up to 100 MHz on both clocks, every
clock gate is open and the macros are neither read nor written. In ``func``
``scan_en`` must be held low. The chains are balanced within each domain and need
no lockup latch inside the block. A chain of the top that joins a ``clk`` chain to
the ``reg_clk`` chain needs its own lockup latch. The chains invert between
flops, as the interface specification says (section Scan).

Memories
--------

The block may use only the memories of the restricted list, which is the ASAP7
platform's list without the withdrawn shape:

======================  =====  ================================================
Macro                   Count  State
======================  =====  ================================================
``fakeram7_64x256``     16     used, window store
``fakeram_256x64``      5      used, series state and overflow pool
``fakeram7_128x64``     1      used, configuration
``fakeram7_256x256``    0      withdrawn in the current memory release
======================  =====  ================================================

``scripts/setup_platform.tcl`` builds ``build/platform/asap7``, a run-time copy
of the platform from which every view that names the withdrawn macro (LEF,
Liberty, GDS, Verilog and the lists that name it) is left out. It writes a
manifest of what it removed, and it fails if it finds no withdrawn view to remove
or if one is left in the copy. The flow reads only this copy, so a reference to
the withdrawn shape fails at read or link time. We recommend that the top is
built on a copy made by the same script, so that the withdrawn shape cannot enter
at chip level either.

``scripts/check_withdrawn.tcl`` checks netlists, DEF and databases for the
withdrawn macro or any master that the restricted platform does not offer, and
fails on a file that it cannot read. Its self-test (``make
check-withdrawn-selftest``) runs it on a small netlist in ``tests/cases/`` that
instantiates the withdrawn macro and expects it to fail. The same check can be
run on the chip's netlist and database.

For simulation the kit's macro models cannot be used (two are empty stubs and the
third ORs each write into the old word). The project's own models in ``models/``
have the kit's module and pin names and should be used at the top as well.

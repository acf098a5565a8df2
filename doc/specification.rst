Asana-BOOK design specification
===============================

Asana-BOOK keeps a sliding-window depth book for 128 option series, bid and ask
side each, and answers every update with a record of the top four levels of the
side that changed. Each side holds a window of 32 consecutive price ticks in
SRAM, and up to four more levels in an overflow pool beyond the far end of the
window. When the best price leaves the window, the block moves the window by
moving its anchor and ring head, so no level is copied inside the store. The
block takes one update every two clocks at 805.66 MHz and offers its record six
cycles after the update was accepted. It is one of eight book engines on the
chip, with the feed parser abutting its west edge and the trigger block across a
channel on its east edge. What is seen at the ports and registers, with the book
rules and the reset outcomes, is given in the interface specification (Asana-BOOK
interface). This document describes how the block is built to meet it.

Block diagram
-------------

::

                 clk domain
               +--------------------------------------------------------------+
  upd_valid -->| ingress  --> S1 address --+--> bank slices 0..3 (S1..S4)     |
  upd_data  -->| register     and slot    |      4 x fakeram7_64x256 each,    |
  upd_ready <--| (S0)         control     |      4:1 mux, row register,       |
               |                          |      preselect, merge             |
               |                          +--> series state (fakeram_256x64)  |
               |                          |      and reset sweep              |
               |                          +--> overflow pool                  |
               |                          |      4 x fakeram_256x64, free map |
               |                          +--> configuration (fakeram7_128x64)|
               |                                                              |
               |   S2 registers <-- forwarding select <-- write registers     |
               |        |                                        ^            |
               |        v                                        |            |
               |   modify (S3) ----------------------------------+            |
               |   re-center sequencer          write-back (S4)               |
               |        |                                                     |
               |        v                                                     |
               |   publisher (S3..S5) --> record FIFO (4) ------------------->|--> rec_valid
               |                                                              |--> rec_data
               |                                                              |<-- rec_ready
               |   reg_core: configuration, CONTROL, counters                 |
               +------------------^------------------------|------------------+
                     request, held address and data        | acknowledge, read data
               +------------------|------------------------v------------------+
  reg_*     <->| reg_port (reg_clk domain)                                    |
               +--------------------------------------------------------------+

Clocks
------

============  ==========================  ===============================================
Clock         Period                      Notes
============  ==========================  ===============================================
``clk``       1241.2 ps (805.66 MHz)      the 25.78125 Gb/s feed lane over 32, port at the
                                          middle of the west edge
``reg_clk``   10 ns (100 MHz)             asynchronous to ``clk``, port on the south edge
============  ==========================  ===============================================

There are two modes. In ``func`` the clocks run as above and ``scan_en`` is held
low. In ``shift`` ``scan_en`` is high and both clocks run at 10 ns, the scan
shift rate of 100 MHz. Timing is closed at the slow corner (SS, 0.63 V, 100 C)
with 37 ps of setup uncertainty and 8 ps of hold uncertainty, and setup and hold
are checked at the fast corner as well. The two clocks meet only at the
crossings described under `Register port and crossings`_. The design uses no
multicycle path and no false path inside a clock domain.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Rows x bits
     - Outline (um)
   * - Window store, 4 banks, 4 deep
     - ``fakeram7_64x256``
     - 16
     - 64 x 256
     - 33.25 x 46.80
   * - Series state
     - ``fakeram_256x64``
     - 1
     - 256 x 64
     - 16.72 x 42.00
   * - Overflow pool, one slot per macro
     - ``fakeram_256x64``
     - 4
     - 256 x 64
     - 16.72 x 42.00
   * - Configuration
     - ``fakeram7_128x64``
     - 1
     - 128 x 64
     - 16.72 x 21.60

The 22 macros cover 28,770 um\ :sup:`2`. Each has one port, a clock-to-output
of 218 ps, 50 ps of setup and 50 ps of hold. Their views are given at the typical
corner only, so the constraints derate the macro instances by 10% (240 ps of
clock-to-output at the slow corner), and timing figures that rest on them are
estimates. All signal pins sit on the left edge on M4 (read data in the
lowest 12.3 um, the clock pin at the top), and the macros block M1 to M4.

The window store was planned on four 256x256 macros, one per bank. The current
memory release withdraws that shape, so each bank is now four 64x256 macros
stacked four deep. The row address of the bank, series-state and pool memories
is ``{series, side}`` (8 bits). Bits 7:6 select the macro of a bank and bits 5:0
the row inside it. The four macros of a bank share address and write data, and
only the selected one is enabled, so a bank still delivers one 256-bit row per
read with one cycle of latency. The 4:1 mux that picks the macro sits in the
bank slice behind the read pins and takes part of the S2 cycle (see
`Main sizes and margins`_). The rebanking costs area: four 256x256 macros took
4 x 33.25 x 84.0 = 11,172 um\ :sup:`2`, the sixteen 64x256 macros take
24,898 um\ :sup:`2`.

A bank row holds eight levels. Bits ``[32*k +: 32]`` hold slot ``k`` of the bank
as ``{count[7:0], size[23:0]}``. A series-state row holds the anchor tick (24
bits), the ring head (5 bits) and the 32-bit occupancy map. A pool row holds
price, size and count of one slot (56 bits), and which of the 1,024 slots are in
use is kept in a free map in flops. A configuration row holds the two 32-bit
configuration words of one series. Logical offset ``o`` of the window lives in
physical slot ``(head + o) mod W``, and the bank of a slot is its slot number
divided by ``W/4`` (bits 4:3 when ``W`` is 32). A level counts only while its
occupancy bit is set, so the window store and the pool macros need no clearing
at reset.

Every macro sits behind a wrapper (``sram_64x256``, ``sram_256x64``,
``sram_128x64``) that forces chip enable and write enable low while ``scan_en``
is high, so that shifting never writes a macro.

The flow reads the platform through a run-time copy made by
``scripts/setup_platform.tcl``, from which the ``fakeram7_256x256`` views (LEF,
Liberty, GDS, Verilog and any list that names the macro) are removed at build time. A
reference to the withdrawn shape then fails at read or link time, and
``scripts/check_withdrawn.tcl`` checks the built netlists and databases as well.

The kit ships only an empty stub for the 64x256 and 128x64 macros, and its
256x64 model ORs each write into the old word, which would leave cleared
occupancy bits and pool entries set. We therefore use our own model of each macro
(``models/``, with the kit's module and pin names): a synchronous single-port RAM
that writes the whole word, updates its read data only on a read, and holds it
otherwise. The sign-off configuration names these models.

Pipeline
--------

A free-running slot counter on the ungated clock splits time into even and odd
cycles. An update is accepted only in an even cycle, the macros are read in odd
cycles (S1) and written back in even cycles (S4). The single port of a macro thus
serves one read and one write in each pair of cycles, which sets the rate of one
update per two clocks.

=====  =====  ==============================================================
Stage  Cycle  Work
=====  =====  ==============================================================
S0     0      ``upd_data`` captured in the ingress register.
S1     1      Addresses to series state, configuration, the enabled macro of
              each bank and the pool slots that the free map shows in use.
S2     2      Bank 4:1 mux into the bank row registers, and series state,
              pool entries and free-map view into theirs, all through the
              forwarding select. Offset, slot and class computed, pool
              entries compared with the price.
S3     3      Modify: 24-bit size add, count add, occupancy bit and merge
              into the bank row. Write registers loaded. Ranking finds five
              candidates.
S4     4      Write-back to bank, series state and pool. Publisher gathers
              four levels from the bank row registers.
S5     5      Prices computed, record assembled and pushed into the FIFO.
Out    6      ``rec_valid`` from the FIFO head register.
=====  =====  ==============================================================

The latency is six cycles (7.45 ns) against the specification's limit of nine.
The three spare cycles may be spent on timing after S4, but not between the read
and the write-back.

Update n+1 reads its row in its S1, one cycle before update n writes the same
memories back in its S4. When both have the same series and side, n's write
registers (bank rows, series state, pool entries and free-map view, loaded at the
end of n's S3) are selected into n+1's S2 registers. Forwarding is needed only
from the update accepted two cycles earlier, because n+2 reads after n has
written. The series and side of both updates are known in S1, so the select
itself comes from a flop. Since the forwarded data is in the S2 registers, the
modify stage, the re-center sequencer and the publisher all read corrected
values, and the modify stage stays one cycle. A bank row register holds the row
of one update for S3 and S4, and the next update loads it at the end of its S2.

Each update is classified in S2 against the forwarded series state, following
the order of the book rules in the interface specification. Malformed updates
(``op`` 3, or an add with a ``size_delta`` of zero or below) are dropped and
counted. An add to an empty window re-centers on its own price. The pool is
empty whenever the window is empty (an invariant that the model and the
testbench check), so the add's price is the only candidate for the new best
level. Inside the window the level is updated with saturation, beyond the best
end an add re-centers, and beyond the far end the update goes to the pool. Each
accepted update gives one record, with a result code and the side as it stands
after the update, in accept order.

Re-center
---------

A re-center moves the anchor so that the target price lands ``HEADROOM`` ticks
inside the best end. Headroom is limited to ``W - 1``, and each new anchor is
clamped to 0 .. 2\ :sup:`24` - ``W``, so a cheap option at a few ticks or a price
near the top of the range keeps its target inside the window. Only the ring head
and the anchor change. Levels that leave the window are evicted to the pool and
pool levels that enter it are recalled. There are three kinds of re-center:

============  ======================================  ==========================
Kind          Cause                                   Effect
============  ======================================  ==========================
advance       an add beyond the best end              evicts only
start         an add to an empty window               sets the anchor, pool is
                                                      empty
fall back     an update emptied the window while the  recalls only
              pool holds a level
============  ======================================  ==========================

An advance moves the window toward the best end, away from the pool, so it can
only evict, and the pool then keeps the four nearest of the evicted and old pool
levels. A fall back starts from an empty window, so it can only recall. Both
leave all pool levels beyond the far end, which the publisher relies on.

The sequencer takes over in S3 of the triggering update n, from the S2 registers
that already hold forwarded data. ``upd_ready`` falls at once. Update n+1, which
was accepted two cycles after n and is in S1, is discarded. It is still in the
ingress register, which is not reloaded while ``upd_ready`` is low, and it is
replayed from there once the re-center has been written back, so that it reads
the new state from the macros.

=================  ==========================================================
Sequencer cycle    Work
=================  ==========================================================
1 (n in S3)        evict and recall masks
2                  new bank row, series state and pool slots
3                  all four banks, series state and pool written
4, 5               record of n published
then               n+1 re-issued from the ingress register on an even slot
=================  ==========================================================

The table gives the order of the work. In the RTL the write-back falls in cycle
8 after the accept of n, and the record pass of n starts in that cycle.

The stall that this adds at ``upd_ready`` must not exceed 8 cycles beyond the
normal two-cycle cadence. The testbench measures it as ``recenter_stall_cycles``
(accept of n+2, less accept of n+1, less 2). The record of n always leaves before
the record of n+1.

Publisher and backpressure
--------------------------

The publisher lists the occupied offsets of the changed side from the best end
(highest offset for bids, lowest for asks) and takes the first four. To keep S4
short, S3 ranks the old occupancy with the updated slot forced occupied and finds
five candidates, and S4 drops the updated slot if its size went to zero. Each
bank preselects its candidate levels (8:1 for each candidate) and the core then
picks among the four banks. When the window holds fewer than four levels, the
remaining positions are filled from the pool entries in price order, which are
sorted in S3. S5 turns offsets into prices and assembles the record.

The record FIFO has four entries and drives ``rec_valid`` and ``rec_data``
straight from its head register. ``upd_ready`` is high only while the FIFO can
take the records of all updates in flight and one more, so the read-modify-write
stages do not stall. Four entries are the least that keep the full rate with
``rec_ready`` high: at an accept, two older updates are still in flight and one
record may sit in the head register, which with the new update makes four.

Lost levels and revision
------------------------

Release 1.1 adds the ``lost`` bit to the record (bit 11) and the ``REVISION``
field to ``INFO`` (bits 23:16). Release 1.2 adds ``LOST_MASK`` (``CONTROL`` bit
2), which holds ``lost`` at 0 for trigger blocks that still read bits 15:11 as
reserved. None of them touches the modify stage, the forwarding loop or the
ranking.

We take ``lost`` from the two counter events that already exist.
``count_drop_displaced`` is registered by the modify stage at the end of S3 and
is high for one cycle when an add replaces the farthest level of a full pool.
``count_drop_evicted`` is registered by the re-center sequencer at the end of the
cycle before write-back, and it is non-zero only when the re-center loses
levels. A publisher pass takes three cycles, P3 (rank), P4 (gather) and P5
(prices and record), and the publisher carries the bit in two one-bit flops
beside its stage registers. ``p5_lost`` drives record bit 11.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock gate
     - Loaded with
   * - ``u_publisher.p4_lost``
     - ``u_rank_gate``, with ``p4_recentered``
     - ``count_drop_evicted`` not zero, at the end of P3
   * - ``u_publisher.p5_lost``
     - ``u_gather_gate``, with the ``fill`` registers
     - ``p4_lost`` or ``count_drop_displaced``, and not ``lost_mask``, at the
       end of P4
   * - ``u_reg_core.lost_mask``
     - ``u_access_gate``, with ``hold``
     - write data bit 2 on a ``CONTROL`` write, 0 at core reset

Neither publisher flop has a reset, like the registers next to them. For an
update accepted at the end of cycle 0 that does not re-center, P3 is cycle 3
(its S3), so ``p4_lost`` loads 0 and the displaced event, registered at the end of cycle 3,
reaches ``p5_lost`` at the end of cycle 4. The record is pushed in cycle 5 as
before. For a re-centering update the record pass starts in cycle 8, the
write-back cycle, which is exactly the cycle in which the evicted count is
visible, and no update is in S3 during a re-center, so the displaced event is 0
at its P4. A fall back only recalls and its count is always 0. The record FIFO
stores bit 11 like any other bit. Release 1.0 synthesized no FIFO flops for the
constant bits 15:11, so bit 11 also adds four FIFO flops, one in the head
register and one in each ring entry, on the gates that their entries already
have.

``lost_mask`` loads at the edge at which a ``CONTROL`` write raises
``core_ack``, the same edge as ``hold``. We apply it at ``p5_lost`` rather than at
the record port, because a record that waits in the FIFO or at the port while
``rec_ready`` is low must not change (the valid/ready rule of the record port).
So the mask that counts for a record is the one in force during its P4, which
the interface specification gives in cycles after the accept (section Masking
lost), and a write that lands at the edge ending P4 is not yet seen. Because
``hold`` loads at the same edge and ``upd_ready`` is registered from it, an
update accepted after a write that clears ``HOLD`` always sees the new mask.
``lost_mask`` is a core flop loaded from the held write data, which is already
qualified by the synchronized request, so it adds no crossing.

``REVISION`` reads 0x12 in release 1.2 (0x11 in release 1.1), so bits 0 and 1
of the field change value. Each of its eight bits comes from its own kit tie
cell (``tie_cell`` around ``TIEHIx1_ASAP7_75t_L`` or ``TIELOx1_ASAP7_75t_L``,
instances ``u_reg_core.revision_bit[b].u_tie``) rather than from a constant, so
synthesis cannot fold the field into the read-data logic of
``core_rdata[23:16]`` and keeps one cell for each bit. The release 1.1 patch
places a tie of the other value beside each of them, among the spare cells, so a
later metal-only change can set any bit to either value by moving its net to the
other cell. The flow must keep the eight cells, which means no tie-fanout repair
and no merging with the netlist's other tie cells.

Register port and crossings
---------------------------

The register port is a four-phase request and acknowledge in the ``reg_clk``
domain (``reg_port``). When it takes a request it loads the address, write flag
and write data into held registers and raises ``request``. The core side
(``reg_core``) synchronizes ``request``, serves the access on even cycles (in
which the pipeline never uses the configuration macro), and raises ``core_ack``,
which ``reg_port`` synchronizes in turn. Read data is captured into ``reg_clk``
flops on the synchronized acknowledge, and ``reg_rdata`` and ``reg_ack`` come
only from ``reg_clk`` flops. A transfer takes about eight ``reg_clk`` cycles.

The configuration macro has no write mask, so a 32-bit word write reads the row
on one even cycle and writes the merged row on the next even cycle. Updates read
configuration on odd cycles and see the row whole, before or after the write.
Once the core has begun an access it finishes it, even if ``request`` falls, and
``reg_port`` takes a new request only after the core has lowered ``core_ack``.

=======================================  ===============  ===========================
Signal                                   Direction        Scheme
=======================================  ===============  ===========================
``request``                              reg_clk to clk   two-flop synchronizer
``held_we``, ``held_addr``,              reg_clk to clk   held data, qualified by
``held_wdata``                                            the synchronized request
``core_ack``                             clk to reg_clk   two-flop synchronizer
``core_rdata``                           clk to reg_clk   held data, qualified by
                                                          the synchronized acknowledge
``rst_n``, ``reg_rst_n``                 pin to domain    reset synchronizer
=======================================  ===============  ===========================

No other signal crosses. Held data is stable for at least two cycles of the
receiving clock before it is used. In the constraints each crossing has a
``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold`` and a
written reason, and the bound keeps the held data ahead of its qualifier.

Resets
------

Each domain has one ``reset_sync``: three flops on its own clock, without reset
pins, because the ASAP7 scan flops have no asynchronous reset. The second stage
closes the domain's ports (``upd_ready`` and ``rec_valid`` for ``clk``,
``reg_ack`` for ``reg_clk``), and the third stage resets the logic one cycle
later. On release both open at the same edge. A raw reset input reaches only the
first stage of its synchronizer, so no asynchronous path leads to a port and no
timing exception is needed for one. A transfer that completes before its port
closes is lost with the logic behind it.

Only the synchronized reset is ORed into the enables of the clock gates of
registers that have a reset value, so a synchronous reset reaches the gated
flops in one cycle. The held request registers (``held_we``, ``held_addr``,
``held_wdata``) and the core's read-data register (``core_rdata``) have no reset,
keep the reset out of their gate enables, and load only on their own condition.
The held registers load when a new request is taken, which is only after the core
has finished the old one, and ``core_rdata`` loads when a read completes. A reset
of one domain therefore cannot change data that the other domain is still
reading.

After core reset a sweep of 256 cycles (318 ns) writes each series-state row to
zero and each configuration row to its reset value (``HEADROOM`` 8, all else
0). The configuration macro has 128 rows, so each row is written twice. The sweep
opens only the clock gates of the series-state path and the configuration write
path. ``upd_ready`` stays low during the sweep, and a register request waits
until it ends. The outcome of each reset alone at each phase of a transfer is
tabulated in the interface specification (section Resets).

Both resets must be held low for at least 80 ns (eight cycles of ``reg_clk`` at
10 ns). The register port reset sets the length. Its synchronizer takes
up to four ``reg_clk`` edges (40 ns) until ``request`` is withdrawn, because the
first edge may come just after the input falls. The core then needs up to about
ten ``clk`` cycles (12.4 ns) to see the withdrawal through its synchronizer,
finish a configuration word write and lower ``core_ack``. The acknowledge
synchronizer has no reset, so that the port still sees the core's acknowledge of
the withdrawn request. That acknowledge must have left the synchronizer before
the port can take a new request, or the new request would be answered by it with
the old read data. The sum is about 53 ns, rounded up to eight ``reg_clk``
cycles. A reset that long leaves ``core_ack`` low at release, and both stages
of the acknowledge synchronizer hold the low by the fourth ``reg_clk`` edge after
it, the first at which the port can take a request. The core
domain alone needs four edges to enter reset and one in reset (about 6 ns, or
50 ns in ``shift`` where ``clk`` runs at 10 ns), and it takes the same 80 ns so
that one chip reset pulse serves both domains.

Scan and clock gating
---------------------

Every flop is a scan flop. The flow swaps the flops to the kit's scan flop after
global placement and stitches eight chains on ``clk`` and one on ``reg_clk``. No chain
mixes clock domains, so no lockup latch is needed, and no chain ends on the first
stage of a synchronizer. In ``shift`` the clock gates are held open through their
test enable and the macros are neither read nor written. The spare flops that
release 1.1 adds for metal-only changes are scan flops outside the chains, with
D, SI and SE tied low and the output open; they carry no function until a
change takes one into use and links it into a chain.

Clock gates are instances of the ``clock_gate`` wrapper around the kit's
``ICGx1_ASAP7_75t_L``, with ``scan_en`` on the test enable. Gating has two levels:

* A region gate near the root for each unit (bank slices, pool, series state,
  re-center sequencer, publisher, record FIFO, register core). It opens when the
  unit has work in this or the next cycle, from the pipeline valid bits looked
  ahead by one cycle, and for the FIFO from a push or a non-zero occupancy.
* Fine gates below the region gates, one for each group of registers with a
  common enable (a bank row register, the pool entry registers, the write
  registers, one FIFO entry, a counter).

The reset and handshake synchronizers, the slot counter, the sweep counter, the
ingress register and the valid bits that open the region gates stay on the
ungated root. That is about 150 flops (the 128-bit ingress register, the two
``reset_sync`` and two ``bit_sync`` instances, two counters and the valid bits),
some 3% of the 5,300 planned, against the specification's floor of 90% gated.
Idle standard-cell power (clocks running, no updates) must stay within 15% of the
power at one update every two clocks. At idle only the root tree, the region gates
and these flops toggle.

Clock tree
----------

The tree drives about 5,300 flops, the clock gates and the 22 macro clock pins.
Insertion delay must stay within 350 ps, to balance with the neighbouring
engines, and skew at the registers within 80 ps. ``clk`` enters at the middle of
the west edge, because the farthest sinks (the clock pins of the outer macros,
which lie on the north and south core edges) are then about 330 um away, against
380 um from the south edge (see `Main sizes and margins`_).

The macro clock pins hang on the register tree behind at most one gate level, the
bank slice's region gate, and there is no separate macro tree and no deliberate
clock offset. The 50 ps macro hold is met by delay cells at the drivers of the
macro inputs (about 1,500 nets), which are budgeted before clock tree synthesis.
Flops are LVT. The tree's buffers and gates are SLVT, because an LVT stage costs
about 40 ps at the slow corner and the far banks lie five to seven stages from
the port: with LVT the latest register was clocked at 352 ps on placement
estimates, with SLVT at 302 ps. The delay buffers that balance the tree stay LVT.
Elsewhere SLVT is used only where timing repair needs it, within 25% of cells.

Each root gate drives its unit through a trunk of repeaters every 130 um. A leaf
driver clocks at most 12 registers within 24 um (half perimeter), so that no
clock pin sees a long leaf wire. The tree is balanced twice: at the tree stage
on placement estimates, and again on global-route parasitics, because the
routed clock nets land on other layers than the estimate assumes and moved the
arrivals by 20 to 30 ps either way. Each balance delays every gate and buffer of
the tree by whole LVT buffers until its latest register meets the latest
register of the clock, and then sizes each leaf driver down as far as its
registers stay within that target and its slew within 65 ps at the slow corner,
which gives steps finer than a buffer.

Floorplan
---------

The outline is a rectangle of width to height 1:1.5 at 52% starting
utilization, counting the synthesized standard cells and the macros over the
core area, as the flow's floorplan step does. The sign-off figure counts placed
cells, taps and repair, so it will read higher (about 55%). The outline is frozen
at RTL freeze from the first full-size synthesis.

::

                <--------------------------- 206 um --------------------------->
                +----------------------+-----------+-----------------------+  ---
       north    | B0 m0 | ch0 | B0 m1  |           | B1 m0 | ch1 | B1 m1   |  93.6 um
                | B0 m2 |     | B0 m3  |    gap    | B1 m2 |     | B1 m3   |
                +----------------------+-----------+-----------------------+  ---
       upd_* -> | small macros    S2 registers, modify,     publisher,       | -> rec_*
       clk   -> | ingress, S1     re-center sequencer       record FIFO      |  123 um
                +----------------------+-----------+-----------------------+  ---
                | B2 m0 | ch2 | B2 m1  |           | B3 m0 | ch3 | B3 m1   |  93.6 um
       south    | B2 m2 |     | B2 m3  | corridor  | B3 m2 |     | B3 m3   |
                +----------------------+-----------+-----------------------+  ---
                                          reg_*, scan_*,
                                          reg_clk, resets

Each bank is a 2x2 block of its four macros. The two columns are mirrored left to
right so that their pin edges face a shared vertical channel of about 24 um, and
the lower pair is mirrored top to bottom, so the read pins of all four macros meet
at the middle of the block, where the bank's 4:1 mux and row register are placed.
The merge logic of the bank drives the write data of all four macros. A block is
2 x 33.25 + 24 = 90.5 um wide and 2 x 46.8 = 93.6 um tall. Blocks 0 and 1 sit
flush with the north core edge and blocks 2 and 3 with the south edge, and the
channel mouths open onto the middle band. The six small macros sit in the west
half of the middle band with their pins facing east, and the rest of the logic
follows in data-flow order from west to east.

=======  =====================================================================
Side     Pins
=======  =====================================================================
west     ``clk`` at the middle, ``upd_valid``, ``upd_ready``, ``upd_data``
east     ``rec_valid``, ``rec_ready``, ``rec_data``, within the middle band
south    ``reg_clk``, ``rst_n``, ``reg_rst_n``, register port, ``scan_en``,
         ``scan_in``, ``scan_out``, through the corridor of about 25 um between
         blocks 2 and 3
=======  =====================================================================

Macro origins are placed so that all macro pins are on the M4 track grid. The M4
tracks lie at 0.012 + 0.048n um from the die origin and the pin centres at
0.060 + 0.048k um from the macro's lower edge, so an unmirrored macro needs its
origin on a multiple of 0.048 um. A macro mirrored top to bottom has its pin
centres at 46.740 - 0.048k um, which is 0.036 um past a whole number of pitches,
so its origin must sit at 0.024 + 0.048m um. An abutted pair of one of each is
therefore stepped by 0.024 um.

Signals route on M2 to M7. Vertical nets cross the macros on M5 and M7 and
horizontal nets on M6.

Power grid
----------

Followpins run on M1 and M2. Light straps on M5 and M6 reach the rails and the
macros' M4 supply stripes, and the main mesh is on M8 and M9, with the block's
supply pins on M9. The vias above M6 are given a cut pitch that the kit's rules
accept. Static IR drop must stay within 3% on each rail (21 mV at the typical
0.7 V), measured from the M9 pins, with 1.5 mW on each 64x256 macro, 1.0 mW on
each 256x64 and 0.6 mW on the 128x64. That counts all 22 instances, 29.6 mW of
macro power in all, although only one macro of a bank is enabled at a time.

Physical targets
----------------

The check named for each target is the one that gives its figure. The measured
figures stand in the README's target table and in the run records.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - Core clock
     - 805.66 MHz (1241.2 ps) at SS, 0.63 V, 100 C
     - sign-off slack, ``func`` mode, slow and fast corners
   * - Register port clock
     - 100 MHz, asynchronous to ``clk``
     - sign-off slack and crossings
   * - Scan shift
     - 100 MHz
     - sign-off slack in ``shift`` mode and the project scan shift simulation
   * - Modes
     - ``func`` and ``shift``
     - sign-off timing, one SDC for each mode
   * - Full scan and clock gating
     - every register on a chain (the unused spare flops aside), gates throughout
     - project floorplan and scan check and project clock-gate ratio check
   * - Uncertainty
     - setup 37 ps, hold 8 ps
     - sign-off sdc
   * - Port budgets
     - ``upd_*`` 500 ps, ``rec_*`` 620 ps, ``reg_*`` 4.5 ns
     - sign-off sdc and slack
   * - Skew
     - 80 ps
     - project clock-tree skew and insertion check
   * - Insertion delay
     - 350 ps
     - project clock-tree skew and insertion check
   * - Idle standard-cell power
     - at most 15% of full load
     - project idle power check on the workload run
   * - Gated flops
     - at least 90%
     - project clock-gate ratio check
   * - Vt mix
     - LVT unrestricted, SLVT at most 25% of cells
     - project SLVT share check
   * - Outline
     - 1:1.5, 52% starting utilization, frozen at RTL freeze
     - project floorplan and scan check
   * - Pin sides
     - updates west, records east, register port and scan south
     - project floorplan and scan check
   * - Routing layers
     - signals to M7, power on M8 and M9
     - sign-off routing
   * - Static IR drop
     - 3% per rail
     - sign-off ir
   * - Macro power for IR drop
     - 1.5 mW per 64x256, 1.0 mW per 256x64, 0.6 mW for the 128x64
     - sign-off ir, from the locked limits
   * - Latency
     - 9 cycles, no re-center or backpressure
     - testbench ``latency_cycles``
   * - Throughput
     - one update every two clocks
     - testbench ``update_interval_cycles``
   * - Re-center stall
     - 8 cycles
     - testbench ``recenter_stall_cycles``
   * - Size
     - about 50,000 cells and 22 macros as placed
     - sign-off size check and the placed cell count

Main sizes and margins
----------------------

Core outline
~~~~~~~~~~~~

The plan estimates 4,500 um\ :sup:`2` of synthesized standard cells. With the
macros the total is 33,270 um\ :sup:`2`, and at 52% the core takes 63,980
um\ :sup:`2`. A 1:1.5 rectangle of that area is 206.5 x 309.8 um, about 206 x
310 um. Two bank blocks of 90.5 um leave 25 um between them for the gap in the
north row and the corridor in the south row, and two block rows of 93.6 um leave a
middle band of about 123 um. The six small macros need 3,872 um\ :sup:`2` of the
west half of that band. These figures follow the plan's estimate and will be
replaced by those of the first full-size synthesis.

Stage timing
~~~~~~~~~~~~

The plan's estimates of the longest stages at SS are S3 (row register, level
select, 24-bit add, merge) at about 750 ps and S4 (rank, preselect, bank select)
at about 600 ps, both with wires and before derating. The read stage S2 starts
from the macro's 240 ps of derated clock-to-output.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - Clock period
     - 1241.2
   * - Setup uncertainty
     - -37.0
   * - Clock derate below the common point (5% of two branches of about 150 ps,
       assumed)
     - -15.0
   * - Left for clock-to-output, logic, wire and setup
     - 1189.2
   * - The same in library delays, before the 5% late derate of the data path
     - 1132.6
   * - S3 estimate (margin 383 ps)
     - 750
   * - S4 estimate (margin 533 ps)
     - 600
   * - S2 budget for the 4:1 mux, forwarding select and wire, after 240 ps of
       macro output and 80 ps of skew, in library delays
     - 842

The forwarding select adds one 2:1 mux level to the S2 path and none to S3,
because its select comes from a flop. The macro inputs carry the hold delay cells,
which must give 50 ps of macro hold plus 8 ps of uncertainty at the fast corner.
Their cost at the slow corner comes out of the S1 path, which has about 1,085 ps
(1189.2 ps less 50 ps of macro setup, in library delays) for clock-to-output,
delay cells and wire.

Clock insertion
~~~~~~~~~~~~~~~

With the core at 206 x 310 um and ``clk`` at the middle of the west edge, at
(0, 155), the farthest sinks are the clock pins of the outer macros of the east
bank blocks. Their pin edges face the channel at x = 172.75 um, and the clock pin
is the top pin of the edge, so it lies at the north (or south) core edge. The
Manhattan distance is 172.75 + 155 = 328 um, about 330 um. The plan's estimate from the
SS Liberty with M5 clock wiring and one gate level is about 290 ps (305 ps with
the 5% late derate), 45 ps inside the 350 ps limit. From the south corridor, at
(103, 0), the same pins are 70 + 310 = 380 um away, about 352 ps, which is over
the limit before the derate is added.

Size budgets
~~~~~~~~~~~~

The figures below are the plan's estimates until synthesis gives real ones. Flop
counts follow from the register widths, and the register port line is recounted
from its counters and data registers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops
     - Cells
   * - Bank slices, 4 (256-bit row register and candidates each, with mux,
       preselect and merge)
     - 1,100
     - 12,000
   * - Pool (1,024-bit free map, four 64-bit entry registers)
     - 1,300
     - 5,000
   * - Re-center sequencer (masks, new series state and pool slots)
     - 400
     - 5,000
   * - Publisher (five candidates, sorted pool levels)
     - 300
     - 4,000
   * - Record FIFO (4 x 256 bits, pointers)
     - 1,050
     - 2,500
   * - Modify and forwarding (write registers)
     - 200
     - 2,500
   * - Ingress, series state, configuration path
     - 400
     - 3,000
   * - Register port and core (eleven 32-bit counters, held request, read data,
       synchronizers)
     - 500
     - 2,000
   * - Synthesized total
     - about 5,300
     - about 36,000
   * - Macro hold delay cells (about 1,500 nets, 3 to 4 cells each)
     -
     - about 5,000
   * - Clock tree and repair cells added in layout
     -
     - about 7,000
   * - Placed total
     -
     - about 48,000

The hold nets are the macro inputs: per bank 256 write-data bits, 6 address bits
and the enables (about 267 nets, shared by the four macros), 74 for the series
state, 74 for each pool slot and 73 for the configuration, about 1,500 in all.
The placed total of about 48,000 is close to the required 50,000.
``WINDOW_LEVELS`` is 24, 28 or 32 (32 planned), and a smaller value can only
lower it. Below 32 the four banks keep their macros and hold
``WINDOW_LEVELS/4`` levels each, and the ring head counts modulo
``WINDOW_LEVELS``. It is set after the first full-size synthesis.

Verification plan
-----------------

The testbench (``tb/asana_book_tb.sv``) and its transaction-level reference model
(``tb/book_model.sv``) are written from the interface specification, not from
the RTL. The bench checks every record bit against the model in accept order, the
counters, the book invariants of the interface specification and the port rules
around each reset. For ``lost`` it keeps the request and acknowledge times of
every ``CONTROL`` write and allows both values of ``LOST_MASK`` only for a record
that can have been formed between them, by the rules of the interface
specification (section Masking lost). It prints how many records of updates that
lost a level had one value allowed and how many had both, and each of the last
shows which one it took. Its runs:

===============  ==============================================================
Run              Covers
===============  ==============================================================
workload         sustained updates at one every two clocks on many series,
                 then an idle stretch (activity for power)
recenter         re-center storms, first adds of both sides from reset, a side
                 cleared and refilled, prices near 0 and near 2\ :sup:`24` - 1,
                 several headroom values, a record right after a large re-center,
                 re-centers that lose levels with ``LOST_MASK`` set and cleared,
                 one storm with ``LOST_MASK`` set, and ``LOST_MASK`` writes that
                 meet the formation of a lossy re-center and of the update
                 replayed behind it, 28 trials each with ``rec_ready`` high and
                 low
pool             full pool, nearer add displacing the farthest, farther add
                 dropped, window emptied with a full pool, recall, displacements
                 with ``LOST_MASK`` set and cleared
unmatched        unmatched modify and delete, size underflow, saturation,
                 malformed updates
forward          every back-to-back pair on one series and side, two cycles apart
backpressure     ``rec_ready`` low until ingress stops, idle, drain, random
                 ``rec_ready``, a record with ``lost`` set that waits through a
                 ``LOST_MASK`` write, and ``LOST_MASK`` writes that meet the
                 formation of a lossy record, 56 trials each with ``rec_ready``
                 high and low
registers        all registers both ways during traffic, ``HOLD``, ``CLEAR``,
                 ``CONTROL`` read back after every change between the four values
                 of ``HOLD`` and ``LOST_MASK``, writes that change both while
                 updates wait, alternating configuration word writes on one
                 series
reset_core       core reset alone at 80 ns in mid-traffic, transfers in the first
                 cycle after it, reset at each offset of a register transfer,
                 ``HOLD`` and ``LOST_MASK`` cleared by the reset
reset_reg        register port reset alone at each phase of reads and writes,
                 ``HOLD`` and ``LOST_MASK`` kept through it
reset_both       both resets together and overlapping, from random states
random           seeded random mix on few series, with random ``rec_ready`` and
                 register traffic that includes ``LOST_MASK`` writes
===============  ==============================================================

==============================  ===============================================  =======
Figure                          Definition                                       Limit
==============================  ===============================================  =======
``update_interval_cycles``      workload run, mean cycles between accepts with   2.0
                                ``upd_valid`` and ``rec_ready`` held high
``latency_cycles``              every run, worst over updates that met no        9
                                re-center, replay or backpressure
``recenter_stall_cycles``       every run, worst over re-centering updates       8
==============================  ===============================================  =======

The latency of an update replayed behind a re-center is not part of
``latency_cycles`` and has no limit. The workload also prints the start and end
of its load and idle windows, which the power checks read. ``LOST_MASK`` must not
change any of the three figures. The recenter, pool, backpressure and random
runs take part of their latency, interval and stall samples with ``LOST_MASK``
set, and every run prints how many.

The Murphi models of the pipeline ordering are run by ``make model``, outside CI.

The project's own checks cover what the sign-off command does not measure:

=====================================  ===========================================
Check                                  What fails it
=====================================  ===========================================
withdrawn-macro check                  a netlist or database that names
(``scripts/check_withdrawn.tcl``)      ``fakeram7_256x256`` or a master outside
                                       the restricted platform
floorplan and scan check               utilization, aspect, macro places and
(``scripts/check_floorplan.tcl``)      orientation, pins off the M4 tracks,
                                       keep-outs, pin sides, routing layers, a
                                       flop that is not a scan flop
scan shift simulation                  a chain that does not shift a pattern
                                       through from ``scan_in`` to ``scan_out``
four-state simulation (Icarus)         a control output unknown after reset
clock-tree skew and insertion          skew over 80 ps or insertion over 350 ps at
                                       SS, over registers and macro clock pins
idle power                             idle standard-cell power over 15% of the
                                       power in the workload's load window
clock-gate ratio                       fewer than 90% of flops behind a gate
SLVT share                             more than 25% of cells SLVT
=====================================  ===========================================

Each of these checks must be seen to fail once on a bad input, and a check that
cannot run (a missing tool or file, an unread line, a time-out) fails.

Model checking
--------------

Two Murphi models check the ordering rules before the RTL is trusted with them.
``make model`` runs both, outside CI, with the apt package rumur, and each run
must finish within five minutes on four threads.

The pipeline model steps one core clock at a time through accept on even slots,
the S1 reads, the forwarding select at the S2 registers, modify in S3,
write-back in S4, the re-center sequencer with discard and replay of the younger
update, and the record FIFO with its room rule. An abstract book beside it
applies the rules of the interface specification atomically in accept order.
The model has two series-sides, a window of four ticks, a pool of two slots,
headroom 1 and sizes 1 to 3. It checks that every record equals the book's
answer, that records leave in accept order with one per update, that memory
equals the book whenever the pipeline is empty, the three book properties of
the interface specification, and that ingress always opens again. It leaves out
the order count, configuration writes, counters, ``HOLD``, resets, the bank split
and the detail of the ranking, and its feed keeps at most three live levels a
side, so records of four levels are not checked there.

The register port model runs the four-phase handshake between the two clocks,
with the synchronizers as free delays and either reset asserted at any point,
and treats a message that a state does not expect as an error. It checks that
no acknowledge carries wrong data, that a write never reaches another row and
that the handshake never deadlocks once the resets end.

Both models pass (pipeline about 9.8 million states per side in about 140 s,
register port 5.4 million states in 77 s). Each of the rules below was taken
out once, and the model then failed with a counterexample, so the check can
fail. These variants are make targets that must stop on their named error.

.. list-table::
   :header-rows: 1

   * - Rule taken out
     - Error found
   * - forwarding at the S2 registers
     - record differs from the book
   * - forwarding into S3 instead of S2
     - two pool slots with one price
   * - forwarding of the free-map view
     - record differs from the book
   * - side in the forwarding compare
     - pool level inside or beyond the best end
   * - discard of the younger update
     - re-center while the sequencer is busy
   * - replay of the younger update
     - memory differs from the book when idle
   * - FIFO room for updates in flight
     - record FIFO overflow
   * - accept on even slots only
     - re-center while the sequencer is busy
   * - core copy of the held request
     - write carries other data
   * - ``reg_ack`` held until ``reg_req`` falls
     - ``reg_ack`` fell while ``reg_req`` was high
   * - request withdrawn once acknowledged
     - access started with no transfer in progress
   * - minimum register port reset length
     - access started with no transfer in progress
   * - no reset on the core read-data register
     - read data from another access

The models settled these points, which the design follows.

* Cycle numbering. The accept is at the end of cycle 0, the read at the end of
  cycle 1, the S2 registers load at the end of cycle 2, the write registers at
  the end of cycle 3, memory is written at the end of cycle 4 and the FIFO at
  the end of cycle 5, so ``rec_valid`` rises in cycle 6.
* Forwarding covers the whole side (row, occupancy, pool slots and free-map
  bits) for any price, and its compare includes the side.
* The pool is empty whenever the window is empty, so an add to an empty window
  always re-centers on its own price.
* A window emptied by a modify or delete is found after the modify in S3, and
  the younger update is discarded in the same way as for an add.
* Around a re-center, accept slots are at most 8 cycles apart, which is 6 beyond
  the normal cadence. In the model the replayed update's record comes 12
  cycles after its accept, or 14 if it re-centers itself. The RTL gives 12 and
  17 cycles (testbench run recenter), because its sequencer writes back at
  cycle 8. The nine-cycle latency bound does not cover these updates.
* ``upd_ready`` counts as in flight every update from S1 to S5, a re-centering
  update until its record is written, and a pending replay. With ``rec_ready``
  low exactly four updates are accepted.
* The register port reset must outlast a round trip through both
  synchronizers (about five ``reg_clk`` cycles), and the sweep must outlast an
  acknowledge still on its way, which the 80 ns minimum and the 256-cycle sweep
  both do.

Each pipeline counterexample is replayed by the testbench as a directed case
(series 5, bid, headroom 8). Three adds of 1000 accepted at cycles 0, 8 and 10
must end at size 3. An add of 1000 followed by two adds of 950 two cycles apart
must leave one pool level of size 2. A bid add at 1000, a bid add at 950 and an
ask add at 1000 two cycles later must give an ask record with the ask level
alone. Two adds of 1000 on an empty side two cycles apart give a re-centered
record and then size 2. With ``rec_ready`` low, four updates are accepted and
``upd_ready`` stays low.

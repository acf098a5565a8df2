Asana-BOOK interface
====================

Asana-BOOK keeps a price-level book for 128 option series, bid and ask side each,
and answers every update with one record that carries the top four levels of the
side it touched. This document gives what is seen at the ports and registers. It
is the reference for the testbench and the transaction-level model, so every rule
that a check needs is stated here once.

Ports
-----

All data ports are synchronous to the clock named in the table. Resets are active
low and asynchronous to every clock.

=================  ===  ===========  =================================================
Port               Dir  Clock        Use
=================  ===  ===========  =================================================
``clk``            in                core clock, 1241.2 ps, or 1128.4 ps in release 2.0
``rst_n``          in   none         core reset
``upd_valid``      in   ``clk``      update offered
``upd_ready``      out  ``clk``      update taken when both are high at an edge
``upd_data[128]``  in   ``clk``      update word, layout below
``rec_valid``      out  ``clk``      record offered
``rec_ready``      in   ``clk``      record taken when both are high at an edge
``rec_data[256]``  out  ``clk``      record word, layout below
``reg_clk``        in                register port clock, 10 ns, unrelated to ``clk``
``reg_rst_n``      in   none         register port reset
``reg_req``        in   ``reg_clk``  request, four-phase
``reg_ack``        out  ``reg_clk``  acknowledge, four-phase
``reg_we``         in   ``reg_clk``  write when high, read when low
``reg_addr[16]``   in   ``reg_clk``  word address
``reg_wdata[32]``  in   ``reg_clk``  write data
``reg_rdata[32]``  out  ``reg_clk``  read data of a read, valid while ``reg_ack`` is high
``scan_en``        in                shift enable, low in functional mode
``scan_in[9]``     in                chain inputs, 0 to 7 on ``clk``, 8 on ``reg_clk``
``scan_out[9]``    out               chain outputs, same order
=================  ===  ===========  =================================================

The width of a bus is given in brackets.

``upd_valid``/``upd_ready`` and ``rec_valid``/``rec_ready`` follow the usual
valid/ready rules. Once ``upd_valid`` is high, the update and ``upd_valid`` must
hold until the transfer. ``upd_ready`` may rise and fall without ``upd_valid``
(in normal operation it is high on every second cycle only). ``rec_valid`` and
``rec_data`` hold until the record is taken.

Update word
-----------

=========  =============  =====================================================
Bits       Field          Meaning
=========  =============  =====================================================
6:0        series         series number, 0 to 127
7          side           0 bid, 1 ask
9:8        op             0 add, 1 modify, 2 delete, 3 not defined
15:10      reserved       ignored
39:16      price          price in ticks, unsigned
63:40      size_delta     signed, two's complement
71:64      count_delta    signed, two's complement
87:72      sequence       echoed in the record
127:88     reserved       ignored
=========  =============  =====================================================

Record word
-----------

=========  =============  =====================================================
Bits       Field          Meaning
=========  =============  =====================================================
6:0        series         from the update
7          side           from the update
9:8        result         0 applied, 1 dropped unmatched, 2 dropped beyond the
                          pool, 3 dropped malformed
10         recentered     the update moved the window of its side
11         lost           the update's handling removed a live level that the
                          update did not ask to remove (release 1.1), 0 while
                          ``LOST_MASK`` is set (release 1.2)
15:12      reserved       zero
31:16      sequence       from the update
87:32      level 0        best level of the side
143:88     level 1        second level
199:144    level 2        third level
255:200    level 3        fourth level
=========  =============  =====================================================

A level is 56 bits: price in bits 23:0, size in bits 47:24 and order count in
bits 55:48. A live level always has a size of at least 1, so an empty position is
all zero. Levels are listed from the best price (highest bid, lowest ask) and
never repeat a price. The record shows the side after the update, including
updates that were dropped.

Book rules
----------

Each side keeps a window of ``W`` consecutive ticks (``W`` is ``WINDOW_LEVELS``,
32 in this build) starting at the side's anchor ``A``, so the window holds ticks
``A`` to ``A+W-1``. For bids the best end of the window is its top and the far
end its bottom. For asks it is the other way round. Each side also has a pool of
up to four levels that lie beyond the far end of the window. After core reset
every side has an empty window, anchor 0 and an empty pool.

Each side keeps these properties after every update. The model and the testbench
check them.

* The pool is empty whenever the window is empty.
* Every pool level lies beyond the far end of the window.
* No two levels of a side share a price.

An update is handled in this order.

#. An undefined ``op``, or an add with ``size_delta`` of zero or below, is
   dropped as malformed.
#. With an empty window, an add re-centers the side on its own price (the
   pool is empty by the first property above) and then adds the level. A modify
   or delete is dropped unmatched.
#. A price inside the window is applied to its level. An add to a free level
   starts from size 0 and count 0. A modify or delete of a free level is dropped
   unmatched.
#. A price beyond the best end re-centers on an add. A modify or delete there is
   dropped unmatched, because no level can live beyond the best end.
#. A price beyond the far end goes to the pool. A used pool slot with the same
   price takes an add, modify or delete as a window level would. Without a match
   an add takes a free slot. With the pool full, an add nearer than the farthest
   pool level replaces it, and the replaced level is lost and counted
   (``DROP_DISPLACED``). Any other add is dropped beyond the pool. A modify or
   delete without a match is dropped unmatched.

Sizes and counts saturate. The new size of an add or modify is
``old + size_delta``. Above 16,777,215 it stays at 16,777,215. At zero or below
the level is removed, and below zero it is also counted (``UNDERFLOWS``). The new
count is ``old + count_delta``, held within 0 to 255 (a level may have a count of
0). A delete removes the level whatever its deltas.

If an update leaves the window empty while the pool holds a level, the side
re-centers on the pool's best level.

Re-center
~~~~~~~~~

A re-center on target price ``t`` places ``t`` at ``h`` ticks inside the best
end, where ``h`` is the headroom of the series (``HEADROOM`` field, limited to
``W-1``). The new anchor is ``t + h - (W-1)`` for bids and ``t - h`` for asks,
clamped to the range 0 to ``2**24 - W``. The clamp keeps cheap options (a few
ticks) and the top of the price range inside the window, with ``t`` still in it.

* Window levels whose price falls outside the new window are evicted to the pool
  (``EVICTIONS``).
* Pool levels whose price falls inside the new window return to it
  (``RECALLS``).
* The pool then keeps the four nearest of the evicted and remaining pool levels,
  and the rest are lost (``DROP_EVICTED``).

An add that re-centers sets ``recentered`` in its record. So does an update whose
result empties the window and makes it re-center on the pool.

Lost levels
~~~~~~~~~~~

From release 1.1, bit 11 of the record, ``lost``, tells the trigger block that
the book the record shows has lost depth that no update removed. It is 1 in the
record of an update whose handling removed a live level that the update did not
ask to remove, and 0 in every other record:

* an add that replaces the farthest level of a full pool (the replaced level is
  counted in ``DROP_DISPLACED``) has ``lost`` set;
* an update whose re-center loses levels (counted in ``DROP_EVICTED``) has
  ``lost`` set. Only an advance can lose levels: a start finds an empty pool and a
  fall back only recalls;
* every other update has ``lost`` clear: one that is applied in the window or
  the pool, one that removes the level that it names (a delete, or a modify that
  takes the size to zero or below), one that is dropped (unmatched, beyond the
  pool or malformed), and one whose re-center loses no level.

So ``lost`` is set exactly when ``DROP_DISPLACED`` or ``DROP_EVICTED`` counts for
that update and ``LOST_MASK`` (below) is clear, and each counts only in the record
of the update that caused it.

Example, bid side of series 5 with headroom 8, ``W`` = 32:

================================  ============================  ===============
Update                            Window and pool after         Record levels
================================  ============================  ===============
add 1000, size 10                 anchor 977, {1000}            1000
add 990, size 4                   {1000, 990}                   1000, 990
add 1020, size 7 (beyond best)    anchor 997, {1020, 1000},     1020, 1000, 990
                                  pool {990}
delete 1020                       {1000}, pool {990}            1000, 990
delete 1000 (window empties)      anchor 967, {990}, pool {}    990
================================  ============================  ===============

Masking lost
~~~~~~~~~~~~

A trigger block designed before release 1.1 reads record bits 15:11 as
reserved, so from release 1.2 software can turn ``lost`` off. While ``CONTROL``
bit 2, ``LOST_MASK``, is 1, every record carries ``lost`` = 0. The levels, the
result and ``recentered`` are unchanged, and ``DROP_DISPLACED`` and
``DROP_EVICTED`` count as before. ``LOST_MASK`` is 0 after core reset.

The block applies ``LOST_MASK`` when it forms a record, at one ``clk`` edge
before the record enters the record FIFO, and a record once formed never
changes, neither in the FIFO nor at the port. Counted from the accept edge of its
update, a record is formed at the edge that ends the cycle below:

============================================  =========
Update                                        Formed at
============================================  =========
neither re-centers nor is replayed            cycle 4
re-centers                                    cycle 9
replayed behind a re-center                   cycle 10
replayed behind a re-center and re-centers    cycle 15
============================================  =========

An update is replayed when the update before it re-centers and was accepted
two cycles before it, or eight cycles before it if that update was itself
replayed, because a replayed update passes the pipeline six cycles after its
accept.

A record is formed at least 4 and at most 15 cycles after its accept, and at
least two cycles before it is offered at ``rec_valid``. A write to
``CONTROL`` changes ``LOST_MASK`` at one ``clk`` edge after ``reg_req`` rises and
before ``reg_ack`` rises, and a record formed at that edge still takes the old
value. The outcome of a write that changes ``LOST_MASK`` is then as follows.

* Every record formed before ``reg_req`` rose has the old value. This covers a
  record offered before ``reg_req`` rose and the record of an update accepted 15
  or more cycles before it, even if that record waits in the FIFO long after the
  write.
* Every record formed after ``reg_ack`` rose has the new value. This covers every
  update accepted after ``reg_ack`` rose.
* A record formed in between may have either value. Which one is free. Records
  are formed in accept order, and once one of them shows the new value every
  later record does too, until the next write to ``CONTROL``.
* ``HOLD`` and ``LOST_MASK`` load at the same edge. When a write clears a
  ``HOLD`` that was set, the updates that it releases, the first one included,
  and every later update have the new value.

For example, with ``LOST_MASK`` clear, an add that replaces the farthest level of
a full pool is accepted at cycle 0 and its record is formed at cycle 4. A host
that raised ``reg_req`` for a write of 4 to ``CONTROL`` before that edge and sees
``reg_ack`` after it may find ``lost`` either set or clear in the record. If
``rec_ready`` is low and the same add was accepted 15 or more cycles before
``reg_req`` rose, the record waits in the FIFO with ``lost`` set and leaves with
it set.

Publisher
~~~~~~~~~

The record lists the window's levels from the best end, then the pool's levels
in price order from the nearest, up to four in all. Because every pool level lies
beyond the far end, window and pool levels never interleave.

Timing
------

Updates are taken at most once every two cycles. With ``rec_ready`` held high and
no re-center, the record of an update accepted in cycle ``n`` is offered no later
than cycle ``n+9`` (the design gives ``n+6``). Records leave in the order in which
the updates were accepted, one record for each update.

A re-center holds ``upd_ready`` low. The update accepted right after a
re-centering update is already taken when the re-center is found, and is replayed
inside the block. With ``upd_valid`` and ``rec_ready`` held high, the accept after
that one comes at most 8 cycles later than it would have with no re-center. The
replayed update's record is offered up to 14 cycles after its accept when it
does not re-center itself. The nine-cycle bound above does not apply to it, and
no latency bound applies to an update that re-centers.

``upd_ready`` is high only when the four-entry record FIFO can take the records
of every update in flight and one more, so ``rec_ready`` low for long enough stops
ingress and never loses a record. With ``rec_ready`` held low from an empty
block, exactly four updates are taken.

Register port
-------------

A transfer is four-phase. The host sets ``reg_addr``, ``reg_we`` and
``reg_wdata`` and raises ``reg_req``, and holds all four until ``reg_ack`` rises.
``reg_rdata`` is valid while ``reg_ack`` is high. The host then lowers
``reg_req``, the block lowers ``reg_ack``, and the host may start the next
transfer once ``reg_ack`` is low. A transfer takes about eight ``reg_clk``
cycles. ``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are both low, and
must run while ``reg_rst_n`` is low.

Addresses count 32-bit words. Reads of an unused address return 0, and writes to
it or to a read-only register are acknowledged and have no effect. Bits that the
table does not name read 0, except in the configuration words, which store all
32 bits. Every write to ``CONTROL`` loads ``HOLD`` from bit 0 and ``LOST_MASK``
from bit 2, both at the same ``clk`` edge. After a write,
``reg_rdata`` holds the value of the last read, and it is undefined until the
first read after a register port reset.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x0000
     - ``INFO``
     - RO
     - 7:0 ``W``, 15:8 series count minus 1 (127), 23:16 ``REVISION`` (0x12 in release 1.2: major 1 in 23:20, minor 2 in 19:16; 0x11 in release 1.1, 0x00 in release 1.0), 31:24 zero
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0 ``HOLD`` (ingress held while 1), 1 ``CLEAR`` (write 1 to zero every counter, reads 0), 2 ``LOST_MASK`` (record bit 11 held at 0 while 1, release 1.2), all cleared by core reset
   * - 0x0010
     - ``ACCEPTED``
     - RO
     - updates accepted
   * - 0x0011
     - ``RECORDS``
     - RO
     - records taken at the record port
   * - 0x0012
     - ``RECENTERS``
     - RO
     - re-centers
   * - 0x0013
     - ``EVICTIONS``
     - RO
     - levels moved from window to pool
   * - 0x0014
     - ``RECALLS``
     - RO
     - levels moved from pool to window
   * - 0x0015
     - ``DROP_UNMATCHED``
     - RO
     - modifies and deletes that matched no level
   * - 0x0016
     - ``DROP_FAR``
     - RO
     - adds dropped beyond the pool
   * - 0x0017
     - ``DROP_MALFORMED``
     - RO
     - malformed updates
   * - 0x0018
     - ``DROP_DISPLACED``
     - RO
     - pool levels replaced by a nearer add
   * - 0x0019
     - ``DROP_EVICTED``
     - RO
     - levels lost at a re-center
   * - 0x001A
     - ``UNDERFLOWS``
     - RO
     - modifies that took a size below zero
   * - 0x1000 + 2s
     - ``CONFIG0[s]``
     - RW
     - 4:0 ``HEADROOM`` of series ``s``, 31:5 stored only, reset 8
   * - 0x1001 + 2s
     - ``CONFIG1[s]``
     - RW
     - stored only, reset 0

Counters are 32 bits wide and wrap. A read returns the value that the register
held at some cycle between the request being taken at the port and ``reg_ack``
rising. An update's events are counted by the time its record is offered, and
``ACCEPTED`` and ``RECORDS`` count one cycle after the transfer. Core reset and
``CLEAR`` zero them. The configuration rows of both sides of a series are
shared.

Meeting requests
----------------

=====================================  ==========================================
Case                                   Outcome
=====================================  ==========================================
Back-to-back updates on one series     Each sees the book as the one before
and side                               left it, as if they were far apart.
Update right after a re-center         Sees the re-centered side.
Register write to ``CONFIG0[s]``       The update uses the old or the new
while an update of series ``s`` is     headroom, never a mix. Which one is free.
in flight
Register write to ``CONFIG0[s]`` and   Each word write leaves the other word as
``CONFIG1[s]`` in turn                 it was.
Read of a counter while it counts      Returns the value before or after that
                                       event; which one is free.
``CLEAR`` while a counter counts       The event is either counted after the
                                       clear or lost; which one is free.
Pool full and a nearer add             The farthest pool level is replaced.
``rec_ready`` low, FIFO full           ``upd_ready`` stays low; no record is lost.
Back-to-back updates on one series     The second sees the pool as the first
and side, the first displacing a       left it. ``lost`` is set in the first
pool level                             record, and in the second only if it
                                       displaces or loses a level itself.
A re-center that loses levels, with    ``lost`` is set in the re-centering
``rec_ready`` low                      update's record, which waits in the FIFO
                                       like any other. The replayed update's
                                       record has its own ``lost``.
A re-center that loses no level        ``recentered`` set, ``lost`` clear.
Write that changes ``LOST_MASK``       ``lost`` of the record follows the old
while an update that loses levels is   value if the record is formed before
in flight, ``rec_ready`` high          ``reg_req`` rises, the new one if formed
                                       after ``reg_ack`` rises, and either in
                                       between. Which one is free. The counter
                                       counts either way.
The same with ``rec_ready`` low        The same rule at the record's formation.
                                       The record then waits in the FIFO with
                                       the ``lost`` it was formed with, and a
                                       later write does not change it.
Write to ``CONTROL`` that changes      Both change at the same ``clk`` edge. If
``HOLD`` and ``LOST_MASK`` together    the write clears ``HOLD``, every update
                                       that it releases sees the new
                                       ``LOST_MASK``. If it sets ``HOLD``, the
                                       records of updates already accepted
                                       follow the rule above.
=====================================  ==========================================

Resets
------

Each reset is taken into its own clock domain through a three-stage chain. The
port that the reset closes shuts one cycle before the logic behind it is reset,
and opens only after that logic has left reset. A transfer that completes before
the port shuts is lost with the logic. Both resets must be held low for at least
80 ns (eight cycles of ``reg_clk`` at 10 ns). A register port reset must
outlast a round trip of request and acknowledge through both synchronizers
(about five ``reg_clk`` cycles), so that the core has finished with the held
request before the port can take a new one.

Core reset alone (``rst_n``)
  From the second ``clk`` edge after ``rst_n`` falls (the third, if ``rst_n``
  falls within the set-up window of the first), ``upd_ready`` and
  ``rec_valid`` are low, so a transfer can complete at that edge but at none
  after it. One cycle later the pipeline, the record FIFO, the pool
  maps, the counters, ``HOLD`` and ``LOST_MASK`` are cleared, and updates in
  flight and records not yet taken are lost. After ``rst_n`` rises the block
  clears the series state and writes every configuration row to its reset
  value, one row a cycle for 256 cycles (the sweep), and only then raises
  ``upd_ready``. A register request that is pending or arrives meanwhile waits
  and is served after the sweep. A request
  that the core had not finished when the reset came is served again from the
  start, so a write is repeated and a read returns the value after the reset.

Register port reset alone (``reg_rst_n``)
  From the second ``reg_clk`` edge after ``reg_rst_n`` falls, ``reg_ack`` is low
  (a transfer can complete at that edge but at none after it), and the request to
  the core is withdrawn one cycle later. A request that the port has taken is held
  for at least one ``reg_clk`` cycle, so the core sees it unless the core is in
  reset or its sweep, when the request is withdrawn unserved. Otherwise a host
  that keeps ``reg_req`` high through the reset gets the access served twice.
  An access that the core has begun is finished, so a write takes effect whole
  or not at all and never reaches another row. A new request is taken only after
  the core has finished the old one. Updates, records, ``HOLD`` and
  ``LOST_MASK`` are not affected.

Both resets
  Both effects apply.

At every phase of a transfer:

======================  ==============================  ==============================
Phase                   ``rst_n`` alone                 ``reg_rst_n`` alone
======================  ==============================  ==============================
``reg_req`` high, not   The request waits for the       The request is withdrawn. A
yet seen by the core    sweep, then is served.          ``reg_req`` still high after
                                                        the reset is a new request.
Core serving            Served again after the sweep,   Finished by the core, no
                        unless the acknowledge was      acknowledge.
                        already on its way. Then
                        ``reg_ack`` rises with the
                        value from before the reset,
                        and the sweep overwrites a
                        configuration write.
``reg_ack`` high        ``reg_ack`` stays high until    ``reg_ack`` falls. The data
                        ``reg_req`` falls.              was delivered.
``reg_req`` low,        ``reg_ack`` falls as usual.     ``reg_ack`` falls.
``reg_ack`` high
======================  ==============================  ==============================

Scan
----

With ``scan_en`` high every register shifts, the memories are neither read nor
written, and every clock gate is open. Spare flops are on no chain and hold 0. The eight ``clk`` chains and the
``reg_clk`` chain are balanced within their domain to four flops. Chains invert between flops,
because the kit's scan flop has only an inverted output, so a chain with an odd
number of flops delivers its data inverted at ``scan_out``. Both resets are held
high while shifting. In release 1.2 the chains are:

=============  ===========  ======  ===============
Chains         Clock        Flops   At ``scan_out``
=============  ===========  ======  ===============
0, 1, 2, 3, 6  ``clk``      574     as shifted in
4, 5           ``clk``      573     inverted
7              ``clk``      577     inverted
8              ``reg_clk``  88      as shifted in
=============  ===========  ======  ===============

The chains of release 2.0 are those that its flow writes. The chain order is
written by the flow next to the routed database, and it changes when the layout
is rebuilt.

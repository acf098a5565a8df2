Release 1.2: the spare clock buffer at p5_lost
==============================================

Run 14 is the first complete build of release 1.2, with the spare table of
commit e48de3d (18 spare cells, among them the clock buffer of ``p5_lost`` and
the hold delays that run 13 called for). It ran in a clean clone of commit
f68ecf9 with ``build/`` empty: ``make eco12-finish CORES=8`` rebuilt release
1.0 and release 1.1 from committed files and then made the metal change. At
commit baca5f3 (the 1.2 testbench and the frozen table, no layout input
changed), ``make signoff CORES=8`` in the same clone synthesized release 1.2,
ran the sign-off command and started the project checks. The locked limits
stood beside the clone.

Rebuild of releases 1.0 and 1.1
-------------------------------

=====================================  ==========
Stage                                  Time
=====================================  ==========
release 1.0 placement (global, repair) 5.4 + 2.6 min
release 1.0 clock tree and balance     4.1 + 11.5 min
release 1.0 global route               15.2 min
release 1.0 detailed route             55.0 min
release 1.1 patch (its detailed route) 33.4 min (32.6 min)
release 1.1 repair, supply, finish     3.4 min
release 1.2 metal change (its route)   29.0 min (28.3 min)
release 1.2 finish                     1.7 min
=====================================  ==========

Both earlier releases came out with their released figures: release 1.0's
finishing stage read setup +12.8 ps at SS and hold +5.0 ps at FF (run 08),
and release 1.1's +13.6 and +4.1 ps (run 12), with 49,636 cells. The clock-pin
slew at ``u_publisher.p5_lost``, read at TT on release 1.1's extracted layout,
was 59.4 ps, as the sign-off command gave in run 12.

The metal change
----------------

=================================  ==========
Spare cells used                   18
Pins moved                         56
Nets whose wires were destroyed    36
Detailed route                     1,696 s, 8 threads
Router violations                  0
=================================  ==========

As in run 13, the first pass of the detailed route went over the whole block
and left 293 violations, which the later passes cleared. The patch report
counts 125 nets whose wiring differs from release 1.1: the 36 that the change
routed and 89 neighbours that the router moved while it cleared those
violations.

The finishing stage on the extracted layout read::

    Corner slow: setup 13.7 ps, hold 20.6 ps
    Corner fast: setup 258.4 ps, hold 5.0 ps

So the spare delays of run 13 did their job, and hold at FF rose from 4.1 to
5.0 ps. The clock-pin slew at ``p5_lost`` read 44.6 ps at TT, and the spare
buffer's input 26.5 ps.

Verdict
-------

The sign-off command passed::

    SIGNOFF PASS asana_book: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with cells_added 2, cells_removed 2, cells_resized 0, cells_moved 0 and
nets_rerouted 118 in ``frozen`` (the two ties of each kind, as run record 13
explains), worst clock-pin slew 44.7 ps, and its register skew 81.0 ps.
The project's clock-tree check failed at SS in both modes::

    FAIL clk insertion 353.7 ps over 350 ps at u_publisher.p5_lost$_DFF_P_/CLK
    FAIL clk register skew 87.2 ps over 80 ps, bank[1].u_slice.level[3].used.held[0]$_DFF_P_/CLK to u_publisher.p5_lost$_DFF_P_/CLK
    clk      slow  func       4622         22      266.4    353.7     87.2  fail

In release 1.1 the clock reached ``p5_lost`` at 319.8 ps at SS, against
327.0 ps at the latest clock pin of the block, and the spare buffer adds about
34 ps at SS on top. TT and FF passed (skew 62.5 and 54.8
ps). The run was stopped after this check, so the scan, power, view and
picture checks of this build did not run.

Cause and fix
-------------

The two ways that the review finding offers both fail here. No leaf of the
gather clock gate comes near ``p5_lost``: the nearest register on it, a
``fill`` register of the publisher, stands 64 um away, next to the leaf buffer
that already drives ``p5_lost``. A spare buffer on the wire fixes the slew but
costs more insertion than the 30 ps that the limit leaves. We took the buffer
and its four delays out of the spare table (commit 36fa8ff), so ``p5_lost``
keeps its release 1.1 clock, and the masking gate drives its data input
directly. A wider wire on the same route (a non-default rule on the leaf net)
would lower the slew without adding delay, but it was not tried in this
release.

Release 1.2 release run
=======================

Run 16 replaced this run as the release run of release 1.2, with a spare
leaf buffer at ``p5_lost`` (run record 16). The figures below stay those of
run 15.

Run 15 was the release run of release 1.2: ``make signoff CORES=8`` in a clean
clone of commit 36fa8ff, with an empty ``HOME`` and the locked limits beside
the clone, and no ``-j``. The clone is the one of run 14. Its ``build/`` held
what make had built there at commits f68ecf9 and baca5f3: releases 1.0 and 1.1
from an empty ``build/``, the 1.2 synthesis and run 14's metal change. Make
judges stages by the content of their inputs, and 36fa8ff changed only the
spare table of release 1.2, so this call kept releases 1.0 and 1.1 and the
1.2 synthesis and made the metal change, the finish, the GDS, the sign-off
run, every project check, the views and the picture. It took 92 minutes.

The metal change
----------------

=================================  ==========
Spare cells used                   11
Pins moved                         40
Nets whose wires were destroyed    25
Detailed route                     1,543 s, 8 threads
Router violations                  0
=================================  ==========

The detailed route left 236 violations after its first pass over the block,
which the later passes cleared, and it moved the wiring of 88 neighbouring
nets while doing so. The patch report (``build/eco12/patch_report.txt``) lists
the 11 spares, the 40 pins and 113 nets whose wiring differs from release 1.1:
the 25 that the change routed and those 88. The finishing stage on the
extracted layout read::

    Corner slow: setup 13.7 ps, hold 12.2 ps
    Corner fast: setup 258.5 ps, hold 4.1 ps

The clock-pin slew at ``u_publisher.p5_lost`` read 59.4 ps at TT, as in
release 1.1, and 13.1 ps at the ``LOST_MASK`` register.

Verdict
-------

::

    SIGNOFF PASS asana_book: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with status 0, and every project check passed: the
withdrawn-shape check on the three releases' netlists and the databases, the
floorplan check, the spare-table check (a make call of its own in the same
clone, since ``make signoff`` did not include it; run record 16), the
clock-tree check at SS, TT and FF
in both modes and its self-test, the scan shift simulation through all nine
chains and its self-test, the four-state simulation, the idle-power,
clock-gating and SLVT-share checks and their self-tests, the hand-off views
with their check and self-test, the withdrawn-shape check on the views with
its self-test, and the layout picture (runs/asana_book_layout.png, with the 11
used spares ringed). ``signoff/pending`` was empty.

During the run, make wrote the frozen table anew from the run's patch report,
with one exception (the spare flop's clock pin) in place of the three of run
14. Commit fd36fbd holds the same table, with its reason in the singular, and
commit 3fc8c97 adds the figures that ``--record`` wrote to runs/signoff.csv.
The clone was brought to 3fc8c97, which changes no input of the build, and
``signoff run signoff/asana_book.toml --release -j 12`` ran on the same
build::

    SIGNOFF PASS asana_book: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``record`` check compared the figures with runs/signoff.csv and passed (22 items).

Figures
-------

From the sign-off command unless the source column says otherwise.

==============================  =============================================  =================
Figure                          Value                                          Source
==============================  =============================================  =================
setup slack                     +13.7 ps at SS (release 1.1: +13.6)            sign-off
hold slack                      +4.1 ps at FF (release 1.1: +4.1)              sign-off
clock-pin slew at TT            59.4 ps worst, at ``p5_lost`` (limit 60)       sign-off
mean clock arrival, clk         275.6 ps SS, 212.4 ps TT, 177.6 ps FF          sign-off
register skew, port skew        55.4 ps, 28.7 ps                               sign-off
clk insertion and skew          326.9 / 60.5 ps SS, 258.9 / 54.1 ps TT,        own check
                                223.2 / 54.8 ps FF
reg_clk insertion and skew      174.1 / 51.1 ps SS, 141.2 / 43.6 ps TT,        own check
                                123.5 / 40.0 ps FF
frozen                          cells_added 2, cells_removed 2,                sign-off
                                cells_resized 0, cells_moved 0,
                                nets_rerouted 105
placed cells                    49,636, utilization 54.0%, SLVT 8.1%           sign-off, own check
power at the workload           92.3 mW, 80.3 mW of it in macros (estimate)    sign-off
idle standard-cell power        5.9% (0.65 of 11.11 mW)                        own check
flops behind clock gates        96.9% of 4,710                                 own check
scan                            4,681 registers on 9 chains, 0 mismatches;     own check
                                29 spare flops outside the chains
static IR drop                  1.40% (9.77 mV, estimate)                      sign-off
coverage, mutants               100% of lines, 279 of 280 branches; 100%       sign-off
latency, throughput, stall      6 cycles, one update every 2 clocks, 6 cycles  bench
==============================  =============================================  =================

The frozen check's cells_added 2 and cells_removed 2 are the two spare ties
that now drive ``REVISION`` bits 0 and 1 and the two release 1.1 ties whose
outputs the change left open: the check counts a cell only while one of its
pins is on a net (run record 13). No cell was added or removed, and placement
and base layers passed with no change. The check counts 105 rerouted nets and
the patch report 113, each by its own comparison of the two layouts; we did
not trace the eight nets in between.

Not run for this release: the Murphi models (``make model``), since the change
does not touch the pipeline ordering that they cover. The bench's case of a
``CONTROL`` write cut off by ``reg_rst_n`` is not exercised by any run.

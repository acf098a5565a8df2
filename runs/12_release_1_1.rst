Release 1.1 release run
=======================

Run 12 is the release run of release 1.1: a clean clone of commit f431d7c
(the flow and ECO scripts of commit 128b96c, which run 11 used), with
``build/`` empty and an empty ``HOME``, built by make with ``CORES=8`` and no
``-j``. It rebuilt release 1.0's database from ``rtl/`` and ``flow/`` as
released, then release 1.1 on it, then ran the sign-off command and every
project check.

The build went in three make calls in the same clone, because the machine
cannot hold two detailed routes at once (27 GB each) and run 11 routed in the
other checkout at the same time: ``make grt``, then ``make finish`` once run
11's route had ended, then ``make signoff``. Each call continued from the
stages that the one before had built; make judges stages by the content of
their inputs, so the result is that of a single call.

=====================================  ==========
Stage                                  Time
=====================================  ==========
release 1.0 placement (global, repair) 5.2 + 2.7 min
release 1.0 clock tree and balance     4.4 + 12.1 min
release 1.0 global route               14.3 min
release 1.0 detailed route             51.1 min
release 1.1 patch (its detailed route) 27.8 min (27.1 min)
release 1.1 repair, supply, finish     2.9 min
sign-off command (``-j 12``)           14.1 min
=====================================  ==========

Release 1.0 came out exactly as released: its ``final.def`` and ``final.v``
are byte for byte those of the build that signed release 1.0 off. Release
1.1's ``final.def`` and ``final.v`` are byte for byte those of run 11, and
KLayout's ``strmcmp`` finds no difference between the two GDS files (their
bytes differ).

Verdict
-------

The first ``make signoff`` call ended::

    SIGNOFF PASS asana_book: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with the note that no locked limits stood beside the clone, so ``lock``
compared nothing. With the locked limits placed beside the clone, and nothing
else changed, ``signoff run --release`` (``-j 8``, its own ``--out``) ran on
the same build, and then ``make signoff`` once more::

    SIGNOFF PASS asana_book: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS asana_book: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The first line is ``--release``, whose ``record`` check compared the figures
with runs/signoff.csv and passed (22 items); the second is the second ``make
signoff``, whose ``--record`` left runs/signoff.csv unchanged. Every one of
the 114 figures of the sign-off report equals run 11's except the testbench's
simulation time. ``signoff/pending`` was empty. Both ``make signoff`` calls
ended with status 0, with every project check passing: the withdrawn-shape
check on both releases' netlists and databases, the floorplan check, the
clock-tree check at SS, TT and FF in both modes and its self-test, the scan
shift simulation and its self-test, the four-state simulation, the idle-power,
clock-gating and SLVT-share checks and their self-tests, the hand-off views
with their check and self-test, the withdrawn-shape check on the views with
its self-test, and the layout picture, which is byte for byte run 11's
(runs/asana_book_layout.png).

Figures
-------

From the sign-off command unless the source column says otherwise. They equal
run 11's.

==============================  =============================================  =================
Figure                          Value                                          Source
==============================  =============================================  =================
setup slack                     +13.6 ps at SS (release 1.0: +12.8)            sign-off
hold slack                      +4.1 ps at FF (release 1.0: +5.0)              sign-off
clock-pin slew at TT            59.4 ps worst (limit 60)                       sign-off
mean clock arrival, clk         275.7 ps SS, 212.4 ps TT, 177.6 ps FF          sign-off
register skew, port skew        55.5 ps, 28.6 ps                               sign-off
clk insertion and skew          327.0 / 60.6 ps SS, 258.9 / 54.1 ps TT,        own check
                                223.2 / 54.8 ps FF
reg_clk insertion and skew      174.0 / 51.0 ps SS, 141.0 / 43.4 ps TT,        own check
                                123.4 / 39.8 ps FF
frozen                          cells_added 748, cells_removed 184,            sign-off
                                cells_resized 2, cells_moved 0,
                                nets_rerouted 1,207
placed cells                    49,636, utilization 54.0%, SLVT 8.1%           sign-off, own check
power at the workload           92.3 mW, 80.3 mW of it in macros (estimate)    sign-off
idle standard-cell power        5.9% (0.65 of 11.11 mW)                        own check
flops behind clock gates        96.9% of 4,710                                 own check
scan                            4,680 registers on 9 chains, 0 mismatches;     own check
                                30 spare flops outside the chains
static IR drop                  1.40% (9.77 mV, estimate)                      sign-off
latency, throughput, stall      6 cycles, one update every 2 clocks, 6 cycles  bench
==============================  =============================================  =================

Spare cells, by kind (patch report and spare map): 30 ``SDFHx1``, 60
``INVx2``, 30 ``BUFx2``, 60 ``NAND2x1``, 66 ``NOR2x1``, 30 ``AOI21x1``, 30
``OAI21x1``, 23 ``AOI22x1``, 12 ``OAI22x1``, 37 ``AO22x1``, 33 ``XOR2x1``, 3
``MAJx2``, 36 ``TIEHIx1`` and 32 ``TIELOx1``: 482 cells in 30 groups, eight of
the ties beside the ``REVISION`` bits.

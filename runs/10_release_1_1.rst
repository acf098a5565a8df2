Release 1.1 run
===============

Run 10 is ``make signoff CORES=8`` (no ``-j``) at commit 68158cc in the
checkout that holds release 1.0's build. Make found release 1.0's stages up
to date by content (they were built from rtl/ and flow/ as released, the same
files as commit 0906db1) and ran the release 1.1 stages: the patch on release
1.0's final database (eco/patch.tcl), the repair on extracted parasitics
(eco/repair.tcl), the spare gates' supply pins (eco/supply.tcl), the finishing
stage, GDS, the sign-off command with ``--record``, every project check and
the views. The patch and the repair had run at commit cde71cd, whose scripts
for those stages are the same.

Verdict
-------

::

    SIGNOFF FAIL asana_book (not signed off): 27 passed; failed: equiv, clocks;
    not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty for this run. The two failures now stand there,
and ``signoff run --only equiv,clocks`` with that list reported both as open
(SIGNOFF PARTIAL, ``open: equiv, clocks``). ``--record`` wrote
runs/signoff.csv. ``signoff run --release`` was not run, since it allows
nothing open. Of the project checks that ``make signoff`` runs, these
passed: the withdrawn-shape check on both releases' netlists and databases,
the floorplan check, the clock-tree check at SS, TT and FF in both modes and
its self-test (in a folder of its own), the scan shift simulation (4,710 of
4,710 flops on nine chains, 0 mismatches), the four-state simulation, idle
power (5.9%, 0.65 of 11.09 mW), clock gating (96.9% of 4,710 flops) and the
SLVT share (8.1% of 49,692 cells), the self-tests of the scan, four-state,
idle-power and gating checks, the hand-off views with their check and
self-test, the withdrawn-shape check on the views with its self-test, and the
layout picture (runs/asana_book_layout.png). make ended with status 2: the
sign-off run failed as above, and the SLVT check's self-test stopped
(ODB-0368) because its all-SLVT copy tried to swap the dont_touch spare gates.
The self-test now clears dont_touch in its copy, and ``make check-vt-selftest``
then failed the copy as it should (100% SLVT).

Patch
-----

The comparison of both releases in Yosys's generic gates named 21 changed
sinks (run record 09). The patch copied their cones from the 1.1 synthesis
and swept what they left dead::

    Patch: 6 registers and 281 gates added, 184 cells removed
    Spares: 482 cells in 30 groups, 8 beside the revision ties
    Patch: 12 inputs moved to a nearer net of their buffer tree
    Patch: 841 cells added, 184 removed, 686 nets rerouted
    Step detailed_route took 1984.3 s
    Patch routing violations: 0

The 841 added cells are the 6 flops and 281 gates of the cones (60 of them
the cones' buffers), 482 spare cells and 72 cells on the new chain links (45
``HB1xp67`` and 27 ``BUFx2``). The incremental global route took 4 s and the
detailed route 33 minutes, since the router works over the whole die in every
pass even when few nets are open.

Repair
------

The extracted patched layout read setup +7.0 ps at SS and hold -14.7 ps at FF.
Eleven threshold swaps on the launch clocks of the worst hold paths and one
delay cell in front of ``u_modify.s3_level[8]/SI`` then gave, on the
finishing stage's extraction::

    Corner slow: setup 13.7 ps, hold 6.5 ps
    Corner fast: setup 258.3 ps, hold 1.9 ps

The eleven swapped cells are clock buffers and gates, so ``frozen`` lists them
with the removed cells and added flops. The delay cell's route took another 30
minutes for two nets.

Figures
-------

From the sign-off command unless the source column says otherwise.

==============================  =============================================  =================
Figure                          Value                                          Source
==============================  =============================================  =================
setup slack                     +13.7 ps at SS (release 1.0: +12.8)            sign-off
hold slack                      +1.9 ps at FF (release 1.0: +5.0)              sign-off
clock-pin slew at TT            81.5 ps worst, 13 of 4,710 pins over 60        sign-off
mean clock arrival, clk         280.0 ps SS, 215.1 ps TT, 179.0 ps FF          sign-off
mean clock arrival, reg_clk     143.6 ps SS, 114.5 ps TT, 98.9 ps FF           sign-off
register skew, port skew        69.6 ps, 35.4 ps                               sign-off
clk insertion and skew          343.2 / 76.9 ps SS, 259.3 / 54.5 ps TT,        own check
                                223.2 / 54.8 ps FF
reg_clk insertion and skew      174.7 / 51.7 ps SS, 141.7 / 44.1 ps TT,        own check
                                124.0 / 40.5 ps FF
frozen                          cells_added 804, cells_removed 184,            sign-off
                                cells_resized 11, cells_moved 0,
                                nets_rerouted 1,393
placed cells                    49,692, utilization 54.0%                      sign-off
power at the workload           92.3 mW, 80.3 mW of it in macros (estimate)    sign-off
static IR drop                  1.35% (9.44 mV, estimate)                      sign-off
wire length                     667,132 um                                     sign-off
latency, throughput, stall      6 cycles, one update every 2 clocks, 6 cycles  bench
==============================  =============================================  =================

The frozen check counts 804 added cells where the patch report counts 841;
the 37 not counted are presumably cells that it does not take as logic (the
tie cells, for instance), which was not looked into. It counts 1,393 rerouted
nets where the patch destroyed the wires of 686: the router also moved the
wires of neighbouring nets.

The worst setup path of release 1.0 (``u_modify.s3_window`` to
``bank[3].u_slice.level[6].used.held[19]``, +12.8 ps, with four ``BUFx2``
balance delays in its launch clock and about 230 ps of buffered broadcast to
the south-east bank) is still the first place to look for setup margin. The
patch added no logic to the modify stage.

What failed and why
-------------------

``clocks``, slew at TT: the patch clocks each new flop (6) and each spare flop
(30) from the leaf net of the nearest release 1.0 register on the same clock
gate, so 36 leaf nets gained a branch. Where that branch is long the leaf's
buffer drives it slowly: 81.5 ps at ``u_publisher.p5_lost`` against the
specification's 60 ps, 13 pins in all. The own clock-tree check, which has no
clock-slew limit in the SDC to apply, passed at all three corners. The fix is a
leaf buffer beside each added flop, or the net of the nearest leaf driver in
place of the nearest register's, and then a new patch route (about 35
minutes) and sign-off run, which did not fit in this session.

``equiv``, registers: 20 of the 30 spare flops are left undecided. They have
no counterpart in the synthesized netlist, their D is tied low and their
output reaches only the next scan input, which ``scan_en`` = 0 makes
unobservable. The check decided the other ten. Why these twenty stay
undecided was not found.

Both are in ``signoff/pending``.

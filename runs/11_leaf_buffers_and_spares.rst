Release 1.1: leaf buffers, spare flops outside the chains
=========================================================

Run 11 is ``make signoff CORES=8`` (no ``-j``) at commit 128b96c in the
checkout that holds release 1.0's build, as run 10 was. Make found release
1.0's stages up to date by content and ran the release 1.1 stages again from
the patch on, since ``eco/chains.tcl``, ``eco/spares.tcl`` and
``eco/repair.tcl`` had changed. It closed the two items that run 10 left open.

What run 10 left open
---------------------

The sign-off command's lines in run 10::

    FAIL clocks slew/func/TT: 81.487 ps (at most 60), u_publisher.p5_lost$_DFF_P_/CLK; 13 of 4710 pins over
    ERROR equiv registers: 20 of 4713 registers' next states are undecided: spare_bank0_0_sdfhx1_0, ...

Clock slew
~~~~~~~~~~

A timing session at TT on run 10's final database (extracted SPEF), which read
each clock pin's slew, put all 13 pins over 60 ps on one leaf net,
``clknet_leaf_13_u_publisher.gather_clk``: its ``BUFx2_ASAP7_75t_SL`` driver
stands at x = 110 um with its twelve release 1.0 registers within 6 um, and
the patch hung ``u_publisher.p5_lost`` on it from x = 174 um, 65 um away. The
pins of that leaf read 78 to 81 ps. Four more
new flops hung 21 to 30 um from their leaf drivers (``p4_lost`` and bit 11 of
the three record FIFO entries); the record FIFO entries' leaves read 57 to
59 ps. The patch placed the new flops at the mean of the pins that they
connect to, which for ``p5_lost`` is the record FIFO on the east side, far
from the rest of its clock gate's registers.

Fix: ``eco/chains.tcl`` gives a flop more than 15 um from its leaf driver a
leaf buffer of its own, a copy of that driver, fed from the driver's input and
placed beside it, so that the leaf net gains no long branch and the flop's
clock arrives at its neighbours' level. Five flops got one
(``eco_clock_leaf_698`` to ``eco_clock_leaf_706``). They are additions to the
clock tree, so ``eco/frozen_list.py`` lists them under the frozen exceptions.

Spare flops in the equivalence check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``--only equiv`` runs of the sign-off command on three modified copies of run
10's final database (each about 45 s, with its own ``--out``):

=========================================================  ======================================
Copy                                                       equiv registers
=========================================================  ======================================
spare flops' SE tied to the group's TIELO                  20 of 4,713 undecided (as run 10)
spare flops' CLK tied to the group's TIELO                 27 of 4,713 undecided
spare flops out of the chains: SI tied low, QN open, the   pass, 6 of 6 items
next register's scan input on the spare's former input
=========================================================  ======================================

So the check decides a spare flop whose output drives nothing, and leaves
most of those whose output drives the next scan input undecided, even with
``scan_en`` held at 0. Why it decided ten of them on the chains was not
looked into further.

Fix: ``eco/chains.tcl`` ties each spare flop's D, SI and SE to its group's
TIELO, leaves QN open and links no spare flop into a chain. The chain file
(``build/eco/scan_chains.txt``) lists them as ``spare`` lines, and the
project's scan check accepts a described spare flop off the chains only with
its outputs open; its self-test fails a description that names a chained
register as spare. A later change that takes a spare flop into use links it
into a chain in metal, as the patch does for its own registers. The spare
flops are therefore not tested by scan; the design loses no functional
register's scan.

Patch
-----

::

    Patch: 6 registers and 281 gates added, 184 cells removed
    Spares: 482 cells in 30 groups, 8 beside the revision ties
    Patch: 12 inputs moved to a nearer net of their buffer tree
    Clock of u_publisher.p5_lost$_DFF_P_: leaf buffer eco_clock_leaf_700 BUFx2_ASAP7_75t_SL beside clkbuf_leaf_13_u_publisher.gather_clk, 65.0 um away
    Scan chain 7 on clk: 577 registers
    Corner slow: setup 114.9 ps, hold -25.4 ps
    Corner fast: setup 311.0 ps, hold -37.8 ps
    Step detailed_route took 1939.3 s
    Patch routing violations: 0
    Patch: 786 cells added, 184 removed, 547 nets rerouted

The timing lines are at global route, with release 1.0's wires estimated, as
in run 10. The chains on ``clk`` hold 574, 574, 573, 574, 573, 573, 574 and
577 registers and the chain on ``reg_clk`` 88. The chain links of the spare
flops are gone, so the patch destroyed the wires of 547 nets where run 10
destroyed 686.

Repair
------

The extracted patched layout read setup +7.8 ps at SS and hold +4.1 ps at FF.
The worst setup path ran from ``rec_ready`` to
``u_record_fifo.out_data[158]``: two new gates of the ``lost`` cone
(``eco_cell_87``, ``eco_cell_38``) read ``rec_ready`` from the port buffer's
net (``net1``, driven by ``input1``, ``BUFx2_ASAP7_75t_SL``), which raised its
load from 18.8 to 20.7 fF and its slew from 84.6 to 92.6 ps and delayed the
path by 7.6 ps (the same path read +13.2 ps in release 1.0's database). The
repair's setup target was 3 ps, so it left this alone. It is now 13.0 ps,
release 1.0's worst slack (12.8 ps, run 08), so that the patch gives back the
margin that its loads take where threshold swaps can. The repair then swapped
the two port hold cells of ``rec_ready`` (``port_hold13630``,
``port_hold15204``) from ``HB1xp67_ASAP7_75t_L`` to ``_SL``, with no swap for
hold and no delay cell, so no new route::

    Threshold swaps for setup: 2 cells L to SL, 0 tries refused; worst 13.6 ps against a target of 13.0 ps
    Threshold swaps for hold: 0 cells SL to L, 0 tries refused; worst 4.1 ps against a target of 3.0 ps
    Corner slow: setup 13.6 ps, hold 12.2 ps
    Corner fast: setup 258.5 ps, hold 4.1 ps

The last two lines are the finishing stage's, on its own extraction.

Verdict
-------

::

    SIGNOFF PASS asana_book: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``signoff/pending`` was empty. ``--record`` wrote runs/signoff.csv. Every
project check that ``make signoff`` runs passed, and make ended with status 0:
the withdrawn-shape check on both releases' netlists and databases, the
floorplan check, the clock-tree check at SS, TT and FF in both modes (``clk``
latest 327.0 ps and skew 60.6 ps at SS) and its self-test, the scan shift
simulation (4,680 registers on nine chains, 30 spare flops outside them, 0
mismatches) and its self-test, which now also fails a description that names
a chained register as spare, the four-state simulation (0 unknowns), idle
power (5.9%, 0.65 of 11.11 mW), clock gating (96.9% of 4,710 flops), the SLVT
share (8.1% of 49,636 cells), the self-tests of the four-state, idle-power,
gating and SLVT checks, the hand-off views with their check and self-test, the
withdrawn-shape check on the views with its self-test, and the layout picture.
``signoff run --release`` was not run on this build; the release run is run
12, from a clean checkout.

Figures
-------

From the sign-off command unless the source column says otherwise.

==============================  =============================================  =================
Figure                          Value                                          Source
==============================  =============================================  =================
setup slack                     +13.6 ps at SS (release 1.0: +12.8)            sign-off
hold slack                      +4.1 ps at FF (release 1.0: +5.0)              sign-off
clock-pin slew at TT            59.4 ps worst (limit 60)                       sign-off
mean clock arrival, clk         275.7 ps SS, 212.4 ps TT, 177.6 ps FF          sign-off
mean clock arrival, reg_clk     143.5 ps SS, 114.4 ps TT, 98.9 ps FF           sign-off
register skew, port skew        55.5 ps, 28.6 ps                               sign-off
frozen                          cells_added 748, cells_removed 184,            sign-off
                                cells_resized 2, cells_moved 0,
                                nets_rerouted 1,207
placed cells                    49,636, utilization 54.0%                      sign-off
power at the workload           92.3 mW, 80.3 mW of it in macros (estimate)    sign-off
static IR drop                  1.40% (9.77 mV, estimate)                      sign-off
wire length                     666,698 um                                     sign-off
latency, throughput, stall      6 cycles, one update every 2 clocks, 6 cycles  bench
==============================  =============================================  =================

The worst clock-pin slew, 59.4 ps, is 0.6 ps inside the limit. A timing
session at TT on the final database and its SPEF, which read the slew of every
clock pin, puts it at ``u_publisher.p5_lost`` itself, at the end of the 65 um
wire from its own leaf buffer (a ``BUFx2``); no other clock pin reads over
55 ps, and in release 1.0's layout none did. A stronger leaf buffer for a flop
that far away would widen the margin; that was not tried. The frozen check counts 748 added cells where the patch report counts
786; as in run 10 (804 against 841), the difference was not looked into. The
two resized cells are the port hold cells above.

The worst setup path of release 1.0 (``u_modify.s3_window`` to
``bank[3].u_slice.level[6].used.held[19]``) reads +13.6 ps in this layout
(timing session at SS on the final database and its SPEF), against +12.8 ps in
release 1.0; it is again among the worst paths, and still the first place to
look for setup margin.

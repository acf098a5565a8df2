Release 1.2 release run with a spare leaf buffer at p5_lost
===========================================================

Run 16 is the release run of release 1.2 as it now stands. It replaces run 15
as the release run: it closes review finding 1 of release 1.1 (the clock-pin
slew at ``u_publisher.p5_lost``), which run 15 left open.

The change to the spare table
-----------------------------

Release 1.1 gave ``p5_lost`` a leaf buffer of its own,
``eco_clock_leaf_700`` (BUFx2, SLVT), a copy of the gather clock's leaf
driver, placed beside that driver at (110.1, 151.2) um and 65 um from the
register at (174.2, 150.7) um. The BUFx2 drove the whole wire, and the clock
pin read 59.4 ps of slew at TT. Run 14 put a spare buffer behind it, 15.6 um
from the register: that cut the slew to 44.6 ps but added a stage, and the
clock came 34 ps later at SS, over the insertion and skew limits.

Here the spare buffer takes the old leaf buffer's place instead of following
it (commit bed393c). The spare BUFx2 nearest to ``p5_lost``,
``spare_publisher_0_bufx2_0`` at (161.8, 156.6) um, 18.9 um away, takes its
input from the gather clock's leaf net, which the BUFx12
``clkbuf_1_0__f_u_publisher.gather_clk`` drives, and drives the register's
clock net ``eco_clock_net_701``. The old leaf buffer leaves the tree: its
output is open and its input goes to the tie-low of the spare group
``publisher_2``. The path from the BUFx12 to the register keeps one buffer,
and the long wire now hangs on the BUFx12 rather than on a BUFx2. The spare
table is written by ``eco/pick_spares.tcl`` from ``eco/release_1_2_logic.txt``
as before.

The build
---------

The run is ``make signoff CORES=8`` in the clean clone of runs 14 and 15, with
the locked limits beside the clone, and no ``-j``. Make
judges stages by the content of their inputs, so it kept releases 1.0 and 1.1
and the 1.2 synthesis, which were built there from an empty ``build/`` in run
14 and which no later commit changes, and made the metal change anew.

- ``make eco12-finish CORES=8`` at commit bed393c: the metal change, its
  finish and the GDS.
- ``make signoff CORES=8`` at commit a128141 (the patch report's count of
  created nets, no layout input changed): ``SIGNOFF FAIL`` on one item,
  ``frozen/clock_tree``: ``u_publisher.p5_lost$_DFF_P_ (was on
  eco_clock_leaf_700.Y, is on spare_publisher_0_bufx2_0.Y)``. The register's
  clock pin stays on its net, so the frozen table's generator, which listed
  only moved clock pins, did not list it. This call was stopped during its
  project checks (its clock-tree check had passed at SS).
- ``make signoff CORES=8`` at commit 80157ab, whose patch report lists the
  loads of every existing net that a spare output joins and whose frozen table
  lists a clock pin among them: the release verdict below. Make reused the
  metal change and the finish, which 80157ab does not change.

The metal change
----------------

=================================  ==========
Spare cells used                   12
Pins moved                         44
Nets whose wires were destroyed    29
Detailed route                     1,727 s, 8 threads
Router violations                  0
=================================  ==========

The first pass of the detailed route left 256 violations, which the later
passes cleared. The finishing stage on the extracted layout read::

    Corner slow: setup 13.7 ps, hold 20.6 ps
    Corner fast: setup 258.4 ps, hold 5.0 ps

``make report-clock-pin-slew`` (commit bf1a222, on the same build) reads the
clock-pin slew at TT on the extracted layout::

    Clock-pin slew at TT: 4732 clock pins of registers and macros
    worst   44.7 ps u_pool.map[0].rows[23]$_SDFFE_PN0P_/CLK
    named   18.8 ps u_publisher.p5_lost$_DFF_P_/CLK

On run 15's layout the same report reads 59.4 ps at ``p5_lost``, its worst
pin, as the sign-off command did. The worst clock pin is now one of the
overflow pool's map registers, at 44.7 ps, as in release 1.0. The spare
buffer's input reads 32.2 ps. At SS the clock reaches ``p5_lost`` at 309.8 ps,
10 ps earlier than in release 1.1 (319.8 ps), inside the block's spread of
266.4 to 326.9 ps.

Verdict
-------

::

    SIGNOFF PASS asana_book: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``make signoff`` ended with every project check passing: the withdrawn-shape
check on the three releases' netlists and the databases, the floorplan check,
the clock-tree check at SS, TT and FF in both modes and its self-test, the
scan shift simulation through all nine chains and its self-test, the
four-state simulation, the idle-power, clock-gating and SLVT-share checks and
their self-tests, the hand-off views with their check and self-test, the
withdrawn-shape check on the views with its self-test, and the layout picture
(runs/asana_book_layout.png, with the 12 used spares ringed). ``signoff/pending``
was empty.

``make signoff`` did not run the spare-table check, although run record 15
and the README of run 15 count it among the checks of that run: there it ran
as a make call of its own in the same clone, whose output is dated within the
run. Here ``make check-spare-table`` ran on the same build after
``make signoff`` and passed (``spare table: eco/release_1_2_spares.txt matches
its generator``); with a copy of the table that names another spare buffer it
failed, as it should. The Makefile now runs it within ``make signoff``
(commit 95f4ac7).

During the run, make wrote the frozen table anew from the run's patch report.
Commit 8f6f167 holds it, with the figures that ``--record`` wrote to
runs/signoff.csv and the layout picture. The clone was brought to 8f6f167,
which changes no input of the build, and ``signoff run
signoff/asana_book.toml --release -j 12`` ran on the same build with an empty
``HOME``::

    SIGNOFF PASS asana_book: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its ``record`` check compared the figures with runs/signoff.csv and passed (22
items).

Frozen figures
--------------

The frozen check passed with four exceptions, each with its reason in the
generated table: the ``LOST_MASK`` register's clock pin, moved to ``HOLD``'s
leaf; the spare buffer that joined the tree; ``p5_lost``, whose clock pin has a
new driver; and the leaf buffer that left the tree. It counts cells_added 2,
cells_removed 2, cells_resized 0, cells_moved 0 and nets_rerouted 109.

- cells_added 2 and cells_removed 2 are no added or removed cells: the check
  counts a cell only while one of its pins is on a net, and the change moved
  two ``REVISION`` bits from their own tie cells to the spare ties beside them
  (run record 13). Placement and base layers read 0 changes. The patch
  report counts 0 and 0.
- The patch report (``build/eco12/patch_report.txt``) now compares the two
  final DEFs net by net in three kinds: 104 nets of both layouts whose wiring
  or connections differ (21 of the 29 nets that the change routed and 83
  neighbours that the router moved), 5 whose ``USE`` alone differs, and 8 that only release
  1.2 has. The five are release 1.1's leaf nets ``eco_clock_net_699`` to
  ``eco_clock_net_707``, written as ``USE SIGNAL`` in release 1.1 and as
  ``USE CLOCK`` in release 1.2, with the same wiring but for
  ``eco_clock_net_701``, which the change rerouted. The step of the 1.2 flow
  that marks them was not traced. The eight new nets are ``lost_mask`` and
  its neighbours, the other 8 of the 29 routed nets, which the start has no
  wiring for.
- Run 15's sign-off count of 105, which its patch report gave as 113, is 100
  rerouted plus 5 retyped nets; the 8 in between were the new nets. Run 16's
  109 is 104 plus 5, which counts ``eco_clock_net_701`` in both kinds. This
  reading fits both runs, but it rests on the two counts alone; the sign-off
  command does not list the nets that it counts.

Spares used
-----------

=============================  ======  ====================================  =================
Function                       Kind    Spare instance                        Group
=============================  ======  ====================================  =================
``lost_mask`` register         SDFHx1  ``spare_register_port_1_sdfhx1_0``    register_port_1
write enable                   INVx2   ``spare_register_port_1_invx2_0``     register_port_1
load select                    AO22x1  ``spare_register_port_1_ao22x1_1``    register_port_1
core reset                     NOR2x1  ``spare_register_port_1_nor2x1_0``    register_port_1
``lost_mask`` output           INVx2   ``spare_register_port_1_invx2_1``     register_port_1
scan link to ``clear``         BUFx2   ``spare_register_port_1_bufx2_0``     register_port_1
read select                    NOR2x1  ``spare_register_port_1_nor2x1_1``    register_port_1
read data bit 2                AO22x1  ``spare_register_port_1_ao22x1_0``    register_port_1
``lost`` masking               AOI21x1 ``spare_recenter_pool_2_aoi21x1_0``   recenter_pool_2
``p5_lost`` leaf buffer        BUFx2   ``spare_publisher_0_bufx2_0``         publisher_0
``REVISION`` bit 0 to 0        TIELOx1 ``spare_revision_0``                  revision
``REVISION`` bit 1 to 1        TIEHIx1 ``spare_revision_5``                  revision
=============================  ======  ====================================  =================

By kind: one SDFHx1, two INVx2, two BUFx2, two AO22x1, two NOR2x1, one
AOI21x1, one TIELOx1 and one TIEHIx1, 12 of 482; 470 are left.

Figures
-------

From the sign-off command unless the source column says otherwise.

==============================  =============================================  =================
Figure                          Value                                          Source
==============================  =============================================  =================
setup slack                     +13.7 ps at SS (release 1.1: +13.6)            sign-off
hold slack                      +5.0 ps at FF (release 1.1: +4.1)              sign-off
clock-pin slew at TT            44.7 ps worst (limit 60); 18.8 ps at           sign-off; report
                                ``p5_lost`` (release 1.1: 59.4)
mean clock arrival, clk         275.7 ps SS, 212.5 ps TT, 177.6 ps FF          sign-off
register skew, port skew        55.4 ps, 28.8 ps                               sign-off
clk insertion and skew          326.9 / 60.5 ps SS, 258.9 / 54.1 ps TT,        own check
                                223.2 / 54.8 ps FF
reg_clk insertion and skew      174.1 / 51.3 ps SS, 141.2 / 43.6 ps TT,        own check
                                123.5 / 40.1 ps FF
frozen                          cells_added 2, cells_removed 2,                sign-off
                                cells_resized 0, cells_moved 0,
                                nets_rerouted 109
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

The clock arrivals that the hand-off SDCs add to the port delays (reference
register ``u_publisher.fill[0].held_level[7]``, whose leaf the same BUFx12
drives) are 300.7 ps late and 250.8 ps early for ``clk`` at SS, against 300.6
and 250.7 ps in release 1.1, and 151.9 and 130.5 ps for ``reg_clk`` as before.

Not run for this release: the Murphi models (``make model``), since the change
does not touch the pipeline ordering that they cover. The bench's case of a
``CONTROL`` write cut off by ``reg_rst_n`` is not exercised by any run.

Release run: SIGNOFF PASS
=========================

Run 08 is ``make signoff CORES=8`` (no ``-j``) on the tree of run 07, with
the three changes that run 07 called for: the tree's delay buffers above the
latest sinks are removed before the balance at global route, the flow
fan-out limit is 32 with a ``BUFx6f`` at least on every buffer of more than
16 loads, and the ECO tries threshold swaps before any placement change. It
started at commit 0c7a9df, which rebuilt the layout from the balance stage.
The ECO stage ran at commit e58d0f6 (see `ECO`_), and everything from the
ECO on, the sign-off command and every project check ran at that commit.
Synthesis, placement, scan and the clock tree are those of run 07 (commit
2371e3a, the same scripts for those stages).

Verdict
-------

::

    SIGNOFF PASS asana_book: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote runs/signoff.csv. ``signoff/pending`` is empty. After
make, ``signoff run signoff/asana_book.toml --release -j 8 --out
build/signoff/release`` on the same build, which allows nothing open, gave::

    SIGNOFF PASS asana_book: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
 Every
project check that ``make signoff`` runs passed, and make ended with exit
status 0: the withdrawn-shape check (synthesized netlist, placed and final
databases, and the hand-off GDS, LEF and netlists) with its self-test, the
floorplan check, the clock-tree check at SS and FF in both modes with its
self-test, the final-database checks with their self-tests (scan shift, idle
power, clock gating, SLVT share), the four-state simulation, the hand-off
views and their check with its self-test, and the layout picture.

Clock balance and global route
------------------------------

================================================  ========  =========  ======
Global route, slow corner                         Earliest  Latest     Skew
================================================  ========  =========  ======
before balancing                                  256.8     344.3      87.5
68 delay buffers removed (13 rounds)              177.7     321.3      143.6
balanced (416 delay buffers)                      272.8     328.9      56.0
fresh global route, before repair                 271.6     336.1      64.5
================================================  ========  =========  ======

The fresh global route read setup -32.9 ps and fast hold -15.5 ps before
repair. Repair upsized 1,250 drivers of more than 16 loads to ``BUFx6f``,
padded the port inputs with 39 delay cells and reached::

    Corner slow: setup 16.4 ps, hold 34.7 ps
    Corner fast: setup 259.5 ps, hold 13.5 ps

The 40 ps setup margin was not reached. Detailed routing ended with no
violation in 52 minutes.

ECO
---

OpenROAD's extraction of the routed layout read setup +12.8 ps at SS, hold
+5.0 ps at FF and no pin over its slew or capacitance limit. Run 08's first
ECO session nonetheless ran ``repair_design``, which reported EST-0027 (no
estimated parasitics, wire-load models used), found one slew violation that
the extracted layout does not have and inserted two buffers; that started a
full reroute, and the session was stopped. The ECO now repairs only the
misses that the extracted layout shows (commit e58d0f6). Its second session
found none, made no threshold swap and passed the routed database on
unchanged::

    ECO misses on extracted parasitics: setup 0 hold 0 slew 0 capacitance 0
    ECO: no placement or wire change; 0 threshold swaps for the routed database

So the swaps and the repair of the ECO did not act on this layout. They were
tried on the extracted layouts of runs 06 and 07 only (run record 07).

Figures
-------

From the sign-off command unless the source column says otherwise.

==============================  =============================================  =================
Figure                          Value                                          Source
==============================  =============================================  =================
setup slack                     +12.8 ps at SS (func), +603.9 ps in shift      sign-off
hold slack                      +5.0 ps at FF, +14.3 ps at TT, +20.5 ps at SS  sign-off
clock-pin slew at TT            44.7 ps worst (limit 60)                       sign-off
mean clock arrival, clk         275.0 ps SS, 211.9 ps TT, 177.1 ps FF          sign-off
mean clock arrival, reg_clk     143.2 ps SS, 114.2 ps TT, 98.6 ps FF           sign-off
register skew                   55.3 ps                                        sign-off
port skew                       28.5 ps                                        sign-off
clk insertion and skew          326.8 / 60.1 ps SS, 258.7 / 53.9 ps TT,        own check
                                223.1 / 54.7 ps FF
reg_clk insertion and skew      173.9 / 51.2 ps SS, 140.9 / 43.2 ps TT,        own check
                                123.2 / 39.7 ps FF
placed cells                    49,034, utilization 53.9%                      sign-off
SLVT share                      8.1% (3,977 of 49,034)                         own check
flops behind a clock gate       96.9% (4,528 of 4,674)                         own check
power at the workload           92.2 mW, 80.3 mW of it in macros (estimate)    sign-off
idle standard-cell power        5.9% (0.65 of 11.08 mW)                        own check
static IR drop                  1.39% (9.76 mV, estimate)                      sign-off
wire length                     663,643 um, 628,893 vias                       sign-off
routing and DRC                 0 router violations, 0 DRC violations          sign-off
latency, throughput             6 cycles (limit 9), one update every 2 clocks  bench
scan chains                     nine, 4,674 of 4,674 flops, 0 mismatches       own check
==============================  =============================================  =================

The typical-corner figures of the own clock-tree check come from one session
of ``scripts/check_clock_tree.tcl`` with ``CHECK_CORNER=typ``, run by hand on
the same ``final.odb`` after make; make signoff runs that check at SS and FF
only.

Known weaknesses of this run
----------------------------

- The clock-tree check's self-test writes the same log files as the check,
  so after make signoff ``build/asana_book/logs/check_clock_tree_*.log`` hold
  the self-test's failing sessions. The check's own rows above are from the
  make output.
- The stamp of the ECO stage was written when make started (commit 0c7a9df),
  before the ECO scripts changed, so a later make reruns the ECO and the
  stages after it, and does not reuse this run's final database.
- Hold at FF is +5.0 ps and setup at SS +12.8 ps; the global-route margins of
  40 ps and 15 ps were not reached, and the flow-to-extraction gap differed
  between runs (31 ps of setup in run 05, 1 ps in run 07, 4 ps here).

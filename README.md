# Asana-BOOK

Asana-BOOK is the sliding-window options depth-book engine of the market-data
ASIC. It tracks 128 option series, bid and ask, keeps a window of 32 price
levels a side in SRAM with a four-level overflow pool beyond it, and answers
every update with a 256-bit record of the top four levels of the changed side.
It takes one update every two clocks and closes on ASAP7 with 22 SRAM macros:
the window store is sixteen `fakeram7_64x256` macros, four deep in each of four
banks, because the memory release withdraws the 256x256 shape that the store
was first planned on.

The block comes in two speed grades with the same function, cycle for cycle,
and the same ports, pins, die and core, so either drops into the same slot.

| Release | Grade | Core clock | State | Release run | Commit |
|---|---|---|---|---|---|
| 2.0 | fast | 886.2 MHz (1128.4 ps) | `make signoff` passes (SIGNOFF PASS and every project check); not released | runs/20 | none |
| 1.2 | base | 805.66 MHz (1241.2 ps) | signed off | runs/16 | 80157ab |
| 1.1 | base | 805.66 MHz | signed off, replaced by 1.2 | runs/12 | f431d7c |
| 1.0 | base | 805.66 MHz | signed off, replaced by 1.1 | runs/08 | 0906db1 |

`make signoff` builds and signs off release 2.0, and `make RELEASE=1.2
signoff` releases 1.0, 1.1 and 1.2 on one another (see Building the
releases).

## Release 2.0, the fast grade

Release 2.0 is release 1.2's function at 886.2 MHz (1128.4 ps, 10% above the
base grade) at the same SS corner, laid out anew to drop into release 1.2's
slot. `make signoff CORES=8` from a clean checkout with an empty `build/`
(run 20) gave `SIGNOFF PASS asana_book_2_0: 29 passed`, and, once commit
f370c4c had mended three project targets, every project check passed on the
same build. Release 2.0 is not released: `signoff run
signoff/asana_book_2_0.toml --release` has not been run, and no release
commit names the build.

- The RTL is release 1.2's, unchanged, and so is its synthesized netlist,
  gate for gate. Placed at 1128.4 ps with the released flow, every functional
  path was within 5% of the period (run record 17), so no RTL change and no
  new stage was needed, and the locked testbench's cycle timing holds.
- Release 2.0 has its own flow, SDCs and settings (`flow_2_0/`), design
  description (`design_2_0.json`), sign-off configuration, record rows and
  build folder (`build/r20`). Its floorplan reads release 1.2's die, rows and
  pins from `flow_2_0/release_1_2_die.def`, the placement keeps the pins
  there, and the configuration's `[frozen]` table keeps ports, pins, pin
  order and outline against it.
- Spare cells as in release 1.1: 482 in 30 groups, tied, outside the scan
  chains, added after the clock tree.
- Every clock net is USE CLOCK from the stage that makes it
  (`make check-clock-nets`). The step that retyped five leaf nets in release
  1.2 is `global_route -start_incremental` in `eco/metal.tcl`.
- Releases 1.0 to 1.2 read exactly what they read at commit ed48320 (see
  Input identity below).

### Release 2.0 targets and results

Figures are from run 20, from the sign-off command unless the run column
names a project check. Those that rest on the SRAMs' typical-only views are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 886.2 MHz (1128.4 ps) | setup +10.3 ps | runs/20 |
| Hold, every corner and mode | 0 ps | +3.4 ps at FF | runs/20 |
| Throughput | one update every 2 clocks | 2.0 cycles | bench, runs/20 |
| Latency, no re-center or backpressure | at most 9 cycles | 6 cycles (6.77 ns) | bench, runs/20 |
| Macros | 22 | 22 (16 + 5 + 1); withdrawn-shape check passes on the netlists, databases and views | runs/20 |
| Placed cells | about 50,000 | 50,023 (44,681 synthesized) | runs/20 |
| Drop-in: ports, pins, pin order, outline | release 1.2's | equal (`frozen`, 4 of 4) | runs/20 |
| Clock skew at registers | 80 ps | 63.4 ps; 73.4 ps at SS by the own check | runs/20 |
| Clock insertion delay | 350 ps | 255.6 ps mean at SS; 317.9 ps latest by the own check | runs/20 |
| Clock-pin slew at TT | 60 ps | 44.5 ps worst | runs/20 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | runs/20 |
| SLVT share | at most 25% of cells | 7.1% (3,538 of 50,023) | own check, runs/20 |
| Static IR drop per rail | 3% | 1.29% (9.0 mV, estimate) | runs/20 |
| Power at the workload | | 98.6 mW, 85.1 mW of it in macros (estimate) | runs/20 |
| Flops behind clock gates | at least 90% | 96.9% of 4,711 | own check, runs/20 |
| Idle standard-cell power | at most 15% of full load | 5.6% (0.70 of 12.51 mW) | own check, runs/20 |
| Scan shift | every chain | 9 chains, 4,681 flops, 0 mismatches | own check, runs/20 |

Known limits of release 2.0, none of them a failing check: the sign-off's
mutants check (100% of the mutants it judges and 95% of the control mutants
killed) left control mutant 105 alive, which inverts the comparison in
`counter_enable | (increment[k] != 6'd0)` (`rtl/reg_core.sv` line 280) and so
opens the counters' shared clock gate in more cycles. Each counter keeps its
own gate with the right enable, so by reading the RTL (not by a proof) the
counts do not change; the locked testbench cannot be given a test for it. As
in release 1.2, the 30 spare flops are on no scan chain.

![Routed layout of release 2.0 (run 20, commit 8a8bf89): updates enter on the west edge, the series-state, pool and configuration memories stand in the west of the middle band, and records leave on the east edge; the sixteen window-store macros sit in the four corners. Clock nets in colour (make picture)](runs/asana_book_2_0_layout.png)


## Release 1.2, the base grade

Release 1.2 adds `CONTROL` bit 2 `LOST_MASK`, which holds record
bit 11 `lost` at 0 for trigger blocks that still read bits 15:11 as reserved,
and sets `INFO` `REVISION` to 0x12. It was made in the metal and via layers
alone on the routed database of release 1.1, from 12 of the spare cells that
release 1.1 placed for such a change: no cell was added, removed, moved or
resized. One of them, a spare buffer, now drives the clock of
`u_publisher.p5_lost` from beside it, which brought that clock pin's slew at TT
from 59.4 to 18.8 ps.

Release 1.2 is signed off. Its release run (runs/16) is `make signoff CORES=8`
(which built release 1.2 at that commit) in a clean clone at commit 80157ab: `SIGNOFF PASS asana_book: 29 passed`, with
every project check passing (the spare-table check in a make call of its own on
the same build, since make signoff ran it only from commit 95f4ac7), and `signoff run --release` on the same build
passed too (at commit 8f6f167, which adds the run's recorded figures,
frozen table and picture). The clone's `build/` held what make had built there from an
empty `build/` in run 14: releases 1.0 and 1.1 and the 1.2 synthesis, whose
inputs no later commit changes. Make reused those stages by content and made
the 1.2 metal change (at commit bed393c, whose layout inputs 80157ab keeps),
its finish and everything after anew. The frozen check against release 1.1
counts cells_resized 0, cells_moved 0 and nets_rerouted 109, and cells_added 2
and cells_removed 2, which are no added or removed cells: the check counts a
cell only while one of its pins is on a net, and the change moved two
`REVISION` bits from their own tie cells to the spare ties beside them (run
record 13, section Frozen counts). The patch report counts 0 and 0, and 104
rerouted nets, 5 retyped and 8 created (run record 16 compares the counts). Run
15, the first release run of 1.2, signed off the same logic with the
`p5_lost` clock of release 1.1. Releases 1.1 (commit f431d7c, runs/12) and 1.0
(commit 0906db1, runs/08) stay signed off as they were.

### Release 1.2 targets and results

Figures are from runs/16 (the release run of release 1.2), from the sign-off
command unless the run column names a project check. Those that rest on the
SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 805.66 MHz (1241.2 ps) | setup +13.7 ps | runs/16 |
| Hold, every corner and mode | 0 ps | +5.0 ps at FF | runs/16 |
| Throughput | one update every 2 clocks | 2.0 cycles | bench `workload`, runs/16 |
| Latency after rebanking, no re-center or backpressure | at most 9 cycles | 6 cycles | bench, runs/16 |
| Ingress stall of one re-center | at most 8 cycles | 6 cycles | bench, worst run |
| Macros | 22 | 22 (16 + 5 + 1); withdrawn-shape check passes on the three releases' netlists and the databases | runs/16 |
| Placed cells | about 50,000 | 49,636, unchanged | runs/16 |
| Outline | 1:1.5, die at most 67,888 um2 | die 213.624 x 317.790 um (67,888 um2), unchanged | runs/16 |
| Clock skew at registers | 80 ps | 55.4 ps | runs/16 |
| Clock insertion delay | 350 ps | 275.7 ps mean at SS | runs/16 |
| Clock-pin slew at TT | 60 ps | 44.7 ps worst; 18.8 ps at `u_publisher.p5_lost` (59.4 in release 1.1) | runs/16; `make report-clock-pin-slew` |
| Signal slew and capacitance | Liberty and SDC | met | runs/16 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | runs/16 |
| Equivalence with the 1.2 synthesis | proved | proved: ports, outputs, registers, clocks, resets, macro inputs | runs/16 |
| Frozen against release 1.1 | ports, pins, pin order, outline, placement, base layers, clock tree | pass: cells_added 2, cells_removed 2 (ties, see above), cells_resized 0, cells_moved 0, nets_rerouted 109 | runs/16 |
| SLVT share | at most 25% of cells | 8.1% (4,019 of 49,636) | runs/16 |
| Static IR drop per rail | 3% | 1.40% (9.77 mV, estimate) | runs/16 |
| Power at the workload | | 92.3 mW, 80.3 mW of it in macros (estimate) | runs/16 |
| Flops behind clock gates | at least 90% | 96.9% of 4,710 | own check, runs/16 |
| Idle standard-cell power | at most 15% of full load | 5.9% (0.65 of 11.11 mW) | own check, runs/16 |
| Spare cells | about 1% of placed cells | 12 of 482 used, 470 left in 30 groups | patch report, runs/16 |

Project checks of runs/16: the clock-tree check passed at SS, TT and FF in
both modes (clk latest 326.9 ps and skew 60.5 ps at SS), the scan shift
simulation passed through all nine chains (4,681 registers, 0 mismatches,
with the `LOST_MASK` register on chain 2 and the 29 unused spare flops
outside the chains), the four-state simulation passed, the idle-power,
clock-gating and SLVT-share checks passed, the spare table matched its
generator, and the floorplan and withdrawn-shape checks passed. Run record 16
gives the rest.

Closed in release 1.2: the three review findings of release 1.1. Finding 1,
the clock-pin slew of 59.4 ps at `u_publisher.p5_lost`, is 18.8 ps: a spare
buffer beside the register took the place of its far leaf buffer (run record
16). Findings 2 and 3 are closed by run record 13, the patch report's split
of rerouted, retyped and created nets (run record 16) and the frozen table's
generator. The open-items list, now `tb/pending`, is empty. Known limits, none of them a failing
check: the 29 unused spare flops are not on the scan chains, so scan does not
test them until a change links one in; no bench run cuts a `CONTROL` write off
with `reg_rst_n`; the Murphi models were not run for release 1.2; the sign-off
command's nets_rerouted (109) is one more than the nets that differ (108), a
count that run record 16 explains only by inference.

![Routed layout of release 1.2 (runs/16): macros, placed cells and clock nets, with the 12 spare cells that the change used ringed in white (make picture)](runs/asana_book_layout.png)

## Building the releases

### Release 1.2

`rtl/` and `tb/` hold release 1.2's sources (the testbench and model are
locked). Make copies them to `build/eco12/source`, derives release 1.1's
sources from them by reversing `eco/release_1_2.patch` (`build/eco/source`)
and release 1.0's by reversing `eco/release_1_1.patch` as well
(`build/release_1_0/source`). With `RELEASE=1.2`, make includes
`eco/release_1.mk`, the top Makefile of release 1.2, and builds release 1.2
on release 1.1's final database:

1. Release 1.0's database and release 1.1's on it, exactly as released (see
   below), ending in `build/eco/final.odb`.
2. Synthesis of the 1.2 sources with the released settings
   (`build/eco12/synth/asana_book.v`, the `files.synth` of the sign-off).
3. The sinks whose logic changed, from both releases' RTL in Yosys's generic
   gates, as for release 1.1 (`build/eco12/changed_sinks.txt`).
4. The spare table `eco/release_1_2_spares.txt`, which maps each new function
   onto a named spare instance with its group, distance and pins.
   `eco/pick_spares.tcl` wrote it from the logic in
   `eco/release_1_2_logic.txt`, choosing for each function the nearest free
   spare of its kind to the cells that it joins, and `make check-spare-table`
   writes it again from release 1.1's database and fails on any difference.
5. The metal change (`eco/metal.tcl`): the pins of the table move to their new
   nets, the ties that the change frees take the inputs that it leaves open,
   the wires of every touched net are destroyed and only those nets are routed
   again, by an incremental global route and a detailed route. Fill and taps
   stay. `eco/scan_relink.py` writes the new chain file.
6. Finish on extracted parasitics with no repair (`flow/finish.tcl`), GDS,
   and the patch report `build/eco12/patch_report.txt`, which lists each
   reconnected pin, each spare used and each net whose wiring differs from
   release 1.1 (`eco/rerouted_nets.py`, from both final DEFs).

The spares that the change took, from the table:

| Function | Kind | Spare instance | Group |
|---|---|---|---|
| `lost_mask` register | SDFHx1 | `spare_register_port_1_sdfhx1_0` | register_port_1 |
| write enable (inverted `CONTROL` write) | INVx2 | `spare_register_port_1_invx2_0` | register_port_1 |
| load select | AO22x1 | `spare_register_port_1_ao22x1_1` | register_port_1 |
| core reset | NOR2x1 | `spare_register_port_1_nor2x1_0` | register_port_1 |
| `lost_mask` output | INVx2 | `spare_register_port_1_invx2_1` | register_port_1 |
| scan link to `clear` | BUFx2 | `spare_register_port_1_bufx2_0` | register_port_1 |
| read select | NOR2x1 | `spare_register_port_1_nor2x1_1` | register_port_1 |
| read data bit 2 | AO22x1 | `spare_register_port_1_ao22x1_0` | register_port_1 |
| `lost` masking | AOI21x1 | `spare_recenter_pool_2_aoi21x1_0` | recenter_pool_2 |
| `p5_lost` leaf buffer | BUFx2 | `spare_publisher_0_bufx2_0` | publisher_0 |
| `REVISION` bit 0 to 0 | TIELOx1 | `spare_revision_0` | revision |
| `REVISION` bit 1 to 1 | TIEHIx1 | `spare_revision_5` | revision |

By kind that is one SDFHx1, two INVx2, two BUFx2, two AO22x1, two NOR2x1, one
AOI21x1, one TIELOx1 and one TIEHIx1, and 470 spare cells are left. The
`p5_lost` leaf buffer takes the gather clock's leaf net from its BUFx12
driver and drives `p5_lost`, 18.9 um away, in place of release 1.1's leaf
buffer `eco_clock_leaf_700`, which stood 65 um from the register; that buffer
left the tree, with its output open and its input on a spare group's tie-low. The new
register takes the clock of `HOLD`: the leaf
`clknet_1_1__leaf_u_reg_core_access_clk_registers_net` of the register access
gate, which runs at reset and while a register request is being served, so it
runs at the edge of every `CONTROL` write. The register joins scan chain 2 in
metal, between `core_rdata[15]` and `clear`.

`signoff/asana_book.toml` reads the 1.2 files. Its `[frozen]` table
(`signoff/asana_book_frozen.toml`, written by `eco/frozen_list.py` from the
patch report) starts from release 1.1's final database and keeps ports, pins,
pin order, outline, placement, base layers and clock tree, with four
exceptions to the clock tree: the spare flop, whose clock pin the change moved
to `HOLD`'s leaf; the spare buffer that became `p5_lost`'s leaf buffer;
`p5_lost`, whose clock pin has that new driver; and `eco_clock_leaf_700`,
which left the tree.

To rebuild all three releases, make `build/` a link to an empty folder with
about 40 GB free and run `make RELEASE=1.2 signoff CORES=8`. From an empty `build/` (run
14), release 1.0 took about 100 minutes (55 of them in detailed routing,
27 GB), the 1.1 stages 37 minutes (33 in the patch), the 1.2 metal change 29
minutes (28 in its detailed route, 29 GB) and its finish 2. In the release run
the sign-off command took 19 minutes (`-j 12`) and the
project checks and views about 40 minutes.

### Release 1.1

Release 1.1 is commit f431d7c, signed off by run 12. Its product change
(record bit 11 `lost`, `INFO` `REVISION` 0x11) is the patch
`eco/release_1_1.patch` on release 1.0's sources, and make derives its
sources in `build/eco/source`. Make then builds it on top of release 1.0:

1. Release 1.0's database, from its derived sources and `flow/` as released
   (`build/asana_book/final.odb`).
2. Synthesis of the 1.1 sources with release 1.0's settings
   (`build/eco/synth/asana_book.v`, the `files.synth` of the sign-off).
3. The sinks whose logic changed, from both releases' RTL in Yosys's generic
   gates (`eco/generic.tcl`, `eco/changed_sinks.py`): 21 sinks.
4. The patch (`eco/patch.tcl`, `eco/cones.tcl`, `eco/spares.tcl`,
   `eco/chains.tcl`): the changed cones copied from the 1.1 synthesis with
   every release 1.0 cell locked, the dead gates swept, the spare cells, the
   new flops on their neighbours' clock gates (with a leaf buffer of their own
   where they stand more than 15 um from the leaf's driver) and on the scan
   chains, and an incremental global route and a detailed route. The spare
   flops stay outside the chains. Its report,
   `build/eco/patch_report.txt`, lists what it added, removed and rerouted.
5. Repair on extracted parasitics (`eco/repair.tcl`), the spare gates' supply
   pins (`eco/supply.tcl`), fill, GDS and views.

At commit f431d7c, `signoff/asana_book.toml` read the 1.1 files, and its
`[frozen]` table started from release 1.0's final database, kept ports, pins,
pin order, outline, placement and clock tree, and listed the 184 removed cells
and what the patch added to the clock tree: 36 flops (six registers and 30
spare flops) and five leaf buffers. The repair swapped no clock cell. On main,
make still builds release 1.1 exactly and writes that table to
`build/eco/frozen.toml`, but the sign-off configuration reads release 1.2. To
sign off release 1.1 itself, check out commit f431d7c and run `make signoff
CORES=8` there. In its release run (runs/12), from an empty `build/`, release
1.0 took about 100 minutes (51 of them in detailed routing, 27 GB), the 1.1
stages 33 minutes (27 in the patch's detailed route), the sign-off command 14
minutes and the project checks and views about 30.

### Release 1.0

Release 1.0 is commit 0906db1, signed off by run 08 (`SIGNOFF PASS`, 28
checks, and 29 with `--release`). Its sources are derived as above and its
flow scripts are those of `flow/`, which main keeps as released, so `make
RELEASE=1.2 finish` rebuilds release 1.0's database (`build/asana_book/final.odb`),
and `make RELEASE=1.2 signoff` starts from it.

### Input identity of releases 1.0 to 1.2

`make RELEASE=1.2 check-release-inputs` compares, byte for byte, what the
three base-grade releases read with what commit ed48320 (the landing of
release 1.2) gave: 60 committed files (flow scripts and make fragments under
`flow/`, SDCs, settings, ECO scripts, patches and tables, check scripts,
memory models, design description and sign-off configuration), the three
source trees as make writes them, release 1.2's rows of `runs/signoff.csv`,
and 14 make settings. The manifest `tests/cases/release_1_inputs.txt` was
written from that commit by `scripts/release_inputs.py`. Everything is
identical, so no 1.x layout was rebuilt. The check's self-test changes the
functional SDC and then one RTL file in copies of the tree and must fail on
each, and both run in CI. The syntheses of releases 1.0, 1.1 and 1.2 that CI
makes from the derived sources equal those of run 16's build once Yosys's
source-path attributes are taken out. To sign off release 1.0 itself, check out commit
0906db1 and run `make signoff CORES=8` there (about 2.5 hours, runs/08).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks of one release (`.ci/run` runs both: `release-2.0/TARGET` and `release-1.2/TARGET`) |
| `make bench` | sign-off of the RTL and testbench |
| `make synth` | synthesis on the restricted platform |
| `make place` | floorplan, power grid, placement and repair |
| `make finish` | scan stitching, clock tree, spare cells (2.0), routing, final database and GDS |
| `make report-path-classes` | release 2.0: the worst setup path of each pipeline class on a database (`PATHS_DB`, default the placement) |
| `make check-clock-nets` | release 2.0: every clock net, and no other, is USE CLOCK in each stage database from the tree on |
| `make RELEASE=1.2 check-release-inputs` | input identity of releases 1.0 to 1.2 with commit ed48320 |
| `make RELEASE=1.2 die-def` | writes `flow_2_0/release_1_2_die.def` from release 1.2's final database |
| `make RELEASE=1.2 eco-source` | release 1.1 sources, derived from release 1.2's |
| `make RELEASE=1.2 eco-synth` | synthesis of release 1.1 (its `files.synth`) |
| `make RELEASE=1.2 eco-patch` | the patch on release 1.0's final database: changed cones, spare cells, chains, incremental routing |
| `make RELEASE=1.2 eco-finish` | repair on extracted parasitics, fill, final database and GDS of release 1.1 |
| `make RELEASE=1.2 eco12-source` | release 1.2 sources: a copy of `rtl/` and `tb/` |
| `make RELEASE=1.2 eco12-synth` | synthesis of release 1.2 (its `files.synth`) |
| `make RELEASE=1.2 check-spare-table` | writes the spare table again from its generator and compares it with `eco/release_1_2_spares.txt` |
| `make RELEASE=1.2 eco12-metal` | the metal-only change on release 1.1's final database: spare pins reconnected, touched nets routed |
| `make RELEASE=1.2 eco12-finish` | final database of release 1.2 on extracted parasitics, and its GDS |
| `make picture` | the layout picture of the final database (release 1.2: with the used spare cells marked) |
| `make report-clock-pin-slew` | the slew at the registers' and macros' clock pins at TT: the five worst and `u_publisher.p5_lost` (or the pins of `REPORT_PINS`) |
| `make views` | hand-off views (release 2.0 in `build/r20/views`, release 1.2 with `RELEASE=1.2` in `build/views`): GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | release 2.0's whole build, the sign-off command on it and every project check; `RELEASE=1.2` does the same for the three base-grade releases |
| `make check-floorplan`, `make check-withdrawn` | the project's floorplan and withdrawn-shape checks |
| `make model` | the Murphi models (outside CI, needs the apt package rumur) |

`.ci/run` runs the landing checks of both releases (`make -s ci-targets`
lists them). For release 1.2 it derives the 1.1 and 1.0 sources, checks their
input identity, synthesizes the three releases, places release 1.0 through
global placement, checks the floorplan and the withdrawn macro shape, runs the
early sign-off on the placed database, the four-state simulation, and the
sign-off command on the lock, design, testbench, coverage and mutants. For
release 2.0 it synthesizes and places through global placement with
`flow_2_0/` and runs the same checks with `signoff/asana_book_2_0.toml`, whose
bench runs at 1.1284 ns.

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, Tcl, GNU make, and rumur for the models.
Only a run of `signoff` that ends in SIGNOFF PASS signs the design off.

RTL freeze is declared at commit 25f5130 (runs/04): the RTL and the outline
are fixed, and an RTL change needs a reason from a report, a review, a failing
test or a product requirement, named in its commit. Releases 1.1 and 1.2
were patches in `eco/` on release 1.0. Release 2.0 made no RTL change: its
RTL is release 1.2's, and the testbench and model are locked.

This is one flat level (`asana_book`), so there is no hierarchy and no flat
timing across levels.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking
- `doc/interface.rst`: ports, records, book rules, registers and resets
- `doc/integration.rst`: notes for the chip's top-level team
- `doc/design_review.rst`: the plan review and how each finding is covered
- `runs/`: run table and run records

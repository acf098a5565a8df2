# Asana-BOOK

Asana-BOOK is the sliding-window options depth-book engine of the market-data
ASIC. It tracks 128 option series, bid and ask, keeps a window of 32 price
levels a side in SRAM with a four-level overflow pool beyond it, and answers
every update with a 256-bit record of the top four levels of the changed side.
It takes one update every two clocks at 805.66 MHz and closes on ASAP7 with 22
SRAM macros: the window store is sixteen `fakeram7_64x256` macros, four deep in
each of four banks, because the memory release withdraws the 256x256 shape that
the store was first planned on.

This is release 1.1. It adds record bit 11 `lost`, which tells the trigger
block that the book a record shows has lost depth that no update removed, and
the `REVISION` field of `INFO` (0x11), each bit from its own tie cell. It was
made as an ECO on the routed database of release 1.0, the way a change is
made once the chip has placed the block, and it adds spare cells for later
metal-only changes.

Release 1.1 is signed off. Its release run (runs/12) is `make signoff
CORES=8` from a clean checkout of commit f431d7c with `build/` empty, which
rebuilt release 1.0's database bit for bit and then release 1.1 on it: `SIGNOFF
PASS asana_book: 29 passed`, and `signoff run --release` on the same build
passed too. The frozen check against release 1.0 counts cells_added 748,
cells_removed 184, cells_resized 2, cells_moved 0 and nets_rerouted 1,207.
Release 1.0 (commit 0906db1, runs/08) stays signed off as it was.

## Targets and results

Figures are from runs/12 (the release run, make signoff from a clean checkout
of commit f431d7c), from the sign-off command unless the run column names a
project check. Those that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 805.66 MHz (1241.2 ps) | setup +13.6 ps | runs/12 |
| Hold, every corner and mode | 0 ps | +4.1 ps at FF | runs/12 |
| Throughput | one update every 2 clocks | 2.0 cycles | bench `workload`, runs/12 |
| Latency after rebanking, no re-center or backpressure | at most 9 cycles | 6 cycles | bench, runs/12 |
| Ingress stall of one re-center | at most 8 cycles | 6 cycles | bench, worst run |
| Macros | 22 | 22 (16 + 5 + 1); withdrawn-shape check passes on both releases' netlists and the databases | runs/12 |
| Placed cells | about 50,000 | 49,636 | runs/12 |
| Outline | 1:1.5, die at most 67,888 um2 | die 213.624 x 317.790 um (67,888 um2), unchanged | runs/12 |
| Clock skew at registers | 80 ps | 55.5 ps | runs/12 |
| Clock insertion delay | 350 ps | 275.7 ps mean at SS | runs/12 |
| Clock-pin slew at TT | 60 ps | 59.4 ps | runs/12 |
| Signal slew and capacitance | Liberty and SDC | met | runs/12 |
| Routing, DRC, LVS | clean | 0 router violations, DRC and LVS pass | runs/12 |
| Equivalence with the 1.1 synthesis | proved | proved: ports, outputs, registers, clocks, resets, macro inputs | runs/12 |
| Frozen against release 1.0 | ports, pins, pin order, outline, placement, clock tree | pass: cells_added 748, cells_removed 184, cells_resized 2, cells_moved 0, nets_rerouted 1,207 | runs/12 |
| SLVT share | at most 25% of cells | 8.1% (4,019 of 49,636) | runs/12 |
| Static IR drop per rail | 3% | 1.40% (9.77 mV, estimate) | runs/12 |
| Power at the workload | | 92.3 mW, 80.3 mW of it in macros (estimate) | runs/12 |
| Flops behind clock gates | at least 90% | 96.9% of 4,710 | own check, runs/12 |
| Idle standard-cell power | at most 15% of full load | 5.9% (0.65 of 11.11 mW) | own check, runs/12 |
| Spare cells | about 1% of placed cells | 482 in 30 groups (0.97%) | patch report, runs/12 |

Project checks of runs/12: the clock-tree check passed at SS, TT and FF in
both modes (clk latest 327.0 ps and skew 60.6 ps at SS), the scan shift
simulation passed through all nine chains (4,680 registers, 0 mismatches; the
30 spare flops stand outside the chains), the four-state simulation passed (0
unknowns), the idle-power, clock-gating and SLVT-share checks passed, and the
floorplan and withdrawn-shape checks passed. Run record 12 gives the rest.
The worst clock-pin slew is 0.6 ps inside its limit, at `u_publisher.p5_lost`
at the end of the 65 um wire from its own leaf buffer; no other clock pin
reads over 55 ps (run record 11).

Closed in release 1.1: the clock-pin slew at TT and the spare flops' next
states in the equivalence check, both open after runs/10 (run record 11 gives
the causes and fixes). `signoff/pending` is empty. Known limits, none of them
a failing check: the clock-pin slew margin is 0.6 ps; the spare flops are not
on the scan chains, so scan does not test them until a change links one in;
the frozen check counts 748 added cells where the patch report counts 786,
and the difference was not looked into.

![Routed layout of release 1.1 (runs/12): macros, placed cells and clock nets (make picture)](runs/asana_book_layout.png)

## Releases

### Release 1.1

Release 1.1 is the landing commit of this README. Its product change
(record bit 11 `lost`, `INFO` `REVISION` 0x11) is the patch
`eco/release_1_1.patch`, which make applies to a copy of `rtl/` and `tb/` in
`build/eco/source`. Make then builds it on top of release 1.0:

1. Release 1.0's database, from `rtl/` and `flow/` as released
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

`signoff/asana_book.toml` reads the 1.1 files, and its `[frozen]` table
(`signoff/asana_book_frozen.toml`, written by `eco/frozen_list.py` from the
patch report and the repair list) starts from release 1.0's final database,
keeps ports, pins, pin order, outline, placement and clock tree, and lists the
184 removed cells and what the patch adds to the clock tree: 36 flops (six
registers and 30 spare flops) and five leaf buffers. The repair swapped no
clock cell in this release.

To rebuild, make `build/` a link to an empty folder with about 35 GB free and
run `make signoff CORES=8`. In the release run (runs/12), which took this way
from an empty `build/`, release 1.0 took about 100 minutes (51 of them in
detailed routing, 27 GB), the 1.1 stages 33 minutes (27 in the patch's
detailed route), the sign-off command 14 minutes and the project checks and
views about 30.

### Release 1.0

Release 1.0 is commit 0906db1, signed off by run 08 (`SIGNOFF PASS`, 28
checks, and 29 with `--release`). Its sources and flow scripts are the ones in
`rtl/`, `tb/` and `flow/`, which main keeps as released, so `make finish`
rebuilds release 1.0's database exactly (`build/asana_book/final.odb`), and
`make signoff` starts from it. To sign off release 1.0 itself, check out commit
0906db1 and run `make signoff CORES=8` there (about 2.5 hours, runs/08).

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of `.ci/run`) |
| `make bench` | sign-off of the RTL and testbench |
| `make synth` | synthesis on the restricted platform |
| `make place` | floorplan, power grid, placement and repair |
| `make finish` | release 1.0: scan stitching, clock tree, routing, final database and GDS |
| `make eco-source` | release 1.1 sources: the patch of `eco/` applied to a copy of `rtl/` and `tb/` |
| `make eco-synth` | synthesis of release 1.1 (its `files.synth`) |
| `make eco-patch` | the patch on release 1.0's final database: changed cones, spare cells, chains, incremental routing |
| `make eco-finish` | repair on extracted parasitics, fill, final database and GDS of release 1.1 |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | the whole build of both releases, the sign-off command on release 1.1 and every project check |
| `make check-floorplan`, `make check-withdrawn` | the project's floorplan and withdrawn-shape checks |
| `make model` | the Murphi models (outside CI, needs the apt package rumur) |

`.ci/run` runs the targets of `make ci`, which applies the release 1.1 patch to a copy of the sources, builds the restricted platform, synthesizes release 1.0,
places through global placement, checks the floorplan and the withdrawn macro
shape, runs the early sign-off on the placed database, and runs the sign-off
command on the lock, design, testbench, coverage and mutants.

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, Tcl, GNU make, and rumur for the models.
Only a run of `signoff` that ends in SIGNOFF PASS signs the design off.

RTL freeze is declared at commit 25f5130 (runs/04): the RTL and the outline
are fixed, and an RTL change needs a reason from a report, a review, a failing
test or a product requirement, named in its commit. Since release 1.0 an RTL
or testbench change is a patch in `eco/`, and `rtl/` and `tb/` stay as
released.

This is one flat level (`asana_book`), so there is no hierarchy and no flat
timing across levels.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking
- `doc/interface.rst`: ports, records, book rules, registers and resets
- `doc/integration.rst`: notes for the chip's top-level team
- `doc/design_review.rst`: the plan review and how each finding is covered
- `runs/`: run table and run records

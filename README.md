# Asana-BOOK

Asana-BOOK is the sliding-window options depth-book engine of the market-data
ASIC. It tracks 128 option series, bid and ask, keeps a window of 32 price
levels a side in SRAM with a four-level overflow pool beyond it, and answers
every update with a 256-bit record of the top four levels of the changed side.
It takes one update every two clocks at 805.66 MHz and closes on ASAP7 with 22
SRAM macros: the window store is sixteen `fakeram7_64x256` macros, four deep in
each of four banks, because the memory release withdraws the 256x256 shape that
the store was first planned on.

The design is **signed off**: `make signoff` at commit e58d0f6 (runs/08)
ended in `SIGNOFF PASS asana_book: 28 passed` (not applicable: frozen,
antenna, rebuilt, levels, faults, record), every project check that it runs
passed, and `signoff/pending` is empty. `signoff run --release` on the same
build then gave `SIGNOFF PASS asana_book: 29 passed` with nothing open. Release 1.0 is the commit that lands
with this README. The commits after e58d0f6 change only documents, the run
records, the pending list (emptied before the run) and the figures that
`--record` wrote to runs/signoff.csv.

## Targets and results

Figures are from runs/08 (make signoff, commit e58d0f6), from the sign-off
command unless the run column names a project check. Those that rest on the
SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 805.66 MHz (1241.2 ps) | setup +12.8 ps | runs/08 |
| Hold, every corner and mode | 0 ps | +5.0 ps at FF (+14.3 TT, +20.5 SS) | runs/08 |
| Throughput | one update every 2 clocks | 2.0 cycles | bench `workload`, runs/08 |
| Latency after rebanking, no re-center or backpressure | at most 9 cycles | 6 cycles | bench, runs/08 |
| Ingress stall of one re-center | at most 8 cycles | 6 cycles | bench, worst run, runs/08 |
| Macros | 22 | 22 (16 + 5 + 1); withdrawn-shape check passes on netlists, databases and hand-off views | runs/08 |
| Placed cells | about 50,000 | 49,034 | runs/08 |
| Starting utilization | 52% | 51.99% (53.9% as placed) | runs/08 |
| Outline | 1:1.5, die at most 67,888 um2 | die 213.624 x 317.790 um (67,888 um2) | runs/08 |
| Clock skew at registers | 80 ps | 55.3 ps (sign-off); clk 60.1 ps SS, 54.7 ps FF (own check) | runs/08 |
| Clock insertion delay | 350 ps | 275.0 ps mean (sign-off); clk latest 326.8 ps SS, 223.1 ps FF (own check) | runs/08 |
| Clock-pin slew at TT | 60 ps | 44.7 ps | runs/08 |
| Signal slew and capacitance | Liberty and SDC | met | runs/08 |
| Routing, DRC, LVS | clean | 0 router violations, 0 DRC violations, LVS passes | runs/08 |
| Flops behind clock gates | at least 90% | 96.9% (4,528 of 4,674) | own check, runs/08 |
| Idle standard-cell power | at most 15% of full load | 5.9% (0.65 of 11.08 mW) | own check, runs/08 |
| SLVT share | at most 25% of cells | 8.1% (3,977 of 49,034) | own check, runs/08 |
| Static IR drop per rail | 3% | 1.39% (9.76 mV, estimate) | runs/08 |
| Power at the workload | | 92.2 mW, 80.3 mW of it in macros (estimate) | runs/08 |

What is closed: every check of the sign-off command and every project check
(issues of closure and hand-off). What is open: nothing on the pending list.
The margins are thin (hold +5.0 ps, setup +12.8 ps), and the weaknesses that
runs/08 lists stand: the clock-tree self-test overwrites the check's log
files, and the ECO's repair does not read extracted parasitics, so it runs
only on misses that the extracted layout shows.

`make signoff` must run without `-j`: in runs/06 `-j3` raced on a shared
stamp file. No flow script may be edited while a stage runs, since OpenROAD
reads its script as it goes (runs/07).

![Routed layout of runs/08: macros, placed cells and clock nets (make picture)](runs/asana_book_layout.png)

### Release 1.0

Release 1.0 is the landing commit of this README. To rebuild it, check out
that commit, make `build/` a link to an empty folder with about 30 GB free,
and run `make signoff CORES=8` (about 2.5 hours on 8 cores, detailed routing
takes 27 GB). It builds the restricted platform, synthesis, the layout to
GDS, runs the sign-off command with `--record`, every project check and
`make views`, which writes the hand-off views to `build/views/`: routed GDS,
netlist with and without supply pins, one standalone SDC for each mode
(`func`, `shift`), LEF abstract, Liberty models at SS and FF, SPEF for each
corner, and `scripts/setup_platform.tcl` for the restricted platform.

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of `.ci/run`) |
| `make bench` | sign-off of the RTL and testbench |
| `make synth` | synthesis on the restricted platform |
| `make place` | floorplan, power grid, placement and repair |
| `make finish` | scan stitching, clock tree, routing, final database and GDS |
| `make views` | hand-off views: GDS, LEF, Liberty, netlist, SPEF, SDC |
| `make signoff` | the whole build, the sign-off command and every project check |
| `make check-floorplan`, `make check-withdrawn` | the project's floorplan and withdrawn-shape checks |
| `make model` | the Murphi models (outside CI, needs the apt package rumur) |

`.ci/run` runs the targets of `make ci`, which builds the restricted platform, synthesizes,
places through global placement, checks the floorplan and the withdrawn macro
shape, runs the early sign-off on the placed database, and runs the sign-off
command on the lock, design, testbench, coverage and mutants.

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, Tcl, GNU make, and rumur for the models.
Only a run of `signoff` that ends in SIGNOFF PASS signs the design off.

RTL freeze is declared at commit 25f5130 (runs/04): the RTL and the outline
below are fixed, and an RTL change now needs a reason from a report, a review or
a failing test, named in its commit.

This is one flat level (`asana_book`), so there is no hierarchy and no flat
timing across levels.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking
- `doc/interface.rst`: ports, records, book rules, registers and resets
- `doc/integration.rst`: notes for the chip's top-level team
- `doc/design_review.rst`: the plan review and how each finding is covered
- `runs/`: run table and run records

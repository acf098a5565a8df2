# Asana-BOOK

Asana-BOOK is the sliding-window options depth-book engine of the market-data
ASIC. It tracks 128 option series, bid and ask, keeps a window of 32 price
levels a side in SRAM with a four-level overflow pool beyond it, and answers
every update with a 256-bit record of the top four levels of the changed side.
It takes one update every two clocks at 805.66 MHz and closes on ASAP7 with 22
SRAM macros: the window store is sixteen `fakeram7_64x256` macros, four deep in
each of four banks, because the memory release withdraws the 256x256 shape that
the store was first planned on.

![Routed layout](runs/asana_book_routed.png)

The design is **not signed off**. The first full pass (runs/03) built the routed
database and GDS from a clean checkout and ran the sign-off command in both
modes: 22 checks pass, including DRC, LVS, routing, IR drop, equivalence and
gate-level simulation. Setup and hold slack, clock-pin slew, signal slew,
clock skew and insertion delay are still over their limits and wait for an ECO on the routed
database. Every miss is listed in `signoff/pending`.

## Targets and results

Figures are from the sign-off run of runs/03 unless the run column says
otherwise. Those that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 805.66 MHz (1241.2 ps) | setup -24.9 ps, **missed** | runs/03 |
| Hold, every corner and mode | 0 ps | -19.0 ps at SS, -8.7 ps at FF, **missed** | runs/03 |
| Throughput | one update every 2 clocks | 2.0 cycles | bench `workload` |
| Latency, no re-center or backpressure | at most 9 cycles | 6 cycles | bench, every run |
| Ingress stall of one re-center | at most 8 cycles | 6 cycles | bench, worst run |
| Macros | 22 | 22 (16 + 5 + 1), no withdrawn shape | runs/03 |
| Placed cells | about 50,000 | 46,856 | runs/03 |
| Starting utilization | 52% | 51.99% (53.6% as placed) | runs/03 |
| Outline | 1:1.5 | core 208.224 x 312.390 um | runs/02 |
| Clock skew at registers | 80 ps | 87.8 ps (sign-off), 94 ps at SS (own check), **missed** | runs/03 |
| Clock insertion delay | 350 ps | 288.5 ps mean (sign-off), 371 ps latest at SS (own check), **missed** | runs/03 |
| Clock-pin slew at TT (sign-off) | 60 ps | 141.3 ps, **missed** | runs/03 |
| Flops behind clock gates | at least 90% | 96.9% (4,528 of 4,674) | own check, runs/03 |
| Idle standard-cell power | at most 15% of full load | 5.5% | own check, runs/03 |
| SLVT share | at most 25% of cells | 6.5% | runs/03 |
| Static IR drop per rail | 3% | 1.09% (estimate) | runs/03 |
| Routing | signals M2 to M7, power M8 and M9 | 0 DRC markers judged, no open or short | runs/03 |
| Uncertainty, port budgets, drivers, loads | as locked | met in the SDC, judged by the sign-off run | runs/03 |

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

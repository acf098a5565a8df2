# Asana-BOOK

Asana-BOOK is the sliding-window options depth-book engine of the market-data
ASIC. It tracks 128 option series, bid and ask, keeps a window of 32 price
levels a side in SRAM with a four-level overflow pool beyond it, and answers
every update with a 256-bit record of the top four levels of the changed side.
It takes one update every two clocks at 805.66 MHz and closes on ASAP7 with 22
SRAM macros: the window store is sixteen `fakeram7_64x256` macros, four deep in
each of four banks, because the memory release withdraws the 256x256 shape that
the store was first planned on.

![Placed layout](runs/asana_book_placed.png)

The design is **not signed off**. The flow ends at detailed placement and
repair; the clock tree, routing, GDS and the full sign-off run are still open
(see `signoff/pending`).

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 805.66 MHz (1241.2 ps) | setup WNS -7.4 ps on global-route parasitics, before the tree | placement (runs/02) |
| Placed setup slack before the tree | no worse than -62 ps (5%) | -7.4 ps, TNS -26.1 ps | placement (runs/02) |
| Throughput | one update every 2 clocks | 2.0 cycles | bench `workload` |
| Latency, no re-center or backpressure | at most 9 cycles | 6 cycles | bench, every run |
| Ingress stall of one re-center | at most 8 cycles | 6 cycles | bench, worst run |
| Macros | 22 | 22 (16 + 5 + 1) | synthesis (runs/01) |
| Placed cells | about 50,000 | 44,601 without taps, 52,797 with taps, before the tree | placement (runs/02) |
| Starting utilization | 52% | 51.99% | placement (runs/02) |
| Outline | 1:1.5 | core 208.224 x 312.390 um | placement (runs/02) |
| Flops behind clock gates | at least 90% | 96.9% (generic RTL synthesis) | RTL count, not yet on the final netlist |
| SLVT share | at most 25% of cells | 13.7% of the synthesized netlist | synthesis (runs/01) |
| Static IR drop per rail | 3% | 1.28% VDD, 1.16% VSS (own estimate, default activity) | placement (runs/02) |
| Uncertainty, port budgets, drivers, loads | as locked | met in the SDC, judged by the early sign-off | CI |
| Skew, insertion delay | 80 ps, 350 ps | not measured yet | no clock tree yet |
| Idle power | at most 15% of full load | not measured yet | needs the final netlist |
| Routing layers, signals to M7 | M2 to M7 | set in the flow; global routing at placement shows no overflow | placement (runs/02) |

## Using the repository

| Command | What it does |
|---|---|
| `make ci` | the landing checks (the test command of `.ci/run`) |
| `make bench` | sign-off of the RTL and testbench |
| `make synth` | synthesis on the restricted platform |
| `make place` | floorplan, power grid, placement and repair |
| `make check-floorplan`, `make check-withdrawn` | the project's floorplan and withdrawn-shape checks |
| `make model` | the Murphi models (outside CI, needs the apt package rumur) |

`.ci/run` calls `make ci`, which builds the restricted platform, synthesizes,
places through global placement, checks the floorplan and the withdrawn macro
shape, runs the early sign-off on the placed database, and runs the sign-off
command on the lock, design, testbench, coverage and mutants.

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys, Verilator, Icarus Verilog, Tcl, GNU make, and rumur for the models.
Only a run of `signoff` that ends in SIGNOFF PASS signs the design off.

This is one flat level (`asana_book`), so there is no hierarchy and no flat
timing across levels.

## Documents

- `doc/specification.rst`: the design, its floorplan and clocking
- `doc/interface.rst`: ports, records, book rules, registers and resets
- `doc/integration.rst`: notes for the chip's top-level team
- `doc/design_review.rst`: the plan review and how each finding is covered
- `runs/`: run table and run records

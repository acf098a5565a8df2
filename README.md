# Asana-BOOK

Asana-BOOK is the sliding-window options depth-book engine of the market-data
ASIC. It tracks 128 option series, bid and ask, keeps a window of 32 price
levels a side in SRAM with a four-level overflow pool beyond it, and answers
every update with a 256-bit record of the top four levels of the changed side.
It takes one update every two clocks at 805.66 MHz and closes on ASAP7 with 22
SRAM macros: the window store is sixteen `fakeram7_64x256` macros, four deep in
each of four banks, because the memory release withdraws the 256x256 shape that
the store was first planned on.

The design is **not signed off**. Release 1.0 is the commit that lands with
this README; its layout and figures come from `make signoff` at commit 7e82971
(runs/06), and the commits after it change only documents, the pending list,
the run record and one unrun fix to the ECO script. That run gave SIGNOFF FAIL
with 22 checks passing. The routed database before the ECO (runs/05) passed
setup (+4.6 ps) and hold (+3.1 ps), but the ECO had to reroute every net, which
cost 21 ps of setup and 10 ps of hold, and its database lost the router's
patches, which fails routing, DRC and LVS. Clock-pin slew is over 60 ps on 32
pins under four pool leaf buffers. Every miss stands in `signoff/pending` with
its figure and cause.

## Targets and results

Figures are from runs/06 (commit 7e82971) unless the run column says
otherwise. Those that rest on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C | 805.66 MHz (1241.2 ps) | setup -16.9 ps, **missed** (+4.6 ps before the ECO, runs/05) | runs/06 |
| Hold, every corner and mode | 0 ps | -6.9 ps at FF, **missed** (+3.1 ps before the ECO) | runs/06 |
| Throughput | one update every 2 clocks | 2.0 cycles | bench `workload`, runs/06 |
| Latency after rebanking, no re-center or backpressure | at most 9 cycles | 6 cycles | bench, runs/06 |
| Ingress stall of one re-center | at most 8 cycles | 6 cycles | bench, worst run |
| Macros | 22 | 22 (16 + 5 + 1), no withdrawn shape in netlists and databases | runs/06 |
| Placed cells | about 50,000 | 47,637 | runs/06 |
| Starting utilization | 52% | 51.99% (53.6% as placed) | runs/06 |
| Outline | 1:1.5, die at most 67,888 um2 | die 213.624 x 317.790 um (67,888 um2) | runs/06 |
| Clock skew at registers | 80 ps | 55.0 ps (sign-off), 54.0 ps at SS and 58.6 ps at FF (own check) | runs/06 |
| Clock insertion delay | 350 ps | 275.0 ps mean (sign-off), 326.9 ps latest at SS (own check) | runs/06 |
| Clock-pin slew at TT (sign-off) | 60 ps | 121.6 ps on 32 of 4,674 pins, **missed** | runs/06 |
| Signal slew and capacitance | Liberty and SDC | met | runs/06 |
| Routing, DRC, LVS | clean | 27,000 router markers and 8 wires missing from the GDS, **missed** | runs/06 |
| Flops behind clock gates | at least 90% | 96.9% (4,528 of 4,674) | own check, runs/06 |
| Idle standard-cell power | at most 15% of full load | 6.0% (0.66 of 10.93 mW) | own check, runs/06 |
| SLVT share | at most 25% of cells | 8.3% (3,955 of 47,637) | runs/06 |
| Static IR drop per rail | 3% | 1.38% (9.6 mV, estimate) | runs/06 |
| Power at the workload | | 92.1 mW, 80.3 mW of it in macros (estimate) | runs/06 |

In the `make -j3 signoff` of runs/06 a race on a shared stamp file stopped
the scan shift, idle power, gate ratio and SLVT share checks, and built only
the GDS of the hand-off views. The four checks were run again alone on the same
database and pass (scan shift 0 mismatches on nine chains, four-state 0
unknowns). The hand-off views and their checks were not built on this layout.
`make signoff` must run without `-j`.

![Routed layout of runs/06: macros, placed cells and clock nets (make picture)](runs/asana_book_layout.png)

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

Placement on the designed floorplan
===================================

Run ``place`` at commit 57a1cd6, from the netlist of run 01: floorplan, power
grid, taps, global placement, scan flop swap, detailed placement and repair at
the slow corner, with 5% derates and the specification's uncertainty.

The outline follows from the netlist::

    Outline: standard cells 5049.3 um2, macros 28770.0 um2
    Outline: core 208.224 x 312.390 um (1:1.500), utilization 51.99%

Global placement was judged on placement and on global-route parasitics. The
worst paths ran from the series-state macro's read data through the offset
arithmetic and a 64-load select into the S2 level registers. Global routing
showed no overflow at 14.9% usage (M2 20.6%, M7 5.1%).

After the scan swap the worst slack fell to -290.9 ps. The cause was the scan
enable: it gates every macro enable in the wrappers, and ``repair_design`` had
chained large buffers across the die to reach them. We now build the scan
enable tree as two levels of ``BUFx4`` (256 and 16 buffers) before repair, and
repair then closed the design::

    worst slack max 20.9
    tns max 0.0
    Cells: 52797 placed, of which 8196 taps

===========================  ===========  ==========  ===========
Step                         WNS (ps)     TNS (ps)    Parasitics
===========================  ===========  ==========  ===========
Global placement             -94.5        -1,934.7    placement
Global placement             -167.1       -4,304.9    global route
Scan swap, legalized         -290.9       -19,947     placement
Repair                       +20.9        0           placement
Repair                       -7.4         -26.1       global route
===========================  ===========  ==========  ===========

The remaining paths end in the bank row registers of banks 2 and 3
(``bank[3].u_slice.level[7].used.held[19]``), 7.4 ps short with global-route
parasitics, well inside the 62 ps (5% of the period) allowed at this stage.
Area is 34,519 um2 (53% over the core). A static drop estimate of the grid with
default activity gave 1.28% on VDD and 1.16% on VSS, against 3%. That figure is
our own estimate and not the sign-off drop check.

Not checked here: hold (only the slow corner is loaded before the tree), the
clock tree, routing and the drop at the workload's power. Instance halos made
global placement diverge (GPL-0305), so the keep-outs are 2 um row cuts around
each macro.

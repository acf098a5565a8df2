Synthesis at full size
======================

Run ``synth`` at commit 171b0bb: the flow's own synthesis step on the
restricted platform (no ``fakeram7_256x256`` view), slow corner, LVT and SLVT
cells, empty adder map, ``DFFHQx4`` kept out so that every flop has a scan twin.

We synthesized twice, with and without ``-noabc``, and judged each on the
synthesized database (ideal clocks, no wires, ``func`` mode).

==============================  ============  ==============
Setting                         ``-noabc``    default ABC
==============================  ============  ==============
Cells                           45,886        44,459
Worst register slack (ps)       337           423
==============================  ============  ==============

The default script is both smaller and faster here, so the flow keeps it. The
netlist of the kept run has 44,459 cells with 22 macros, 4,674 flops
(``DFFHQNx1``), 109 clock gates, 4,700 buffers and 13.7% SLVT cells, and
5,046 um2 of standard cells. A second run gave a byte-identical netlist.

Window depth
------------

``WINDOW_LEVELS`` may lie between 24 and 32 and is set to come nearest 50,000
placed cells. At 32 the placed design (run 02) holds 44,601 cells without taps
before the clock tree, hold repair and scan stitching, which the plan expects to
add about 5,000 to 7,000. A smaller window removes cells in every bank slice,
the publisher and the sequencer, and so moves the count away from 50,000. The
window therefore stays at 32.

Not checked in this run: timing with wires (run 02), equivalence and gate-level
simulation (full sign-off).

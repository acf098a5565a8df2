Release 1.1 patch: first routes
===============================

Run 09 is the first pass of the release 1.1 stage (eco/) on release 1.0's
final database, which make had rebuilt from rtl/ and flow/ as released
(build/asana_book/final.odb). It decided how the changed logic is found, how
its cones are copied, and what the patch must do before detailed routing. All
of it ran at commit 7387fc3 and the working changes before it; the runs that
failed were stopped and never written as a stage.

Finding the change
------------------

The first comparison matched the sinks of the two flow syntheses (release 1.0
and 1.1) by the structure of their cones, with buffers passed through and
drive and threshold ignored. It marked 11,733 of 14,676 sinks as changed,
macro clock pins among them::

    changed 11733
      PIN bank[0].u_slice.depth[0].u_sram.u_macro addr_in[0]
      ...

ABC maps the whole flat design anew, so a change in the publisher and the
register core moves gates everywhere. The comparison now maps both releases'
RTL to Yosys's generic gates without ABC (eco/generic.tcl), where each module
keeps its gates, and compares there (eco/changed_sinks.py). It marks exactly
the 21 sinks of the change: the D and clock of the six new flops (two in the
publisher, four for bit 11 of the record FIFO, whose constant bits release
1.0's synthesis had removed), the D of ``core_rdata[23:16]`` and the port
``rec_data[11]``. Only their cones are copied from the flow's synthesis of
1.1, which is ``files.synth``, so ``equiv`` compares the layout with it.

Placement
---------

The first placements left 184 new cells off the site grid, overlapping
release 1.0's cells, and detailed routing of that layout stalled at about 360
violations, most of them M1 shorts and spacing. Two causes: the cells that
the sweep removed freed their database ids, new cells took them, and the
stage locked them as release 1.0 cells; and the spare gates were dont_touch
before placement, which the detailed placer does not move. The stage now
tells release 1.0's cells by name and marks the spare gates once they are
placed, and every new cell keeps a free site on each side. The next route
ended with no violation after 30 minutes.

Extracted timing of that route
------------------------------

eco/repair.tcl extracted the routed patch (5_2_route.spef) and read::

    Corner slow: setup -8.9 ps, hold -2.6 ps
    Corner fast: setup 245.1 ps, hold -6.5 ps
    eco_cell_181/A2    320.00  886.30 -566.30 (VIOLATED)   max slew

It then crashed in release 1.0's threshold-swap procedure, which reads
``is_clock`` on every point of a path: OpenROAD ends with signal 11 on that
property of a port (``rec_ready``), and release 1.0's ECO never had a path
from a port to swap.

================================  ===========  ==========  ==============================
Endpoint                          Release 1.0  First patch  Cause
================================  ===========  ==========  ==============================
``out_data[153]`` setup (SS)      \+14.3 ps    -8.9 ps     two new loads on the
                                                           ``rec_ready`` port net ahead
                                                           of its hold delay cells
``held_addr[1]`` net slew         within       886 ps      78 loads: the cone's inputs
                                                           on the register's output, not
                                                           on its buffer tree
``u_modify.s3_update[22]/SI``     met          -6.5 ps     new chain link without delay
hold (FF)
================================  ===========  ==========  ==============================

The port net of ``rec_ready`` went from one load and 2.2 fF to three loads and
11.4 fF, and its delay from 4.2 to 16.6 ps. Fixes, all in the patch stage:

* An input port's logic is reached through its port buffer and the hold delay
  cells in front of it, not at the port net.
* The cone's buffers are copied with it, and each new input that reads a
  release 1.0 register, macro or port moves to the nearest net of that
  signal's buffer tree. ``held_addr[1]``'s output now has 2 loads.
* Every new chain link goes through a ``HB1xp67`` delay cell.
* eco/repair.tcl passes over ports before it reads ``is_clock``.

Second route
------------

With those fixes the patch routed clean again (33 minutes) and the extracted
layout read::

    Corner slow: setup 12.9 ps, hold 8.5 ps
    Corner fast: setup 260.5 ps, hold -0.7 ps

Setup was back at release 1.0's +12.8 ps. Threshold swaps (3 for hold, 5 for
slew) took fast hold to +3.0 ps, but 21 pins stayed over the 320 ps slew
limit, all on chain links: each delay cell stood at the new flop, so the
output of the register before it (``u_publisher.p4_anchor[1]`` among them)
gained a long wire and a weak load at its end, and the delay cells drove long
wires themselves. The links were long because a new flop could only join the
shortest chains, and each chain covers one part of the die, so a spare flop
in bank 2 joined a chain 197 um away. Fixes:

* A new flop may join any chain of its clock at most three flops longer than
  the shortest (the chains now differ by at most four), which cut the worst
  added wire to 125 um.
* The delay cell of a link stands beside the link's driver, and a link longer
  than 20 um gets a ``BUFx2`` in its place, since its wire holds the path back
  and the delay cell's output is too weak for it.
* The repair's delay cells go in only below 1 ps of fast hold after the
  swaps, and take one Liberty cell (``insert_buffer`` refused the pair of both
  corners' cells with STA-0116).

Not checked in this run: sign-off. The release run (run record 10) is the
stage with these fixes.

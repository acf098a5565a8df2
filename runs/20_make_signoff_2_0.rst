Release 2.0: make signoff from a clean checkout
===============================================

Run 20 is ``make signoff CORES=8`` for release 2.0 in a clean clone of commit
8a8bf89 with an empty ``build/``, and then ``make signoff CORES=8`` again in
the same clone and build at commit f370c4c, which fixed the three project
targets that the first call failed. Commit 8a8bf89 is the first whose
placement keeps the pins at release 1.2's places: ``flow_2_0/place.tcl``
buffers the ports and runs one timed, routability-driven global placement,
and no longer re-places the pins.

This run is not release 2.0's release: ``signoff run --release`` was not run,
and the record and hand-off steps of a release were not made.

Layout, at 8a8bf89
------------------

==============================  =========================================
Stage                           Result (stage time on 8 threads)
==============================  =========================================
Pins after the tree             496 pin shapes compared with
                                ``flow_2_0/release_1_2_die.def``, 0 differ
Global placement                4.5 minutes
Placement repair                2.6 minutes
Clock tree                      5.2 minutes
Balance                         12.0 minutes; clk skew 71.7 ps at SS
                                before the global route's repair
Global route, after repair      \+39.1 ps at SS, +21.4 ps hold at SS,
                                +14.7 ps hold at FF, TNS 0, no overflow
                                (12.5 minutes)
Detailed route                  0 violations, 49.7 minutes of routing,
                                27.5 GB peak
ECO stage, flow's extraction    \+10.3 ps at SS, +3.4 ps hold at FF; no
                                miss, so no change and no threshold swap
Final database                  50,023 standard cells (fill, decap, tap
                                and endcap cells and macros left out),
                                3,538 SLVT (7.1%); design area 35,185
                                um2, 54% utilization
==============================  =========================================

Sign-off
--------

``signoff run signoff/asana_book_2_0.toml -j 12 --record`` (the first step of
``make signoff``) ended in ``SIGNOFF PASS asana_book_2_0: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record``, with the lock
compared. ``frozen`` passed 4 of 4 items: ports, pins, pin order and outline
equal release 1.2's.

==============================  =========================================
Setup, SS, func                 \+10.3 ps (shift +466.3 ps)
Hold, FF, func and shift        \+3.4 ps (TT +12.6 ps, SS +22.8 ps)
Clock                           skew 63.4 ps, insertion 255.6 ps at SS
                                (clk), port skew 31.9 ps, clock-pin slew
                                44.5 ps
Power at the workload           98.6 mW (macros 85.1 mW), an estimate
IR drop                         1.29% (9.0 mV), static
Router and DRC                  0 router violations, 0 DRC violations
Bench                           latency 6 cycles, one update every 2
                                clocks, recenter stall 0 cycles
Cells                           44,681 synthesized, 50,023 placed
==============================  =========================================

The sign-off command printed ``note: the row asana_book_2_0:* covers nothing
by itself; put a row for each miss in its place``: ``tb/pending``'s row for
release 2.0 was not a key that the command reads, which is why the frozen
failure of earlier builds was not covered. Nothing fails under it now, and the
row is removed.

Project checks, at 8a8bf89
--------------------------

These passed on the final database: the floorplan check; the withdrawn-shape
check on the netlists and databases; the clock-tree check at SS, TT and FF in
both modes (clk insertion at most 317.9 ps and register skew 73.4 ps at SS,
against 350 and 80; reg_clk 186.7 and 49.1 ps) and its self-test; the clock-net
check on every stage database from the tree on (1,467 clock nets, all USE
CLOCK, none off the network); scan shift through all nine chains (575, 574 x 7
and 88 flops, 4,681 of the 4,711 flops, the 30 spares outside, 0 mismatches);
idle standard-cell power 5.6% of full load (0.70 against 12.51 mW at TT);
96.9% of flops behind a clock gate; SLVT share 7.1%; four-state simulation (0
unknowns, 24 of 24 records); the self-tests of the scan, four-state, power,
gating and threshold checks; the layout picture.

Three targets failed:

- ``check-views``, ``check-views-selftest`` and ``check-withdrawn-views``
  found no views in ``build/r20/views``: the view sessions ran, but wrote
  into ``build/views``, release 1.2's folder, because the make rules did not
  give ``flow_2_0/views.tcl`` its folder.
- ``check-clock-nets-selftest``: the check failed the retyped net as it
  should, but the self-test's pattern took the escaped brackets of
  ``bank\[0\].u_slice.depth\[0\].u_sram.clk`` as a character class and missed
  the line.

Commit f370c4c gives each view session ``VIEWS_DIR`` and matches the
self-test's line as a fixed string.

Second call, at f370c4c
-----------------------

``make signoff CORES=8`` in the same clone, after ``git pull`` to f370c4c,
reused every layout stage by content and rewrote only the views, whose script
had changed. It ended with exit status 0 and no failed target:

- ``SIGNOFF PASS asana_book_2_0: 29 passed``, every figure equal to the first
  call's (``runs/signoff.csv`` holds its 20 recorded figures);
- ``check-views``: 10 of 10 files in ``build/r20/views``, 494 port bits in the
  netlist and both timing models, a 213.624 x 317.79 um abstract with 496
  pins, both mode SDCs read onto the netlist; its self-test failed each of
  its five faulty copies for the expected reason;
- ``check-withdrawn-views`` on the GDS, LEF and both netlists, and its
  self-test;
- ``check-clock-nets-selftest``: the check failed the final database with
  ``bank\[0\].u_slice.depth\[0\].u_sram.clk`` retyped USE SIGNAL, and a
  missing database;
- every other project check of the first call again, with the same figures.

The hand-off SDCs give the slow corner's clock arrivals at the reference
registers: ``clk`` 277.6 ps late and 233.7 ps early, ``reg_clk`` 170.8 and
148.7 ps.

Commit d49c8cc then changed only the header line of those SDCs (it named
release 1.2's script); ``make views check-views check-views-selftest
check-withdrawn-views check-withdrawn-views-selftest`` on the same build wrote
and checked them again: the view check passed (10 of 10 files, same counts),
its self-test failed each faulty copy for the expected reason, and the
withdrawn-shape check and its self-test passed.

The layout picture (``runs/asana_book_2_0_layout.png``) is ``make picture``
of this build.

Not run
-------

``signoff run signoff/asana_book_2_0.toml --release``, and the release
record that would name a release commit; the 2.0 against 1.2 comparison
table. The sign-off's ``mutants`` check passed with one survivor among the
control mutants (105, ``rtl/reg_core.sv`` line 280, in
``u_reg_core.counter_enable``) inside its 95% control bar, as in earlier
runs; no test was added for it in this run.

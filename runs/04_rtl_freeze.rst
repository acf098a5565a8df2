RTL freeze
==========

The RTL is frozen at commit 25f5130, the last commit that changed ``rtl/`` or
``models/``. The first full pass (run 03) called for no RTL change: its misses
are in the clock tree, in repair after routing and in slack of at most 25 ps,
which the ECO on the routed database is to close. The testbench reaches 100% of
the lines and 99.6% of the branches (279 of 280), and catches every mutant of
the default draw.

==============================  ==========================================
Item                            Frozen value
==============================  ==========================================
Synthesized cells               44,459 (22 macros, 4,674 flops, 109 gates)
Standard-cell area              5,049.3 um2, macros 28,770.0 um2
Starting utilization            51.99%
Core                            208.224 x 312.390 um, 65,047.1 um2
Die                             213.624 x 317.790 um, 67,887.6 um2
Aspect                          1:1.500
==============================  ==========================================

The outline follows from 1:1.5 at 52% starting utilization of the frozen
synthesis, with a die margin of 2.7 um for the pins. It is now fixed, and the
floorplan script derives the same numbers from the same netlist.

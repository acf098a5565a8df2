Closure of the clock tree, repair margins and the ECO
=====================================================

These runs took the layout of run 03 through a new clock tree, repair with
margins at global route and an ECO on the routed database. They started from
the frozen RTL and the same placement (44,601 cells before the tree, 8,196
taps). Clock figures are at the slow corner, placement estimates at the tree
stage, global-route parasitics at routing and extracted parasitics after it.

Clock tree
----------

Run 03's tree put the latest register at 352 ps on placement estimates. The
latest path showed where the time went::

    Latest clk register bank\[1\].u_slice.level\[3\].used.held\[7\]$_DFF_P_ at 352.1 ps
         351.4 ps  slew  20.6  BUFx8_ASAP7_75t_L        ..._leaf_3
         315.5 ps  slew  26.4  ICGx8DC_ASAP7_75t_L      bank\[1\].u_slice.level\[3\].used.u_gate.u_icg
         278.9 ps  slew  54.6  BUFx16f_ASAP7_75t_L      bank_1__u_slice_depth_0__u_sram_clk_trunk_2
         157.8 ps  slew  24.3  BUFx16f_ASAP7_75t_L      bank_1__u_slice_depth_0__u_sram_clk_trunk_1
          89.0 ps  slew  36.2  ICGx8DC_ASAP7_75t_L      bank\[1\].u_slice.u_region_gate.u_icg
          52.1 ps  slew  60.4  BUFx24_ASAP7_75t_L       clk_root

Each LVT stage costs about 40 ps at SS whatever its wire, so shorter trunk
segments made it worse (65 um segments gave 365 ps, and smaller clusters at
the trunk ends 388 ps). SLVT buffers and gates for the tree took the latest
register to 302 ps, and 90 um segments then changed nothing (300 ps), so the
trunk keeps 130 um segments. Leaves were split to at most 12 registers within
24 um, which fixed the long pool leaf wires of run 03 but not every one (see
below). Balancing now treats every gate and buffer as an insertion point and
sizes leaf drivers down for steps finer than a buffer.

Global-route parasitics moved the arrivals far from the placement estimate
(254 to 305 ps became 248 to 332 ps), so the tree is balanced a second time on
them, in a stage of its own (5_0_balance). Repair in the same session stopped
on ``[ERROR EST-0104] inconsistent parasitics state`` twice, and the stage is
therefore followed by a fresh global route.

==============================  =========  ==========  ========
Stage                           Earliest   Latest      Skew
==============================  =========  ==========  ========
Tree, before balancing          139.2      310.4       171.2
Tree, after balancing           275.5      319.4       43.9
Global route, before balance    248.4      331.7       83.3
Global route, after balance     286.0      333.0       47.0
Fresh global route, repaired    289.3      341.5       52.2
==============================  =========  ==========  ========

Repair at global route
----------------------

The fresh global route had no overflow at 16.0% usage (M2 21.3%, M7 5.7%). It
read setup -46.9 ps and fast hold -24.3 ps before repair. With a setup margin
of 30 ps, slew and capacitance margins of 25% and 40 ps of hold margin on the
port inputs (27 delay cells), repair reached::

    Corner slow: setup 35.7 ps, hold 24.3 ps
    Corner fast: setup 251.8 ps, hold 10.0 ps

Detailed routing ended with no violation in 44 minutes. Extraction read
setup +4.6 ps and hold +3.1 ps at FF, so the gap between global route and
extraction was 31 ps of setup, just over the margin.

Sign-off of the routed database before the ECO
----------------------------------------------

``signoff run --only slack,clocks,electrical`` on the routed database before
the ECO (streamed to GDS outside make) gave::

    PASS  slack        setup +4.6 ps at SS, hold +3.1 ps at FF, every mode and corner
    OPEN  clocks       fail slew/func/TT: 124.46 ps (at most 60), u_pool.entry[197]$_DFF_P_/CLK; 53 of 4674 pins over
    OPEN  electrical   fail slew/func/SS: 30 pins over; worst _60944_/A1 0.3441 ns (at most 0.32)

The sign-off command measured a mean clock arrival of 278.7 ps at SS and a
register skew of 60.2 ps. The 53 slow clock pins lie under four leaf buffers
of the pool slot trees (``clkbuf_2_*__f_u_pool.slot[*].entry_clk``), with 15
to 17 registers over 42 to 59 um. The tree builder hangs a dummy load on these
leaf nets, so they did not count as register-only leaves and were never split.
The 30 slew pins hang on two nets.

ECO
---

The ECO repaired the two slew nets, added 8 hold buffers and changed one
threshold (11 cells). Rerouting only the 302 nets that those cells touch
made the detailed router report 995,214 markers at 30% and 2,208,527 at 80%
of its first pass, as in run 03, and the run was stopped. The ECO now removes
every signal wire and routes from a fresh global route. That routed clean in
43 minutes, but the new wires moved the timing::

    Timing after the ECO, extracted
    Corner slow: setup -16.9 ps, hold 14.6 ps
    Corner fast: setup 255.9 ps, hold -6.9 ps

The full reroute undid what the repair gained, so it is no ECO for the last
few misses. What remains is an incremental detailed route that keeps the laid
wires, and, for the tree, counting the builder's dummy loads when leaves are
split. Neither has been run. The make signoff run on this layout is in run 06.

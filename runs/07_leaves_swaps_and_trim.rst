Dummy-load leaves, threshold swaps and trimming the tree
========================================================

Run 07 is ``make signoff CORES=8`` at commit 2371e3a, from synthesis on. It
reached a routed layout with no routing violation and then stopped, so it has
no sign-off verdict. Its routed database was then judged on extracted
parasitics outside make, and it decided the three changes of run 08. All
timing here is OpenROAD's on its own extraction of the routed layout, at SS
for setup and FF for hold. In runs 05 and 06 that read within 1 ps of the
sign-off command's setup and hold.

Changes of this run
-------------------

- Tree leaves that carry the tree builder's dummy load (``clkload*``) are now
  split like the others, and the dummy load is removed with them: 40 leaves
  were split and 27 dummy loads removed (run 05 left four pool leaves with
  124 ps of clock-pin slew at TT).
- A flow fan-out limit of 64 at global route, and margins of 40 ps setup and
  15 ps hold there (30 and 10 before), since run 05 read 31 ps of setup and
  7 ps of hold between global route and extraction.
- The ECO repairs with no margin, and first tries threshold swaps
  (``flow/eco_vt.tcl``), which keep every cell and wire in place. When only
  swaps are needed, they are applied to the routed database in a session of
  their own (``flow/eco_apply.tcl``), since a database written after
  extraction loses the router's patches (run 06).

Threshold swaps on run 06's ECO layout
--------------------------------------

The LVT and SLVT cells have the same outline and pins. On the extracted ECO
layout of run 06 (setup -16.9 ps, hold -6.9 ps) the swaps gave::

    Threshold swaps for setup: 4 cells L to SL, 2 tries refused; worst 6.5 ps against a target of 3.0 ps
    Threshold swaps for hold: 15 cells SL to L, 19 tries refused; worst 2.4 ps against a target of 3.0 ps

A first version that only swapped data-path cells took hold no further than
-5.2 ps: the failing paths (``u_sequencer.new_occupancy`` to
``u_series_state.occupancy``) were all LVT already. Swapping the SLVT clock
cells above the launching register to LVT delays the launch, and a swap is
kept only if the check's shortfall against the target shrinks and the other
check stays at or above 3 ps (or where it stood). These figures are
OpenROAD's; that layout was not streamed or signed off again.

Routed layout of run 07
-----------------------

Global route after the repair read setup +10.7 ps and hold +7.7 ps: the
40 ps margin was not reached. Its worst path runs from ``rec_ready`` through
two hold delay cells of the port padding (48 cells, 27 in run 05) and a
64-load select into ``u_record_fifo.out_data``. Detailed routing ended with no
violation in 53 minutes. Extraction then read::

    Corner slow: setup 9.9 ps, hold 11.1 ps
    Corner fast: setup 232.6 ps, hold 3.9 ps
    max slew: _61788_/A1  320.00  419.85  -99.85 (VIOLATED), 77 pins listed

So setup and hold met the limits without an ECO, but slew did not. The
failing nets were made by the fan-out limit itself: repair split each wide
select under a ``BUFx2`` driving exactly 64 loads (``fanout13916``,
``fanout13914``, ``fanout13828``), which global-route parasitics passed within
the 25% margin. Run 08 sets the limit to 32 loads and makes every buffer that
drives more than 16 loads at least a ``BUFx6f``. On this layout, SLVT drivers
for the slew nets (now part of the ECO) took the worst slew from 420 to
375 ps, which is not enough on its own.

The make run stopped after detailed routing: ``flow/route.tcl`` was edited
while its session ran, and OpenROAD reads a script as it goes, so the session
resumed in the middle of the edited file and ran its error branch after
reporting 0 violations. The database that it wrote (as
``5_2_route_violations.odb``, with an empty violation report) is the layout
judged above. No flow script is edited while a stage runs.

Latest clock arrival
--------------------

At global route the balanced tree read its latest register at 365.0 ps
(skew 60.3 ps), against 341.5 ps in run 05 and the 350 ps limit. The
latest path showed why::

    Latest clk register u_pool.entry\[163\]$_DFF_P_ at 367.9 ps
         367.9 ps  BUFx2_ASAP7_75t_SL   clkbuf_2_2__f_u_pool_slot_2__entry_clk_leaf_3  fanout 2
         350.2 ps  BUFx2_ASAP7_75t_L    clock_delay_492
         329.3 ps  BUFx2_ASAP7_75t_L    clock_delay_240
         259.3 ps  BUFx12_ASAP7_75t_SL  clkbuf_0_u_pool.slot\[2\].entry_clk
         233.7 ps  ICGx4DC_ASAP7_75t_SL u_pool.slot\[2\].u_gate.u_icg
         217.1 ps  BUFx2_ASAP7_75t_L    clock_delay_354

The latest registers sat below delay buffers that the tree stage's balance
had added on placement estimates. On routed wires those branches became the
latest, and the balance at global route then delayed every other branch to
them. Run 08 first removes the delay buffers above the sinks within 3 ps of
the latest, round by round, until the latest sink has none above it, and
balances from there. On run 07's tree, in a trial of the balance stage alone:

================================================  ========  =========  ======
Global route of run 07's tree                     Earliest  Latest     Skew
================================================  ========  =========  ======
before balancing                                  256.8     344.3      87.5
balanced as in run 07                             308.7     355.6      47.0
68 delay buffers removed (13 rounds)              177.7     321.3      143.6
then balanced (416 delay buffers)                 272.8     328.9      56.0
================================================  ========  =========  ======

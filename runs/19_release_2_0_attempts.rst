Release 2.0: release-run attempts
==================================

Run 19 collects release 2.0's attempts at a release run, ``make signoff
CORES=8`` in a clean clone with an empty ``build/``, and the builds in the
working tree that decided each stop. None got past global routing, so release
2.0 is not signed off. Each stop found a fault of the flow at 1128.4 ps, and
its fix is in the commit that the next attempt started from.

==========  ========  =====================  =============================================
Attempt     Commit    Stopped at             Cause, and the fix that followed
==========  ========  =====================  =============================================
1           cad681b   clock tree, by hand    604 clock nets USE SIGNAL (run record 18);
                                             b5393f4 sets the type in the tree stage
2           b5393f4   balance, by hand       port hold cells on ``rec_ready``'s net, -28.1
                                             ps at global route (run record 18); 9e06a86
3           9e06a86   global route, crash    padding cells unknown to the router
                                             (below); 6fe4745
4           6fe4745   detailed route         refused at -30.0 ps after the global route's
                                             repair (below); 267b093 and 8326d73
==========  ========  =====================  =============================================

Attempt 3
---------

The global-route stage ended in a segmentation fault after its repair::

    Port hold padding: 146 delay cells below 40.0 ps
    Signal 11 received
     2# grt::GlobalRouter::addDirtyNet(odb::dbNet*)
     3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*)
     ...
     7# dpl::Opendp::detailedPlacement(...)

The new padding put its cells in front of single endpoints with
``insert_buffer``, which stops on a floating-point exception for one load pin
under global-route parasitics. So it estimated placement parasitics first, and
the detailed placement that follows the padding then crashed in the router's
incremental update. On a copy of run 18's balanced database the same crash
came with cells made in the database and no change of parasitics, and it went
away once the router's incremental session was started before the padding
(157 cells, then detailed placement and the incremental route ended cleanly).
The stage now does that, and the cells are made in the database.

Because the signoff target runs with ``make -k``, the project checks then ran
on the newest database there was (the balanced one) and failed for want of a
final database. That is expected of a build that did not finish.

Attempt 4 and the working tree
------------------------------

Attempt 4's global route, and the working tree's with the same flow, read
-30.0 ps after repair, to the hundredth of a picosecond in both, with TNS -30.0: a single endpoint, ``u_record_fifo.out_data[223]``,
behind four padding cells (131 ps at SS) on a setup path from
``u_publisher.p4_anchor[0]``. Every other endpoint had +39.0 ps or more. A
setup floor of 60 ps for the padding (267b093) did not help, because the four
cells came from the tree stage, where the endpoint still had 159 ps of setup
on placement parasitics. Attempt 4, and then ``make signoff`` in the working tree at
267b093, stopped where the routing stage refuses to start (``timing at
global route is too far from closure to route``). The padding is a margin on
top of the general hold repair, so since 8326d73 it goes only to endpoints
with at least 180 ps of setup slack.

Build at 8326d73 to global route
--------------------------------

With the 180 ps floor, the working tree's build (``build/r20``, the stages
from the tree on rebuilt at 8326d73) read:

==============================  =========================================
Tree, setup and hold            \+29.9 ps at SS, +8.4 ps at FF
Tree-stage padding              122 cells, 14 endpoint rounds left out
Spares                          482 cells in 30 groups, 1.01% of 47,520
Skew after balancing            52.3 ps (clk, 4,622 registers), 265.6 to
                                317.9 ps at SS
Global route, after repair      \+39.0 ps at SS, +11.5 ps at FF, TNS 0
Global-route padding            55 cells, 17 endpoint rounds left out
Design area                     35,160 um2
==============================  =========================================

The worst setup endpoints are ``u_sequencer.new_occupancy[31]`` (+39.0 ps),
a bank row's ``held[5]`` (+40.0) and the record FIFO's entry clock-gate
enables (+40.3), and the worst hold ones the record FIFO's scan inputs
(+11.5 ps at FF). ``check_clock_nets.tcl`` passed on the tree, spare,
balance and global-route databases (1,105 clock nets, then 1,471 with the
balance buffers, all USE CLOCK and no other net).

``make signoff CORES=8`` in the working tree then routed it:

==============================  =========================================
Detailed route                  0 violations, 2,866 s on 8 threads, 26 GB
ECO stage, flow's extraction    \+16.5 ps at SS, -0.8 ps at FF before
                                three threshold swaps, +4.4 ps after
Final database                  49,768 standard cells, 3,541 SLVT (7.1%),
                                35,160 um2
==============================  =========================================

These come from the flow's own extraction (release 1.0 read +12.8 and +5.0
there, which the sign-off command matched).

The sign-off command on that build (``signoff/asana_book_2_0.toml``, at
commit dc64993's tree) ended in ``SIGNOFF FAIL asana_book_2_0: 28 passed;
failed: frozen``. Setup +16.6 ps at SS and hold +4.4 ps, clock skew 52.8 ps,
mean insertion 262.3 ps, clock-pin slew 46.0 ps, power 98.5 mW at the
workload (estimate), IR drop 1.17%, and slack, clocks, electrical, sdc,
equiv, rtl, gatesim, bench (latency 6 cycles, one update every 2 clocks),
coverage, mutants, routing, DRC, LVS, grid, ir and power all passed. The
frozen check passed ports and outline but failed pins (414 changes) and
pin order (410)::

    fail pins: 414 changes: rec_data[0] (was M4 213.54 156.048 213.624 156.072,
      is M4 213.54 156.72 213.624 156.744), ...
    fail pin_order: 410 changes: clk (was left edge after upd_data[55], is left
      edge after upd_data[20]), ...

The floorplan places every pin as release 1.2 has it, but ``flow_2_0/place.tcl``
kept release 1.0's ``place_io`` after a first global placement, which orders
the pins again by the placed cells. Release 2.0's placement must drop that
call and its first placement pass, so that the pins of the die DEF stay; the
layout, and so every figure above, will move with that change. It is not made
in this record's commits, because its test is the next release run. The
project checks of ``make signoff`` were stopped when this record landed and
are not reported.

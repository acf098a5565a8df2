Release 2.0: first build to global route
=========================================

Run 18 is release 2.0's first build with its own flow, in the working tree's
``build/r20`` with ``CORES=8``, from synthesis to the global route and its
repair. It found three faults of the flow at the new period, and each fix
went into the flow before the release run (run 19). No detailed route was
started, because the global route missed setup.

Placement and clock tree
------------------------

Floorplan, placement and tree followed release 1.0's closely (run record 17
has the placed paths by class):

==========================  ====================  ====================
Stage                       Release 2.0, 1128.4   Release 1.0, 1241.2
==========================  ====================  ====================
Placement, after repair     \+23.9 ps             \+20.9 ps
Tree, setup at SS           \+29.9 ps             \+32.4 ps
Tree, hold at FF            \+8.4 ps              \+9.3 ps
Skew after balancing        49.3 ps               \
Global route, after repair  -28.1 ps              \+16.4 ps
==========================  ====================  ====================

Clock nets of the tree
----------------------

``make check-clock-nets`` traces the clock network from ``clk`` and
``reg_clk`` and requires each of its nets, and no other, to be USE CLOCK. On
the tree stage's database it failed: 604 of the 1,105 clock nets were USE
SIGNAL. They are the trunk, leaf and macro clock nets that
``flow_2_0/cts.tcl`` makes with ``dbNet_create``. The balance stage's global
route retyped all of them (its database passed), which is the step that
retyped five of release 1.1's leaf nets in release 1.2: ``global_route
-start_incremental`` in ``eco/metal.tcl`` (line 39) marks every net that the
timer sees as a clock USE CLOCK when it builds its net list. On a copy of
release 1.1's final database that command alone, with the SDC read, turned
exactly those five nets (``eco_clock_net_699`` to ``_707``) to USE CLOCK, and
without the SDC it left them USE SIGNAL. Release 1.1's ECO had made them after
its own incremental route had started. The tree stage and the ECO stage of
release 2.0 now set the type themselves (``flow_2_0/clock_types.tcl``), and on
a copy of the tree's database that retyped the 604 nets and the check passed.

Spare cells and the tree
------------------------

Added before the tree, the 30 spare flops changed how the tree builder
clustered the record FIFO's gated clock, and a register was left on a
branch net beside 12 delay buffers, at 222 ps against a spread of 273 to
320 ps: 85.7 ps of skew against 80. The spare stage now runs after the tree
(``4_1_spares``), with each spare flop on its nearest register's leaf net.
After balancing, with the spares, skew read 53.7 ps at global route.

Port hold padding
-----------------

The global route read -17.0 ps before repair and -28.1 ps after it, on
``rec_ready`` to ``u_record_fifo.out_data[106]``::

    620.0  882.5 ^ input external delay
     22.3  907.9 ^ port_hold16579/Y (HB1xp67_ASAP7_75t_L)
     21.8  929.7 ^ port_hold16578/Y (HB1xp67_ASAP7_75t_L)
     24.7  954.5 ^ port_hold16577/Y (HB1xp67_ASAP7_75t_L)
     47.1 1001.6 ^ input1/Y (BUFx3_ASAP7_75t_L)
     ...
                             -28.1   slack (VIOLATED)

The flow pads an input whose hold slack is under 40 ps with delay cells on
the port's own net, in front of every load. Here three cells (69 ps at SS)
delayed the enable of all 256 output registers of the record FIFO, while the
paths whose hold needed them were those to ``u_record_fifo.out_valid`` (15.2
ps at FF without them) and ``record_taken``. The padding now goes in front of
each endpoint whose hold slack from the input is under the margin. On a copy
of the global route with the three cells taken out, ``rec_ready``'s worst
setup path read +41.8 ps, and three endpoint cells took its hold from 15.2 to
34.3 ps at FF.

With that path gone, the worst path of the copy was ``u_ingress.update[6]`` to
``u_modify.s3_level[25]`` at -2.0 ps, before any repair. It carries a hold
cell of 88.5 ps (``HB4xp67``) at the register's output, which the tree stage's
hold repair put ahead of the branch to the series-state memory's address,
whose inputs need 50 ps of hold. That was not changed for run 19.

Release 2.0: the 1.2 RTL placed at 1128.4 ps
=============================================

Release 2.0 is to run release 1.2's function at 886.2 MHz (1128.4 ps), 10%
above the base grade. Before any RTL or flow work we synthesized and placed
release 1.2's RTL at that period with the released flow and floorplan, to see
which paths limit it. Run 17 is that trial: a clone of commit ed48320 with
rtl/ replaced by release 1.2's RTL and the three period constants of the flow
(the SDCs' clock and ``set_max_delay`` bounds and ``ABC_CLOCK_PERIOD_IN_PS``)
set to 1128.4, then ``make place CORES=8``. Scan flops, clock gates, the 5%
derates and the specification's uncertainty are in, as in every run. The
paths were sorted by ``flow_2_0/path_classes.tcl``, which gives each
endpoint's worst path one class.

Placed timing
-------------

After the placement repair, at SS with placement parasitics and ideal clocks:

=====================================  ==========  ========  ================================================
Class                                  Worst (ps)  Failing   Worst path
=====================================  ==========  ========  ================================================
``scan_en``, constant at sign-off      -53.0       982       ``scan_en`` to ``bank[0]...u_macro/ce_in``
Macro read into registers              \+0.1       0         series-state read to ``u_modify.s3_level[24]``
Write-back into the bank rows          \+15.9      0         ``u_modify.s3_window`` to ``bank[2]...held[7]``
Ports                                  \+35.4      0         ``rec_ready`` to the record FIFO
Ranking and record formation           \+80.9      0         ``p4_head[1]`` to ``fill[0].held_level[0]``
Modify stage and forwarding            \+84.9      0         ``u_modify.s3_window`` to ``occupancy[1]``
Re-center sequencer                    \+119.3     0         ``used[1]`` to ``plan_in_range``
=====================================  ==========  ========  ================================================

Every failing endpoint lies on the scan enable. Sign-off holds ``scan_en`` at
0 in ``func`` mode and at 1 in ``shift`` mode, so no sign-off check times a
change of it. The released flow leaves it free so that the shift paths get
hold repair, and times its setup only in placement, with 620 ps of input
delay. At 1241.2 ps that left room for the enable tree to 4,700 scan flops and
the memories' enables. At 1128.4 ps it did not, and the placement repair spent
its effort there. The later stages of the flow already drop ``scan_en``'s
setup paths (``set_false_path -setup -from [get_ports scan_en]``), so
release 2.0's placement and scan stages do the same.

Without the scan enable, the worst path at placement is a series-state read
into the modify stage at +0.1 ps, and the write-back from ``s3_window`` into the
bank rows, the worst path of the base grade, is +15.9 ps. That is within the
5% of the period (56 ps) at which RTL work stops, so release 2.0 keeps
release 1.2's RTL unchanged and its cycle timing with it. The outline came out
0.054 um wider than release 1.2's, because the released floorplan sizes the
core from the synthesized area, so release 2.0's floorplan reads die, rows
and pins from release 1.2's database instead.

Release 2.0's own flow
----------------------

With those two changes (``flow_2_0/``, commit e43d384), release 2.0's first
placement in ``build/r20`` reads, after repair:

=====================================  ==========  ================================================
Class                                  Worst (ps)  Worst path
=====================================  ==========  ================================================
Write-back into the bank rows          \+23.9      ``u_modify.s3_window`` to ``bank[3]...held[0]``
Ports                                  \+25.4      ``rec_ready`` to ``u_record_fifo.out_data[102]``
Macro read into registers              \+41.9      series-state read to ``u_modify.s3_level[13]``
Ranking and record formation           \+82.7      ``u_sequencer.step[0]`` to ``p4_offset[24]``
Re-center sequencer                    \+84.6      ``new_anchor[5]`` to ``new_occupancy[31]``
Modify stage and forwarding            \+102.4     ``s3_window`` to ``occupancy[31]``
=====================================  ==========  ================================================

The synthesized netlist is release 1.2's, gate for gate (44,703 cells,
33,135 um2, equal once the source-path attributes are taken out): ABC got the
new period (``-D 1128.4``), and its speed script mapped the same gates. The
placement holds 53,433 cells, 8,196 of them taps. The clock tree stage
then read +29.9 ps of setup at SS and +8.4 ps of hold at FF (release 1.0:
+32.4 and +9.3 at 1241.2 ps).

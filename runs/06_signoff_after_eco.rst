Sign-off after the ECO
======================

Run ``make -k -j3 signoff`` at commit 7e82971 on the layout of run 05, after
the ECO's full reroute. The sign-off command ran in both modes at SS, TT and
FF with extracted parasitics and wrote its figures with ``--record``::

    SIGNOFF FAIL asana_book (not signed off): 22 passed; failed: routing, drc, lvs,
    electrical, record; open: slack, clocks

Electrical and record failed only on their pending rows, under which nothing
failed any more, so both rows are removed. Slew and capacitance now pass.

=============  ===================================================================
Check          What failed
=============  ===================================================================
slack          setup -16.9 ps at SS, 1 endpoint
               (``u_series_state.u_sram.u_macro/rd_out[0]`` to
               ``u_modify.s3_level[7]``); hold -6.9 ps at FF, 17 endpoints
clocks         clock-pin slew at TT 121.6 ps on 32 of 4,674 pins, all under the
               four pool leaf buffers that kept their dummy load (run 05)
routing        Min_Area on M2 19,549, corner spacing on M2 to M6 (about 7,700)
               and a few end-of-line markers
drc            the same kinds (V1.M2.EN.2 31,164, M3.S.6 3,519, M2.S.6 730) and
               8 database wires missing from the GDS
lvs            the 8 missing wires
=============  ===================================================================

Detailed routing in the ECO session reported no violation, but that session
extracted parasitics before it wrote the database, and extraction drops the
router's patches. The minimum-area and spacing markers are those patches. The
write now comes before extraction in ``flow/eco.tcl``. That change has not been
run, and the ECO as a whole still reroutes every net (run 05).

The figures of this layout:

==========================  ===============================================
Figure                      Value
==========================  ===============================================
placed cells                47,637, utilization 53.6%
SLVT share                  8.3% (3,955 of 47,637)
wire length                 656,790 um
power (workload)            92.1 mW, 80.3 mW of it in macros (estimate)
static IR drop              1.38% (9.6 mV), estimate
mean clock arrival, clk     275.0 ps at SS, 211.6 at TT, 176.8 at FF
register skew (sign-off)    55.0 ps
clk insertion and skew      326.9 and 54.0 ps at SS, 229.3 and 58.6 ps at FF
reg_clk insertion and skew  155.6 and 28.7 ps at SS, 106.8 and 19.4 ps at FF
latency (bench)             6 cycles against 9
==========================  ===============================================

The clock-tree figures come from the project's check on this layout. Its
verdict was lost: with ``-j3`` its self-test ran beside it and wrote the same
log files. The same race on a shared stamp file stopped the scan shift, idle
power, gate ratio and SLVT share checks and built only the GDS of the hand-off
views, so the views and their checks were not run on this layout. The
withdrawn-shape check passed on the synthesized netlist, the placed and final
databases, and the floorplan check passed. ``make -k checks-final`` was then
run alone on the same database and passed: scan shift 0 mismatches on all nine
chains, four-state 0 unknown outputs and 24 of 24 records, idle power 6.0%
(0.66 of 10.93 mW), 96.9% of flops gated, SLVT 8.3%. make signoff must run
without ``-j``.

First full pass to GDS and sign-off
===================================

Run ``signoff`` from a clean checkout at commit 090a71a: synthesis, floorplan,
power grid, placement, scan stitching, clock tree, global and detailed routing,
fill and GDS, then the sign-off command in both modes at the slow, typical and
fast corners with extracted parasitics, and the project's own checks. The flow
took 75 minutes on eight threads, 53 of them in detailed routing.

Scan stitching made nine chains by location: eight on ``clk`` (574, 574 and six
of 573 flops) and one on ``reg_clk`` (88). The clock tree first spread the
``clk`` arrivals over 186 ps, because the region gates near the root put some
registers one gate level deeper than others. We balanced it by inserting delay
buffers on the early branches::

    clk      registers 4586 from  161.7 to  348.1 ps (skew 186.4), macros 22 from 189.9 to 334.8 ps
    Clock clk pass 1: 154 delay buffers toward 348.1 ps
    clk      registers 4586 from  297.3 to  350.7 ps (skew  53.4), macros 22 from 315.0 to 333.1 ps

Global routing had no overflow at 15.8% usage (M2 21.1%, M7 5.7%), with setup
+0.3 ps at the slow corner and +238.7 ps at the fast one. Detailed routing ended
with no violation::

    [INFO DRT-0199]   Number of violations = 0.
    Step detailed_route took 3157.8 s

The sign-off command gave SIGNOFF FAIL, with 22 checks passing. It passed lock,
size, design, bench, coverage, mutants, equiv, rtl, gatesim, placement, macros,
grid, routing, power, ir, drc, lvs, corners, parasitics, constrained,
exceptions and goals.

=============  ===================================================================
Check          What failed
=============  ===================================================================
slack          setup -24.9 ps at SS (92 endpoints into the bank row registers,
               TNS -951 ps); hold -19.0 ps at SS and -8.7 ps at FF, from
               ``scan_in[4]`` into a scan input (2 to 16 endpoints)
clocks         clock-pin slew at TT 141.3 ps on 616 of 4,674 pins, limit 60 ps
electrical     slew over 320 ps on 195 pins at SS (worst 441 ps)
structure      reserved update and record bits not listed
crossings      an entry for shift mode, which the check does not search
sdc            no budget entry for the scan ports in functional mode
record         no row in the run table of the sign-off command yet
=============  ===================================================================

The last three are configuration faults. After listing the reserved bits, giving
the scan ports a functional budget and dropping the shift entry, a run of
``--only structure,crossings,sdc`` on the same layout passed all three. The remaining misses need an ECO on this routed database.

The project's clock-tree check on the extracted layout measured, for ``clk`` at
the slow corner, register arrivals from 277 to 371 ps: insertion 371 ps against
350 ps and skew 94 ps against 80 ps. The fast corner passes (175 to 248 ps,
skew 73 ps) and ``reg_clk`` passes at both. The first version of the check read
161 to 277 ps, because it extracted without reading the SPEF back and read the
SDC after the parasitics, which left nets unannotated. It now reads the SPEF
back, and the figures above come from that version. The sign-off command read a
mean arrival of 288.5 ps and a skew of 87.8 ps.

The tree was balanced on placement estimates with the M5 clock wire model, and
it measured 297 to 351 ps there. After routing the far bank trunks came out
about 20 ps faster, while the worst leaf in the pool (``u_pool.entry[197]``,
a 47 ps wire and 144 ps of slew) came out slower. The next step is to balance
the tree on global-route parasitics inside the tree stage and to split the long
pool leaf nets, which also answers the clock-pin slew.

A repair round on the routed database was tried once by destroying the changed
nets' wires and rerouting them, and stopped after the router reached 996,675
markers at 40% of its first pass. The ECO is still to be written.

The project's own checks ran on the same layout in ``make signoff``:

==========================  ===========================================  ======
Check                       Figure                                       Result
==========================  ===========================================  ======
Withdrawn macro shape       none in netlists and databases               pass
Floorplan and scan targets  every item                                   pass
Scan shift, nine chains     0 mismatches                                 pass
Four-state simulation       0 unknown control outputs, 24 of 24 records  pass
Idle power                  0.58 of 10.65 mW, 5.5%                       pass
Flops behind clock gates    96.9%                                        pass
SLVT share                  6.5%                                         pass
Clock tree                  see above                                    fail
==========================  ===========================================  ======

Figures of the run:

==========================  ==============
Figure                      Value
==========================  ==============
placed cells                46,856
utilization                 53.6%
SLVT share                  6.5%
wire length                 655,158 um
power (workload)            91.8 mW, 80.3 mW of it in macros (estimate)
static IR drop              1.09% (7.6 mV)
DRC markers judged          0 (62,019 in rules that stock blocks break)
==========================  ==============

Power and IR drop rest on the SRAMs' typical-only views and the specification's
macro powers, so they are estimates. DRC ran on 141 of the die's 704 windows.

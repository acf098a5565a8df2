Runs
====

Each row is one run of the flow at the commit named. Slack is at the slow
corner with 5% derates and the specification's uncertainty. Hold is not judged
before the clock tree. Figures that rest on the SRAMs' typical-only Liberty
views (with a 10% derate) are estimates.

======  ========  ===============  ========  ==========  ========  ==========  ======  ===========
Run     Commit    Stage reached    WNS (ps)  TNS (ps)    Hold      Overflow    DRC     Area (um2)
======  ========  ===============  ========  ==========  ========  ==========  ======  ===========
01      171b0bb   synthesis        \+423     0           n/a       n/a         n/a     33,112
02      57a1cd6   placement        -7.4      -26.1       n/a       0           n/a     34,519
03      090a71a   GDS, sign-off    -24.9     -951        -19.0     0           0       34,833
05      384cb59   global route     \+35.7    0           \+10.0    0           n/a     34,879
05      384cb59   detailed route   \+4.6     0           \+3.1     0           0       34,879
06      7e82971   ECO, sign-off    -16.9     -16.9       -6.9      0           27,000  34,880
07      2371e3a   global route     \+10.7    0           \+7.7     0           n/a     34,955
07      2371e3a   detailed route   \+9.9     0           \+3.9     0           0       34,955
08      0c7a9df   global route     \+16.4    0           \+13.5    0           n/a     35,067
08      e58d0f6   ECO, sign-off    \+12.8    0           \+5.0     0           0       35,067
09      7387fc3   1.1 patch route  -8.9      -105.5      -6.5      0           0       n/a
09      7387fc3   1.1 patch route  \+12.9    0           -0.7      0           0       n/a
10      68158cc   1.1 sign-off     \+13.7    0           \+1.9     0           0       35,136
11      128b96c   1.1 sign-off     \+13.6    0           \+4.1     0           0       35,132
12      f431d7c   1.1 release      \+13.6    0           \+4.1     0           0       35,132
13      e48de3d   1.2 metal route  \+13.7    0           -17.7     0           0       35,132
14      baca5f3   1.2 sign-off     \+13.7    0           \+5.0     0           0       35,132
15      36fa8ff   1.2 release      \+13.7    0           \+4.1     0           0       35,132
16      80157ab   1.2 release      \+13.7    0           \+5.0     0           0       35,132
17      ed48320   2.0 trial place  \+0.1     0           n/a       n/a         n/a     34,589
18      e43d384   2.0 placement    \+23.9    0           n/a       n/a         n/a     34,595
18      b5393f4   2.0 global rte   -28.1     -561.8      \+14.7    0           n/a     35,166
19      6fe4745   2.0 global rte   -30.0     -30.0       \+10.4    0           n/a     n/a
19      8326d73   2.0 global rte   \+39.0    0           \+11.5    0           n/a     35,160
19      8326d73   2.0 ECO, flow    \+16.5    0           \+4.4     0           0       35,160
19      dc64993   2.0 sign-off     \+16.6    0           \+4.4     0           0       35,160
20      8a8bf89   2.0 global rte   \+39.1    0           \+14.7    0           n/a     35,185
20      8a8bf89   2.0 sign-off     \+10.3    0           \+3.4     0           0       35,185
======  ========  ===============  ========  ==========  ========  ==========  ======  ===========

Run 01 slack is on the synthesized database with ideal clocks and no wires.
Run 02 slack is after repair, with global-route parasitics. Run 03 figures
come from the sign-off command on the extracted routed layout (hold at SS).
Run 05 figures at global route are after repair, and those after detailed
route come from extraction and a partial sign-off run on that database. Run 06
counts routing markers from the sign-off command. Run 08 sign-off figures come from the
sign-off command (SIGNOFF PASS); its ECO changed nothing. Run 07 figures after
detailed route come from OpenROAD's extraction of the routed layout; that run stopped before
its sign-off (run record 07). Records: 01 (synthesis and window depth), 02
(placement), 03 (first full pass), 04 (RTL freeze), 05 (closure of the clock
tree, repair and the ECO), 06 (sign-off after the ECO), 07 (dummy-load
leaves, threshold swaps and trimming the tree), 08 (release run of 1.0), 09
(release 1.1 patch, first routes), 10 (release run of 1.1 that failed), 11
(leaf buffers and spare flops outside the chains), 12 (release run of 1.1),
13 (first metal-only pass of 1.2), 14 (the spare clock buffer at p5_lost), 15
(release run of 1.2 with release 1.1's clock at p5_lost), 16 (release run of
1.2 with a spare leaf buffer at p5_lost), 17 (release 1.2's RTL placed at
1128.4 ps), 18 (release 2.0's first build to global route), 19 (release 2.0's
release-run attempts), 20 (release 2.0's make signoff from a clean checkout).

Run 09 figures come from OpenROAD's extraction of the patched routed layout
before any repair (hold at FF). Both of its rows were built from commit 7387fc3
with working changes, which commit cde71cd holds in their final form. Run 10 figures come from the sign-off
command (SIGNOFF FAIL on two open items, run record 10); its area is the
finishing stage's design area. Run 11 figures come from the sign-off command
(SIGNOFF PASS, run record 11, leaf buffers and spare flops outside the
chains), on release 1.0's build as in run 10; its area is the finishing
stage's design area. Run 12 is the release run of release 1.1, from a clean
checkout with ``build/`` empty (SIGNOFF PASS, and with ``--release``; run
record 12); its figures equal run 11's.

Run 13 figures come from the finishing stage's extraction of release 1.2's
first metal-only pass, built from the working tree of commit e48de3d (hold at
SS, at ``p5_lost``). Run 14 is the first complete build of release 1.2, from
an empty ``build/`` at commit f68ecf9 and sign-off at baca5f3 (SIGNOFF PASS,
but the project's clock-tree check failed at SS, run record 14). Run 15 is the
first release run of release 1.2 (SIGNOFF PASS and every project check, and
with ``--release``; run record 15). Run 16 is the release run of release 1.2
with the spare leaf buffer at ``p5_lost``, on the build of runs 14 and 15 with
the metal change made anew at bed393c and sign-off at 80157ab (SIGNOFF PASS
and every project check, and with ``--release``; run record 16). Their area is the finishing stage's design
area, which the metal-only change leaves as release 1.1's.

Runs 17 and 18 are at release 2.0's period of 1128.4 ps. Run 17 placed
release 1.2's RTL with the released flow in a clone of ed48320; its WNS is the
worst functional path (the scan enable, which sign-off holds constant, read
-53.0 ps, run record 17). Run 18 is release 2.0's own flow in the working
tree; its global-route row was built with the flow of b5393f4 and its hold is
at FF (run record 18). Run 19's first row is the fourth release-run attempt
in a clean clone, whose routing stage refused to start; its second row is the
working tree's build with the flow of 8326d73, at global route and after the
detailed route and ECO stage on the flow's extraction (hold at FF, DRC is the
router's count), then the sign-off command on that build (SIGNOFF FAIL on the
frozen pins and pin order alone; run record 19). Run 20 is ``make signoff`` for release 2.0 from a
clean clone of 8a8bf89 with an empty ``build/``: global route after repair
(hold at FF) and the sign-off command on the final layout (SIGNOFF PASS, every
project check passing once f370c4c mended three of their targets, on the same
build; run record 20). Its area is the stage's design area.

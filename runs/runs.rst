Runs
====

Each row is one run of the flow at the commit named. Slack is at the slow
corner with 5% derates and the specification's uncertainty. Hold is not judged
before the clock tree. Figures that rest on the SRAMs' typical-only Liberty
views (with a 10% derate) are estimates.

======  ========  ===============  ========  ==========  ========  ==========  =====  ===========
Run     Commit    Stage reached    WNS (ps)  TNS (ps)    Hold      Overflow    DRC    Area (um2)
======  ========  ===============  ========  ==========  ========  ==========  =====  ===========
01      171b0bb   synthesis        \+423     0           n/a       n/a         n/a    33,112
02      57a1cd6   placement        -7.4      -26.1       n/a       0           n/a    34,519
03      090a71a   GDS, sign-off    -24.9     -951        -19.0     0           0      34,833
======  ========  ===============  ========  ==========  ========  ==========  =====  ===========

Run 01 slack is on the synthesized database with ideal clocks and no wires.
Run 02 slack is after repair, with global-route parasitics. Run 03 figures
come from the sign-off command on the extracted routed layout (hold at SS).
Records: 01 (synthesis and window depth), 02 (placement), 03 (first full pass).

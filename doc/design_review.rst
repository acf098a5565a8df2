Asana-BOOK design review
========================

The plan was reviewed before design work by reviewers who were given only the
requirements and the plan. The review worked concrete cases through the plan and
recomputed its budgets, and each finding below comes with the case that fails.
Findings R1 to R15 come from that review. S1 to S4 come from the same kind of
review of the corrected plan, and two of them (S2 and S4) replaced parts of the
fixes of R11 and R2. The fixes are now part of the design specification and the
interface specification.

The last column says what has been run. The twelve testbench runs pass on the
RTL and catch every mutant of the default draw, and both Murphi models pass and
fail on each rule taken out (specification, Model checking). Where a row still
says planned, the run needs the final layout and has not been made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An empty side never gets an anchor. After the sweep every anchor is 0, so
       the first ask add at tick 5,000 lies beyond the far end and goes to the
       pool, and a side whose window is empty can never re-center.
     - serious
     - An add to an empty window re-centers on its own price (a start). The pool
       is empty whenever the window is empty, so no other price can be better.
     - bench run recenter (first adds of both sides from reset, a side cleared
       and refilled below its old window), Murphi pipeline model invariants
   * - R2
     - Region clock gates block reset, synchronizers and the FIFO drain. With the
       feed idle the gates are shut during ``rst_n``, so the free map, FIFO
       pointers and counters keep old values. A gated register-port synchronizer
       never sees ``reg_req``, and a full FIFO whose gate has closed cannot be
       popped.
     - serious
     - The synchronized reset is ORed into the gate enables of registers that
       have a reset value (see S4 for the sweep). FIFO occupancy opens the FIFO
       gate. Synchronizers, slot and sweep counters, the ingress register and
       the lookahead valid bits stay on the ungated root.
     - bench runs reset_core (reset after a burst with the feed idle), registers
       (access after a long idle) and backpressure (FIFO full, idle, then
       ``rec_ready``), project four-state simulation
   * - R3
     - Forwarding at S3 comes too late for S2 and the re-center sequencer.
       Update n-1 changes level 128 from size 10 to 15, and n, two cycles later
       on the same series and side, re-centers from registers read before the
       write-back and writes 10 back. Two adds at 95 in the pool take two slots.
     - serious
     - The forwarding select sits at the inputs of the S2 registers (bank row,
       series state, pool entries, free-map view), so every later reader sees
       corrected data.
     - bench run forward (each pair of normal, pool and re-centering updates
       two cycles apart), Murphi pipeline model
   * - R4
     - A full pool keeps the farthest levels. Bids: window holds 128, pool holds
       60, 55, 50, 45, and an add at 96 is dropped. Deleting 128 then re-centers
       on 60 and publishes it as best while 96 is live.
     - serious
     - The pool keeps the four nearest levels beyond the far end. A nearer add
       or eviction displaces the farthest, which is dropped and counted
       (``DROP_DISPLACED``, ``DROP_EVICTED``).
     - bench run pool
   * - R5
     - An unmatched modify or an underflow creates a false level. A modify of
       -20 on an unoccupied slot wraps to 16,777,196, sets the occupancy bit and
       is published. A count of 255 plus 1 wraps to 0.
     - serious
     - A modify or delete of a free level is dropped and counted, an add to a
       free level starts from zero, size and count saturate, and a size taken
       to zero or below removes the level (below zero is counted in
       ``UNDERFLOWS``).
     - bench run unmatched
   * - R6
     - The publisher never shows pool levels. Bids 128 and 120 in the window and
       95 and 90 in the pool give a record with two levels and two empty ones.
     - serious
     - Positions after the last window level are filled from the pool in price
       order. Pool levels always lie beyond the far end, so the two never
       interleave.
     - bench runs pool and recenter (a record right after a large re-center)
   * - R7
     - Clock insertion from a south-edge clock port exceeds 350 ps. The farthest
       macro clock pin is 380 um from the south corridor, about 352 ps at SS
       with one gate level (369 ps with the late derate).
     - serious
     - ``clk`` enters at the middle of the west edge (about 330 um, 290 ps).
       Macro clock pins sit behind at most one gate level, and macro hold is met
       by delay cells with no clock offset.
     - project floorplan check for the ``clk`` pin position (passes), project
       clock-tree check on the first routed layout (runs/03): at SS insertion
       371 ps and skew 94 ps fail, the fast corner passes. On the layout of
       runs/08 (make signoff at commit e58d0f6, SIGNOFF PASS; the tree's
       delay buffers above the latest sinks removed before the balance at
       global route) the check passed in every corner and mode: clk
       insertion 326.8 ps and skew 60.1 ps at SS, 223.1 ps and 54.7 ps at
       FF, and 258.7 ps and 53.9 ps at TT in a session run by hand
   * - R8
     - The latency figure could not pass as defined. A replayed update behind a
       re-center gives its record 12 cycles after accept, and backpressure has
       no bound.
     - serious
     - ``latency_cycles`` covers only updates that met no re-center, replay or
       backpressure. The latency behind a re-center is reported separately and
       has no limit.
     - every bench run prints ``latency_cycles`` under this definition
   * - R9
     - A configuration word write needs two macro accesses. The 128x64 macro has
       no write mask, so a 32-bit write would overwrite the other word of the
       row.
     - minor
     - The row is read on one even slot and the merged row written on the next.
       Updates read configuration on odd slots.
     - bench run registers (alternating word writes on one series while its
       updates read the row)
   * - R10
     - ``reg_rdata`` is launched by ``clk``. Driven from the core's read-data
       register, its 4.5 ns budget on ``reg_clk`` would be held against a path
       from another clock.
     - minor
     - Read data is captured into ``reg_clk`` flops on the synchronized
       acknowledge, and ``reg_rdata`` and ``reg_ack`` come only from ``reg_clk``
       flops.
     - sign-off crossings check on the synthesized netlist (passes), ``func``
       timing of the ``reg_*`` ports at placement (5.2 ns of slack)
   * - R11
     - Transfers complete in the first cycles of a reset, because the reset
       synchronizer delays the reset by two or three cycles.
     - minor
     - The first fix (gating the ports with the raw reset input) was replaced
       by the fix of S2. The port now closes one cycle before the logic resets,
       and a transfer that completes before it closes is lost with the logic,
       as the interface specification states.
     - bench runs reset_core and reset_reg (a transfer offered in every cycle
       around each reset)
   * - R12
     - Sign-off utilization will not read 52%, because it counts placed cells,
       taps and repair (about 55%).
     - minor
     - 52% is the starting figure at the floorplan, from the synthesized
       netlist and the macros.
     - project floorplan check, which computes it that way (51.99%, passes)
   * - R13
     - Abutted mirrored macros cannot both have their pins on the M4 grid. Pin
       centres sit at 0.060 + 0.048k um and tracks at 0.012 + 0.048n um, so an
       unmirrored and a mirrored 64x256 abutted at 46.8 um are half a track
       apart.
     - minor
     - Each origin is placed on its own track phase, with a 0.024 um step
       between an abutted mirrored pair.
     - project floorplan check (every macro pin on an M4 track, passes, and
       fails on a macro moved 12 nm off its tracks)
   * - R14
     - The sizing parameter can only lower the cell count. At 32 levels, the top
       of its range, the estimate is about 48,000 cells with macro hold delay
       cells and about 40,500 without.
     - minor
     - Macro hold is met with delay cells, the count is re-estimated from the
       first synthesis, and below 32 levels each bank keeps its four macros with
       fewer levels per row.
     - first full-size synthesis and placement count (runs/01, 44,601 placed
       cells before the tree), sign-off size check planned
   * - R15
     - The kit's memory models are unusable. The 64x256 and 128x64 views have
       only an empty stub, and the 256x64 model ORs writes, so a cleared
       occupancy bit or pool entry reads back set.
     - minor
     - The project has its own model of each macro, named in the sign-off
       configuration.
     - bench runs pool and unmatched (levels and pool entries cleared and added
       again), sign-off gate-level simulation planned
   * - S1
     - The anchor can fall below zero. Ask side, headroom 8: a first add at tick
       5 gives anchor -3, stored as 16,777,213. An add at 40 then lies below the
       anchor, re-centers as an advance and evicts 5, so the best ask is lost.
       A bid near 2\ :sup:`24` - 1 overflows the top the same way.
     - serious
     - Each new anchor is clamped to 0 .. 2\ :sup:`24` - ``W``, and headroom is
       limited to ``W`` - 1.
     - bench run recenter (adds at 5 and 40 on an empty ask side, prices near 0
       and near 2\ :sup:`24` - 1)
   * - S2
     - Raw reset gating reaches running neighbours. With the ports gated by the
       raw reset input, ``rst_n`` falling at any point of a cycle changes
       ``upd_ready`` and ``rec_valid`` at the parser and the trigger block, which
       are not in reset. They can sample a changing signal or count a transfer
       that the block does not, and the port path needs an asynchronous timing
       exception.
     - serious
     - The ports are closed by the second stage of the domain's own reset
       synchronizer and the logic is reset one cycle later by a third flop. A raw
       reset input reaches nothing but its synchronizer, so no port has an
       asynchronous path or an exception.
     - bench runs reset_core, reset_reg and reset_both (no transfer from the
       second edge after a reset falls), sign-off crossings check on the
       synthesized netlist and constrained check on the placed database
   * - S3
     - A reset of one domain changes data that the other reads. A register port
       reset between the read and the write slot of a configuration word write
       clears the held address and data, and the core writes the merged row into
       series 0. A core reset that clears the read-data register while the
       acknowledge is crossing returns a wrong value with a valid ``reg_ack``.
     - serious
     - The held address, write flag and data and the core's read-data register
       have no reset, keep the reset out of their gate enables, and load only on
       their own condition. A new request is taken only after the core has
       finished the old one.
     - bench runs reset_reg and reset_core (each reset at each phase of reads
       and writes)
   * - S4
     - The sweep forces enable gates open. With the sweep ORed into every gate
       enable, the fine gates of ``CONTROL`` and the counters stay open for 256
       cycles after reset, and those registers load whatever their data inputs
       show. A register write waiting during the sweep can set ``HOLD``, and
       counters can read non-zero after reset.
     - serious
     - Only the synchronized reset is ORed into register-enable gates. The sweep
       opens only the gates of the series-state path and the configuration write
       path.
     - bench run reset_core (register write during the sweep, counters read zero
       after reset), sign-off mutants

Release 1.1
-----------

Release 1.1 adds the ``lost`` record bit and the ``REVISION`` field as a patch on
release 1.0's routed database. The rows below are the findings of the review of
release 1.0 and the hazards of the change itself, each with the case that fails.
V7 and V8 are failures of the sign-off run of run record 10.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - V1
     - The clock-tree check's self-test writes the same log files as the check.
       After ``make signoff`` the check's logs hold the self-test's failing
       sessions, so a reader of a passing run sees FAIL lines.
     - minor
     - The self-test writes its sessions into a folder of its own
       (``build/eco/selftest/clock_tree``).
     - ``make check-clock-tree-selftest`` in the release run
   * - V2
     - The typical-corner clock figures of the integration notes came from a
       session run by hand, so no make target rebuilds them.
     - minor
     - ``make check-clock-tree`` runs the typical corner with the slow and fast
       ones, in both modes.
     - ``make check-clock-tree`` in the release run
   * - V3
     - The worst setup path of release 1.0 (``u_modify.s3_window`` to
       ``bank[3].u_slice.level[6].used.held[19]``, +12.8 ps) has four ``BUFx2``
       balance delays in its launch clock and about 230 ps of buffered broadcast
       to the south-east bank. A patch in the modify or publisher logic could
       take the rest of that margin.
     - moderate
     - The patch adds no logic to the modify stage and only one load each on
       the two counter events. The path is the first place to look for margin.
       The patch's two loads on the buffered ``rec_ready`` net took another
       path, ``rec_ready`` to ``u_record_fifo.out_data``, from +13.2 to
       +7.8 ps; the ECO's repair now swaps thresholds up to release 1.0's
       worst slack (13.0 ps target), which took it to +13.6 ps.
     - run records 11 and 12: that path at +13.6 ps against +12.8 ps in
       release 1.0; worst setup slack of the design +13.6 ps
   * - V4
     - Synthesis folds constants, so a ``REVISION`` written as a constant has no
       cell, and a metal-only change cannot set it.
     - moderate
     - Each bit comes from its own tie cell (``tie_cell``), and a tie of the other
       value stands beside it among the spare cells.
     - ``equiv`` and ``rtl`` of the release run; spare map of the patch
   * - V5
     - ``lost`` for a re-center rests on two timings of the sequencer: the evicted
       count is non-zero only in the write-back cycle, and no update is in S3
       during a re-center. A sequencer that published its record a cycle later
       would put the bit on the wrong record.
     - moderate
     - The publisher takes the bit from the same cycle that starts the record
       pass (specification, Lost levels and revision).
     - bench runs recenter, backpressure and random, which compare bit 11 of
       every record with the model
   * - V6
     - The flow's synthesis maps the whole design anew, so the netlists of two
       releases share no gate names and a structural comparison of cones marks
       11,733 of them as changed.
     - serious
     - The changed registers come from a comparison of both releases' RTL in
       Yosys's generic gates, which marks exactly the 21 sinks of the change. Only
       their cones are copied from the new synthesis.
     - ``equiv`` (layout against the 1.1 synthesis) and ``frozen`` of the release
       run
   * - V7
     - The patch hung each new flop on the leaf net of its nearest neighbour on
       the same clock gate. ``u_publisher.p5_lost`` sits 65 um from that leaf's
       driver, and the branch took the leaf's clock pins to 81.5 ps of slew at
       TT, over the specification's 60 ps (run 10).
     - serious
     - A flop more than 15 um from its leaf driver gets a leaf buffer of its
       own, a copy of the driver placed beside it; the frozen table lists the
       five such buffers as additions to the clock tree.
     - ``clocks`` of runs 11 and 12 (worst 59.4 ps at TT); ``frozen``
   * - V8
     - Spare flops linked into the scan chains, with their output driving the
       next scan input, leave the equivalence check undecided for 20 of 30
       of them (run 10), so the release cannot be signed off.
     - serious
     - Spare flops have D, SI and SE tied low and their output open, outside
       the chains. The chain file lists them, and the scan check accepts them
       only with open outputs. A change that uses one links it into a chain in
       metal.
     - ``equiv`` of runs 11 and 12; ``make check-scan`` and its self-test

Release 1.2
-----------

Release 1.2 adds ``LOST_MASK`` (``CONTROL`` bit 2) and sets ``REVISION`` to 0x12
in the metal layers alone, on release 1.1's routed database and its spare
cells. W1 to W3 are the findings of the review of release 1.1. W4 to W7 are
hazards of the change itself, W4 a failure of runs 13 and 14 and W7 one of
run 16's first sign-off call.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The clock pin of ``u_publisher.p5_lost`` reads 59.4 ps of slew at TT
       against the limit of 60, at the end of a 65 um wire from its own leaf
       buffer, which stands beside the leaf's driver. Any load added there
       breaks the limit.
     - moderate
     - Fixed by metal. The spare ``BUFx2`` nearest to ``p5_lost``
       (``spare_publisher_0_bufx2_0``, 18.9 um away) takes the old leaf
       buffer's place: its input is on the gather clock's leaf net, driven by
       a BUFx12, and it drives ``p5_lost``'s clock net. The old leaf buffer
       leaves the tree with its output open and its input tied low. The path
       keeps one buffer, so the clock does not come later as in W4: it reaches
       ``p5_lost`` at 309.8 ps at SS, against 319.8 ps in release 1.1. The
       clock-pin slew there reads 18.8 ps at TT, and the block's worst 44.7 ps.
     - ``make report-clock-pin-slew``, ``clocks`` and ``make
       check-clock-tree`` of run 16 (run 15: 59.4 ps; run 14, the buffer
       behind the old one: 44.6 ps)
   * - W2
     - The frozen check of release 1.1 counts 748 added cells and its patch
       report 786.
     - minor
     - Neither count is wrong. The 38 cells in between are the 36 spare
       ``TIEHIx1`` and two spare ``TIELOx1`` cells, whose outputs are open, and
       the check counts a cell only once one of its pins is on a net. A copy of
       the database with those outputs on nets of their own counts 786. In
       release 1.2 the same rule makes the check count cells_added 2 and
       cells_removed 2 for the ``REVISION`` ties whose outputs changed, while
       placement and base layers read 0 changes. The README and the run records
       give both counts. Release 1.2's rerouted nets differed too (105 in
       the check, 113 in the patch report, run 15): the patch report counted
       the 8 nets that the change created, which the start lacks. The report
       now keeps rerouted, retyped (``USE SIGNAL`` to ``USE CLOCK``, same
       wiring) and created nets apart; its script, run on run 15's layouts,
       gives 100, 5 and 8, and the check's 105 equals 100 plus 5. For run 16
       the check counts 109 and the report 104 rerouted and 5 retyped, one net
       being in both, so the check appears to add the two kinds. The command
       does not list the nets that it counts, so this rests on the counts.
     - run record 13, section Frozen counts of release 1.1; run record 16,
       section Frozen figures; ``frozen`` of runs 14, 15 and 16
   * - W3
     - The generated ``[frozen]`` reason of release 1.1 speaks of clock cells
       that the repair swapped, and the repair swapped none.
     - minor
     - ``eco/frozen_list.py`` names swapped clock cells only when the repair
       list has some, and writes a reason of its own for release 1.2.
     - ``signoff/asana_book_frozen.toml`` as generated in runs 14, 15 and 16
   * - W4
     - A spare ``BUFx2`` halfway along the ``p5_lost`` leaf wire
       (``spare_publisher_3_bufx2_0``) brings its clock-pin slew at TT from
       59.4 to 44.6 ps, but makes its clock 34 ps later at SS: 353.7 ps of
       insertion against 350 and 87.2 ps of register skew against 80 (run 14,
       project clock-tree check). It also took both inputs of ``p5_lost`` below
       zero hold (run 13) until spare delays were added.
     - serious
     - No spare buffer is added behind a leaf buffer. A nearer leaf of the
       same gate does not exist (the nearest ``fill`` register on the gather
       clock stands 64 um away). Run 15 kept release 1.1's leaf buffer, with
       no delays; run 16 replaces it by a spare buffer near the register
       (W1), with no delays either.
     - ``make check-clock-tree`` of runs 14 (fails), 15 and 16
   * - W5
     - A write to ``LOST_MASK`` can land while a lossy record is being formed,
       so the record may show either value. A bench that expects one of them
       fails at random, and one that accepts both on every record would miss
       a mask applied at the wrong stage.
     - moderate
     - The interface gives the cycle at which each kind of record is formed and
       allows both values only for a record formed between the write's request
       and acknowledge. The mask is applied at ``p5_lost``, before the FIFO, so
       a record waiting with ``rec_ready`` low never changes.
     - bench runs recenter (28 trials each with ``rec_ready`` high and low),
       backpressure (56 each), registers and random, which count the records
       with one value allowed and with both. The bench allows both values
       after a ``CONTROL`` write cut off by ``reg_rst_n``, but no run cuts one
       off, so that case is not exercised
   * - W6
     - The new register takes a spare flop that stood outside the scan
       chains, so scan does not test it until it is linked in, and its clock
       must run at the ``CONTROL``-write edge.
     - moderate
     - The flop takes ``HOLD``'s leaf of the register access gate and joins
       chain 2 between ``core_rdata[15]`` and ``clear`` in metal. The scan
       check's list of spare flops drops from 30 to 29.
     - scan shift simulation of runs 15 and 16 (4,681 registers, 0
       mismatches); ``equiv`` and bench run registers
   * - W7
     - A spare buffer that becomes a register's leaf buffer leaves that
       register's clock pin on its net but gives it a new driver. The frozen
       table's generator listed only clock pins that moved to another net, so
       the first sign-off call of run 16 failed ``frozen/clock_tree`` on
       ``p5_lost``.
     - minor
     - ``eco/rerouted_nets.py`` lists in the patch report the cells on every
       existing net that a spare output joins, and ``eco/frozen_list.py``
       lists a clock pin among them as an exception, with its reason. The
       generator stops on a load line that it cannot read.
     - ``frozen`` of run 16 (four exceptions, each matching a change)

Release 2.0
-----------

Release 2.0 is the fast grade: release 1.2's function, cycle for cycle, laid
out anew at 1128.4 ps (886.2 MHz) in release 1.2's slot. X1 to X5 are the
findings of the review of its plan. X6 to X11 are hazards that the 2.0 runs
met.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Finding and failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Locking the testbench and model breaks the release patches. Once
       ``tb/`` holds release 1.2's bench, ``eco/release_1_1.patch`` no longer
       applies to it, and every make target behind the 1.2 sources fails,
       CI's among them.
     - serious
     - One commit (5590c41) brings in the locked files, makes ``rtl/`` release
       1.2's RTL and derives release 1.1's sources by reversing
       ``eco/release_1_2.patch`` and release 1.0's by reversing
       ``eco/release_1_1.patch`` as well. The open-items list moves to
       ``tb/pending``.
     - CI on clean clones of 5590c41 and later; the derived trees are equal,
       file for file, to what commit ed48320 builds
       (``make RELEASE=1.2 check-release-inputs``)
   * - X2
     - The locked bench fixes the pipeline's cycle timing. It predicts replay
       and record formation from the accept edge, so a stage added ahead of
       record formation fails it, and the latency and stall bars leave room
       for two stages after it at most.
     - serious
     - No stage is added. Placed at 1128.4 ps, release 1.2's RTL was within
       5% of the period on every functional path (run record 17), so release
       2.0 keeps it unchanged and closes by layout alone.
     - bench, coverage and mutants of ``signoff/asana_book_2_0.toml`` at
       1.1284 ns (latency 6 cycles, one update every 2 clocks); run record 17
   * - X3
     - A mutant that survives the locked bench, or a coverage bar that it
       misses, cannot be answered by a better test in this release.
     - moderate
     - Such a miss goes into ``tb/pending`` and 2.0 is not signed off; a
       survivor under a passing bar is listed as a known weakness in the run
       record and README. The design is not changed to remove a mutant.
     - coverage (3 of 3 items) and mutants (2 of 2) pass at 1.1284 ns in CI.
       The command set mutants 90 and 96 aside by its own rule (a RAM's idle
       pins, unused reads, order of words or scan mode) and did not count 3
       points in constant code; no survivor was reported there. In run 20
       mutants passed with one survivor among the control mutants (105,
       ``rtl/reg_core.sv`` line 280, the counters' shared clock-gate enable),
       listed in run record 20 and the README
   * - X4
     - Every file that carries the period must carry release 2.0's, and none
       that release 1.x reads may change. A shared SDC or setting would move
       the base grade's sign-off.
     - serious
     - Release 2.0 has its own design description (``design_2_0.json``), flow
       and SDCs (``flow_2_0/``), sign-off configuration, record rows and
       build folder (``build/r20``). Make passes its ``PERIOD_NS`` to the power
       runs and the four-state bench. ``make RELEASE=1.2`` builds 1.x with its
       former settings.
     - ``make RELEASE=1.2 check-release-inputs`` (60 files, the three source
       trees, release 1.2's record rows and 14 make settings against commit
       ed48320) and its self-test, in CI
   * - X5
     - Showing 1.x rebuildable by a rebuild would take about three hours and
       a 27 to 29 GB detailed route beside release 2.0's, which does not fit
       the machine.
     - moderate
     - Input identity stands in for the rebuild, and no 1.x layout was
       rebuilt, since no input differs. No two detailed routes ran at once.
       The syntheses of releases 1.0, 1.1 and 1.2 that CI made from the
       derived sources equal those of run 16's build once the source-path
       attributes are taken out.
     - ``make RELEASE=1.2 check-release-inputs``; run records 18 and 19
       (one detailed route at a time)
   * - X6
     - At 1128.4 ps the placement repair spent itself on ``scan_en``, whose
       620 ps budget left its tree to 4,700 scan flops 53 ps short. Sign-off
       holds ``scan_en`` constant in both modes, so the path is never signed
       off, and the functional paths were left with no margin.
     - moderate
     - Placement and scan drop ``scan_en``'s setup paths, as the later stages
       of the flow already did. Hold repair of the shift paths stays.
     - run record 17 (-53.0 ps before, +23.9 ps on functional paths after)
   * - X7
     - Spare cells added before the clock tree changed the tree builder's
       clustering of the record FIFO's gated clock. A register was left on a
       branch net beside 12 delay buffers, and skew rose from 45 to 86 ps
       against 80.
     - serious
     - The spare stage runs after the tree (``4_1_spares``), and each spare
       flop takes the leaf net of its nearest register.
     - balance stage of runs 18 and 19 (52.3 to 53.7 ps with the spares);
       the project's clock-tree check on run 20's routed layout (clk register
       skew 73.4 ps, latest 317.9 ps at SS; passes at SS, TT and FF in both
       modes)
   * - X8
     - Clock nets must be USE CLOCK from the stage that makes them. Release
       1.2's flow turned five of release 1.1's leaf nets from USE SIGNAL to
       USE CLOCK, and nobody had traced which step. In release 2.0's first
       tree, 604 of 1,105 clock nets were USE SIGNAL until the balance
       stage's global route.
     - moderate
     - The step is ``global_route -start_incremental`` (``eco/metal.tcl``,
       line 39), which marks every net that the timer sees as a clock USE
       CLOCK when it builds its net list. Release 1.1's ECO made those nets
       after its own incremental route had started, so they stayed USE SIGNAL
       there. Release 2.0's tree and ECO stages set the type themselves
       (``flow_2_0/clock_types.tcl``).
     - traced on copies of release 1.1's database (run record 18);
       ``check_clock_nets.tcl`` on the tree, spare, balance and global-route
       databases of run 19's build at 8326d73 (all pass); ``make
       check-clock-nets`` on every stage database of run 20 from the tree to
       the final one (1,467 clock nets, all USE CLOCK), and its self-test,
       which fails a copy of the final database with one clock net retyped
       USE SIGNAL
   * - X9
     - The flow pads an input whose hold slack is under 40 ps with delay
       cells on the port's own net. At 1128.4 ps three of them on
       ``rec_ready`` (69 ps at SS) held up the enable of the record FIFO's
       256 output registers, and the global route missed setup by 28.1 ps.
       Padding each endpoint in their place then stacked four cells on
       ``u_record_fifo.out_data[223]``, whose setup path from the
       publisher missed by 30.0 ps.
     - serious
     - The padding goes in front of each endpoint whose hold slack from the
       input is under the margin, and not in front of one with under 60 ps of
       setup, which keeps the general hold repair's margin. The cells are made
       in the database inside the router's incremental session, because
       ``insert_buffer`` on one load pin stops on a floating-point exception
       and cells made outside that session crash the router.
     - run records 18 and 19: the global route of 8326d73 reads +39.0 ps of
       setup and +11.5 ps of hold at FF after repair
   * - X10
     - The drop-in needs release 1.2's pins in the final layout, not only in
       the floorplan. A pin placer run after the floorplan orders the pins
       by the placed cells, and the frozen check then fails pins and pin
       order.
     - serious
     - The floorplan takes every signal pin from release 1.2's DEF, and no
       later stage places pins: the placement stage buffers the ports and
       runs one timed global placement.
     - ``frozen`` of run 20 (ports, pins, pin order and outline, 4 of 4);
       the 496 pin shapes of the tree database equal the DEF's
   * - X11
     - Release 2.0's hand-off views must not be written into release 1.2's
       view folder, where they would replace 1.2's views and leave 2.0's
       checks reading nothing.
     - moderate
     - Each view session gets its folder (``build/r20/views``) from make, and
       that is also the script's default.
     - ``check-views``, its self-test and ``check-withdrawn-views`` of run
       20 at f370c4c, on the views in ``build/r20/views``

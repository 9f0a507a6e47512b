=============
Design review
=============

The plan was reviewed against the requirements before design work began, by
working concrete cases through it. Findings R1 to R11 came from the first
review, and R12 to R14 from a second review of the revised plan. C1 to C5 came
from a review of the changes that implementation made to the plan: the wider
angle partition and die, the strip under it, the link pin heights, the reduced
configuration of ``u_angle``, the sizing package, the minimum port budgets, the
staging queue and the bump grid. C6 to C9 came from a review of the partition
outline at 52%, which narrowed the lanes and ``u_angle``. Every fix is in the
specification, and none relaxes a requirement. The column Covered by names the testbench run or the
layout run that covers each finding, and the last column its result in the runs
of release 1.0 (commit 174a158).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - At release 1.0
   * - R1
     - Hd = 2 with a pass over output rows: the column sum at d = 2 misses rows
       0 and 1, at d = 3 it subtracts row 0, which never entered, and a hot
       row 0 wraps the 24-bit sum.
     - high
     - The pass runs over entering rows e = 0 to 31 with d = e - Hd. Rows
       outside the tile add zero and are not read.
     - Bench run ``windows`` (Hd 1 to 7, hot rows 0 and 31) against the
       model.
     - passed (bench)
   * - R2
     - Tile N at 13 dB and Hr = 3, then a packet for 20 dB and Hr = 5: the next
       load starts before N's last positions reach the compare, which then use
       the new settings.
     - high
     - Pending, ingest and test copies of the configuration. The lanes latch at
       test start and ``u_angle`` at the tile's first position.
     - Bench runs ``windows`` (back-to-back tiles with new windows and
       thresholds, targets on the last tested row), ``bubbles`` and ``mixed``
       (packets inside a tile).
     - passed (bench)
   * - R3
     - Output ready low for 20,000 cycles in a dense scene: tile N's summary
       finds the FIFO full, and later tiles add summaries that have no place.
     - high
     - Hits fill at most 31 of the 32 FIFO entries, a marker flop tells a
       summary from a hit, and a test starts only after the previous summary
       has left.
     - Bench run ``stall`` (stall over three dense tiles, every summary
       checked).
     - passed (bench)
   * - R4
     - The lanes need two reset stages over about 270 um, but the top left
       reset at once and raised ``s_axis_cube_tready`` while the lanes were
       still in reset.
     - high
     - Equal reset latency to every level, the port stages closed straight
       from the synchronizer, and a minimum reset length that closes the ports
       before ``rst_n`` rises.
     - Bench run ``reset`` (minimum length alone and in load, test, drain and
       stall, a beat in the first cycle after reset, random start state) and
       the four-state simulation.
     - passed (bench, four-state check)
   * - R5
     - ``u_angle`` sized at 52% from synthesized area reaches 61 to 73% once
       scan and repair are in, and the frozen die area would block the fix.
     - high
     - Each partition is sized at 52% of its expected routed area
       (synthesized area times about 1.3, plus hold buffers). ``u_angle`` was
       widened once its synthesis came out above its estimate.
     - First layout of each partition with scan, repair and hold buffers,
       utilization measured by the project's floorplan check before the
       outline is frozen.
     - passed (51.93% and 51.62% routed)
   * - R6
     - Hr = 3 and Hd = 2: ``u_angle`` receives 2,048 positions but knows
       neither the interior nor the Doppler offset, so it reports edge cells or
       mislabels Doppler.
     - medium
     - The ``cfg_*`` ports of ``u_angle`` carry Hr, Hd, Ga and Ha. The range
       and Doppler guards are applied in the lanes only.
     - Bench runs ``targets`` and ``windows`` (targets on every face of the
       interior and just outside), model test of the interior.
     - passed (bench, model tests)
   * - R7
     - One lost beat: framing by count takes the next tile's first beat as
       beat 4,095 and shifts every later cell by eight range bins.
     - medium
     - Framing on TLAST. Short and misframed tiles are flagged and not tested,
       beats past 4,095 are dropped up to the next TLAST, and a TUSER beat
       without TLAST is dropped and flagged.
     - Bench runs ``framing`` (lost, extra and unterminated beats, short
       tiles, TUSER without TLAST, each followed by a good tile) and
       ``mixed``, and the model tests.
     - passed (bench, model tests)
   * - R8
     - Four back-to-back bank pairs stacked are 168 um tall, and a 2 x 2 grid
       leaves 3 um for three pin channels in half a lane.
     - medium
     - Two columns of two pairs with three 10 um pin channels in the south of
       the outer part, and a band above them.
     - Lane floorplan and global route at the first layout, with the
       congestion map and a layout picture.
     - passed (no route violation)
   * - R9
     - 27 mW of macros in each lane (about 1.5 W/mm2) can use up a 2% top
       share of static IR before any logic is counted.
     - medium
     - 0.5% in each partition and 2.5% at the top, with the top fed at bumps
       on M9.
     - Power and static IR sign-off of each partition and of the top on the
       routed databases.
     - passed (0.35%, 0.10%, 2.07%)
   * - R10
     - The record FIFO (6.08 x 16.8 um) overruns a 12 um band, and turned on
       its side its pins face 4 um of rows.
     - medium
     - The FIFO stands upright in the channel east of ``u_angle``, 15.8 um
       from the south edge, between a VDD and a VSS bump.
     - Top floorplan with the macro legal and its pins reached at global
       route.
     - passed (top DRC and routing)
   * - R11
     - With the lanes flush to both short edges, nothing at the top reaches
       the end lanes' ``ft_in_*`` pins to tie them.
     - medium
     - A 6 um top strip at each short edge holds the tie cells.
     - Top floorplan, which stops on an undriven partition input, top global
       route and early sign-off.
     - passed (early sign-off, top routing)
   * - R12
     - Output stalled with tile 5's hits and summary pending, and tile 6 ends
       short on beat 100: the top writes tile 6's summary at once, ahead of
       tile 5's records, bypassing the interlock.
     - high
     - After the TLAST of a tile with a framing error the top holds the input
       until the last summary in the FIFO has left, then writes this tile's
       summary (own sequence number, framing flag), then accepts data.
     - Bench runs ``misframe`` (output stall across short and misframed
       tiles) and ``mixed``.
     - passed (bench)
   * - R13
     - The output registers in the channel east of ``u_angle`` cannot reach
       the 68 pins under ``u_angle``, because over a partition the top has
       only M7, which runs north to south.
     - medium
     - ``u_angle`` is shorter than the lanes and stands on a top strip that,
       with its two channels, holds the output registers above their pins. The
       FIFO stays in the east channel.
     - Top floorplan and global route at the first layout.
     - passed (no route violation)
   * - R14
     - The top's IR run has no stated load for the partitions, and its levels
       check fails where a partition has no passed run.
     - medium
     - Each hardened partition passes up the power of its own sign-off run,
       macros included, which the top's sign-off run applies by default. The
       partitions are therefore signed off before the top.
     - The top's power and static IR sign-off with the partitions loaded, and
       its levels check.
     - passed (top IR, levels)
   * - C1
     - The feedthrough enters an inner lane at y 95 to 118 um on its outer
       edge and leaves at y 64 to 87 um on its inner edge, 177 um of path; with
       the register near the inner edge the first hop exceeds the 170 um a
       cycle that the first ``ft_in_*`` budget allowed.
     - medium
     - No change of the plan: the port budgets decide where the placer puts
       the feedthrough register, and the rebudget from flat timing moved
       ``ft_in_*`` from 270 to 535 ps and ``ft_out_*`` from 475 to 355 ps.
     - The lane's own timing against its budgets, and flat timing of
       ``u_lane0`` to ``u_lane1`` to ``u_angle`` and ``u_lane3`` to
       ``u_lane2`` to ``u_angle`` at SS and FF.
     - passed (lane sign-off, flat timing)
   * - C2
     - The strip under ``u_angle`` is 12.288 um tall, over the 12 um if it
       counted as a channel.
     - low
     - None: the limit applies to the channels between partitions, which are
       12 um or less; the strip is a band of the top like the north strip.
     - The floorplan check, which measures the four channels.
     - passed (11.952 to 11.976 um)
   * - C3
     - ``u_angle`` at 96.336 x 114.072 um has little room for hold buffers at
       52% if scan and repair grow at the top of their ranges.
     - low
     - Confirmed on the repaired layout rather than widened.
     - Angle placement and routing (49.8% and 51.6% at the outline of 52%), and
       the floorplan check.
     - passed (51.62% routed)
   * - C4
     - A 16 um bump pad over M9 straps of the other net on a 5 um pitch
       would short the supplies.
     - low
     - The bumps are feed points on the M9 straps of their own net, and no pad
       metal is drawn in the block.
     - The top's grid, LVS and static IR sign-off with the bumps as sources.
     - passed (grid, LVS, IR)
   * - C5
     - The lanes' north-edge input budget covers about 100 um of wire, while
       the end lanes' write landing is up to 240 um from the cube pins.
     - low
     - The top has one write-bus register stage for each lane, which the
       placer puts near that lane.
     - The top's timing at SS and flat timing of the ``wr_*`` paths.
     - passed (top +48.9 ps, flat +15.9 ps)
   * - C6
     - The lane narrowed to 137.376 um leaves 31 um beside the column-sum
       RAMs for the read and sum logic and the ``sum_*`` and feedthrough
       registers, where the 48 um column of the first layout was full in its
       north half.
     - medium
     - The bank block and the band keep their sizes, and the placer spreads
       the column's logic into the band over the inner bank column, which the
       first layout left nearly empty. Pin heights are unchanged.
     - The lane's global route (two gcell edges over by two tracks, with free
       tracks), detailed route without violation, and the lane's sign-off run
       (Partition outline at 52%).
     - passed (lane sign-off)
   * - C7
     - With the narrower lanes, the bump pitch of 26.33 um puts the middles of
       ``u_lane2`` and ``u_lane3`` 6.6 um from a bump column, and the top's
       drop analysis loads each partition at the middles of its straps.
     - medium
     - A pitch of 25.2 um, which brings every lane's middle within 1.9 um of a
       column. The power grid stage stops where a lane's middle is more than
       3.5 um from a column.
     - The top's power grid stage and its static IR sign-off.
     - passed (within 1.9 um, 2.07%)
   * - C8
     - The die is 36.7 um narrower, so the centre third of the north edge,
       the south strip under ``u_angle`` and the record FIFO's channel move.
       A pin placed from fixed coordinates would leave its span.
     - low
     - None needed: the top's floorplan places the cube pins at a third and
       two thirds of the die width, and the detection pins and the FIFO by
       query of ``u_angle``.
     - The floorplan check (cube pins in the centre third, record pins under
       ``u_angle``, channel widths), and flat timing of every port group.
     - passed (floorplan check, flat timing)
   * - C9
     - ``u_angle`` places at 49.8% and routes at 51.6%, because clock tree
       and hold repair add 3.5% of its area. A later repair that adds more
       than about 140 um2 takes it over 53%.
     - low
     - None: the floorplan check reads the routed partitions and fails
       outside 51% to 53%.
     - The floorplan check in CI and in ``make signoff``.
     - passed (CI and sign-off)

Change after release 1.0: a hit at equality
===========================================

Release 1.1 makes a cell a hit when Lc >= est + conv(threshold), as an ECO on
the routed angle partition. Its review worked concrete cases through the change
with the requirements and the released project. E1 to E5 came from a first
review of the change, E6 to E10 from a second that was given only the
requirements and the change. The last column gives each finding's state in the
runs of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - At release 1.1
   * - E1
     - LN = 1,276, plane mean 0, threshold 0, offset 0, an unflagged row and a
       cell of 65,535 (Lc = 2,048) at the partition's pins: a noise of 1,000
       gives est = 0 and a noise of 1,000 x 2^16 gives est = 2,048, both hits,
       and every register of release 1.0 after the compare holds the same
       values in both.
     - high
     - One more stored bit of the estimate in each angle cell, in both bias
       constants and in each queue entry's field for each angle: 82 registers,
       in registers of their own names (specification, section ECO for
       release 1.1). The frozen clock tree lists them as its exceptions, and
       they are spread over the scan chains.
     - The partition bench's ``equality`` run and the top bench's
       ``equality`` run, equivalence of the ECO's netlist with the patched
       RTL, the frozen check and the scan shift through every chain.
     - passed (equality runs, equivalence, frozen, 112 chains shift)
   * - E2
     - The partition bench tests ``cut_log > estimate + threshold`` itself.
       Its dense scenes meet equality, so the patched RTL sends records that
       it does not expect, and the mutant check, which needs every run to
       pass first, fails.
     - medium
     - The patch covers the partition bench: its reference tests at equality
       over the 12-bit estimate, and a new run places cells on their
       threshold.
     - The partition bench on the patched RTL, and on release 1.0's RTL as a
       fault that must fail.
     - passed (bench, fault caught)
   * - E3
     - The ``targets`` case's zero-cell tile at threshold 0: Lc = 0, mean 0 and
       est = 0, so about 21,000 cells hit, the case generator stops (too dense
       for an exact check) and two model tests fail. The low log-ladder tile
       floods in the same way.
     - medium
     - The interface states the behaviour at threshold 0. Both tiles get one
       cell on the untested edge of each plane that lifts its mean to 1, so
       they stay exact, and the ``dense`` case gets a zero tile at threshold
       0 that is checked with its drops.
     - The patched model tests and the rebuilt cases, in CI.
     - passed (model tests, cases exact)
   * - E4
     - The top's place, clock-tree, route and final stamps hold the checksums
       of the angle partition's Liberty, so views of the ECO written in its
       folder would re-place the top and fail the top's frozen check, and
       release 1.0's configuration would judge the ECO's files.
     - medium
     - The ECO writes into a folder of its own. New rules assemble the top of
       release 1.1 from the unchanged database of release 1.0, and the top's
       own views come from a stage of their own.
     - The top's frozen check with every kind kept.
     - passed (top frozen, 0 changes)
   * - E5
     - A configuration named for the ECO includes the locked limits of the
       angle partition.
     - none
     - None needed: the lock check passes such a configuration, and names a
       configuration that includes no locked limits in a note.
     - The lock check of the ECO's configuration, in CI.
     - passed (lock)
   * - E6
     - The case generator places each threshold target for the strict rule,
       and only prints a disagreement with the model. With the model at
       equality, 406 of 906 targets disagree and the generator still exits 0.
     - medium
     - Targets are placed at the smallest value that hits at equality, and a
       disagreement stops the generator.
     - The patched generator, which stops on the ``windows`` case (48 of 103
       targets) with release 1.0's model.
     - passed (generator stops)
   * - E7
     - No case of release 1.0 has a hit with est = 2,048, so an ECO that adds
       1 to the cut bias but no register (bit 38 left at 0) passes every run:
       a 7 x 7 x 3 box of 32,768 with one cell of 65,535 at threshold 0 on a
       flagged row gives est = 1,920 + 128 = 2,048 and must send bit 38 set.
     - high
     - Tiles with hits at est = 2,048 through the plane mean and the offset in
       the top bench's ``equality`` run, and through the noise path in the
       partition bench.
     - Both benches on the patched RTL, and on release 1.0's RTL as faults.
     - passed (benches, faults caught)
   * - E8
     - After the ECO, the hand-off, flat timing, scan shift, the chain-length
       check and the SLVT check would still read the folder of release 1.0's
       angle partition, and deliver and judge the strict compare.
     - high
     - The checks and the hand-off of release 1.1 take the ECO'd partition's
       folder as a parameter of release 1.0's rules.
     - The own checks of release 1.1 in ``make signoff``, and the hand-off of
       release 1.1, whose angle GDS differs from release 1.0's.
     - passed (own checks of 1.1, hand-off)
   * - E9
     - The top-level bench reads ``tests/cases`` with the strict expectations.
       Every case has hits at equality, so the bench stops on the patched RTL
       (the workload case at a 6, d 3, r 50, with Lc 1,862 = 1,309 + 553).
     - medium
     - The patched copy holds the bench, the model, the model tests and the
       case generator, and its bench reads the cases that the patched
       generator writes. Release 1.0's configurations keep their own.
     - The ECO's configuration with ``--only design,bench``, and release
       1.0's on release 1.0.
     - passed (design, bench)
   * - E10
     - The interface still said that bit 38 of a hit record is always 0 and
       that est is at most 2,047 in a hit.
     - low
     - The interface states that est is at most 2,048 - conv(threshold) in a
       hit, and when bit 38 is set. The integration notes tell software that
       reads 11 bits of the noise field.
     - The top bench's ``equality`` run.
     - passed (bench)

Change after release 1.1: macro clock gating and clock-tree repair
==================================================================

Release 1.2 gates each SRAM clock with its access enable and repairs the lane's
and the top's clock trees, in new layouts of the lanes and the top on the angle
partition of release 1.1. Its review worked concrete cases through the change
with the requirements and the released project (P1 to P4). P5 to P7 were found
while the change was built. The last column gives each finding's state in the
runs of release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - At release 1.2
   * - P1
     - A macro clock pin is 25 fF, and ``clock_gate`` instantiates an ICGx1,
       which the flow may not resize (``ICG*`` is a don't-use cell), while the
       tree builder leaves a net of one sink alone. At 25 fF the gate's rise
       transition is about 357 ps at SS against the SRAM views' 227 ps, on all
       50 gated pins, and it puts about 171 ps into the macro's branch.
     - high
     - Each gated macro pin gets a clock buffer of its own beside it, inserted
       by the tree stage between the gate and the pin and sized from BUFx4f to
       BUFx12 to land the pin at the registers' mean arrival. The gate and its
       buffer are kept from the tree builder, which would otherwise add a
       buffer of its own on the one-sink net (specification, section Clock
       tree).
     - Sign-off slew and capacitance at the lane and the top; ``make
       clock-figures`` (pin transition at most 70 ps).
     - passed (sign-off electrical at every level, macro pins at most 62.2 ps at
       SS)
   * - P2
     - ``flow/cts.tcl`` disconnects each macro clock pin and keeps its net as
       the macro's root. With the gate in the wrapper that net holds only the
       gate's output, and the stage stops. Taking the root from the gate's
       input net instead reconnects the pin to a copy of a tree buffer, which
       bypasses the gate: the saving is zero and no check notices. The same
       copying clocked bank 2 of every lane 124 ps before the registers,
       because the copied buffer drove other tree buffers.
     - medium
     - The lane has a tree stage of its own (``flow/cts_lane.tcl``) and the top
       changes its own, both on the procs of ``flow/macro_clocks.tcl``. The
       gate's clock input stays on the clock net, the tree builder balances the
       gate and its buffer like any branch, and no tree buffer is copied. The
       stage stops when a macro pin is not driven through buffers by its own
       wrapper's gate or lies outside the registers' arrivals at SS, after the
       tree and again after repair.
     - ``make macro-clocks-bad`` (four faults made on the lane's tree database,
       all found), ``make clock-figures`` on the final layouts and ``make
       clock-figures-bad``, the power figures of the sign-off runs.
     - passed (4 of 4 faults found, every pin behind its own gate, lane macros
       -25.5 mW)
   * - P3
     - Both partitions run the same tree stage and read the tree settings in
       the common settings. A change made there for the lanes rebuilds
       ``u_angle``'s 1.0 database differently, and the ECO's frozen check,
       whose start is taken from that rebuilt database, still passes.
     - low
     - Every setting of the change is in the lane's or the top's own settings,
       and the lane's tree stage is picked for the lane alone, so the angle
       partition's stamps stay as they were. ``make reused-angle-check``
       compares 25 files of the rebuilt angle partition, release 1.0's
       databases and the ECO's outputs, with the checksums of release 1.1's
       build.
     - ``make reused-angle-check`` in ``make signoff``, and its bad list.
     - passed (25 of 25 files equal, the ECO's configuration unchanged and
       passed)
   * - P4
     - Probed with no fault: read data, same-address read and write, reset,
       scan shift, the record FIFO's read-enable timing, the cube read cycle
       and the power arithmetic.
     - none
     - The specification derives the read enable's setup at its gate from the
       routed path of release 1.1 (about 93 ps, the probe's figure was about
       170 ps) and the duty from the workload run (``make macro-duty``).
     - The top bench on the patched copy, the four-state check, the scan shift
       through every chain, ``make macro-duty``, the gate enable slacks of the
       top's tree stage.
     - passed (benches, four-state check, 112 chains shift, read gate enable
       +72.4 ps)
   * - P5
     - The pin placer orders pins by the netlist. On the gated netlists it
       moved 145 of the lane's 152 north pins and 187 of the top's pins within
       their regions, so the lane's abstract and the top's pins would no
       longer be release 1.1's, and the port table's budgets would not stand.
     - high
     - The lane's north pins and every pin of the top take release 1.1's
       places from lists written from release 1.1's final DEFs (``make
       release-pins``). The top's floorplan stage stops on a pin that the list
       does not place.
     - The lane's final LEF against release 1.1's (918 pins and size equal),
       the top's pins, die area and bumps against release 1.1's DEF, the flat
       port arrivals against the port table.
     - passed (lane LEF byte-equal to release 1.1's, top pins, die, bumps and
       placements equal, 23 of 23 port figures within budget)
   * - P6
     - The plan hangs each gate one level above the register leaves. With the
       ICGx1 (about 35 ps) and the pin's buffer (about 40 ps) that is two
       buffer stages for one, and the lane's pins landed 35 to 45 ps after the
       latest register. Two levels above, the pins landed within the
       registers' arrivals, but the wires to the gates spread the registers to
       57 ps.
     - medium
     - The tree builder places the gates itself, balancing each gate and its
       buffer as a branch. The gates end two to three levels above the
       register leaves, on buffers that drive no registers, and each buffer's
       size then lands its pin.
     - The tree stage's own stop, ``make clock-figures`` on the final layouts.
     - passed (lane pins -4.1 to +2.0 ps, top -6.2 and -6.0 ps from the
       registers' mean)
   * - P7
     - The bad case of the flat timing replaced the angle partition's netlist
       by its path under the build folder of release 1.0. With the top on
       release 1.1's partition the path no longer matches, so the bad case
       would time a correct design and still be counted.
     - low
     - The bad cases take the angle partition's path from the same variable
       as the flat run.
     - ``make flat-timing-bad``.
     - passed (both bad cases stop with their messages)

Change after release 1.2: spare cells
=====================================

Release 1.3 folds release 1.1's change into the sources and lays out every level
again with spare cells for metal-only ECOs. Its review worked cases through the
change with the requirements, the plan and the released project (S1 to S6). S7
to S10 were found while the change was built. The last column gives each
finding's state in the runs of release 1.3 (run record Release 1.3).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - At release 1.3
   * - S1
     - The lock held release 1.0's sources and the ECO's patches. After the
       fold every configuration's lock, design and bench checks fail, and the
       patched testbench reads its include and programs from the patched
       copy's folder, which no longer exists.
     - high
     - The patches are applied to the sources, the testbench's paths return to
       the sources' own (``tb/cfar_tb.sv`` equals release 1.2's), the bench
       programs are regenerated (``equality`` added), and the lock holds the
       folded files. The ECO's flow, patches and configuration leave.
     - The lock check in continuous integration and in every sign-off run.
     - passed (83 files, every run)
   * - S2
     - The plan made every spare don't-touch and put the spare flop on the
       register tree. The tree builder stops on a don't-touch flop, so every
       tree stage stops at the first group.
     - high
     - Gates and tie cells are don't-touch and fixed. Flops are free and held
       by the spare check (master, place, clock and chain).
     - The tree stages of every level, the spare check's bad cases for a flop
       swapped, unclocked, out of its chain or moved.
     - passed (60, 42 and 98 spare flops clocked, 4 of 4 flop faults found)
   * - S3
     - An x1 spare drives about 400 um of wire in one cycle at SS, more than a
       partition's size, so a reach of one cycle gives one group and a reach
       test that can never fail.
     - medium
     - The reach is the detour that an x1 spare adds for a 50 ps slack
       reserve (19.5 um), the pitch (16 um) follows from the reach and the
       count from the pitch (specification, section Spare cells).
     - The spare check's reach figure on each final layout, its bad case with
       a group removed.
     - passed (19.2, 16.1 and 17.6 um, the bad case over the reach for 10 of
       10 kinds)
   * - S4
     - The check fails on a spare connected on an output, so the first
       metal-only ECO that wires a spare in fails ``make signoff``.
     - medium
     - An ECO lists the spares that it uses under its ``[frozen]`` table's
       ``except``, and the check judges only the others and gives the reach
       over them.
     - The spare check's bad case with one spare connected and not listed,
       and the same spare listed.
     - passed (fails unlisted, passes listed)
   * - S5
     - Taps are placed by the floorplan stage before global placement, so
       spares created after it cannot come first, and moving taps would change
       what the placement check judges.
     - low
     - The groups are created around the taps that the floorplan placed.
     - The placement check at every level.
     - passed (sign-off placement at every level)
   * - S6
     - Probed with no fault: utilization, chain lengths, tie fanout, power,
       the pin lists and the regenerated bench programs.
     - none
     - None needed. The results of release 1.3 give each figure.
     - The floorplan check, the scan shift, the sign-off power goals, the
       abstracts against the released ones, the lock.
     - passed (52.37% and 52.67%, 112 chains of at most 389, lane 45.08 mW,
       top 199.01 mW, both abstracts equal)
   * - S7
     - The lane's middle pin channel holds 1,051 cells that the placer puts
       there, and the grid points over the bank block are dropped, so those
       cells lay 57.8 um from a spare. The top's end strips and the strip
       under ``u_angle`` had no group, and their cells lay up to 140 um away.
     - high
     - A column of points along each pin channel between macros, a grid
       centred on the core, groups in every strip of the top, and a blocked
       group moved to the nearest place within half a pitch.
     - The spare check's reach on each final layout.
     - passed (every kind within 19.5 um at every level)
   * - S8
     - The top's groups in the end strips lie over 100 um from any register.
       With their flops on the register tree the tree builder made the whole
       tree 66 to 110 ps later and the record FIFO's landing stopped. Hung on
       the nearest register's leaf they had 219 ps of clock slew.
     - high
     - The top's spare flops get a tree of their own from a buffer that the
       tree stage hangs on the trunk net where their mean meets the
       registers'. The register windows leave spares out.
     - ``make clock-figures`` (spares reported apart), sign-off clock slew and
       hold at the top.
     - passed (spares at 364 to 402 ps against registers at 357 to 385 ps)
   * - S9
     - The flow repairs a scan port's hold with the functional constraints, in
       which the scan inputs are false paths. A chain that began at a spare
       flop of the top missed shift hold at FF by 2.3 ps, since the spares'
       tree comes later than the registers' at FF.
     - medium
     - The top's chains start on a register.
     - Sign-off hold at the top in the shift mode at FF.
     - passed (top hold +8.1 ps)
   * - S10
     - On the new partitions' views the record FIFO's pins came after the
       registers' mean without any delay buffer, and the delay buffer that the
       tree stage always inserted pushed them 29 ps further out, which stopped
       the stage.
     - medium
     - The delay buffer is inserted only when the pins come before the mean.
     - The top's tree stage and ``make clock-figures``.
     - passed (FIFO pins -1.2 and -0.8 ps from the registers' mean)

Change after release 1.3: an overflow flag
==========================================

Release 1.4 sets bit 40 of a tested tile's summary record when the tile lost
hits, as a metal-only ECO on release 1.3's routed angle partition. Its review
worked cases through the change with the requirements, the plan and the released
project. The last column gives each finding's state at release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - At release 1.4
   * - O1
     - The inputs of a gate that the change frees were tied to a nearby
       group's ``TIELOx1`` and the gate was listed with the used spares. The
       spare check lets an unused tie cell feed only its own group, so it
       fails that tie cell, and the listed gate fails as a used spare because
       its output is open.
     - medium
     - A freed gate keeps its output open. Its inputs stay on their nets or go
       to the tie cell of a group that the ECO uses, which is then listed as
       used. Freed gates are listed apart from the used spares.
     - The spare check on the ECO'd angle partition, the bad cases
       ``freed_tie_unused_group`` and ``freed_output`` and the good case
       ``freed_good`` of ``make spare-check-eco-bad``.
     - passed at release 1.4 (9be6664, ``make signoff``)
   * - O2
     - A used spare only had to be connected on its output. An unused
       ``SDFHx1`` always drives the chain's next SI and an unused ``TIELOx1``
       always drives its group, so a list naming ``spare_g13_dff_1``, which the
       ECO did not wire, passed, and that flop lost its tie, clock and chain
       checks.
     - medium
     - A used gate drives a load, a used flop has its D off the group's tie
       net and a QN load besides the next SI, and a used tie cell feeds a pin
       outside its group's unused spares. A used spare also keeps its master
       and place from the start.
     - The bad cases ``list_unused_flop``, ``list_unused_tie``,
       ``used_output_open``, ``used_moved`` and ``used_remastered`` of
       ``make spare-check-eco-bad``, and the spare check on the ECO'd angle
       partition.
     - passed at release 1.4 (9be6664, ``make signoff``)
   * - O3
     - Risk: ``rec_data[40]``'s load selects (``take``, ``close``) follow
       ``rec_ready``, a late input, and the ECO puts x1 spare gates between
       them and the register while no cell may be resized. Release 1.1's ECO
       on the sibling bit 38 missed its first attempt by 53 ps, and the
       reach's 50 ps reserve covers wire only.
     - medium
     - The slack and the selects' arrivals at the register were read on
       release 1.3's routed database before the form was chosen (D 71.2 ps at
       SS, set by the hit data at A2/B2; ``take`` 426.3 ps, ``hold`` 390.4 ps,
       ``q`` 689.6 ps of slack). The change goes into the hold term only (one
       spare gate on each C input), and leaves the hit data's inputs alone.
       ``tile_done_q`` does not stand in for ``close``.
     - Sign-off setup at SS on the ECO'd partition; the path to
       ``rec_data[40]`` in the run record of the ECO.
     - passed at release 1.4 (9be6664, ``make signoff``)
   * - O4
     - Found while building: the ECO's detailed route was limited to M2-M4 to
       keep the upper masks. The router routes anew every net with wire above
       its top layer, so it rerouted 3,683 nets and left 132 violations.
     - high
     - The detailed route keeps the design's layers (M2-M6); only the global
       route of the changed nets keeps to M2-M4.
     - The change list of the ECO (nets changed) and the sign-off command's
       ``nets_rerouted``.
     - passed at release 1.4 (9be6664, ``make signoff``)
   * - O5
     - Found while building: M5 and M6 were blocked over the change while the
       detailed route ran, so that the nets of the change would keep off them.
       The router then rerouted the 108 nets of the region that had wire
       there, on M1 to M6.
     - medium
     - No blockage. The router took M5 for three nets of the change
       (``eco_close_hold``, ``u_queue._1890_``, ``u_queue._1898_``), so V4 and
       M5 change with M1 to M4 and V1 to V3, one metal and one via more than
       the specification expected.
     - The change list (masks changed and held) and the ``[frozen]`` table's
       ``layers``.
     - passed at release 1.4 (9be6664, ``make signoff``)
   * - O6
     - Found while building: a net that only loses a pin, routed again whole,
       would change wire far from the change (``net2385`` runs on M5 and M6 to
       the ``rec_data[40]`` port).
     - medium
     - Nets that only lose pins are trimmed before the incremental route:
       every shape with an end on no other shape and no pin of the net goes,
       and the rest of the wire is kept.
     - The change list: ``net2385``, ``net744`` and the group's tie net lose
       6, 5 and 20 shapes on M1 to M4 and gain none.
     - passed at release 1.4 (9be6664, ``make signoff``)
   * - O7
     - Found while building: the ECO hangs the spare ``NAND2x1`` on the QN of
       ``rec_data[40]``'s register, about 10 um away, and that QN also drives
       the port through its inverter. ``rec_data[40]`` becomes the
       partition's latest record output: 445.2 ps at SS against 426.3 ps at
       release 1.3 in the partition's own timing, and 220 ps after the mean
       clock arrival in flat timing against the port table's 208 ps, so
       ``make port-table-check-eco2`` failed on the table of release 1.3.
     - low
     - None needed in the layout: the budget is 610 ps, and the partition's
       output slack is 67.3 ps. The port table's flat arrivals are measured
       again on release 1.4's layouts (``make port-table-update
       FLAT_NAME=eco2``), as the specification asks, and the table says which
       figure moved and why.
     - ``make port-table-check-eco2`` in ``make signoff``.
     - passed at release 1.4 (9be6664, ``make signoff``)

Change after release 1.4: a 1.2 GHz speed grade
===============================================

Release 2.0 adds a speed grade of 833 ps (1.2 GHz) on the released outline,
pins and bumps, with one layout of each level signed off at both periods. Its
review worked cases through the change with the requirements, the plan and the
released project (G1 to G5). G6 to G9 were found while the layouts were built.
The status column gives the run of release 2.0 that covers each
(commit adac34e, run record Release 2.0).

.. list-table::
   :header-rows: 1
   :widths: 5 29 7 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - At release 2.0
   * - G1
     - The plan added a register stage wherever a path's logic did not fit
       833 ps, and took its area from the hold buffers. The angle partition's
       worst path (``sum_data_q`` to ``u_window.partial_q``, +33.4 ps at
       937 ps) is about -70 ps at 833 ps, and a stage across its 16 cells costs
       384 flops at the log outputs or about 620 in the window. The partition
       stands at 52.67% against the floorplan check's 53% (about 80 flops of
       area), and its 20 chains hold 388 to 389 flops on fixed scan ports. The
       hold buffers pad the inputs against the 25 ps minimum delay, which both
       grades keep. The stage fails the floorplan or the scan check, or moves
       the pins.
     - high
     - Vt mix and sizing first (SLVT at 0.9% of the lane's cells and 0.7% of
       the angle partition's), then logic moved across the existing registers
       and shorter logic, then a stage only within the level's allowance
       (angle partition about 80 flops, lane about 250) at the narrowest cut.
       A stage beyond that is a change of the specification. No area is taken
       from the hold buffers.
     - The floorplan check and the chain lengths at the first placement at
       833 ps, before routing.
     - passed at 2.0: no stage added, 7,752 flops in the angle partition and 4,138 in a lane; floorplan check 52.51% and 52.94%, chains of 209 to 390 flops, on the routed layouts rather than the trial placement
   * - G2
     - The plan gave ``m_axis_det_tready`` 833 - 470 - 28 = 335 ps to a
       register. The port also selects the record FIFO's read and the enable
       of its read clock gate, which is clocked about 100 ps early and needs
       about 63 ps of setup. That enable met setup by 72.4 ps at 937 ps, so it
       misses by about 32 ps at 833 ps.
     - high
     - ``tready`` is registered at the port, and the FIFO's read and its read
       gate's enable come from flops. A two-entry output buffer behind the
       FIFO holds the records read while the port stalls. Its valid flops are
       cleared from the synchronizer output, so the ports close within three
       edges, and the outputs still leave from flops.
     - The grade's sign-off gating and setup slack on the read gate at SS, and
       the locked testbench's ``stall`` and ``reset`` runs.
     - passed at 2.0: the read gate's enable comes from flops, ``cfar_top_1200`` passes the sign-off gating and setup checks, and the locked bench's ``stall`` and ``reset`` runs pass
   * - G3
     - The plan scaled the whole of release 1.2's power goals by 937/833. The
       sign-off command adds a fixed figure for each macro whatever the clock
       (27 mW a lane, 109.5 mW in the top), so a layout that meets 47 mW at
       937 ps draws at most 49.5 mW at 833 ps, and the scaled goal can never
       fail.
     - medium
     - Only the part above the macro figures scales: lane at most 27 + 20 x
       937/833 = 49.5 mW, top at most 109.5 + 98.5 x 937/833 = 220.3 mW. The
       grade's locked limits hold these.
     - The grade's power goals at sign-off (``cfar_lane_1200``,
       ``cfar_top_1200``).
     - passed at 2.0: lane 47.26 mW, top 210.03 mW at 833 ps
   * - G4
     - The spare reach of 19.5 um rests on a 50 ps slack reserve shown at
       937 ps. At 833 ps every endpoint that had less than 154 ps keeps less
       than 50 ps, so a metal-only ECO through a spare at the reach can pass
       at 937 ps and fail the grade.
     - medium
     - The endpoints below 50 ps at 833 ps are counted on the 2.0 layouts, and
       the specification states the reach that the grade leaves. A later
       metal-only ECO is judged at both periods.
     - Endpoint slack at 833 ps on the 2.0 partitions, in the run record.
     - passed at 2.0: lane 0 of 9,531 endpoints below 50 ps, angle 105 of 15,584, stated in the specification
   * - G5
     - The port table's derivation takes its wire speed from the period,
       (T - U - t\ :sub:`cq` - t\ :sub:`su` - m) / 170 um, so at 833 ps it
       assumes wire 14% faster. At the 937 ps figure of 4.3 ps/um the end
       lane's 162 um hop has -66.6 ps, and a first ``sum_*`` budget of 670 ps
       leaves 135 ps inside the lane against release 1.4's 332 ps. That
       invites a link stage which flat timing does not need (334 ps arrival
       against 637 ps required at 833 ps).
     - medium
     - The grade's first budgets lie midway between release 1.4's latest flat
       arrival and the earliest required time at 833 ps, for the worst lane
       context, and are set once more from the first flat timing at 833 ps.
       No link stage is added on a miss against the first budgets alone.
     - The port table's columns of the grade, before and after its rebudget.
     - passed at 2.0: port table columns of the grade, ``port-table-check-1200`` 23 of 23
   * - G6
     - Found while building: with SLVT allowed in every layout step, the port
       buffers became BUFx3 in SLVT and the faster ports and registers took
       2,109 hold buffers against release 1.3's 1,756. The angle partition
       came to 53.41% against the floorplan check's 53%.
     - high
     - SLVT only in setup repair (``design(setup_cells)``), and a hold margin
       of 7 ps in the angle partition, where each picosecond of margin cost
       about 23 um2. The partition is at 52.94%.
     - The floorplan check, the flat hold at FF with both grades' sets, and
       the sign-off hold of ``cfar_angle`` and ``cfar_angle_1200``.
     - passed at 2.0: 52.94%, flat hold +7.1 ps at FF, sign-off hold +6.0 ps at both periods
   * - G7
     - Found while building: the top's spare flops hang on a tree of their
       own, sized on placement estimates. Routed, its long wires were 15 to
       48 ps faster than estimated, by subtree, and 34 spare flops fell
       outside the registers' arrivals at FF (13 at SS).
     - medium
     - After the detailed route the spare tree's buffers are sized again on
       extracted wires at SS and FF, and their nets are routed again. The
       spare flops lie at 354.0 to 376.1 ps at SS and 206.2 to 217.0 ps at FF,
       inside the registers' 351.7 to 380.0 ps and 202.3 to 219.2 ps.
     - ``make clock-figures`` at SS and FF, which now fails on a spare flop
       outside the registers' arrivals or a register skew over 30 ps, and its
       bad case (``make clock-figures-spare-bad``).
     - passed at 2.0: ``make clock-figures`` and ``clock-figures-spare-bad``
   * - G8
     - Found at the first sign-off run of ``cfar_angle_1200``: the power
       workload ran the testbench's clock at its default of 937 ps, so power
       and IR drop were not judged at 833 ps.
     - medium
     - The grade's configurations run the workload with
       ``+period_ns=0.833``.
     - The sign-off power and IR of the three grade configurations.
     - passed at 2.0: power and IR judged at 833 ps in the three grade configurations
   * - G9
     - Found at the rebudget: midway between the flat arrival and the
       required time at 833 ps, the lane's ``sum_*`` (275 ps) and the angle
       partition's ``rec_*`` (480 ps) would leave the partition more time
       inside than the locked 937 ps set, so meeting 833 ps would no longer
       imply meeting 937 ps there.
     - medium
     - Such a budget is raised to the nearest one that leaves less time
       inside (290 ps and 510 ps).
     - ``make grade-budgets-check`` and its bad case, and flat timing with
       the locked sets.
     - passed at 2.0: ``grade-budgets-check`` and its bad case, flat setup +112.8 ps with the locked sets

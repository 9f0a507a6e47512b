==========================
Naseberry-CFAR integration
==========================

Naseberry-CFAR reaches the chip as ``cfar_top``, a block with one clock, one
asynchronous reset, a cube stream on its north edge, a record stream on its
south edge and 112 scan chains. Inside it the top level places four instances
of the hardened lane partition ``cfar_lane``, one instance of the hardened angle
partition ``cfar_angle`` and the record FIFO macro, and fills the strips and
channels between them with its own logic. Each partition is built once and
used as an abstract in the top. Its outline, ports and budgets are given in
the specification (Naseberry-CFAR specification) and the interface
specification (Naseberry-CFAR interface). These notes cover what the chip team
needs to take the block over.

Changes in release 2.0
======================

Release 2.0 adds a speed grade of 833 ps (1.2 GHz) for the SoC member whose
cube memory is LPDDR5X-9600. Each level has one layout, built with the 833 ps
constraint sets and signed off twice: at 937 ps with the locked constraint sets,
for the present SoC, and at 833 ps with the grade's sets (Naseberry-CFAR
specification, section Speed grade of 1.2 GHz). The function is release 1.4's,
with the overflow bit of the summary record now part of the sources. The
figures below come from the release run of commit adac34e. For the chip team
the change shows in these places.

- The outline of every level, every pin, the bump positions, the layers and
  the die area are release 1.3's, so both partitions' LEF abstracts equal the
  released ones and the engine takes the same place in either SoC. Every other
  view is new, since every level is laid out again: GDS, netlists, SPEF,
  Liberty, the top's DEF and its own LEF and Liberty. A respin therefore takes
  every mask of every level.
- One set of views serves both SoCs, each timed with its own constraint set.
  The delays outside the die are 375 ps at the cube inputs and 470 ps at the
  detection outputs in both.

  .. list-table::
     :header-rows: 1
     :widths: 26 12 34 28

     * - SoC
       - Clock
       - Constraint sets
       - Sign-off configurations
     * - present SoC, LPDDR5X-8533
       - 937 ps
       - the locked sets, ``constraints/LEVEL/func.sdc`` and ``shift.sdc``
       - ``signoff/cfar_lane.toml``, ``cfar_angle.toml``, ``cfar_top.toml``
     * - 1.2 GHz member, LPDDR5X-9600
       - 833 ps
       - ``constraints/LEVEL/func_1200.sdc`` and ``shift.sdc``
       - ``signoff/cfar_lane_1200.toml``, ``cfar_angle_1200.toml``,
         ``cfar_top_1200.toml``

  ``make handoff`` resolves the stand-alone SDC of both grades for each level
  and corner: ``LEVEL_func_CORNER.sdc`` from the locked 937 ps set,
  ``LEVEL_func_1200_CORNER.sdc`` from the grade's and ``LEVEL_shift_CORNER.sdc``
  for scan shift, which serves both (section Hand-off views).
- The record output holds up to two records in a buffer between the record
  FIFO and the output register, and ``m_axis_det_tready`` loads only flops.
  The stream keeps its AXI4-Stream rules and its order (Naseberry-CFAR
  interface, section Record output).

  .. list-table::
     :header-rows: 1
     :widths: 50 25 25

     * - Figure
       - Release 1.4
       - Release 2.0
     * - a record on ``rec_*`` to ``m_axis_det_tvalid``, FIFO empty
       - 3 cycles
       - 3 cycles
     * - records moving while ``tready`` is high, also in the first cycle
         after a stall
       - one a cycle
       - one a cycle
     * - ``tvalid`` waits for ``tready``
       - never
       - never
     * - records held outside the FIFO during a stall
       - 2
       - 3
     * - a summary's transfer to ``ctl_start`` at the lane pins, for a test
         that waits for it
       - 3 cycles
       - 4 cycles

  A test, or a misframed tile's summary, that waits for the previous summary
  therefore starts one cycle after it did in release 1.4. With an
  always-ready output nothing waits, and the tile period is unchanged.
- The reset tree is release 1.4's. ``m_axis_det_tvalid`` and
  ``s_axis_cube_tready`` fall at edge 3 of a reset, and every level leaves
  reset at the sixth edge after ``rst_n`` rises (Naseberry-CFAR interface,
  section Reset).
- Partition port budgets gains the grade's columns: each budget before and
  after the grade's rebudget and the flat arrival in each lane instance. The
  locked 937 ps budgets are unchanged, and every grade budget leaves a
  partition less time inside than they do.
- The power over the top-level workload and the static IR drop of each level
  at both periods, from the sign-off runs (the goals are 47 mW a lane and
  208 mW at the top at 937 ps, and 49.5 mW and 220.3 mW at 833 ps).

  .. list-table::
     :header-rows: 1
     :widths: 28 18 18 18 18

     * - Level
       - Power at 937 ps
       - Power at 833 ps
       - IR at 937 ps
       - IR at 833 ps
     * - ``cfar_lane``
       - 45.16 mW
       - 47.26 mW
       - 0.17%
       - 0.18%
     * - ``cfar_angle``
       - 11.72 mW
       - 13.18 mW
       - 0.12%
       - 0.13%
     * - ``cfar_top``
       - 199.48 mW
       - 210.03 mW
       - 1.33%
       - 1.39%

- The partitions' registers and the top's spare flops moved with the new
  trees (section Clock). The top's spare flops now lie inside its registers'
  arrivals at SS and FF.

Changes in release 1.4
======================

Release 1.4 sets bit 40 of a tested tile's summary record when the tile lost hits
(the field ``overflow``, Naseberry-CFAR interface). The change is a metal-only ECO
on release 1.3's routed angle partition, made with its spare cells. The lanes,
the top's own layout, the outline of every level, every pin, the bump positions,
the constraint sets and the port budgets are those of release 1.3, and the angle
partition's abstract is the released one byte for byte. The port table's flat
arrivals are measured again on the ECO'd partition against the unchanged
budgets. For the chip team the change shows in these places.

- The angle partition's GDS, netlist, SPEF and Liberty views are new, and its
  LEF is unchanged.
- The top's GDS is merged again with the ECO'd partition. Its DEF, netlist and
  SPEF are release 1.3's, and its own Liberty views are written again on the
  ECO'd partition's Liberty. Its LEF abstract is written again from the
  unchanged layout.
- The hand-off adds the angle partition's change list
  (``cfar_angle/cfar_angle_changes.txt``), which names the spares used, the
  nets changed and the masks changed and held, and its spare list
  (``cfar_angle/cfar_angle_spares.tsv``) gives the spares used, freed and
  unused after the ECO.
- A respin of the angle partition needs only the masks that the change list
  names: M1, V1, M2, V2, M3, V3, M4, V4 and M5, all of them near spare group
  ``g05`` (x 63 to 79 um, y 4 to 21 um of the partition). V5, M6 and the layers
  above, and every base layer (cells, taps and fill), are release 1.3's. Three
  nets of the change take M5 (``eco_close_hold``, ``u_queue._1890_`` and
  ``u_queue._1898_``); the others keep to M1 to M4.

Changes in release 1.3
======================

Release 1.3 lays out the lanes, the angle partition and the top again with
spare cells for metal-only ECOs. The function is release 1.1's, now built from
the sources, and the ports, the outline of every level, every pin, the bump
positions, the die area, the reset and scan rules and the port budgets are
those of release 1.2. Both partitions' abstracts equal the released ones (the
lane's of release 1.2, the angle partition's of release 1.1). For the chip team
the change shows in these places.

- Every view of every level is new: GDS, netlists, SPEF, Liberty, the top's
  DEF and its own abstract and timing views.
- Each level carries groups of spare cells, named ``spare_*``, listed in the
  hand-off (see Metal-only ECOs). They serve no function, but their leakage and
  the spare flops' clock pins are in the power figures.
- The angle partition is laid out from the sources instead of release 1.1's
  ECO, so its scan chains are stitched afresh (388 to 389 flops).
- The spare flops are on every level's clock tree and in its scan chains.

Changes in release 1.2
======================

Release 1.2 gates each SRAM clock with the access enable of its port and
rebuilds the lanes and the top around it. The function, the ports, the
outline of every level, every pin, the bump positions, the die area, the
reset and scan rules and the port budgets are those of release 1.1, and the
angle partition is release 1.1's layout unchanged. For the chip team the
change shows in these places.

- Power over the top-level workload falls from 305.6 mW to about 198 mW, and a
  lane's from 70.4 mW to 44.9 mW. Nearly all of the saving is on the SRAM clock
  pins, which now toggle only in cycles that access the macro. The figures
  rest on the kit's typical-only SRAM views, which charge a full access on
  every clock edge. A compiled SRAM that gates its own clock inside would make
  the saving smaller (specification, section Power).
- The static drop falls with the power, and the bumps and the supply grid are
  unchanged.
- The lanes' views are new. Their clock latency at SS is 215 ps from the lane's
  ``clk`` pin, 3 ps more than in release 1.1, and their abstract equals
  release 1.1's pin for pin.
- The top's clock reaches the partitions' pins through a balanced trunk of its
  own, so every register of the block is clocked about 90 ps earlier than in
  release 1.1 at SS (table in section Clock), and the top's Liberty views carry
  the lower latency.
- In scan shift every gate is open, so shift power and shift timing are
  unchanged in kind.

Changes in release 1.1
======================

Release 1.1 declares a hit when Lc >= est + conv(threshold), where release 1.0
tested strictly above (Naseberry-CFAR interface, section Detection). The ports,
the outline, every pin, the record formats, the clocking, the reset rules, the
budgets and the port table's budgets are those of release 1.0. For the chip
team the change shows in these places.

- Software and models that check the detection list must test at equality.
- The noise field (bits 38:27) of a hit record reaches 2,048 at threshold 0, so
  bit 38 can be set. Software that reads only 11 bits of the field takes such
  an estimate as 0.
- At threshold 0 every tested cell at its estimate is a hit, and a tile of
  zero cells sends a hit for every tested cell until the staging queue is full
  and drops the rest. The summary counts both.
- The angle partition is the ECO'd layout. Its abstract, pins and timing
  budgets are unchanged, its GDS, netlist, SPEF and Liberty views are new, and
  the top's GDS is merged again. Its scan chains hold up to 391 flops.
- The hand-off adds the top's own LEF abstract and Liberty views, since the
  SoC places two engines as blocks.

Hand-off views
==============

Each level is signed off on its own, the partitions first, because the top's
sign-off run loads each partition instance with the power of that partition's
passed run. ``make handoff`` builds the layouts of all three levels where they
are not yet built, writes the views below and gathers them in
``build/handoff``, one folder for each level and the port table beside them.
``build/handoff/files.sha256`` lists every file with its SHA-256 checksum, in
the form that ``sha256sum -c`` reads. Every step is stamped by the content of
what it reads, like the layout stages, so a second run with nothing changed
copies nothing. LEVEL stands for ``cfar_lane``, ``cfar_angle`` or
``cfar_top``, MODE for ``func`` (the locked 937 ps set), ``func_1200`` (the
1.2 GHz grade's) or ``shift`` (both grades) and CORNER for SS, TT or FF.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - Files
     - Written by
   * - GDS
     - ``LEVEL.gds``
     - ``flow/merge_gds.py`` from the final DEF (``make final``,
       ``make final-top``). The top's GDS holds the partitions' own GDS in
       place of their abstracts. The kit has no drawn view of the SRAM macros,
       so they are empty cells.
   * - LEF
     - ``cfar_lane.lef``, ``cfar_angle.lef``
     - The finishing stage of each partition, as an abstract with pins on M4
       and M5, supply pins on M6 and obstructions up to M6. The delivered file
       is the copy that the top was built on (``build/cfar_top/abstracts``).
   * - Liberty
     - ``cfar_lane_CORNER.lib``, ``cfar_angle_CORNER.lib``
     - ``flow/views.tcl``, each in a session of its own corner, from the
       routed database, the finishing stage's parasitics and ``func.sdc``
       without its driving cells (``views.sdc``).
   * - netlist
     - ``LEVEL.v``
     - The finishing stage, without fill and tap cells and with the scan
       chains stitched. The top's netlist instantiates the partitions as cells.
   * - DEF
     - ``cfar_top.def``
     - The top's finishing stage.
   * - SPEF
     - ``LEVEL_CORNER.spef``
     - The extraction stage (``flow/extract.tcl``) from the routed database,
       with the coupling capacitances, one file for each corner. The kit's
       extraction rules hold one model, which every corner takes, so the three
       files of a level are equal.
   * - SDC
     - ``LEVEL_MODE_CORNER.sdc``
     - ``flow/handoff_sdc.tcl`` from the project's constraints (see
       Stand-alone constraints).
   * - port table
     - ``port_table.rst``
     - A copy of Partition port budgets.

The SPEF that the finishing stages write for their own timing reports and
the Liberty views (``final.spef``) counts the couplings as ground capacitance
and is not delivered. The macros have typical-only
timing views, derated by 10% in the SDC, so every timing figure that passes
through a macro is an estimate.

The top is built on the partitions' finished abstracts and timing views. Its
finishing stage (``flow/finish_top.tcl``, ``make final-top``) is part of the
flow. It checks the routing and the supply grid, in which each partition must
reach the M8 and M9 mesh through its via stacks, writes the DEF and the
netlist, stops if a signal wire lies above M7, extracts the parasitics and
reports timing at SS and FF with the partitions' Liberty views. The top's GDS
is then streamed from that DEF. The hand-off of release 1.0 has no LEF
abstract and no Liberty view of the top.

Release 1.1
-----------

Release 1.1 changes only the angle partition, by an ECO on its routed layout,
and keeps its abstract. The top's layout is release 1.0's, so its DEF,
netlist and SPEF are unchanged, and its GDS is merged again with the ECO'd
partition's. At commit ef74e24, ``make handoff`` gathers the views of release
1.1 in ``build/handoff_eco1`` in the same form as above: the lanes' views of
release 1.0, the ECO'd angle partition's GDS, netlist, SPEF and Liberty with
its abstract of release 1.0, the top's merged GDS, netlist, DEF and SPEF, the
SDC of the angle partition and the top resolved again on the ECO'd views, and
the top's own views below. ``make handoff-1.0`` there writes release 1.0's.
From release 1.2, ``make handoff`` writes release 1.2's views in
``build/handoff`` in the same form: the new lanes, release 1.1's angle
partition, the new top and the top's own views below. From release 1.3 it writes every level's new
views and each level's spare list (``LEVEL/LEVEL_spares.tsv``). Release 1.4's
hand-off, with the ECO'd angle partition and its change list, builds from
release 1.4's commit 9be6664. In release 2.0, ``make handoff`` writes every
level from its own build folder (``build/cfar_lane``, ``build/cfar_angle`` and
``build/cfar_top``), the one layout that both grades judge. The SDC files are
resolved from the locked 937 ps sets (``constraints/LEVEL/func.sdc`` and
``shift.sdc``), and the Liberty views are written with ``func.sdc``.

.. list-table::
   :header-rows: 1
   :widths: 14 34 52

   * - View
     - Files
     - Written by
   * - LEF
     - ``cfar_top.lef``
     - ``flow/top_views.tcl`` (``make top-views``), from the top's routed
       database, as an abstract with the signal pins on M4 and M7,
       obstructions up to M9, and the M9 supply straps as the VDD and VSS
       pins, which the SoC grid joins.
   * - Liberty
     - ``cfar_top_CORNER.lib``
     - ``flow/top_views.tcl``, each in a session of its own corner, from the
       routed database, the finishing stage's parasitics, the partitions'
       Liberty views and ``func.sdc`` without its driving cells.

The top's Liberty views hold the clock tree in the clock pin's clock-tree
path and no derate, so a user sets the top's derates and a propagated clock.
The maximum delay of ``rst_n``, which ignores the clock latency, must be set as
the top's SDC sets it, since the view's setup arc of ``rst_n`` holds that
latency. ``make top-views-check`` times two instances of the top from these
views and compares their port slacks with the top's own (run record Abstract
and timing views of the top).

Stand-alone constraints
=======================

Every SDC of the project sources the sign-off command's helper
(``/opt/signoff/sdc.tcl``) for the mean clock arrival, because every port
budget counts from the mean clock arrival at the level's registers. Once the
clock tree is built, the helper sets the clock propagated and
``at_mean_arrival clk`` returns ``-clock clk -reference_pin PIN``, where PIN is
the clock pin of the register whose arrival lies nearest the mean at the
session's corner. A timer without that file can't read these SDC files, so the
hand-off has its own.

``flow/handoff_sdc.tcl`` writes one SDC for each level, mode and corner. It
reads the level's project SDC in plain OpenROAD on the delivered netlist and
that corner's SPEF, one corner in the session and the tree marked as built, as
the flow times the routed layout. It then writes the SDC again with two
changes: the line that sources the helper becomes ``set_propagated_clock``,
and the call of ``at_mean_arrival`` becomes the words that it returned. In the
lane's functional SDC at SS, for example,

.. code-block:: tcl

   source /opt/signoff/sdc.tcl
   set outside [at_mean_arrival clk]

becomes

.. code-block:: tcl

   # clock arrival at SS
   set_propagated_clock [get_clocks {clk}]
   set outside [list -clock clk -reference_pin [get_pins {PIN}]]

with the name of that register's clock pin for PIN. Every other line,
budgets, derates, exceptions and comments, is the project's own, so a change
of the constraints reaches the hand-off through ``make handoff``. The delivered
files use Tcl variables, ``expr`` and ``{*}`` as the project's do, and read no
other file.

The register nearest the mean is a different one at each corner, so there is
one file for each corner. Each file is meant for a session of its own corner,
as the sign-off command times each corner. A file written for another corner
moves the port budgets by a few picoseconds, which the run record Stand-alone
hand-off constraints shows.

``make handoff-sdc-check`` times every level in both modes at every corner
twice in plain OpenROAD on the delivered netlist and SPEF, once with the
project's SDC and the helper and once with the delivered SDC. It fails on any
difference in setup or hold WNS or TNS or in the worst slack from the inputs
or to the outputs, on a session that gives no figures, on a warning while the
delivered SDC is read and on any file that the delivered SDC opens outside
``build/handoff``. ``make handoff-sdc-check-bad`` passes only when the check
fails on two bad inputs: the lane's SDC resolved before the clock tree, and
the project's own SDC given as the delivered one.

Placement of the partitions
===========================

The top instantiates the partitions without a parameter, because every level
takes ``CELLS_PER_CYCLE`` from the package ``cfar_sizing``, so one abstract and
one set of views serve all instances of a partition. The top's floorplan
computes the die from the abstracts and places every block by query, west to
east. The die is 703.68 x 138.36 um. Each block is placed one M4 track short of the
channel width, because the placer moves a block by up to a track to put its
pins on the grid. Coordinates are those of the lower left corner of the placed
block in the layout with the partitions at 52%.

.. list-table::
   :header-rows: 1
   :widths: 30 14 28 28

   * - Instance
     - Orientation
     - x (um)
     - y (um)
   * - ``u_lane0``
     - MY
     - 6.024
     - 0
   * - ``u_lane1``
     - MY
     - 155.352
     - 0
   * - ``u_angle``
     - R0
     - 304.704
     - 12.288
   * - ``u_lane2``
     - R0
     - 410.832
     - 0
   * - ``u_lane3``
     - R0
     - 560.160
     - 0
   * - record FIFO (``fakeregfile_32x46``)
     - R0
     - 403.752
     - 15.840

The western lanes are mirrored so that every lane's inner edge faces
``u_angle``. The channels come out between 11.952 and 11.976 um wide. The
record FIFO stands against the keep-out of ``u_lane2`` with its pins facing the
channel. ``u_angle`` stands on the south strip, which holds the output
registers of ``m_axis_det``.

Link pins
---------

Every link bus lies on M4, one pin on every second track, with bit 0 at the
south and the valid bit last. Mirroring keeps pin heights, so each bus runs
straight across its channel. In die coordinates the buses stand at these
heights.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Path
     - Channel
     - y (um)
   * - ``u_lane0.sum_*`` to ``u_lane1.ft_in_*``
     - west outer
     - 95.004 to 118.044
   * - ``u_lane1.sum_*`` to a top register, then ``u_angle.sum1_*``
     - west of ``u_angle``
     - 95.004 to 118.044
   * - ``u_lane1.ft_out_*`` to ``u_angle.sum0_*``
     - west of ``u_angle``
     - 64.044 to 87.084
   * - ``u_lane2.ft_out_*`` to ``u_angle.sum3_*``
     - east of ``u_angle``
     - 64.044 to 87.084
   * - ``u_lane2.sum_*`` to a top register, then ``u_angle.sum2_*``
     - east of ``u_angle``
     - 95.004 to 118.044
   * - ``u_lane3.sum_*`` to ``u_lane2.ft_in_*``
     - east outer
     - 95.004 to 118.044
   * - ``u_angle.rec_*`` to the record FIFO
     - east of ``u_angle``
     - 13.788 to 18.396

The ``ft_in_*`` pins of ``u_lane0`` and ``u_lane3`` lie on the short die edges
and are tied low by tie cells in the end strips, and their ``ft_out_*`` are
left open. The remaining partition pins (``clk``, ``rst_n``, ``scan_*``,
``wr_*``, ``cfg_*``, ``ctl_*`` and ``stat_*``) are on M5 on the north edges and
are reached from the north strip. Top signals cross a partition on M7 only.

Top pins
--------

The north and south pins are on M7. The cube stream pins lie in the centre
third of the north edge and the record stream pins on the south edge under
``u_angle``. ``clk`` enters at the centre of the north edge, and ``rst_n`` and
``scan_en`` within 10 um of it. The scan pins are on M4 on the short edges, each
on the side of the level that owns its chain.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Edge
     - ``scan_in`` and ``scan_out`` bits
   * - west
     - 39:0 (``u_lane0``, ``u_lane1``), 99:80 (``u_angle``), 105:100 (top)
   * - east
     - 79:40 (``u_lane2``, ``u_lane3``), 111:106 (top)

Power
=====

Each partition has M1 and M2 rails and M5 and M6 straps at a 4.32 um pitch, and
the lane has extra M5 straps over its macros. A partition's M6 straps are its
supply pins, and it uses nothing above M6. The top has its own rails, M5 straps
at a 2.16 um pitch and M6 straps at a 2.16 um pitch in the strips and channels,
and 0.312 um M5 straps at a 1.08 um pitch over the record FIFO. M9 carries the
supply over the whole die in straps 1.5 um wide at a 5 um pitch for each net,
1 um apart. Every crossing of an M6 strap, the top's or a partition's, with an
M9 strap of the same net gets a via stack through M7 and M8 of two columns of
cuts, so that its M7 landing stays within the 640 nm that M7 allows across
its direction. M7 is left free for the signals that cross the partitions. M8
carries 1.6 um straps over the partitions only, at a 60 um pitch for each net,
because a stack is left out wherever an M8 strap lies over or beside its M6
strap. Where an M9 strap straddles a partition's edge, the few stacks in the
channel that would stand against the end of an M8 strap are left out.

The die is fed from bumps on M9. They are 16 um pads, VDD and VSS alternating in
both directions, in 27 columns at a 25.2 um pitch and 6 rows at a 24.4 um pitch
(81 VDD and 81 VSS), the first a VDD pad at (24.312, 8.18) um. The grid starts
over the middle of ``u_lane0``, and its pitch brings a column within 1.9 um of
the middle of every lane, because the top's drop analysis loads a partition at
the middle of each of its supply straps. The top's power grid stage stops if a
lane's middle is more than 3.5 um from a column, or if a pad has fewer than two
M9 straps of its own net under it. That stage writes
the bump centres to ``build/cfar_top/bumps.txt`` and the source points of the IR
analysis, every 2 um over the pad's height on each M9 strap under a pad, to
``build/cfar_top/power_sources.toml``, which ``make power-sources`` copies into
the top's sign-off configuration. The IR budget of each level and the macro
power are given in the specification's section Static IR.

Each partition is analysed alone with its supply pins as ideal sources, and the
top with the partitions in place. The top loads every instance of a partition
with the power of that partition's own sign-off run (70.4 mW for each lane,
62.8 mW of it in the macros, and 11.7 mW for ``u_angle``), spread over the
middles of the partition's supply straps. The drops of the two levels add, and
the sum is within the specification's 3%.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - Budget
     - VDD drop
     - VSS drop
   * - ``cfar_lane``
     - 0.5%
     - 0.35%
     - 0.31%
   * - ``cfar_angle``
     - 0.5%
     - 0.10%
     - 0.10%
   * - ``cfar_top``
     - 2.5%
     - 1.67% at ``u_lane3``
     - 2.07% at ``u_lane2``

These figures are estimates, because the macros' power rests on their
typical-only views and the specification's figures rather than on a
characterized view.

Clock
=====

``clk`` is the only clock, in the functional mode and in scan shift. From its
pin it runs as a trunk in the north strip to the middle of each partition's
north edge, where the partition's ``clk`` pin is. Each partition builds its own
tree for an insertion target of 240 ps at SS. The partitions' Liberty views
carry that delay, and the top balances its own registers and the record FIFO's
clock pins against it. There is no generated clock and no other domain. The
mean clock arrival at each level's registers, from the level's own ``clk`` pin,
is as follows.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Level
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``cfar_lane``
     - 206
     - not measured
     - 121
   * - ``cfar_angle``
     - 213
     - not measured
     - 128
   * - ``cfar_top``
     - 369
     - not measured
     - 212

These are release 2.0's, from ``make clock-figures`` on the release run's
layouts, which reports SS and FF. Release 1.3 had 215, 158 and 125 ps at the
lanes, 218, 162 and 130 ps at ``u_angle`` and 371, 269 and 210 ps at the top.
Release 1.1 had 211, 155 and 123 ps at the lanes and 461, 339 and 270 ps at
the top. Timed flat at SS in release 1.2, the clock reaches the lanes'
registers 388 ps after the top's ``clk`` pin on average (mean of early and late
arrivals), ``u_angle``'s and the top's own 396 ps, so the levels' means lie
within 9 ps of each other. The sign-off command
checks the clock slew at TT at every level (at most 60 ps).

Reset
=====

``rst_n`` is asynchronous and active low. It reaches only the two-flop
synchronizer in the top, within one clock period of wire (a maximum delay in
the top's SDC) and with no hold relation. The synchronized reset reaches each
partition's ``rst_n`` pin through two registered stages of the top. A
partition's ``rst_n`` is synchronous and must be driven only by those stages.
``rst_n`` must be held low for at least four clock cycles. Every level leaves
reset on the sixth rising edge after ``rst_n`` rises, and the first cube beat
can move on the seventh. The edges at which each port closes and opens are
given in the section Reset of the interface specification.

Scan
====

The 112 chains map onto the levels as the interface specification's section
Scan chains gives. Every level has its chains stitched by location after a
first placement, so the RTL ties every ``scan_out`` low and only the netlists
from placement on carry chains. ``scan_en`` drives the scan flops and the test
enable of every clock gate. It is held low in the functional mode. In the shift
mode ``scan_en`` is high and ``clk`` runs at 10 ns, and every chain shifts from
its ``scan_in`` to its ``scan_out`` pin without another control. In release 2.0
a lane's 20 chains hold 209 or 210 flops, ``u_angle``'s 20 chains 389 or 390
and the top's 12 chains 278 to 286, spare flops included. No chain starts on a
spare flop at the top. ``make scan`` shifts a pattern through all 112 chains of the
final netlists.

Port budgets
============

Each partition type has one constraint set, which holds in every instance. Its
port budgets count from the mean clock arrival at the partition's registers,
and its minimum delays are set by the fastest scan flop. Both are derived and
listed in Partition port budgets, which also gives each budget before and after
the rebudget from the first flat timing and the flat arrival in each lane
instance. The table serves the chip team in two ways. A change at the top that
moves a link register or reroutes a bus must keep every flat arrival within
the budget of its port. And no lane instance may take a constraint of its own,
because the hand-off is complete only when flat timing across both levels
passes at SS and FF with the one rebudgeted set. The top's own port budgets
toward the fabric and the DSP cluster are given in the specification's section
Budgets.

Metal-only ECOs
===============

Every level carries groups of spare cells on a regular grid, so that a change
found after the base layers are fixed can be made in metal alone (Naseberry-CFAR
specification, section Spare cells). Each group holds two inverters, a NAND2,
a NOR2, an AOI22, an OAI22, an XOR2, a BUFx4f, a scan flop and one TIELO and
one TIEHI, all RVT, and every standard cell of a level lies within 19.5 um of a
cell of each kind. ``make handoff`` delivers each level's list of spares as
``LEVEL/LEVEL_spares.tsv`` (instance, cell, centre x and y in um in the level's
own coordinates, and whether an ECO uses it). The list is written by the spare
check from the routed database.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells
     - Where
   * - ``cfar_lane`` (each)
     - 60
     - 660
     - on the grid over the logic column and the band, and along the pin
       channels between the bank pairs
   * - ``cfar_angle``
     - 42
     - 462
     - on the grid over the whole core
   * - ``cfar_top``
     - 98
     - 1,078
     - along the north strip, the four channels, the end strips and the south
       strip

A gate's inputs and the flop's D are tied to its group's ``TIELOx1``, and
every output is open. The gates and tie cells are fixed and don't-touch. A
spare flop is clocked from its level's tree and sits in a scan chain, so an
ECO that uses it reconnects only D and the loads of QN, and never a clock or a
chain. A metal-only change disconnects a spare's inputs from the tie net,
connects them and its output to the nets of the change, and reroutes those
nets on M1 to M6 in a partition or M1 to M7 at the top. No cell, tap or filler
moves, so the base layers stay as released.

The next ECO's sign-off configuration names the spares that it uses in the
``except`` list of its ``[frozen]`` table, for example
``except = ["spare_g07_nand2_1", "spare_g07_inv_1"]``. The project's spare
check (``make spare-check``) reads that list, judges only the other spares,
and gives the reach over the spares that remain. A spare used from a partition
changes that partition's GDS, netlist, SPEF and Liberty, not its abstract.

Release 1.4's ECO was checked with a list of its own of the used and freed
cells, which held each used spare to its master, place and use and reported
the reach as a figure. That check builds from release 1.4's commit. The
spares of the release 2.0 layouts are on the same grid as release 1.3's, and
no ECO has used them.

What was not run or not checked
===============================

- The kit has no LVS deck. The sign-off command traces the GDS's metal and vias
  to the cells' pins and extracts no device, and it takes the SRAM macros and
  the record FIFO as their LEF pins, since the kit has no drawn view of them.
- The sign-off command runs the DRC deck on a sample of each layout's windows
  (37 of 182 at the lane, 36 of 120 at ``u_angle`` and 199 of 994 at the top).
  A second sample of the same size passed as well (run record Release 1.0), and
  the rest of each die was not checked by the deck. Markers of the rules that
  stock blocks of the kit break too are counted but not judged.
- The kit has no antenna rules, so no antenna check ran.
- Only static IR drop was analysed. Dynamic drop and electromigration were not.
  The top's drop rests on the sign-off command's model of a partition's load,
  which it spreads over the middles of the partition's supply straps.
- SRAM timing and power come from typical-only views and the specification's
  macro power, so every figure that includes them is an estimate. The saving of
  release 1.2 rests on those views charging a full access on every clock edge.
- The macro clock check of release 1.2 runs in the tree stages and on the final
  parasitics (``make clock-figures``). The router does not run it, and its
  landing step can make a pin earlier but not later.
- Release 1.0 has no LEF abstract and no Liberty view of ``cfar_top``. Those
  of releases 1.1 and 1.2 were read by OpenROAD alone, and only in the
  functional mode.
  No SoC placement, grid or routing was tried on the abstract.
- No metal-only ECO has been made on the spare cells of release 2.0. Release
  1.4's ECO used five spares of group ``g05`` of release 1.3's angle
  partition, and builds from its own commit. The project's spare check
  (``make spare-check``) judges the wiring, places and reach of the 2.0
  spares, but no change has been routed to them.
- In release 1.3 the top's spare flops were clocked from a tree of their own,
  balanced with the registers at SS only, and came up to 16 ps after the
  top's latest register there. For release 2.0 the specification requires
  them within the register arrivals at SS and FF (Naseberry-CFAR
  specification, section Speed grade of 1.2 GHz), and no routed 2.0 layout
  has shown that yet. An ECO that uses one of them should time it at every
  corner.
- ``make handoff`` does not yet resolve the stand-alone SDC of the 833 ps
  sets, so those were not timed against the project's own.
- The three SPEF files of a level are equal, because the kit's extraction rules
  hold one model.
- The delivered SDC files were timed against the project's own in OpenROAD
  only (run record Stand-alone hand-off constraints), not in another timer.

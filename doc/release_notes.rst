============================
Naseberry-CFAR release notes
============================

Each release of Naseberry-CFAR builds from its release commit. The sections
below stand as they were written in the README at each release, newest first,
and the make targets and sign-off configurations that they name are those of
their commit. Only the markup and the links to other files changed when they
moved here.

Release 1.4
===========

This section stands as it was written at release 1.4. Release 1.4 builds from
its commit 9be6664 (``make signoff`` there), and the make targets and
configurations named here are that commit's. Its figures are in
`runs/release_1_4.rst <../runs/release_1_4.rst>`__.

Release 1.4 is commit 9be6664. ``rtl/``, ``tb/``, ``model/`` and ``tests/`` keep release
1.3's sources; the change to the RTL (``angle_queue`` gains ``overflow_q``, set by
a drop and cleared at ``close`` and at reset, into summary bit 40), the model,
the benches and the model tests is a set of patches in ``eco/`` that make
applies to a copy in ``build/eco2``. The ECO (``flow/eco2_angle.tcl``, ``make
eco2-final``) runs on release 1.3's routed angle partition after its final DEF
and GDS and the top's have matched release 1.3's checksums, and writes
``build/cfar_angle_eco2``. The top of release 1.4 is release 1.3's top layout,
unchanged, with the ECO'd partition merged into its GDS. ``make signoff`` signs
off ``signoff/cfar_lane.toml`` (release 1.3's lane, unchanged),
``signoff/cfar_angle_eco2.toml`` and ``signoff/cfar_top_eco2.toml``.

Closed:

- The interface's section Summary record gives bit 40 ``overflow`` for release
  1.4 and release 1.3's 0. The specification's section ECO for release 1.4
  (section Overflow bit from release 2.0), written from release 1.3's routed
  database before an ECO database was judged: the register form over the 16-bit compare, the record register's
  select read at SS (the change goes into its hold term, away from the hit
  data that sets its 71.2 ps), the five spares of ``g05`` with their pins, no
  freed gate, thirteen changed nets and the masks expected.
- The patched copy: release 1.3's ``angle_queue`` fails the patched top bench's
  dense and stall runs and the partition bench as three faults; the patched
  model tests (49), partition bench (14 runs at two sizes), top bench at two
  cells a cycle, the four-state check and the duty run pass on the copy.
- The ECO stage: every object found by query from ``angle_queue``'s registers,
  the nearest group with the five cells free, nets that only lose pins trimmed
  and every other net's wire kept, no cell added, removed, moved or resized
  (the stage stops otherwise), 0 routing violations, the abstract byte-equal
  to release 1.3's, and the change list (``scripts/eco_changes.py``) from the two
  final DEFs. ``make base-check`` and its bad case (the sums swapped) guard the
  start.
- The spare check after an ECO (``make spare-check-cfar_angle_eco2``): the reach
  as a figure per kind, the used spares' master, place and use by kind, freed
  cells' outputs and inputs, and the unused spares under release 1.3's rules;
  its bad cases give 13 of 13.
- **SIGNOFF PASS** on ``cfar_lane``, ``cfar_angle_eco2`` and ``cfar_top_eco2``, with
  frozen passing, 0 cells added, removed, moved or resized, the power goals
  met and ``signoff/pending`` empty. ``signoff run --release`` then passed on each
  configuration.
- The own checks on the 1.4 layouts: flat timing at SS and FF in both modes,
  the port table's flat arrivals measured again against the unchanged budgets
  (one figure moved, design review O7), scan shift through all 112 chains, the
  four-state check on the patched copy, floorplan, SLVT, clock figures, duty,
  the spare checks and their bad cases, the abstracts, the release 1.3
  checksums' bad case, the lane's proof and the top's own views.
- ``make handoff`` writes the 1.4 views (51 files) with the change list and the
  spare list after the ECO, and ``make handoff-sdc-check`` found 18 of 18
  delivered SDC to time as the project's own; ``make bench-p2-eco2`` passed 12 of
  12 runs at 8,222 cycles a tile. The integration notes' section Changes in
  release 1.4 names the masks that a respin of the partition needs.
- Release runs from a clean checkout of 9be6664: ``make -j 3 signoff`` passed
  every step in 3,913 s, and ``signoff run --release`` passed on the lane (29
  checks), ``cfar_angle_eco2`` (30) and ``cfar_top_eco2`` (32)
  (`runs/release_1_4.rst <../runs/release_1_4.rst>`__). A first clean checkout, of
  3035bea, was stopped when the working build's own checks found that
  ``port-table-check-eco2`` failed on release 1.3's port table.
- The design review's O1 to O3, and O4 to O7 found while building, each with
  its fix and covering run (`runs/eco_overflow.rst <../runs/eco_overflow.rst>`__).
- CI (``make ci``, now with release 1.4's patched copy, its model tests and
  four-state check, the lock, design, bench, coverage and mutants of both ECO
  configurations, and the bad cases of the spare check after an ECO): 33 passed,
  0 failed, from a fresh clone of 9be6664 with an empty HOME, one job at a time
  beside the release run, in 2,100 s, and from a fresh clone of 0af1ee0 with
  three jobs, beside the hand-off's SDC check for its first two minutes, in
  865 s (14.5 minutes in all with the package install). Commits after 9be6664
  change documents and records, one unused make variable, the spare check's list
  readers and reach search (each now one proc), the trim of the ECO stage (a
  wire that runs past a via keeps it) and a dead loop of the change-list script;
  the ECO's DEF, GDS and change list and every spare check's log and list were
  rebuilt byte-identical. CI from a fresh clone of e0a599d, the last of them,
  with three jobs and an empty HOME: 33 passed, 0 failed in 881 s.

Open, or known and not fixed:

- The router took M5 for three of the change's nets although their global
  route kept to M2 to M4, so the respin needs V4 and M5 besides the M1 to M4
  and V1 to V3 that the specification expected. Blocking M5 over the change
  rerouted 108 neighbouring nets and was dropped.
- After the ECO four kinds (NAND2, AOI22, OAI22, flop) have up to 28 standard
  cells beyond the 19.5 um reach, around group ``g05``; a second ECO there would
  take the next group's spares.
- ``make handoff`` reads the ECO'd partition's files through a stamp of their
  checksums rather than as prerequisites, so on an empty build folder it stops
  with the list of missing files until ``make eco2-final`` (or ``make signoff``)
  has built them; it does not build them itself.
- Nothing compares the ``[frozen]`` table's ``except`` with the ECO's list of used
  spares (``flow/settings/cfar_angle_eco2_spares.txt``); the sign-off's frozen
  check and the spare check each hold their own list.
- The sign-off command's RTL match rests 143 of 23,294 compare points of the
  ECO'd partition on random cycles (release 1.3: 192); the equivalence with
  the resynthesized patched RTL is a full proof.
- As release 1.3: the top's spare flops are balanced at SS only (sign-off top
  clock skew 43.3 ps), the savings rest on typical-only SRAM views, the mutant
  survivors and DRC window sample as below, no shift-mode top view, and no
  chip-level tool has read the top's LEF.

Targets and results
-------------------

Figures come from release 1.4: one run of ``make -j 3 signoff`` from a clean
checkout of commit 9be6664, which built release 1.3's levels from the sources,
checked the angle partition's and the top's final DEF and GDS against release
1.3's by checksum, made the ECO, assembled the top on it, ran the sign-off
command in full on ``cfar_lane``, ``cfar_angle_eco2`` and ``cfar_top_eco2`` and then
the project's own checks, followed by ``signoff run --release`` on each of the
three configurations and ``make handoff`` in the same checkout
(`runs/release_1_4.rst <../runs/release_1_4.rst>`__). SRAM timing and power rest on
the kit's typical-only views, so figures that include them are estimates.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification
     - Measured
     - Run
   * - metal-only ECO
     - no cell added, removed, moved or resized; base layers, pins, pin order and outline kept
     - 0, 0, 0, 0; 5 spares of group ``g05`` used, no gate freed; 13 nets rerouted; masks M1 to M5 and V1 to V4 changed, V5 to M9 and every base layer held
     - sign-off, frozen and goals; change list
   * - clock, setup at SS, 5% OCV, 28 ps
     - slack >= 0 at 937 ps
     - lane +41.8 ps, angle +33.4 ps, top +35.2 ps; flat +26.3 ps
     - sign-off; ``make flat-timing-eco2``
   * - hold at SS and FF, 8 ps
     - slack >= 0
     - lane +8.0 ps, angle +9.2 ps, top +8.1 ps; flat +10.0 ps
     - sign-off; ``make flat-timing-eco2``
   * - the change's paths
     - slack >= 0
     - ``rec_data[40]`` +71.2 ps at SS as at release 1.3; through the spares into its select +269.0 ps
     - the ECO stage's timing report
   * - power over the top-level workload
     - goals: lane at most 47 mW, top at most 208 mW (specification, Power)
     - lane 45.08 mW, angle 11.60 mW, top 199.01 mW (as release 1.3)
     - sign-off, power and goals
   * - spare cells
     - release 1.3's levels: every standard cell within 19.5 um of an unused spare of each kind; after an ECO the reach is a figure
     - release 1.3: lane 19.2 um, angle 16.1 um, top 17.6 um; ECO'd angle: NAND2 21.8, AOI22 21.9, OAI22 21.7, flop 21.1 um, other kinds 16.0 um
     - ``make spare-check``, ``make spare-check-cfar_angle_eco2``
   * - register skew, own figure
     - at most 30 ps (specification, Clock tree)
     - lane 20.3 ps, angle 21.1 ps, top 28.4 ps (spare flops apart)
     - ``make clock-figures-eco2``
   * - tile period, P = 4
     - <= 6,400 cycles
     - 6,171
     - bench run ``workload`` (sign-off bench)
   * - tile period, P = 2
     - <= 8,400 cycles
     - 8,222
     - ``make bench-p2-eco2``
   * - placed cells
     - about 113,000
     - 110,474 with 3,780 spares (lane 15,561 x 4, angle 32,920, top 15,310)
     - sign-off
   * - die area
     - at most 99,100 um2 (goal)
     - 97,361 um2, 703.68 x 138.36 um, as release 1.1
     - sign-off, goals
   * - partition abstracts
     - the released ones
     - lane equal to release 1.2's, angle (1.3 and ECO'd) to release 1.1's
     - ``make abstract-check``
   * - port budgets
     - flat arrivals within the budgets
     - 23 of 23; ``u_angle``'s record outputs at 220 ps (budget 610; release 1.3: 208)
     - ``make port-table-check-eco2``
   * - scan chains
     - at most 400 flops
     - 112 chains of 209 to 389, the used spare flop in its chain, all shift
     - ``make scan-chip-eco2``
   * - static IR drop
     - 0.5% a partition, 2.5% top
     - lane 0.17%, angle 0.11%, top 1.33%
     - sign-off
   * - DRC, LVS
     - no error beyond a stock block's
     - clean at every level
     - sign-off
   * - coverage
     - 90% lines and branches
     - lane and angle 100% and 100%, top 99.8% and 99.6%
     - sign-off
   * - mutants, top-level bench alone
     - 85% of 30, 70% of 20
     - lane 96.7% / 85%, angle 100% / 90%, top 96.7% / 90%
     - ``signoff run --release``

The constraints set no slew limit on clock paths (``set_max_transition
-clock_path``), so the project has no clock-pin slew check of its own; the
sign-off command reads the slew at every clock pin at TT.

Release 1.3
===========

This section stands as it was written at release 1.3. Release 1.3 builds from
its commit 2b9d05c (``make signoff`` there), and the make targets and
configurations named here are that commit's. Its figures are in
`runs/release_1_3.rst <../runs/release_1_3.rst>`__.

Release 1.3 is commit 2b9d05c. Release 1.1's change is part of the sources
(``rtl/``, ``tb/``, ``model/``, ``tests/``), and the flow of its ECO, its patches and
its sign-off configuration have left. Every level is laid out from the sources
with groups of spare cells on a grid: two inverters, a NAND2, a NOR2, an
AOI22, an OAI22, an XOR2, a BUFx4f, a scan flop and one TIELO and one TIEHI
each, inputs tied low, outputs open, gates and tie cells fixed and
don't-touch, flops free on the clock tree and in the chains. The outlines,
pins, bumps, die and constraint sets are release 1.2's, and both partitions'
abstracts equal the released ones. ``signoff/cfar_lane.toml``,
``signoff/cfar_angle.toml`` and ``signoff/cfar_top.toml`` describe release 1.3
with release 1.2's power goals.

Closed:

- The fold of release 1.1's change into the sources, which the locked files
  now hold (the lock passes on 83 files). Release 1.0's angle RTL fails the
  top bench's ``equality`` run and the partition bench as two faults of
  ``cfar_angle.toml``.
- The specification's section Spare cells, written before a layout with
  spares was judged: the group, the reach of 19.5 um from a 50 ps slack reserve
  at SS (``make spare-reach``, from ``make endpoint-slack-LEVEL``), the 16 um pitch,
  the placement rules, what a metal-only ECO reconnects, and the counts and
  utilization of release 1.3.
- The spare stage (``flow/spares.tcl``, ``flow/spare_grid.tcl``), shared by the
  three levels with per-level settings, after global placement and around the
  floorplan's taps, before the chains, the tree and fill. The top's spare flops
  have a tree of their own, hung where it meets the registers.
- The spare check (``make spare-check``) on every final layout and on the placed
  partitions in CI: groups and kinds on their places, unused outputs open,
  inputs tied, each flop's master, place, clock and chain, and the reach of
  each kind, over the spares that an ECO's ``[frozen]`` ``except`` leaves unused.
  Its bad cases find 12 of 12 faults. ``make handoff`` delivers each level's
  spare list.
- **SIGNOFF PASS** on ``cfar_lane``, ``cfar_angle`` and ``cfar_top``, with the power
  goals met and ``signoff/pending`` empty. ``signoff run --release`` then passed on
  each configuration.
- The own checks on the 1.3 layouts: flat timing at SS and FF in both modes,
  the port table's flat arrivals measured again against the unchanged budgets,
  scan shift through all 112 chains, the four-state reset check, floorplan,
  SLVT, the clock figures of every level (the angle partition's now too),
  the enable duty, the spare check and its bad cases, the abstracts against
  the released ones, the lane's proof and the top's own views.
- The angle partition laid out from the sources: setup +33.4 ps and flat setup
  +26.3 ps, against release 1.1's +11.3 and +6.1 ps on the ECO's cut-bias
  path. Both are now limited by the path from the lane stream's input registers
  into the window's partial sums inside ``u_angle``.
- The record FIFO's delay buffer lands by the shared procs of
  ``flow/macro_clocks.tcl``, and is inserted only when the FIFO's pins come
  before the registers' mean.
- CI (``make ci``, now with mutants of the angle partition, the spare check on
  the placed partitions and its bad cases, and the angle partition's clock
  figures' bad case): 27 passed, 0 failed, from fresh clones with an empty
  HOME, one job at a time beside the release runs, of b466a37 in 1,032 s and
  of 072545a in 1,135 s, and of 7fe107a with three jobs in 476 s. Commits after 2b9d05c change documents and records,
  and three flow scripts read again after the release (stale comments, an unused
  setting, the register filter of the tree stages as one proc), whose place and
  tree stages rebuilt every level byte-identical to the release's (cts
  database, final DEF, GDS and netlist).
- Release runs from a clean checkout of 2b9d05c: ``make -j 3 signoff`` passed
  every step in 3,126 s, ``signoff run --release`` passed on the lane (29
  checks), the angle partition (28) and the top (30), ``make handoff`` wrote 50
  files with the three spare lists, ``make handoff-sdc-check`` found 18 of 18
  delivered SDC to time as the project's own, and ``make bench-p2`` passed 12 of
  12 runs at 8,222 cycles a tile (`runs/release_1_3.rst <../runs/release_1_3.rst>`__).
  A first clean checkout, of b466a37, failed only ``port-table-check``, since the
  port table held the top's flat arrivals from before its chains were kept
  from starting on a spare flop.
- The review S1 to S6 and S7 to S10, found while the change was built, each
  with its fix and covering run (`runs/spare_cells.rst <../runs/spare_cells.rst>`__).

Open, or known and not fixed:

- No metal-only ECO has been made on the spares yet. The check holds their
  wiring, places and reach.
- The top's spare flops are clocked from a tree balanced with the registers at
  SS only, and come up to 16 ps after the latest register there. The sign-off
  command's clock skew at the top, which counts them, rose from 30.0 to
  43.3 ps. A chain of the top therefore starts on a register, since the flow
  repairs no hold from a scan port.
- The lane's spares take 2.96% of its cell area, three times the angle
  partition's share, because the grid must follow its logic column, band and
  pin channels around the macros. The top's take 5.6%.
- The savings of release 1.2 rest on the kit's typical-only SRAM views, and the
  mutants, the top's drop analysis and the DRC sample are as for release 1.0
  below. The shift-mode timing view of the top was not written, and no
  chip-level tool has read the top's LEF.

Release 1.2
===========

This section stands as it was written at release 1.2. Release 1.2 builds from
its commit d59b99d (``make signoff`` there), and the make targets and
configurations named here are that commit's.

Release 1.2 is commit d59b99d. Every SRAM clock pin is gated with the
access enable of its port (``cube_bank``, ``colsum_ram``, ``record_ram``), and the
function is release 1.1's. The lanes and the top are new layouts on release
1.1's outlines, pins, bump positions and constraints. ``u_angle`` is release
1.1's partition, rebuilt as release 1.1 builds it (release 1.0's rules and the
ECO in ``flow/eco.mk``) and signed off by its unchanged configuration
``signoff/cfar_angle_eco1.toml``. ``signoff/cfar_lane.toml`` and
``signoff/cfar_top.toml`` describe release 1.2, with power goals, and their
benches are the patched testbench of release 1.1 on the patched copy with the
new lanes and top. Release 1.1's top configuration has left, since this commit
no longer builds that layout.

Closed:

- The specification's sections Power and Clock tree: release 1.1's power per
  level and clock figures, each macro's enable duty in the top-level workload
  (``make macro-duty``), the saving derived from them (25.5 mW a lane, 107.7 mW
  at the top), the power goals (lane 47 mW, top 208 mW), and the clock targets
  derived from the causes found.
- The RTL: ``clock_gate`` instances ``u_clock_gate``, ``u_write_clock_gate`` and
  ``u_read_clock_gate`` in the three wrappers, ``scan_en`` as their test enable.
  Release 1.0's testbench passes on ``rtl/``, and release 1.1's patched
  testbench on the patched copy with the new lanes and top.
- The lane's tree stage (``flow/cts_lane.tcl``) and the top's, on the procs of
  ``flow/macro_clocks.tcl``: a clock buffer of its own at each gated macro pin,
  the gate balanced by the tree builder, each pin landed at the registers'
  mean, and a stop where a pin is not behind its own gate or lies outside the
  registers' arrivals (``make macro-clocks-bad`` finds four faults made on
  purpose). Bank 2's early clock is gone.
- The top's partition pins through a hand-built trunk, 67 to 90 ps earlier
  than in release 1.1, and the top's register skew down to 25.2 ps by sizing
  the branches of its tree (`runs/power_recovery.rst <../runs/power_recovery.rst>`__).
- **SIGNOFF PASS** on ``cfar_lane``, ``cfar_angle_eco1`` and ``cfar_top``, with the
  power goals met and ``signoff/pending`` empty. ``signoff run --release`` then
  passed on each configuration.
- The own checks on the 1.2 layout: flat timing at SS and FF in both modes,
  the port table's flat arrivals measured again against release 1.0's budgets,
  scan shift through all 112 chains, the four-state reset check on ``rtl/`` and
  on the patched copy, floorplan, SLVT, the clock figures (every macro clock
  pin behind its own gate and within its registers' arrivals), the enable
  duty, the lane's proof, the top's own views against the top's timing, and
  the rebuilt angle partition against release 1.1's build, 25 files by
  checksum.
- ``make handoff`` writes the views of release 1.2 with the top's LEF and
  Liberty (47 files), and ``make handoff-sdc-check`` found every delivered SDC of
  release 1.2 to time as the project's own (18 of 18), which release 1.1 had
  left unrun.
- CI (``make ci``, now with the clock check's and the macro clock check's bad
  cases and the duty run): 28 passed, 0 failed, from fresh clones with an
  empty HOME, of c360b16 in 715 s (two jobs), of 44431fd in 986 s (one job,
  beside the first ``make signoff``), of 97559af in 621 s and of a112654 in
  626 s (three jobs).
  Commit d59b99d changes only the order of ``make signoff``'s steps against
  44431fd. The commits after it change documents and records, the tree
  stages' report of the gates' enable slacks, now one proc (lane and top
  rebuilt byte-identical to the release's: cts database, final DEF and GDS),
  and the port table's update, which now reads the run through the check's
  functions (table rewritten unchanged).
- A first ``make signoff`` from a clean checkout of 44431fd failed: the lane's
  sign-off run started before the ECO's step had written the patched copy that
  its bench reads. d59b99d orders the two
  (`runs/release_1_2.rst <../runs/release_1_2.rst>`__).

Open, or known and not fixed:

- The savings rest on the kit's typical-only SRAM views, which charge a full
  access on every clock edge. A compiled SRAM that gates its own clock inside
  would save less.
- The final spread of the lanes' clock pins at the top depends on the route by
  a few ps (0.5 ps here, 3.7 ps in one trial route), and the top's register
  skew of 25.2 ps ranged from 23.6 to 28.6 ps over neighbouring settings.
- At FF the top's trunk does not track the partitions' trees: the lanes'
  registers come about 14 ps after the top's, which costs flat setup at FF and
  nothing that fails.
- The top's clock slew at TT rose from 25.3 to 41.4 ps (limit 60 ps), from the
  smaller buffers that the branch sizing picks, and the top's hold repair
  keeps 10.2 ps where the other levels keep 10 ps, because at 10 ps its worst
  flow hold came to +10.0 ps and the lanes' pins routed 3.7 ps apart.
- The landing step can only make a macro pin earlier. The macro check runs in
  the tree stages and, on the final parasitics, in ``make clock-figures``; the
  router is not stopped by it.
- The mutants, the top's drop analysis and the DRC sample are as for release
  1.0 below. The shift-mode timing view of the top was not written, and no
  chip-level tool has read the top's LEF.

Where each view of release 1.2 is made:

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - lane GDS, LEF abstract, netlist, SPEF, Liberty at SS, TT, FF
     - ``make final`` and ``make handoff``
   * - angle partition of release 1.1: GDS, LEF (equal to release 1.0's), netlist, SPEF, Liberty at SS, TT, FF
     - ``make eco-final`` (``flow/eco.mk``) on release 1.0's routed ``cfar_angle``
   * - top GDS with the partitions merged, netlist, DEF, SPEF
     - ``make final-top`` and ``make handoff``
   * - top LEF abstract and Liberty at SS, TT, FF
     - ``make top-views`` (``flow/top_views.tcl``, one corner a session)
   * - stand-alone SDC of every level, mode and corner
     - ``make handoff`` (``flow/handoff_sdc.tcl``)
   * - port table
     - `doc/port_table.rst <port_table.rst>`__, copied by ``make handoff``
   * - all of them, with SHA-256 checksums
     - ``make handoff`` into ``build/handoff``

Release 1.1
===========

This section stands as it was written at release 1.1. Release 1.1 builds from
its commit ef74e24 (``make signoff`` there), and the make targets and
configurations named here are that commit's; release 1.2 above closes bank 2's
early clock.

Release 1.1 is commit ef74e24. A cell is a hit when Lc >= est + conv(threshold)
(Naseberry-CFAR interface, section Detection); everything else that the ports
show is release 1.0's. The RTL of release 1.0 stays in ``rtl/`` and is locked, and
make rebuilds release 1.0's databases from it. The change to the RTL, the model,
the model tests, the case generator and both benches is a set of patches in
``eco/``, which make applies to a copy under ``build/eco1``. The ECO
(``flow/eco.mk``, ``flow/eco_patch.py``, ``flow/eco_angle.tcl``) reads the routed
``cfar_angle`` of release 1.0 and writes ``build/cfar_angle_eco1``, signed off by
``signoff/cfar_angle_eco1.toml``. The top of release 1.1 is release 1.0's top
database with the ECO'd partition merged (``flow/top_eco.mk``,
``signoff/cfar_top_eco1.toml``). The configurations of release 1.0 stay in
``signoff/`` and describe release 1.0.

Closed:

- The specification of the change: the 1.1 rule and release 1.0's strict test
  in the interface, threshold 0, a hit's estimate of up to 2,048 and record bit
  38, and the specification's section ECO for release 1.1, which derived the
  change's size before the first ECO run and set the ECO's targets. The review
  of the change (E1 to E10 in the design review) with a test or run for each.
- The patched testbench passes on the 1.1 RTL and on the ECO'd netlists, and
  fails on release 1.0's RTL, which the ECO's configuration shows as two
  faults. Release 1.0's bench still passes on release 1.0's RTL.
- The ECO: 82 registers added as scan flops on their neighbours' clock leaves,
  in 11 runs of up to 8 flops in the existing chains, 265 cells added in all,
  none removed, resized or moved, 656 nets rerouted, the LEF abstract equal to
  release 1.0's, equivalence of every register with the synthesized 1.1 RTL.
  The first attempt (250 cells) missed setup by 214 ps and the second (322
  cells, 821 nets) missed the targets
  (`runs/eco_angle.rst <../runs/eco_angle.rst>`__).
- **SIGNOFF PASS** on ``cfar_lane``, ``cfar_angle_eco1`` and ``cfar_top_eco1``, with
  the frozen checks and the ECO's targets met and ``signoff/pending`` empty.
  ``signoff run --release`` then passed on each configuration (lane 28, angle 30
  and top 31 checks passed).
- The own checks on the 1.1 layout and RTL: flat timing at SS and FF in both
  modes, the port table's flat figures against it, scan shift through all 112
  chains, the four-state reset check on the patched RTL, floorplan, SLVT, the
  lane's proof, and the top's own views against the top's timing.
- The top's own LEF abstract and Liberty at SS, TT and FF, read by a timer in a
  wrapper of two engines within 1 ps of the top's own slacks
  (`runs/top_views.rst <../runs/top_views.rst>`__).
- ``make handoff`` writes the views of release 1.1 with the top's LEF and
  Liberty (47 files); ``make handoff-1.0`` writes release 1.0's.
- CI (``make ci``, now with the patched copy, its model tests, the four-state
  check on it and the ECO's configuration with coverage and mutants): 25
  passed, 0 failed, from a fresh clone of b213fe3 with an empty HOME, one job
  at a time beside the ``make signoff`` run, in 874 s, and from fresh clones of
  7dfa066 (419 s) and 4917ef1 (401 s) with three jobs. The commits after ef74e24 change the CI's
  installs, documents and records, and two make and Tcl files of the top's
  views (a shared stamp macro and a shared slack format), whose outputs were
  rebuilt byte-identical to the release's; none of the layouts.

Open, or known and not fixed:

- Setup margin inside ``u_angle`` is smaller than in release 1.0 (+11.3 ps
  against +21.5 ps, flat +6.1 ps against +15.9 ps), on the ECO's flagged cut
  bias.
- The gates that drove the old next state of record bit 38 and one inverter of
  the flagged bias adder are left without loads in the ECO'd partition, since a
  removed start cell would break the frozen placement.
- The top-level bench cannot make a hit with Lc = 2,048 and est = 0, since a
  plane that holds such a cell has a mean of at least 640; that case is tested
  by the partition bench and the model tests.
- The mutants, bank 2's early clock, the top's drop and the DRC sample are as
  for release 1.0 below. The shift-mode timing view of the top was not
  written.

Release 1.0
===========

This section stands as it was written at release 1.0; release 1.1 above
closes its last open item on the top's views. Release 1.0 builds from its commit 174a158, whose make targets it names. Release 1.0 is commit 174a158. From a clean checkout of it, ``make -j 3 signoff``
gave SIGNOFF PASS at every level and every own check passed, ``signoff run
--release`` then passed on every level (lane 28, angle 27 and top 30 checks
passed), ``make handoff`` built the views listed in
`runs/release.rst <../runs/release.rst>`__, and ``make handoff-sdc-check`` found every
delivered SDC to time as the project's own (18 of 18). The commits after it
change documents and records, the picture rule of the finished partitions, the
flat-timing report's clock figures (macros left out), the shared recipe of the
CI and sign-off steps and one shared reading of the timer's warnings, none of
the layouts.

Closed:

- The RTL of all three levels, with its testbench (eleven runs), the partition
  benches, the reference model and the specification. The RTL is frozen at
  commit ab61063; one assertion-only change followed at commit 67df10f (see
  `runs/index.rst <../runs/index.rst>`__).
- **SIGNOFF PASS** at every level, both modes, with the die-area goal met and
  ``signoff/pending`` empty. The partitions stand at 52% of their routed cores,
  within the one point either side that the floorplan check allows
  (`runs/partition_outline.rst <../runs/partition_outline.rst>`__).
- Flat timing of the three levels at SS and FF in both modes with the one
  rebudgeted constraint set, which holds in every lane instance with no
  constraint of its own; the port table gives the flat arrival in each.
- The project's own checks, each seen to fail on a bad input: scan shift
  through every chain, the four-state reset check, floorplan and scan targets,
  SLVT share, flat timing, the proof that the surviving ``held_centre_q`` mutant
  of the lane is equivalent, and the delivered SDC against the project's own.
- CI (``make ci``, with coverage and the partitions routed for the floorplan
  check): 21 passed, 0 failed, from a fresh clone with an empty HOME, at
  commit 174a158 in 546 s (two jobs, beside the ``make signoff`` run), at
  commit cd2b644 in 451 s and at commit 10e6ff9 in 424 s.

Open, or known and not fixed:

- Mutants that survive the top-level bench, each with its reason in
  `runs/signoff.rst <../runs/signoff.rst>`__: at the lane one is illegal by the
  configuration rules and one is proved equivalent by the project's proof (the
  command's own proof does not decide it). The others reach no port of the top:
  two at the lane and two at ``u_angle``, which the partitions' own benches
  catch, and at the top ``stat_valid`` stuck at 1, for which there is no test and
  no proof, only a written argument from the RTL and the specification that no
  allowed input shows it.
- Bank 2 of every lane is clocked about 140 ps before the lane's registers,
  because its clock buffer copies a buffer that drives other leaves. Every path
  to and from it is timed at sign-off and passes.
- The top's drop (2.07%) depends on how the sign-off analysis loads a
  partition, at the middle of each supply strap; the bump grid is placed for
  it.
- The flow writes no LEF and no Liberty view of the top. The sign-off command
  runs the DRC deck on a sample of windows, and the kit has no LVS deck (see
  the integration notes, section What was not run or not checked).

Where each view of release 1.1 is made:

.. list-table::
   :header-rows: 1

   * - View
     - Made by
   * - lane GDS, LEF abstract, netlist, Liberty at SS, TT, FF
     - ``make final`` (release 1.0's rules)
   * - ECO'd angle partition GDS, LEF (equal to release 1.0's), netlist, SPEF, Liberty at SS, TT, FF
     - ``make eco-final`` (``flow/eco.mk``)
   * - top GDS with the partitions merged, netlist, DEF, SPEF
     - ``make final-top-eco`` (release 1.0's top database, ``flow/merge_gds.py``)
   * - top LEF abstract and Liberty at SS, TT, FF
     - ``make top-views`` (``flow/top_views.tcl``, one corner a session)
   * - stand-alone SDC of every level, mode and corner
     - ``make handoff`` (``flow/handoff_sdc.tcl``)
   * - port table
     - `doc/port_table.rst <port_table.rst>`__, copied by ``make handoff``
   * - all of them, with SHA-256 checksums
     - ``make handoff`` into ``build/handoff_eco1``

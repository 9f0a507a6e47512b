# Naseberry-CFAR

Naseberry-CFAR is the range-Doppler-angle CFAR detector of a 4D imaging radar
SoC, in ASAP7 at 937 ps (1.067 GHz). It loads tiles of 64 range x 32 Doppler x
16 angle cells from a 128-bit AXI4-Stream, tests 16 cells a cycle against a
noise estimate from a three-dimensional training window with its guard box
removed, and sends a 46-bit record for each detection on a 64-bit
AXI4-Stream. The top level `cfar_top` holds four copies of the lane partition
`cfar_lane` and one angle partition `cfar_angle`, 41 SRAM macros in all.
Release 1.1 declares a hit at equality (`Lc >= est + conv(threshold)`), made
as an ECO on the routed angle partition of release 1.0.

![cfar_top, finished, without the supply mesh (the top's layout of release 1.0, which release 1.1 keeps)](doc/images/cfar_top.png)

## Targets and results

Figures come from release 1.1: one run of `make -j 3 signoff` from a clean
checkout of commit ef74e24, which rebuilt release 1.0's levels to GDS, ran the
ECO on the angle partition, reassembled the top on it, ran the sign-off command
in full on `cfar_lane`, `cfar_angle_eco1` and `cfar_top_eco1` and then the
project's own checks on the 1.1 layout, in 2,205 s, followed by `signoff run
--release` on each of the three configurations and `make handoff` in the same
checkout ([runs/release_1_1.rst](runs/release_1_1.rst)). SRAM timing and power
rest on the kit's typical-only views, so figures that include them are
estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS, 5% OCV, 28 ps | slack >= 0 at 937 ps | lane +37.7 ps, angle +11.3 ps, top +48.9 ps; flat +6.1 ps | sign-off; `make flat-timing-eco` |
| hold at SS and FF, 8 ps | slack >= 0 | lane +7.7 ps, angle +8.4 ps, top +4.2 ps; flat +8.9 ps | sign-off; `make flat-timing-eco` |
| tile period, P = 4 | <= 6,400 cycles | 6,171 | bench run `workload` (sign-off bench) |
| tile period, P = 2 | <= 8,400 cycles | 8,222 | `make bench-p2-eco` at ef74e24 |
| cells tested per lane per cycle | 2 to 4, planned 4 | 4 | trial synthesis |
| placed cells | about 113,000 | 107,178 (lane 15,023 x 4, angle 32,443, top 14,643) | sign-off |
| utilization, lanes and `u_angle` | 52% | 51.93% and 52.13% (routed) | sign-off; `make check-floorplan-eco` (51% to 53%) |
| die area | at most 99,100 um2 (goal) | 97,361 um2, 703.68 x 138.36 um (5.09:1) | sign-off, goals |
| top channels | at most 12 um | 11.95 to 11.98 um | `make check-floorplan-eco` |
| SLVT share | at most 35% | top 0.2%, lane 0.9%, angle 0.9% | `make slvt-share-eco` on the final netlists |
| scan chains | at most 400 flops | 112 chains of 206 to 391, all shift | `make scan-chip-eco` on the final netlists |
| clock slew at TT | at most 60 ps | lane 32.8 ps, angle 27.1 ps, top 25.3 ps | sign-off |
| static IR drop | 0.5% a partition, 2.5% top | lane 0.35%, angle 0.10%, top 2.07% | sign-off |
| DRC, LVS | no error beyond a stock block's | clean at every level | sign-off |
| coverage | 90% lines and branches | lane and angle 100% and 100%, top 99.8% and 99.6% | sign-off |
| mutants, top-level bench alone | 85% of 30, 70% of 20 | lane 96.7% / 85%, angle 100% / 90%, top 96.7% / 90% | `signoff run --release` |
| ECO of `cfar_angle`, frozen figures | at most 280 cells added, none removed or moved, at most 700 nets rerouted (specification, ECO for release 1.1) | 265 added, 0 removed, 0 moved, 656 rerouted; pins, outline, placement and clock tree kept | sign-off, frozen and goals |
| top of release 1.1 | layout of release 1.0 unchanged | 0 changes in every frozen kind, M1 to M9 | sign-off, frozen |

The constraints set no slew limit on clock paths (`set_max_transition
-clock_path`), so the project has no clock-pin slew check of its own; the
sign-off command reads the slew at every clock pin at TT.

## Release 1.1

Release 1.1 is commit ef74e24. A cell is a hit when Lc >= est + conv(threshold)
(Naseberry-CFAR interface, section Detection); everything else that the ports
show is release 1.0's. The RTL of release 1.0 stays in `rtl/` and is locked, and
make rebuilds release 1.0's databases from it. The change to the RTL, the model,
the model tests, the case generator and both benches is a set of patches in
`eco/`, which make applies to a copy under `build/eco1`. The ECO
(`flow/eco.mk`, `flow/eco_patch.py`, `flow/eco_angle.tcl`) reads the routed
`cfar_angle` of release 1.0 and writes `build/cfar_angle_eco1`, signed off by
`signoff/cfar_angle_eco1.toml`. The top of release 1.1 is release 1.0's top
database with the ECO'd partition merged (`flow/top_eco.mk`,
`signoff/cfar_top_eco1.toml`). The configurations of release 1.0 stay in
`signoff/` and describe release 1.0.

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
  ([runs/eco_angle.rst](runs/eco_angle.rst)).
- **SIGNOFF PASS** on `cfar_lane`, `cfar_angle_eco1` and `cfar_top_eco1`, with
  the frozen checks and the ECO's targets met and `signoff/pending` empty.
  `signoff run --release` then passed on each configuration (lane 28, angle 30
  and top 31 checks passed).
- The own checks on the 1.1 layout and RTL: flat timing at SS and FF in both
  modes, the port table's flat figures against it, scan shift through all 112
  chains, the four-state reset check on the patched RTL, floorplan, SLVT, the
  lane's proof, and the top's own views against the top's timing.
- The top's own LEF abstract and Liberty at SS, TT and FF, read by a timer in a
  wrapper of two engines within 1 ps of the top's own slacks
  ([runs/top_views.rst](runs/top_views.rst)).
- `make handoff` writes the views of release 1.1 with the top's LEF and
  Liberty (47 files); `make handoff-1.0` writes release 1.0's.
- CI (`make ci`, now with the patched copy, its model tests, the four-state
  check on it and the ECO's configuration with coverage and mutants): 25
  passed, 0 failed, from a fresh clone of b213fe3 with an empty HOME, one job
  at a time beside the `make signoff` run, in 874 s, and from fresh clones of
  7dfa066 (419 s) and 4917ef1 (401 s) with three jobs. The commits after ef74e24 change the CI's
  installs, documents and records, and two make and Tcl files of the top's
  views (a shared stamp macro and a shared slack format), whose outputs were
  rebuilt byte-identical to the release's; none of the layouts.

Open, or known and not fixed:

- Setup margin inside `u_angle` is smaller than in release 1.0 (+11.3 ps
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

## Release 1.0

This section stands as it was written at release 1.0; release 1.1 above
closes its last open item on the top's views. Release 1.0 is commit 174a158. From a clean checkout of it, `make -j 3 signoff`
gave SIGNOFF PASS at every level and every own check passed, `signoff run
--release` then passed on every level (lane 28, angle 27 and top 30 checks
passed), `make handoff` built the views listed in
[runs/release.rst](runs/release.rst), and `make handoff-sdc-check` found every
delivered SDC to time as the project's own (18 of 18). The commits after it
change documents and records, the picture rule of the finished partitions, the
flat-timing report's clock figures (macros left out), the shared recipe of the
CI and sign-off steps and one shared reading of the timer's warnings, none of
the layouts.

Closed:

- The RTL of all three levels, with its testbench (eleven runs), the partition
  benches, the reference model and the specification. The RTL is frozen at
  commit ab61063; one assertion-only change followed at commit 67df10f (see
  [runs/index.rst](runs/index.rst)).
- **SIGNOFF PASS** at every level, both modes, with the die-area goal met and
  `signoff/pending` empty. The partitions stand at 52% of their routed cores,
  within the one point either side that the floorplan check allows
  ([runs/partition_outline.rst](runs/partition_outline.rst)).
- Flat timing of the three levels at SS and FF in both modes with the one
  rebudgeted constraint set, which holds in every lane instance with no
  constraint of its own; the port table gives the flat arrival in each.
- The project's own checks, each seen to fail on a bad input: scan shift
  through every chain, the four-state reset check, floorplan and scan targets,
  SLVT share, flat timing, the proof that the surviving `held_centre_q` mutant
  of the lane is equivalent, and the delivered SDC against the project's own.
- CI (`make ci`, with coverage and the partitions routed for the floorplan
  check): 21 passed, 0 failed, from a fresh clone with an empty HOME, at
  commit 174a158 in 546 s (two jobs, beside the `make signoff` run), at
  commit cd2b644 in 451 s and at commit 10e6ff9 in 424 s.

Open, or known and not fixed:

- Mutants that survive the top-level bench, each with its reason in
  [runs/signoff.rst](runs/signoff.rst): at the lane one is illegal by the
  configuration rules and one is proved equivalent by the project's proof (the
  command's own proof does not decide it). The others reach no port of the top:
  two at the lane and two at `u_angle`, which the partitions' own benches
  catch, and at the top `stat_valid` stuck at 1, for which there is no test and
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

| view | made by |
| --- | --- |
| lane GDS, LEF abstract, netlist, Liberty at SS, TT, FF | `make final` (release 1.0's rules) |
| ECO'd angle partition GDS, LEF (equal to release 1.0's), netlist, SPEF, Liberty at SS, TT, FF | `make eco-final` (`flow/eco.mk`) |
| top GDS with the partitions merged, netlist, DEF, SPEF | `make final-top-eco` (release 1.0's top database, `flow/merge_gds.py`) |
| top LEF abstract and Liberty at SS, TT, FF | `make top-views` (`flow/top_views.tcl`, one corner a session) |
| stand-alone SDC of every level, mode and corner | `make handoff` (`flow/handoff_sdc.tcl`) |
| port table | [doc/port_table.rst](doc/port_table.rst), copied by `make handoff` |
| all of them, with SHA-256 checksums | `make handoff` into `build/handoff_eco1` |

## Building

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, SBY with Yosys and ABC, OpenROAD, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
| --- | --- |
| `make ci` | the test command: model tests of both releases, bench, coverage and mutants of release 1.0 and of the ECO's configuration, placement of every level, routing of the partitions, equivalence of the placed lane, early sign-off of every level and the project's own checks; ends with `N passed, N failed` |
| `make synth` | synthesized netlists of the three levels |
| `make final` | both partitions to GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF |
| `make final-top` | the top to GDS on the finished partitions |
| `make flat-timing` | the three levels timed flat at SS and FF in both modes |
| `make handoff` | every level's views of release 1.1 for chip integration in `build/handoff_eco1`, with the top's LEF and Liberty, stand-alone SDC and a list of SHA-256 checksums |
| `make handoff-sdc-check` | each delivered SDC timed against the project's own, both modes at SS, TT and FF |
| `make eco-tree`, `make model-eco` | the patched copy of release 1.1 under `build/eco1` with its bench programs, and its model tests |
| `make eco-final` | the ECO of release 1.1 on release 1.0's routed `cfar_angle`, to GDS, LEF, netlist, SPEF and Liberty |
| `make final-top-eco`, `make top-views` | the top of release 1.1 on the ECO'd partition, and the top's LEF and Liberty |
| `make flat-timing-eco`, `make port-table-check-eco` | flat timing of release 1.1, and the port table against it |
| `make scan-chip-eco`, `make xcheck-eco`, `make check-floorplan-eco`, `make slvt-share-eco`, `make top-views-check` | the own checks on release 1.1 |
| `make signoff` | release 1.0's levels rebuilt, the ECO and the top of release 1.1, each 1.1 level signed off, one sign-off run at a time, then the project's own checks on release 1.1. Every step runs even when an earlier one fails, and the run ends with the list of failed steps (logs in `build/signoff/steps`) |
| `make handoff-1.0`, `make flat-timing`, `make scan`, `make xcheck` | release 1.0's hand-off and own checks |
| `make unit`, `make bench-p2` | partition unit benches, and the top-level bench at two cells per cycle |
| `make xcheck`, `make scan` | four-state reset check, scan shift through every chain |
| `make proof-lane-control` | proof that the surviving mutant of the lane's `held_centre_q` changes no control output |
| `make check-floorplan`, `make slvt-share` | floorplan, scan and Vt targets |

Build products go to `build/`, which may be a link to a cache folder. A stage
is redone when a checksum of its inputs changes.

## Documents

- [Specification](doc/specification.rst), with the floorplan and clocking
- [Interface](doc/interface.rst): ports, formats, arithmetic and reset, to verify from
- [Design review](doc/design_review.rst)
- [Port budgets](doc/port_table.rst), before and after the rebudget, with the flat arrivals
- [Integration notes](doc/integration.rst)
- [Runs](runs/index.rst), with the release records of [1.1](runs/release_1_1.rst) and [1.0](runs/release.rst)

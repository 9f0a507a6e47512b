# Naseberry-CFAR

Naseberry-CFAR is the range-Doppler-angle CFAR detector of a 4D imaging radar
SoC, in ASAP7 at 937 ps (1.067 GHz). It loads tiles of 64 range x 32 Doppler x
16 angle cells from a 128-bit AXI4-Stream, tests 16 cells a cycle against a
noise estimate from a three-dimensional training window with its guard box
removed, and sends a 46-bit record for each detection on a 64-bit
AXI4-Stream. The top level `cfar_top` holds four copies of the lane partition
`cfar_lane` and one angle partition `cfar_angle`, 41 SRAM macros in all.
Release 1.1 declares a hit at equality (`Lc >= est + conv(threshold)`), made
as an ECO on the routed angle partition of release 1.0. Release 1.2 gates
every SRAM clock with its access enable and rebuilds the lanes and the top
around it. Release 1.3 lays out every level again with spare cells for
metal-only ECOs, on release 1.1's function, which is now part of the sources.
Release 1.4 sets bit 40 of a tile's summary record when the tile lost hits
(`overflow`), made as a metal-only ECO on release 1.3's routed angle partition
with five of its spare cells.

![cfar_top of release 1.3, finished, without the supply mesh](doc/images/cfar_top.png)

The releases are described in the [release notes](doc/release_notes.rst).

## Building

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, SBY with Yosys and ABC, OpenROAD, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
| --- | --- |
| `make ci` | the test command: model tests, bench, coverage and mutants of the top and the angle partition, bench and coverage of the lane, placement of every level, routing of the partitions, equivalence of the placed lane, early sign-off of every level, the spare check on the placed partitions, the enable duty, and the project's own checks with their bad cases; ends with `N passed, N failed` |
| `make synth` | synthesized netlists of the three levels |
| `make final` | both partitions to GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, with their spare cells |
| `make final-top` | the top to GDS on the finished partitions |
| `make eco2-tree`, `make synth-eco2`, `make model-eco2`, `make unit-angle-eco2`, `make bench-p2-eco2` | release 1.4's patched copy in `build/eco2`, its synthesized angle partition, model tests, partition bench and top bench at two cells per cycle |
| `make base-check`, `make base-check-bad`, `make released-1.3-list` | release 1.3's angle and top final DEF and GDS against the release's checksums, the check on swapped sums, and the list from a release 1.3 build |
| `make eco2-final`, `make final-top-eco2` | the metal-only ECO on release 1.3's routed angle partition (GDS, LEF, netlist, SPEF, Liberty, change list, pictures), and the top of release 1.4 on it |
| `make flat-timing-eco2`, `make port-table-check-eco2`, `make scan-chip-eco2`, `make xcheck-eco2`, `make check-floorplan-eco2`, `make slvt-share-eco2`, `make clock-figures-eco2`, `make macro-duty-eco2`, `make top-views-check-eco2` | release 1.3's own checks on the views and the patched copy of release 1.4 |
| `make top-views`, `make top-views-check` | the top's LEF and Liberty, and a wrapper of two engines timed from them against the top's own slacks |
| `make flat-timing`, `make port-table-check`, `make port-table-update` | the three levels timed flat at SS and FF in both modes, the port table against that run, and the run's figures written into the port table |
| `make clock-figures`, `make macro-duty` | clock figures of every level and the macro clock check, and each macro's enable duty in the workload |
| `make spare-check`, `make spare-check-bad` | the spare check of every routed level, which writes each level's spare list, and its bad cases |
| `make spare-check-cfar_angle_eco2`, `make spare-check-eco-bad` | the spare check of the ECO'd angle partition with the ECO's list of used and freed cells, which writes its spare list after the ECO, and its bad cases |
| `make spare-reach`, `make endpoint-slack-LEVEL` | the spares' reach for the specification's slack reserve, and the endpoint slack of a routed partition behind it |
| `make abstract-check` | both partitions' abstracts against the released ones, by checksum |
| `make handoff`, `make handoff-1.3` | release 1.4's views for chip integration in `build/handoff`, with the top's LEF and Liberty, the spare lists, the ECO's change list, stand-alone SDC and a list of SHA-256 checksums; release 1.3's set in `build/handoff_1.3` |
| `make handoff-sdc-check` | each delivered SDC timed against the project's own, both modes at SS, TT and FF |
| `make signoff` | release 1.4: release 1.3's layouts, the ECO and the top on it, `cfar_lane`, `cfar_angle_eco2` and `cfar_top_eco2` signed off one run at a time, then the project's own checks. Every step runs even when an earlier one fails, and the run ends with the list of failed steps (logs in `build/signoff/steps`) |
| `make unit`, `make bench-p2` | partition unit benches, and the top-level bench at two cells per cycle |
| `make xcheck`, `make scan`, `make scan-chip` | four-state reset check, scan shift through every chain |
| `make proof-lane-control` | proof that the surviving mutant of the lane's `held_centre_q` changes no control output |
| `make check-floorplan`, `make slvt-share` | floorplan, scan and Vt targets |
| `make release-pins`, `make released-abstracts-list` | the lists of release 1.1's pins and of the released abstracts' checksums, from the release builds |

Build products go to `build/`, which may be a link to a cache folder. A stage
is redone when a checksum of its inputs changes.

## Documents

- [Specification](doc/specification.rst), with the floorplan and clocking
- [Interface](doc/interface.rst): ports, formats, arithmetic and reset, to verify from
- [Design review](doc/design_review.rst)
- [Port budgets](doc/port_table.rst), before and after the rebudget, with the flat arrivals
- [Integration notes](doc/integration.rst)
- [Release notes](doc/release_notes.rst) of releases 1.0 to 1.4
- [Runs](runs/index.rst), with the release records of [1.4](runs/release_1_4.rst), [1.3](runs/release_1_3.rst), [1.2](runs/release_1_2.rst), [1.1](runs/release_1_1.rst) and [1.0](runs/release.rst), and the records of the [overflow ECO](runs/eco_overflow.rst), the [spare cells](runs/spare_cells.rst) and the [power recovery](runs/power_recovery.rst)

# Naseberry-CFAR

Naseberry-CFAR is the range-Doppler-angle CFAR detector of a 4D imaging radar
SoC, in ASAP7. It loads tiles of 64 range x 32 Doppler x 16 angle cells from a
128-bit AXI4-Stream, tests 16 cells a cycle against a noise estimate from a
three-dimensional training window with its guard box removed, and sends a
46-bit record for each detection on a 64-bit AXI4-Stream. The top level
`cfar_top` holds four copies of the lane partition `cfar_lane` and one angle
partition `cfar_angle`, 41 SRAM macros in all. Releases 1.0 to 1.4 run at
937 ps (1.067 GHz). Release 2.0 adds a speed grade of 833 ps (1.2 GHz) for an
SoC with faster cube memory. Each level then has one layout, built with the
833 ps constraint sets and signed off at both periods on the released outline,
pins and bumps, so that both SoCs take the same views. The earlier releases are
described in the [release notes](doc/release_notes.rst).

![cfar_top of release 1.3, finished, without the supply mesh](doc/images/cfar_top.png)

## Targets

The 937 ps column is judged with the locked constraint sets and
`signoff/cfar_lane.toml`, `signoff/cfar_angle.toml` and `signoff/cfar_top.toml`,
the 833 ps column with the grade's constraint sets and `signoff/cfar_lane_1200.toml`,
`signoff/cfar_angle_1200.toml` and `signoff/cfar_top_1200.toml`. Each
configuration includes the locked limits file of its name. No layout of release
2.0 has been built, so the last column gives the figures of release 1.4 at
937 ps (commit 9be6664, [runs/release_1_4.rst](runs/release_1_4.rst)), whose
layouts were built for 937 ps alone. SRAM timing and power rest on the kit's
typical-only views, so figures that include them are estimates.

| target | 937 ps | 833 ps | release 1.4, measured at 937 ps |
| --- | --- | --- | --- |
| setup at SS (0.63 V, 100 C), 5% OCV, 28 ps uncertainty | slack >= 0 with the locked sets | slack >= 0 with the grade's sets | lane +41.8 ps, angle +33.4 ps, top +35.2 ps; flat +26.3 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | slack >= 0 | lane +8.0 ps, angle +9.2 ps, top +8.1 ps; flat +10.0 ps |
| scan shift clock | 10 ns | 10 ns | all 112 chains shift |
| cube input and detection output delays outside the die | 375 ps and 470 ps | 375 ps and 470 ps | met at sign-off |
| power over the top-level workload | lane at most 47 mW, top at most 208 mW | lane at most 49.5 mW, top at most 220.3 mW | lane 45.08 mW, angle 11.60 mW, top 199.01 mW |
| static IR drop | 0.5% a partition, 2.5% top | 0.5% a partition, 2.5% top | lane 0.17%, angle 0.11%, top 1.33% |
| tile period, P = 4 | at most 6,400 cycles (6.00 us) | at most 6,400 cycles (5.33 us) | 6,171 cycles |
| die area | at most 99,100 um2 | at most 99,100 um2 | 97,361 um2, 703.68 x 138.36 um |
| cells, locked ceilings | lane 40,000, angle 44,000, top 22,000 | the same | lane 15,561, angle 32,920, top 15,310 with spares |
| routing layers | partitions M1 to M6, top signals M7, supply M8 and M9 | the same | met at sign-off |
| utilization of the partitions | 51% to 53% | 51% to 53% | lane 52.37%, angle 52.67% |
| SLVT share | at most 35% | at most 35% | lane 0.9%, angle 0.7% |
| register skew, own figure | at most 30 ps | at most 30 ps | lane 20.3 ps, angle 21.1 ps, top 28.4 ps (spare flops apart) |
| scan chains | at most 400 flops | at most 400 flops | 112 chains of 209 to 389 flops |

The grade's power goals keep release 1.2's energy per cycle above the fixed
macro figures that the sign-off command adds (specification, section Speed
grade of 1.2 GHz).

## Release 2.0

Release 2.0 is not signed off. The last signed-off release is 1.4, commit
9be6664, which builds from its release commit (`make signoff` there). Releases
1.0 to 1.3 build from theirs (174a158, ef74e24, d59b99d and 2b9d05c).

Closed:

- Release 1.4's change is folded into the sources (commit 79d01bc).
  `angle_queue` keeps the register `overflow_q`, set by a drop and cleared at
  `close` and at reset, and sends it in bit 40 of a tested tile's summary
  record. The model, its tests, the top-level testbench and the angle
  partition's bench expect it. Release 1.4's ECO flow, its patches, the
  configurations `cfar_angle_eco2` and `cfar_top_eco2` and the patched copy in
  `build/eco2` leave with the fold.
- The locked limits of the grade's three configurations
  (`signoff/cfar_*_1200.limits.toml`) are in the repository beside those of the
  937 ps configurations.
- The specification's section Speed grade of 1.2 GHz, the design review's G1
  to G5 and the integration notes' section Changes in release 2.0 were written
  before any layout at 833 ps. The figures and latencies that only the 2.0 RTL
  and layouts can give are marked there as to be filled in.

Open:

- Nothing has been built or measured at 833 ps. The grade's constraint sets,
  its sign-off configurations, the timing work on the RTL and the record
  output's register slice are not yet run through the flow, and G1 to G5 are
  open.
- No layout of release 2.0 is signed off, at 833 ps or at 937 ps.
- The spare reach that the grade leaves is not yet stated. The reach of
  19.5 um rests on a 50 ps slack reserve shown at 937 ps, and a later
  metal-only ECO must be judged at both periods.
- The top's spare flops of release 1.3's layout, which release 1.4 keeps, are
  balanced with the registers at SS only (sign-off top clock skew 43.3 ps).
  The 2.0 top is to place them within the register arrivals at SS and FF.
- For a metal-only ECO, the `[frozen]` table's `except` and the spare check's
  list of used spares are written apart, and nothing compares them.
- SRAM timing and power rest on the kit's typical-only views, and so do the
  savings of release 1.2's clock gating. A compiled SRAM that gates its own
  clock inside would save less.
- Mutants that survive the top-level bench, the top's IR drop, which depends
  on how the sign-off analysis loads a partition, and the DRC deck run on a
  sample of windows are as in release 1.0 ([release notes](doc/release_notes.rst)).
  The kit has no LVS deck and no antenna rules.
- No shift-mode timing view of the top was written, and no chip-level tool has
  read the top's LEF.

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
| `make top-views`, `make top-views-check` | the top's LEF and Liberty, and a wrapper of two engines timed from them against the top's own slacks |
| `make flat-timing`, `make port-table-check`, `make port-table-update` | the three levels timed flat at SS and FF in both modes, the port table against that run, and the run's figures written into the port table |
| `make clock-figures`, `make macro-duty` | clock figures of every level and the macro clock check, and each macro's enable duty in the workload |
| `make spare-check`, `make spare-check-bad` | the spare check of every routed level, which writes each level's spare list, and its bad cases |
| `make spare-reach`, `make endpoint-slack-LEVEL` | the spares' reach for the specification's slack reserve, and the endpoint slack of a routed partition behind it |
| `make abstract-check` | both partitions' abstracts against the released ones, by checksum |
| `make handoff` | the views for chip integration in `build/handoff`, with the top's LEF and Liberty, the spare lists, stand-alone SDC and a list of SHA-256 checksums |
| `make handoff-sdc-check` | each delivered SDC timed against the project's own, both modes at SS, TT and FF |
| `make signoff` | every level built from the sources, the sign-off command on each configuration, one run at a time with the partitions first, then the project's own checks. Every step runs even when an earlier one fails, and the run ends with the list of failed steps (logs in `build/signoff/steps`) |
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

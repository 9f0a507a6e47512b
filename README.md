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

![cfar_top of release 2.0, finished, without the supply mesh](doc/images/cfar_top.png)

## Targets

Release 2.0 has one layout of each level, built with the 1.2 GHz grade's
constraint sets. The 937 ps column is judged with the locked constraint sets and
`signoff/cfar_lane.toml`, `signoff/cfar_angle.toml` and `signoff/cfar_top.toml`,
the 833 ps column with the grade's sets and `signoff/cfar_lane_1200.toml`,
`signoff/cfar_angle_1200.toml` and `signoff/cfar_top_1200.toml`. Each
configuration includes the locked limits file of its name. The measured figures
come from `make signoff` on a clean checkout of commit adac34e
([runs/release_2_0.rst](runs/release_2_0.rst)), setup and hold from the
sign-off command and flat timing from the project's own check. `make signoff`
on a clean checkout of commit beac0d9, which adds the tile period check at two
cells per cycle, gave the same figures
([runs/tile_period_check.rst](runs/tile_period_check.rst)), and so did those of
commit 83581e6, which adds the bench case of lost `tlast` beats
([runs/lost_tlast.rst](runs/lost_tlast.rst)), and of commit 81309c1, after
two clean-ups of the flow scripts
([runs/flow_cleanup.rst](runs/flow_cleanup.rst)). SRAM timing and
power rest on the kit's typical-only views, so figures that include them are
estimates.

| target | limit at 937 ps | limit at 833 ps | 2.0 at 937 ps | 2.0 at 833 ps |
| --- | --- | --- | --- | --- |
| setup at SS (0.63 V, 100 C), 5% OCV, 28 ps uncertainty | slack >= 0 | slack >= 0 | lane +91.7 ps, angle +114.2 ps, top +157.3 ps; flat +112.8 ps | lane +46.5 ps, angle +12.0 ps, top +53.3 ps; flat +8.8 ps |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | slack >= 0 | lane +7.8 ps, angle +6.0 ps, top +8.6 ps; flat +7.1 ps | lane +7.8 ps, angle +6.0 ps, top +8.6 ps; flat +7.1 ps |
| scan shift clock | 10 ns | 10 ns | all 112 chains shift | the same |
| cube input and detection output delays outside the die | 375 ps and 470 ps | 375 ps and 470 ps | met at sign-off | met at sign-off |
| power over the top-level workload | lane at most 47 mW, top at most 208 mW | lane at most 49.5 mW, top at most 220.3 mW | lane 45.16 mW, angle 11.72 mW, top 199.48 mW | lane 47.26 mW, angle 13.18 mW, top 210.03 mW |
| static IR drop | 0.5% a partition, 2.5% top | the same | lane 0.17%, angle 0.12%, top 1.33% | lane 0.18%, angle 0.13%, top 1.39% |
| tile period, P = 4 | at most 6,400 cycles (6.00 us) | at most 6,400 cycles (5.33 us) | 6,171 cycles | 6,171 cycles |
| tile period, P = 2 (`make bench-p2`, own check) | at most 8,400 cycles | the same | 8,222 cycles (beac0d9) | 8,222 cycles (beac0d9) |
| die area | at most 99,100 um2 | the same | 97,361 um2, release 1.3's outline | the same |
| cells, locked ceilings | lane 40,000, angle 44,000, top 22,000 | the same | lane 15,755, angle 33,031, top 15,427 with spares, 111,478 placed | the same layout |
| routing layers | partitions M1 to M6, top signals M7, supply M8 and M9 | the same | met at sign-off | the same |
| utilization of the partitions | 51% to 53% | the same | lane 52.51%, angle 52.94% | the same |
| SLVT share | at most 35% | the same | lane 2.7%, angle 5.1%, top 1.2% | the same |
| register skew, own figure | at most 30 ps | the same | lane 22.3 ps, angle 19.7 ps, top 28.3 ps at SS; top's spare flops inside the registers' arrivals at SS and FF | the same |
| scan chains | at most 400 flops | the same | 112 chains of 209 to 390 flops | the same |

The grade's power goals keep release 1.2's energy per cycle above the fixed
macro figures that the sign-off command adds (specification, section Speed
grade of 1.2 GHz).

## Release 2.0

Release 2.0 is commit adac34e. From a clean checkout of it, `make -j 3
signoff` gave SIGNOFF PASS on all six configurations (`cfar_lane`, `cfar_angle`, `cfar_top`, `cfar_lane_1200`, `cfar_angle_1200` and `cfar_top_1200`) in 5,972 s, and every own check of both grades
passed (run record [Release 2.0](runs/release_2_0.rst)). The figures of this
README come from that run. The commits after it complete the documents, add
the tile period check at two cells per cycle to `make signoff` and `make ci`,
add the bench case `lost_tlast`, which the top's two sign-off configurations
run as an extra bench for coverage and mutants, and move code within the flow
scripts without changing it. They change no RTL or constraint. `make signoff`
at beac0d9, 83581e6 and 81309c1 gave SIGNOFF PASS on the six configurations with
the same figures and byte-identical layout pictures; in the run at 83581e6 the
command's lock check had nothing to compare, and in the runs at beac0d9 and
81309c1 it passed. The commits after 81309c1 change only the spare check's
rules, the bench targets' source list, model tests and documents, with no whole
sign-off run after them; `make ci` from a fresh clone of 4d7bfe4 passed 39 of 39
([runs/flow_cleanup.rst](runs/flow_cleanup.rst)), and from a fresh clone of
89afbf2, after the interface's Framing section was corrected, 39 of 39
([runs/lost_tlast.rst](runs/lost_tlast.rst)). Releases 1.0 to 1.4
build from their release commits (174a158, ef74e24, d59b99d, 2b9d05c and
9be6664), and their sections are in the [release notes](doc/release_notes.rst).

The grade's RTL is frozen at commit b70a219. A later RTL change needs a reason
from a report, a review or a failing test.

Closed:

- Release 1.4's overflow bit is folded into the sources (commit 79d01bc), and
  release 1.4's ECO flow, patches and configurations left with it.
- The grade's constraint sets: first budgets midway between release 1.4's flat
  arrival and the required time at 833 ps, then set once more from the first
  flat timing at 833 ps, with two budgets raised so that every one leaves a
  partition less time inside than the locked set (`make grade-budgets-check`,
  port table checks of both grades, 23 of 23 each).
- Timing at 833 ps without a register stage or a new port latency: five RTL
  changes in the angle partition, two in the lane, the record output's
  two-entry buffer at the top, SLVT in setup repair, and the angle partition's
  hold margin at 7 ps for the floorplan check's 53%
  ([trial and fixes](runs/grade_trial.rst), [closure](runs/grade_closure.rst)).
- The top's spare flops lie inside the registers' arrivals at SS and FF, sized
  on extracted wires after the detailed route, and `make clock-figures` fails
  otherwise.
- The hand-off holds both grades' stand-alone constraint sets, each timed by
  `make handoff-sdc-check` as the project's own (27 of 27 same).
- Release runs (`signoff run --release`, one at a time after `make signoff`):
  SIGNOFF PASS on all six configurations. `make handoff` wrote 59 files,
  `make handoff-sdc-check` found 27 of 27 delivered SDC the same as the
  project's own, and `make bench-p2` passed 12 of 12 runs at 8,222 cycles a
  tile, all in the same clean checkout.
- Design review G1 to G9 ([design review](doc/design_review.rst)).
- The tile period at two cells per cycle is an own check: `make bench-p2` fails
  when the workload run's figure is above 8,400 cycles or missing, and `make
  bench-p2-bad` shows it failing on three bad inputs. Both run in `make signoff`
  and `make ci` (from a fresh clone of beac0d9: `make ci` 36 passed, 0 failed in
  518 s; `make -j 3 signoff` every step passed in 4,046 s, tile period 8,222
  cycles).
- Lost and extra beats: the interface specification, section Framing, states
  which tiles each costs. The bench case `lost_tlast` runs in the top's sign-off
  coverage and mutants and in `make lost-tlast` at both sizes, with `make
  lost-tlast-check` and `make lost-tlast-bad`, and model tests cover lost and
  extra beats with and without `tlast`. From fresh clones of 83581e6: `make ci`
  39 passed, 0 failed in 577 s; `make -j 3 signoff` every step passed in 4,370
  s.

Open:

- The angle partition keeps 105 of its 15,584 endpoints below the 50 ps reserve
  at 833 ps (worst 16.2 ps), so a metal-only ECO near them must be timed at
  833 ps. The lane keeps the 19.5 um reach (specification, section Spare reach
  at 833 ps).
- The angle partition's hold margin is 7 ps, and its sign-off hold is +6.0 ps at
  both periods, the smallest of the three levels.
- The trial's chain lengths and floorplan check ran on the routed 2.0
  layouts, not on the trial placement.
- For a metal-only ECO, the `[frozen]` table's `except` and the spare check's
  list of used spares are written apart, and nothing compares them. The spare
  check after an ECO of release 1.4 builds from its commit.
- SRAM timing and power rest on the kit's typical-only views, and so do the
  savings of release 1.2's clock gating. A compiled SRAM that gates its own
  clock inside would save less.
- Mutants that survive the top-level bench, the top's IR drop, which depends
  on how the sign-off analysis loads a partition, and the DRC deck run on a
  sample of windows are as in release 1.0 ([release notes](doc/release_notes.rst)).
  The kit has no LVS deck and no antenna rules. One hand-made mutant of the
  record buffer survives every bench (`rec_ready` ignoring the same cycle's
  read reopens a full FIFO a cycle late and loses no record).
- No shift-mode timing view of the top was written, and no chip-level tool has
  read the top's LEF.
- The extra `tlast` beat cases have model tests only, no RTL run of their own,
  and no committed test puts an extra beat at a tile's 4,096th data beat (one
  model run of it is in the record of [lost and extra tlast beats](runs/lost_tlast.rst)).

## Building

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, SBY with Yosys and ABC, OpenROAD, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
| --- | --- |
| `make ci` | the test command: model tests, bench, coverage and mutants of the top and the angle partition, bench and coverage of the lane, the record FIFO's unit bench, placement of every level, routing of the partitions, equivalence of the placed lane, early sign-off of every level in both grades, the spare check on the placed partitions, the enable duty, the grade's budgets against their generator, the tile period at two cells per cycle, the case of lost `tlast` beats, and the project's own checks with their bad cases; ends with `N passed, N failed` |
| `make synth` | synthesized netlists of the three levels |
| `make final` | both partitions to GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF, with their spare cells, laid out with the 833 ps sets |
| `make final-top` | the top to GDS on the finished partitions |
| `make top-views`, `make top-views-check` | the top's LEF and Liberty, and a wrapper of two engines timed from them against the top's own slacks |
| `make flat-timing`, `make port-table-check`, `make port-table-update` | the three levels timed flat at SS and FF in both modes with the locked 937 ps sets, the port table against that run, and the run's figures written into the port table |
| `make flat-timing-1200`, `make port-table-check-1200`, `make port-table-update-1200` | the same with the 833 ps sets, against the port table's grade section |
| `make grade-budgets`, `make grade-budgets-check`, `make grade-rebudget` | the grade's constraint sets, sign-off configurations and port table budgets from the released ones and release 1.4's flat figures, compared or written; the rebudget from the first flat timing at 833 ps, run once |
| `make clock-figures`, `make macro-duty` | clock figures of every level at SS and FF, the register skew and spare flop check and the macro clock check, and each macro's enable duty in the workload |
| `make spare-check`, `make spare-check-bad` | the spare check of every routed level, which writes each level's spare list, and its bad cases |
| `make spare-reach`, `make endpoint-slack-LEVEL` | the spares' reach for the specification's slack reserve, and the endpoint slack of a routed partition behind it |
| `make abstract-check` | both partitions' abstracts against the released ones, by checksum |
| `make handoff` | the views for chip integration in `build/handoff`, with the top's LEF and Liberty, the spare lists, stand-alone SDC of both grades and a list of SHA-256 checksums |
| `make handoff-sdc-check` | each delivered SDC timed against the project's own, the functional mode of each grade and the shift mode at SS, TT and FF |
| `make signoff` | every level built from the sources, the sign-off command on the six configurations, one run at a time with the partitions first, and beside them the project's own checks of both grades. Every step runs even when an earlier one fails, and the run ends with the list of failed steps (logs in `build/signoff/steps`) |
| `make unit`, `make bench-p2`, `make bench-p2-bad` | partition and record FIFO unit benches, the top-level bench at two cells per cycle with its workload's tile period held to 8,400 cycles, and that check on bad inputs |
| `make lost-tlast`, `make lost-tlast-check`, `make lost-tlast-bad` | the top-level bench's case of lost `tlast` beats on the RTL at both sizes, the case against its generator `tests/make_lost_tlast_case.py`, and the bench failing on the case's bad expectations |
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
- [Runs](runs/index.rst), with the records of the [trial at 833 ps](runs/grade_trial.rst) and the [grade's closure](runs/grade_closure.rst), the release records of [2.0](runs/release_2_0.rst), [1.4](runs/release_1_4.rst), [1.3](runs/release_1_3.rst), [1.2](runs/release_1_2.rst), [1.1](runs/release_1_1.rst) and [1.0](runs/release.rst), the [tile period check at two cells a cycle](runs/tile_period_check.rst), [lost and extra tlast beats](runs/lost_tlast.rst), the [flow clean-ups](runs/flow_cleanup.rst), and the records of the [overflow ECO](runs/eco_overflow.rst), the [spare cells](runs/spare_cells.rst) and the [power recovery](runs/power_recovery.rst)

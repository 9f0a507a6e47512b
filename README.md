# Naseberry-CFAR

Naseberry-CFAR is the range-Doppler-angle CFAR detector of a 4D imaging radar
SoC, in ASAP7 at 937 ps (1.067 GHz). It loads tiles of 64 range x 32 Doppler x
16 angle cells from a 128-bit AXI4-Stream, tests 16 cells a cycle against a
noise estimate from a three-dimensional training window with its guard box
removed, and sends a 46-bit record for each detection on a 64-bit
AXI4-Stream. The top level `cfar_top` holds four copies of the lane partition
`cfar_lane` and one angle partition `cfar_angle`, 41 SRAM macros in all.

![cfar_top of release 1.0, finished, without the supply mesh](doc/images/cfar_top.png)

## Targets and results

Figures come from release 1.0: one run of `make -j 3 signoff` from a clean
checkout of commit 174a158, which rebuilt every level to GDS, ran the sign-off
command in full on each level and then the project's own checks, in 2,774 s,
followed by `signoff run --release` on every level and `make handoff` in the
same checkout ([runs/release.rst](runs/release.rst),
[runs/signoff.rst](runs/signoff.rst)). SRAM timing and power rest on the kit's
typical-only views, so figures that include them are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS, 5% OCV, 28 ps | slack >= 0 at 937 ps | lane +37.7 ps, angle +21.5 ps, top +48.9 ps; flat +15.9 ps | sign-off; `make flat-timing` |
| hold at SS and FF, 8 ps | slack >= 0 | lane +7.7 ps, angle +9.0 ps, top +4.2 ps; flat +9.5 ps | sign-off; `make flat-timing` |
| tile period, P = 4 | <= 6,400 cycles | 6,171 | bench run `workload` (sign-off bench) |
| tile period, P = 2 | <= 8,400 cycles | 8,222 | `make bench-p2` at 174a158 |
| cells tested per lane per cycle | 2 to 4, planned 4 | 4 | trial synthesis |
| placed cells | about 113,000 | 106,913 (lane 15,023 x 4, angle 32,178, top 14,643) | sign-off |
| utilization, lanes and `u_angle` | 52% | 51.93% and 51.62% (routed) | sign-off; `make check-floorplan` (51% to 53%) |
| die area | at most 99,100 um2 (goal) | 97,361 um2, 703.68 x 138.36 um (5.09:1) | sign-off, goals |
| top channels | at most 12 um | 11.95 to 11.98 um | `make check-floorplan` |
| SLVT share | at most 35% | top 0.2%, lane 2.0%, angle 1.0% | `make slvt-share` on the placed netlists |
| scan chains | at most 400 flops | 112 chains of 206 to 383, all shift | `make scan` on the final netlists |
| clock slew at TT | at most 60 ps | lane 32.8 ps, angle 27.0 ps, top 25.3 ps | sign-off |
| static IR drop | 0.5% a partition, 2.5% top | lane 0.35%, angle 0.10%, top 2.07% | sign-off |
| DRC, LVS | no error beyond a stock block's | clean at every level | sign-off |
| coverage | 90% lines and branches | lane and angle 100% and 100%, top 99.8% and 99.6% | sign-off |
| mutants, top-level bench alone | 85% of 30, 70% of 20 | lane 96.7% / 85%, angle 100% / 90%, top 96.7% / 90% | `signoff run --release` |

The constraints set no slew limit on clock paths (`set_max_transition
-clock_path`), so the project has no clock-pin slew check of its own; the
sign-off command reads the slew at every clock pin at TT.

## Release 1.0

Release 1.0 is commit 174a158. From a clean checkout of it, `make -j 3 signoff`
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

Where each view is made:

| view | made by |
| --- | --- |
| partition GDS, LEF abstract, netlist | `make final` (finishing stage, `flow/finish.tcl`, `flow/merge_gds.py`) |
| partition Liberty at SS, TT, FF | `make final` (`flow/views.tcl`, one corner a session) |
| SPEF of every level at SS, TT, FF | `make handoff` (`flow/extract.tcl`) |
| top GDS with the partitions merged, netlist, DEF | `make final-top` (`flow/finish_top.tcl`, `flow/merge_gds.py`) |
| stand-alone SDC of every level, mode and corner | `make handoff` (`flow/handoff_sdc.tcl`) |
| port table | [doc/port_table.rst](doc/port_table.rst), copied by `make handoff` |
| all of them, with SHA-256 checksums | `make handoff` into `build/handoff` |

## Building

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, SBY with Yosys and ABC, OpenROAD, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
| --- | --- |
| `make ci` | the test command: model tests, bench, coverage and mutants, placement of every level, routing of the partitions, equivalence of the placed lane, early sign-off of every level and the project's own checks; ends with `N passed, N failed` |
| `make synth` | synthesized netlists of the three levels |
| `make final` | both partitions to GDS, LEF, netlist, SPEF and Liberty at SS, TT and FF |
| `make final-top` | the top to GDS on the finished partitions |
| `make flat-timing` | the three levels timed flat at SS and FF in both modes |
| `make handoff` | every level's views for chip integration in `build/handoff`, with stand-alone SDC and a list of SHA-256 checksums |
| `make handoff-sdc-check` | each delivered SDC timed against the project's own, both modes at SS, TT and FF |
| `make signoff` | every level rebuilt and signed off, one sign-off run at a time, then the project's own checks. Every step runs even when an earlier one fails, and the run ends with the list of failed steps (logs in `build/signoff/steps`) |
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
- [Runs](runs/index.rst), with the [release record](runs/release.rst)

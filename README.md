# Naseberry-CFAR

Naseberry-CFAR is the range-Doppler-angle CFAR detector of a 4D imaging radar
SoC, in ASAP7 at 937 ps (1.067 GHz). It loads tiles of 64 range x 32 Doppler x
16 angle cells from a 128-bit AXI4-Stream, tests 16 cells a cycle against a
noise estimate from a three-dimensional training window with its guard box
removed, and sends a 46-bit record for each detection on a 64-bit
AXI4-Stream. The top level `cfar_top` holds four copies of the lane partition
`cfar_lane` and one angle partition `cfar_angle`, 41 SRAM macros in all.

![cfar_top after routing](doc/images/cfar_top.png)

## Targets and results

Figures come from one run of `make signoff` from a clean checkout of commit
67df10f, which rebuilt every level to GDS, ran the sign-off command in full on
each level and then the project's own checks, in 2,547 s
([runs/signoff.rst](runs/signoff.rst)). The tile period at two cells a cycle
comes from `make bench-p2` at commit 1dc6de4, whose RTL differs from 67df10f
only in one assertion. SRAM timing and power rest on the kit's typical-only
views, so figures that include them are estimates.

| target | specification | measured | run |
| --- | --- | --- | --- |
| clock, setup at SS, 5% OCV, 28 ps | slack >= 0 at 937 ps | lane +43.0 ps, angle +25.9 ps, top +14.2 ps; flat +12.7 ps | sign-off; `make flat-timing` |
| hold at SS and FF, 8 ps | slack >= 0 | lane +8.3 ps, angle +9.3 ps, top +7.8 ps; flat +10.0 ps | sign-off; `make flat-timing` |
| tile period, P = 4 | <= 6,400 cycles | 6,171 | bench run `workload` (sign-off bench) |
| tile period, P = 2 | <= 8,400 cycles | 8,222 | `make bench-p2` |
| cells tested per lane per cycle | 2 to 4, planned 4 | 4 | trial synthesis |
| placed cells | about 113,000 | 107,687 (lane 15,258 x 4, angle 32,343, top 14,312) | sign-off, final layouts |
| utilization, lanes and `u_angle` | 52% | 48.9% and 50.7% | sign-off |
| top channels | at most 12 um | 11.95 to 11.98 um | `make check-floorplan` |
| SLVT share | at most 35% | top 0.3%, lane 1.9%, angle 0.9% | `make slvt-share` on the placed netlists |
| scan chains | at most 400 flops | 112 chains of 206 to 383, all shift | `make scan` on the final netlists |
| clock slew at TT | at most 60 ps | lane 40.7 ps, angle 32.3 ps, top 28.1 ps | sign-off |
| static IR drop | 0.5% a partition, 2.5% top | lane 0.35%, angle 0.12%, top 1.99% | sign-off |
| DRC, LVS | no error beyond a stock block's | clean at every level | sign-off |
| coverage | 90% lines and branches | lane and angle 100% and 100%, top 99.8% and 99.6% | sign-off |
| mutants | 85% of 30, 70% of 20 | lane 96.7% / 95%, angle 100% / 100%, top 96.7% / 90% | sign-off |

The constraints set no slew limit on clock paths (`set_max_transition
-clock_path`), so the project has no clock-pin slew check of its own; the
sign-off command reads the slew at every clock pin at TT.

## What is closed and what is open

Closed:

- The RTL of all three levels, with its testbench (eleven runs), the partition
  benches, the reference model and the specification. The RTL is frozen at
  commit ab61063; a later change needs a reason from a report, a review or a
  failing test. One followed, at commit 67df10f: an assertion in `cfar_angle`
  waits eight cycles after a reset, for a gate-level run from a random start
  that failed on it; synthesis removes its counter, and the netlists are
  unchanged.
- **SIGNOFF PASS** at every level, both modes: `cfar_lane`, `cfar_angle` and
  `cfar_top`, in one `make signoff` run from a clean checkout of commit
  67df10f (2,547 s, 8 cores for each sign-off run). `signoff/pending` is empty.
- Flat timing of the three levels at SS and FF in both modes, with each level's
  clock insertion and the skew across levels, and the one rebudget of the
  partition ports from it, with the port table.
- The project's own checks, each seen to fail on a bad input: scan shift
  through every chain, the four-state reset check, floorplan and scan targets,
  SLVT share, flat timing, and the proof that the surviving `held_centre_q`
  mutant of the lane is equivalent.
- CI (`make ci`): 19 passed, 0 failed, in 718 s from a fresh clone of commit
  67df10f with an empty HOME (two jobs, beside the `make signoff` run), and
  again in 419 s at commit 16755f1, after a change of the flow's log line and
  of the partition benches' shared code. CI now also checks coverage in
  its bench steps. Each of these steps was timed alone at four cores (lane
  39 s, angle 49 s, top with mutants 407 s, against 19 s, 18 s and 406 s
  without), and the whole CI has not been run since.
- The die area that the utilization targets give, 740.4 x 138.36 um
  (102,442 um2), is derived in the specification.

Open, or known and not fixed:

- Mutants that survive, listed in [runs/signoff.rst](runs/signoff.rst) with the
  reason that no port of their level shows them, and for one of the lane's a
  proof that it is equivalent. The lane and angle figures above count the
  partition benches as extra benches, which the sign-off command leaves out at a
  release; by the top-level bench alone they are lane 96.7% / 85% and angle
  100% / 90%, still above the bars.

## Building

The tools that the project needs are the synthesis, place-and-route,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
Verilator, SBY with Yosys and ABC, OpenROAD, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts (`$FLOW_HOME/platforms/asap7`), and the sign-off command
`signoff`, which is the project's sign-off and is not part of this repository.

| command | result |
| --- | --- |
| `make ci` | the test command: model tests, bench, coverage and mutants, placement of every level, equivalence of the placed lane, early sign-off of every level and the project's own checks; ends with `N passed, N failed` |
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
- [Runs](runs/index.rst)

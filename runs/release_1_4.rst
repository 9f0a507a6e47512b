===========
Release 1.4
===========

Release 1.4 is commit 9be6664. It gives the summary record the overflow bit
(bit 40) as a metal-only ECO on release 1.3's routed angle partition, with five
of its spares (`Overflow ECO of cfar_angle, 1.4 <eco_overflow.rst>`_). Its runs
were made in one clean checkout of that commit with an empty build folder:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Run
     - Time
     - Result
   * - ``make -j 3 signoff``
     - 3,913 s
     - SIGNOFF PASS on ``cfar_lane``, ``cfar_angle_eco2`` and
       ``cfar_top_eco2``, every own check passed
   * - ``signoff run signoff/cfar_lane.toml --release -j 4``
     - 1,118 s
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/cfar_angle_eco2.toml --release -j 4``
     - 1,935 s
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/cfar_top_eco2.toml --release -j 6``
     - 2,017 s
     - SIGNOFF PASS, 32 passed
   * - ``make handoff``
     - 531 s
     - 51 files in ``build/handoff``: the ECO'd partition's GDS, netlist, SPEF, Liberty and LEF, the top merged on it with its own LEF and Liberty, the spare lists (the ECO'd partition's after the ECO) and the change list
   * - ``make handoff-sdc-check``
     - 1,061 s
     - 18 of 18 delivered SDC of release 1.4 time as the project's own
   * - ``make bench-p2-eco2``
     - 25 s
     - 12 of 12 runs of the patched bench pass, tile period 8,222 cycles at two cells a cycle

The release runs started as soon as ``make signoff`` had finished their level,
and ran beside it and beside one another, with fewer cores each than
``make signoff``'s own runs. The layouts of this run are byte-identical to
those of the working build from which the documents' figures were first taken
(final DEF, GDS and netlist of the ECO'd partition, the top's merged GDS, and
the change list, compared by SHA-256).

A first clean checkout, of commit 3035bea, was stopped during its top-level
build: the own checks of the working build had meanwhile found that
``port-table-check-eco2`` fails on release 1.3's port table (design review
O7). Commit 9be6664 writes the table again from release 1.4's flat timing and
changes nothing else.

CI (``make ci``) passed from a fresh clone of commit 9be6664 with an empty
HOME, one job at a time beside this run: 33 of 33 in 2,100 s. From a fresh
clone of 0af1ee0, whose CI steps equal 9be6664's, with three jobs: 33 of 33 in
865 s.

Sign-off
========

``make signoff`` ran its steps as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time (s)
     - Result
   * - ``final-cfar_lane``, ``final-cfar_angle``, ``final-top``
     - 55, 86, 127
     - release 1.3's levels from the sources
   * - ``final-eco2``
     - 105
     - release 1.3's angle and top final DEF and GDS equal to the release's
       checksums; the patched copy, its synthesis, and the ECO: 5 spares of
       ``g05``, 13 nets, 0 routing violations, abstract equal to release 1.3's
   * - ``final-top-eco2``
     - 40
     - the top's DEF, netlist and SPEF copied, its GDS merged with the ECO'd
       partition's
   * - ``cfar_lane``, ``cfar_angle_eco2``, ``cfar_top_eco2``
     - 683, 1,249, 1,502
     - SIGNOFF PASS, 28, 29 and 31 passed
   * - ``flat-timing-eco2``, ``port-table-check-eco2``
     - 17, 1
     - flat setup +26.3 ps (SS), hold +10.0 ps (FF); 23 of 23 port figures
   * - ``scan-chip-eco2``
     - 31
     - 112 chains of 209 to 389 flops shift, the used spare flop in its chain
   * - ``xcheck-eco2``, ``check-floorplan-eco2``, ``slvt-share-eco2``
     - 1, 16, 3
     - passed on the patched copy and the 1.4 views (lane 52.37%,
       ``u_angle`` 52.67%; SLVT lane 0.9%, angle 0.7%)
   * - ``top-views-check-eco2``
     - 6
     - the top's LEF and Liberty written again on the ECO'd partition's
       Liberty; 728 slacks at SS and FF within 1 ps of the top's own
   * - ``clock-figures-eco2``
     - 6
     - register skew lane 20.3 ps, ``u_angle`` 21.1 ps, top 28.4 ps, every
       macro clock pin behind its own gate, as release 1.3
   * - ``macro-duty-eco2``
     - 23
     - the patched bench's workload, 31,186 cycles, saving 107.66 mW as at
       release 1.3
   * - ``spare-check``, ``spare-check-bad``
     - 1, 2
     - release 1.3's three levels keep the reach rule; the bad cases find 12 of
       12 faults
   * - ``abstract-check``, ``abstract-check-bad``
     - 0, 0
     - the lane's abstract equals release 1.2's, the angle partition's (1.3
       and ECO'd) release 1.1's; the swapped list fails all three
   * - ``proof-lane-control``
     - 299
     - passed
   * - ``spare-check-cfar_angle_eco2``, ``spare-check-eco-bad``
     - 1, 14
     - the ECO'd partition passes (5 used, 0 freed; reach after the ECO NAND2 21.8, AOI22 21.9, OAI22 21.7, flop 21.1 um, other kinds at most 16.04 um); the bad cases give 13 of 13
   * - ``base-check-bad``
     - 2
     - the list with the angle partition's and the top's sums swapped fails all four lines

The last lines of the three sign-off runs::

   SIGNOFF PASS cfar_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfar_angle_eco2: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS cfar_top_eco2: 31 passed; not applicable: antenna, rebuilt, record

and of the release runs, in which nothing may be open::

   SIGNOFF PASS cfar_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfar_angle_eco2: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS cfar_top_eco2: 32 passed; not applicable: antenna, rebuilt

The frozen figures and goals::

   cfar_angle_eco2  cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (each at most 0); nets_rerouted 13
   cfar_angle_eco2  frozen: netlist kept but for the six excepted cells (five spares and rec_data[40]'s AO332),
                    ports, placement, base layers, clock tree, pins, pin order, outline, and V5 to M9
   cfar_top_eco2    frozen: ports, netlist, clock tree, logic, placement, base layers, pins, pin order,
                    outline and M1 to M9; 0 cells added, removed, moved or resized, 0 nets rerouted
   cfar_lane        power_mw: 45.083 (at most 47)
   cfar_angle_eco2  power_mw: 11.602
   cfar_top_eco2    bench_tile_cycles: 6171 (at most 6400)
   cfar_top_eco2    die_area_um2: 97361 (at most 99100)
   cfar_top_eco2    power_mw: 199.01 (at most 208)

The release runs add ``record``, which held every main figure within 2% of those
that ``make signoff`` had just recorded in ``runs/signoff.csv``, and ``levels``
at the top, which reads the partitions' passed runs. Mutants by the top-level
bench alone, as the release runs count them: lane 96.7% of all and 85% of
control, angle partition 100% and 90%, top 96.7% and 90%, as in release 1.3;
no drawn mutant fell on ``overflow_q``, and two made by hand in a scratch copy
(no reset, no clear at ``close``) were each caught by the top bench.

Setup and hold at sign-off: lane +41.8 / +8.0 ps, ``cfar_angle_eco2``
+33.4 / +9.2 ps, ``cfar_top_eco2`` +35.2 / +8.1 ps, each equal to release 1.3's.

Not run
=======

The sign-off command runs the DRC deck on a sample of windows, and no other
draw was made for release 1.4. Its RTL match of the ECO'd partition rests 143
of 23,294 compare points on 20,000 random cycles (release 1.3: 192); the
equivalence with the resynthesized patched RTL is a proof. The shift-mode
timing view of the top was not written, and no chip-level tool has read the
top's LEF.

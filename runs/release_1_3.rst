===========
Release 1.3
===========

Release 1.3 is commit 2b9d05c. It folds release 1.1's change into the sources
and lays out the lanes, the angle partition and the top again with spare cells
for metal-only ECOs (`Spare cells for 1.3 <spare_cells.rst>`_). Its runs were
made in one clean checkout of that commit with an empty build folder, in this
order:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Run
     - Time
     - Result
   * - ``make -j 3 signoff``
     - 3,126 s
     - SIGNOFF PASS on every level of release 1.3, every own check passed
   * - ``signoff run signoff/cfar_lane.toml --release -j 8``
     - 558 s
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/cfar_angle.toml --release -j 8``
     - 1,241 s
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/cfar_top.toml --release -j 8``
     - 1,349 s
     - SIGNOFF PASS, 30 passed
   * - ``make handoff``
     - 488 s
     - 50 files in ``build/handoff``, the three spare lists among them
   * - ``make handoff-sdc-check``
     - 1,016 s
     - 18 of 18 delivered SDC time as the project's own
   * - ``make bench-p2``
     - 21 s
     - 12 of 12 runs pass, tile period 8,222 cycles at two cells a cycle

The release runs and the hand-off ran side by side. The layouts of this run
are byte-identical to those of the working build from which the documents'
figures were taken (final DEF and GDS of every level compared by SHA-256), and
to those of a first clean checkout of commit b466a37. That run's ``make
signoff`` passed every step but ``port-table-check``: the port table held the
flat arrivals of the top before its chains were kept from starting on a spare
flop. Commit 2b9d05c writes the table again from the same layouts and changes
nothing else.

CI (``make ci``) passed from a fresh clone of commit b466a37, whose CI steps
2b9d05c leaves as they are, with an empty HOME, one job at a time beside the
first ``make signoff``: 27 of 27 in 1,032 s.

Sign-off
========

``make signoff`` ran its steps as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time (s)
     - Result
   * - ``final-cfar_lane``, ``final-cfar_angle``
     - 50, 78
     - both partitions from the sources, with their spares
   * - ``final-top``
     - 89
     - the top on them
   * - ``cfar_lane``, ``cfar_angle``, ``cfar_top``
     - 492, 971, 1,274
     - SIGNOFF PASS, 28, 27 and 29 passed
   * - ``flat-timing``, ``port-table-check``
     - 11, 1
     - flat setup +26.3 ps (SS), hold +10.0 ps (FF); 23 of 23 port figures
   * - ``scan-chip``
     - 22
     - 112 chains of 209 to 389 flops shift, spare flops included
   * - ``xcheck``, ``check-floorplan``, ``slvt-share``
     - 0, 11, 1
     - passed (lane 52.37%, ``u_angle`` 52.67%)
   * - ``top-views-check``
     - 4
     - 728 slacks at SS and FF within 1 ps of the top's own
   * - ``clock-figures``
     - 4
     - every macro clock pin behind its own gate and within its registers'
       arrivals, no copied tree buffer at any level; register skew lane
       20.3 ps, ``u_angle`` 21.1 ps, top 28.4 ps
   * - ``macro-duty``
     - 16
     - saving 25.50 mW a lane, 107.66 mW in all, as in release 1.2
   * - ``spare-check``, ``spare-check-bad``
     - 1, 1
     - every level passes (largest distance 19.2, 16.1 and 17.6 um against
       19.5 um); the bad cases find 12 of 12 faults
   * - ``abstract-check``, ``abstract-check-bad``
     - 1, 0
     - the lane's abstract equals release 1.2's and the angle partition's
       release 1.1's; the swapped list fails both
   * - ``proof-lane-control``
     - 266
     - passed

The last lines of the three sign-off runs::

   SIGNOFF PASS cfar_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfar_angle: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record
   SIGNOFF PASS cfar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and of the release runs, in which nothing may be open and the partition
benches that stand as extra benches do not count::

   SIGNOFF PASS cfar_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cfar_angle: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals
   SIGNOFF PASS cfar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add ``record``, which held every main figure within 2% of those
that ``make signoff`` had just recorded in ``runs/signoff.csv``.

The goals::

   cfar_lane  power_mw: 45.083 (at most 47)
   cfar_top   bench_tile_cycles: 6171 (at most 6400)
   cfar_top   die_area_um2: 97361 (at most 99100)
   cfar_top   power_mw: 199.01 (at most 208)

Mutants by the top-level bench alone, as the release runs count them: lane 96.7%
of all and 85% of control, angle partition 100% and 90%, top 96.7% and 90%, as
in release 1.2.

Not run
=======

The sign-off command runs the DRC deck on a sample of windows, and no other
draw was made for release 1.3. Its equivalence check passed with a note that
40 of 13,795 compare points of the lane and 192 of 23,292 of ``u_angle`` rest on
20,000 random cycles instead of a proof (release 1.2: 40 and 170). No metal-only ECO was made on the spares. The
shift-mode timing view of the top was not written, and no chip-level tool has
read the top's LEF.

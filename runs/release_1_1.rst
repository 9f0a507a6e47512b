===========
Release 1.1
===========

Release 1.1 is commit ef74e24. It declares a hit at equality, made as an ECO
on release 1.0's routed angle partition (`ECO of cfar_angle for 1.1
<eco_angle.rst>`_, `Top of release 1.1 <top_eco1.rst>`_). Its runs were made in
one clean checkout of that commit with an empty build folder, in this order:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Run
     - Time
     - Result
   * - ``make -j 3 signoff``
     - 2,205 s
     - SIGNOFF PASS on every level of release 1.1, every own check passed
   * - ``signoff run signoff/cfar_lane.toml --release -j 8``
     - 373 s
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/cfar_angle_eco1.toml --release -j 8``
     - 705 s
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/cfar_top_eco1.toml --release -j 8``
     - 994 s
     - SIGNOFF PASS, 31 passed
   * - ``make handoff``
     - 344 s
     - 47 files in ``build/handoff_eco1``
   * - ``make bench-p2-eco``
     - 17 s
     - 12 of 12 runs pass, tile period 8,222 cycles at two cells a cycle

CI (``make ci``) passed from a fresh clone of commit b213fe3, which adds only
the ``patch`` package to the CI's installs, with an empty HOME, one job at a
time beside ``make signoff``: 25 of 25 in 874 s.

Sign-off
========

``make signoff`` ran its steps as follows. Release 1.0's layouts came out
identical to those of release 1.0's own release run: the final DEF and GDS of
every level compared by SHA-256, and the routed database of ``cfar_angle``,
which the ECO reads, against the build that release 1.0's records come from.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time (s)
     - Result
   * - ``final-cfar_lane``, ``final-cfar_angle``, ``final-top``
     - 38, 68, 82
     - release 1.0's layouts rebuilt
   * - ``eco-final``
     - 118
     - the patched copy, its bench programs and the ECO to its views
   * - ``final-top-eco``
     - 24
     - the top of release 1.1
   * - ``cfar_lane``, ``cfar_angle_eco1``, ``cfar_top_eco1``
     - 383, 715, 910
     - SIGNOFF PASS, 27, 29 and 30 passed
   * - ``flat-timing-eco``, ``port-table-check-eco``
     - 19, 0
     - flat setup +6.1 ps (SS), hold +8.9 ps (FF); 23 of 23 port figures
   * - ``scan-chip-eco``
     - 17
     - 112 chains of 206 to 391 flops shift
   * - ``xcheck-eco``, ``check-floorplan-eco``, ``slvt-share-eco``
     - 0, 10, 1
     - passed
   * - ``top-views-check``
     - 6
     - 728 slacks at SS and FF within 1 ps of the top's own
   * - ``proof-lane-control``
     - 159
     - passed

The ECO's own report in that run::

   start: 44 endpoints of the patch, worst setup slack at SS 75.3 ps, worst hold slack at FF 10.6 ps
   eco: 257 cells added, 569 nets touched
   detail: 208 endpoints of the patch, worst setup slack at SS -27.4 ps, worst hold slack at FF 11.7 ps
   repair: 208 endpoints of the patch, worst setup slack at SS 6.3 ps, worst hold slack at FF 11.7 ps

The last lines of the three sign-off runs::

   SIGNOFF PASS cfar_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfar_angle_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, record
   SIGNOFF PASS cfar_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

and of the release runs, in which nothing may be open and the partition
benches that stand as extra benches do not count::

   SIGNOFF PASS cfar_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cfar_angle_eco1: 30 passed; not applicable: macros, antenna, rebuilt, levels
   SIGNOFF PASS cfar_top_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The release runs add ``record``, which held every main figure within 2% of
those that ``make signoff`` had just recorded in ``runs/signoff.csv``. The
ECO's frozen figures and goals, and the faults of its configuration::

   pass cells_added: 265 (at most 280)
   pass cells_removed: 0 (at most 0)
   pass cells_moved: 0 (at most 0)
   pass nets_rerouted: 656 (at most 700)
   angle_rtl_1_0: caught by bench:run/test=equality: BENCH FAIL cycle 6209: summary sent 0 + dropped 0, model has 16 hits
   angle_rtl_1_0_partition_bench: the command exited with 2 and printed '+test=equality +seed=1: FAIL'

Mutants by the top-level bench alone, as the release runs count them: lane
96.7% of all and 85% of control, angle partition 100% and 90%, top 96.7% and
90%.

``make handoff`` ran the extraction, the timing views of the top and the
hand-off constraint stages, and wrote 47 files. The angle partition's GDS in
the hand-off equals the ECO's and differs from release 1.0's, and its LEF
equals release 1.0's abstract.

Not run
=======

The sign-off command runs the DRC deck on a sample of windows (36 of the angle
partition's 120), and no other draw was made for release 1.1. The shift-mode
timing view of the top was not written, and no chip-level tool has read the
top's LEF. ``make handoff-sdc-check`` was run for release 1.0 and not on the
views of release 1.1.

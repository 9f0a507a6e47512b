======================================
Tile period check at two cells a cycle
======================================

The specification limits the tile period to 8,400 cycles at two cells per
cycle. ``make bench-p2`` ran the top-level bench at that size and passed on
``BENCH PASS`` alone, so the workload run's ``FIGURE tile_cycles`` line was
read by hand and compared with no bound. The sign-off goal
``bench_tile_cycles`` judges only the package's own size of four cells per
cycle, and neither ``make ci`` nor ``make signoff`` ran ``bench-p2``. A longer
P = 2 schedule would therefore have passed every check.

``bench-p2`` now ends with ``scripts/tile_period_check.py``, which fails unless
the workload log holds exactly one numeric figure line at or below 8,400. The
old log is removed before the bench runs, so a run that writes none fails.
``bench-p2-bad`` feeds the check three bad inputs made from the log that
``bench-p2`` left, and each must fail for its own reason. Both run in ``make
ci`` and in ``make signoff``, the latter beside the layouts since they read
only the RTL.

.. code-block:: text

   ok    tile period at P = 2: 8222 cycles (at most 8400)
   FAIL  tile period at P = 2: 8222 cycles (at most 8221)
   FAIL  build/unit/bench_p2_bad/no_figure.log holds 0 'FIGURE tile_cycles' lines, not one
   FAIL  unparsed figure line in build/unit/bench_p2_bad/unparsed.log: 'FIGURE tile_cycles 8,222'
   bench-p2-bad: 3 of 3 bad inputs failed

Runs
====

Both runs are of commit beac0d9, each from a fresh clone with an empty build
folder, one after the other.

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Run
     - Time
     - Result
   * - ``make ci`` (``.ci/run``, empty HOME, two jobs)
     - 518 s
     - 36 passed, 0 failed, ``bench-p2`` and ``bench-p2-bad`` among them
   * - ``make -j 3 signoff``
     - 4,046 s
     - SIGNOFF PASS on the six configurations, every step passed, ``bench-p2`` and ``bench-p2-bad`` among them

After those runs the three bad inputs' lines of ``bench-p2-bad`` became one
macro, with the same inputs and expected messages. ``make ci`` from a fresh
clone of that commit (6675907), with an empty HOME and two jobs, gave 36
passed, 0 failed in 566 s.

The ``bench-p2`` step of ``make signoff`` passed 12 of 12 runs with a tile
period of 8,222 cycles, against the limit of 8,400. The sign-off command's
figures of all six configurations, which ``--record`` writes to
``runs/signoff.csv``, are the same as release 2.0's run of commit adac34e, and
every own check of both grades passed again. No source, constraint or layout
script differs between the two commits, and the final pictures of the three
levels are byte-identical to release 2.0's (`cfar_top <pictures/cfar_top_2_0.png>`_,
`cfar_lane <pictures/cfar_lane_2_0.png>`_, `cfar_angle <pictures/cfar_angle_2_0.png>`_).

.. code-block:: text

   signoff: bench-p2           passed in 34 s
   signoff: bench-p2-bad       passed in 0 s
   signoff: cfar_lane          SIGNOFF PASS cfar_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: cfar_angle         SIGNOFF PASS cfar_angle: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record
   signoff: cfar_top           SIGNOFF PASS cfar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: cfar_lane_1200     SIGNOFF PASS cfar_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   signoff: cfar_angle_1200    SIGNOFF PASS cfar_angle_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record
   signoff: cfar_top_1200      SIGNOFF PASS cfar_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=210.03 period_ns=0.833 setup_slack_ns=0.053257 hold_slack_ns=0.008599 ...   (cfar_top_1200)
   signoff: every step passed

===========
Release 2.0
===========

Release 2.0 is commit adac34e. It lays out every level again, with the 1.2 GHz
grade's constraint sets, on release 1.3's outline, pins and bumps, and signs
each layout off at 937 ps with the locked sets and at 833 ps with the grade's
(`Trial at 833 ps and the fixes by path group <grade_trial.rst>`_, `Closure of
the 1.2 GHz grade <grade_closure.rst>`_). Its runs were made in one clean
checkout of that commit with an empty build folder, the release runs one at a
time after ``make signoff``, beside the hand-off and its check.

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Run
     - Time
     - Result
   * - ``make -j 3 signoff``
     - 5,972 s
     - SIGNOFF PASS on the six configurations, every own check of both grades passed
   * - ``make handoff``
     - 700 s
     - 59 files in ``build/handoff``: GDS, netlist, SPEF at SS, TT and FF, the spare lists and the stand-alone SDC of both grades of each level, the partitions' LEF and Liberty, the top's DEF, LEF and Liberty, the port table
   * - ``make handoff-sdc-check``
     - 1,437 s
     - 27 of 27 delivered SDC time as the project's own (three levels, ``func``, ``func_1200`` and ``shift``, SS, TT and FF)
   * - ``make bench-p2``
     - 21 s
     - 12 of 12 runs pass, tile period 8,222 cycles at two cells a cycle
   * - ``signoff run signoff/cfar_lane_1200.toml --release -j 8``
     - 596 s
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/cfar_angle_1200.toml --release -j 8``
     - 1,184 s
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/cfar_top_1200.toml --release -j 8``
     - 1,313 s
     - SIGNOFF PASS, 30 passed
   * - ``signoff run signoff/cfar_lane.toml --release -j 8``
     - 534 s
     - SIGNOFF PASS, 29 passed
   * - ``signoff run signoff/cfar_angle.toml --release -j 8``
     - 1,070 s
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/cfar_top.toml --release -j 8``
     - 1,258 s
     - SIGNOFF PASS, 30 passed

The layouts of this run are byte-identical to those of the working build from
which the documents' figures were first taken (route DEF of every level,
compared by checksum).

CI (``make ci``) passed from a fresh clone of commit 24a6762, whose CI steps
and sources equal adac34e's, with an empty HOME and two jobs beside this run:
34 of 34 in 737 s.

Sign-off
========

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Configuration
     - Period
     - Setup (ps)
     - Hold (ps)
     - Power (mW)
     - IR drop
     - Run (s)
   * - ``cfar_lane``
     - 937 ps
     - +91.7
     - +7.8
     - 45.16
     - 0.17%
     - 524
   * - ``cfar_angle``
     - 937 ps
     - +114.2
     - +6.0
     - 11.72
     - 0.12%
     - 1,142
   * - ``cfar_top``
     - 937 ps
     - +157.3
     - +8.6
     - 199.48
     - 1.33%
     - 1,247
   * - ``cfar_lane_1200``
     - 833 ps
     - +46.5
     - +7.8
     - 47.26
     - 0.18%
     - 542
   * - ``cfar_angle_1200``
     - 833 ps
     - +12.0
     - +6.0
     - 13.18
     - 0.13%
     - 1,158
   * - ``cfar_top_1200``
     - 833 ps
     - +53.3
     - +8.6
     - 210.03
     - 1.39%
     - 1,303

.. code-block:: text

   SIGNOFF PASS cfar_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfar_angle: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record
   SIGNOFF PASS cfar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cfar_lane_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cfar_angle_1200: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record
   SIGNOFF PASS cfar_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=210.03 period_ns=0.833 setup_slack_ns=0.053257 hold_slack_ns=0.008599 ...   (cfar_top_1200)
   signoff: every step passed

Own checks
==========

Every own check of both grades passed in the same run.

.. code-block:: text

   flat final func SS: setup WNS 112.8 ps, TNS 0.0 ps, hold WNS 23.8 ps, TNS 0.0 ps      (locked 937 ps sets)
   flat final func FF: setup WNS 283.8 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
   flat final func SS: setup WNS 8.8 ps, TNS 0.0 ps, hold WNS 23.8 ps, TNS 0.0 ps        (grade's sets)
   flat final func FF: setup WNS 179.8 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
   port_table_check: 23 figures compared, all passed                                     (937 ps and 833 ps)
   SCAN PASS: 112 chains shift at 10 ns, 934 edges
   XCHECK PASS: control outputs known from reset for 400 cycles (reset 4 cycles, P = 4)
   ok    cfar_lane: utilization 52.51% (target 52% +- 1)
   ok    cfar_angle: utilization 52.94% (target 52% +- 1)
   ok    cfar_angle: 1694 of 33031 cells are SLVT, 5.1% (at most 35%)
   clock figures cfar_top: 3424 registers at 351.7 to 380.0 ps (mean 369.1), skew 28.3 ps, 9 to 12 cells deep
   clock figures cfar_top: 98 spare flops at FF from 206.2 to 217.0 ps
   spare check bad: 12 of 12 faults found
   endpoint slack: 105 below 50 ps (0.67%)                                               (cfar_angle at 833 ps)

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Figure
     - Release 1.4 at 937 ps
     - 2.0 at 937 ps
     - 2.0 at 833 ps
   * - setup (lane, angle, top)
     - +41.8, +33.4, +35.2 ps
     - +91.7, +114.2, +157.3 ps
     - +46.5, +12.0, +53.3 ps
   * - hold (lane, angle, top)
     - +8.0, +9.2, +8.1 ps
     - +7.8, +6.0, +8.6 ps
     - +7.8, +6.0, +8.6 ps
   * - flat setup at SS, hold at FF
     - +26.3, +10.0 ps
     - +112.8, +7.1 ps
     - +8.8, +7.1 ps
   * - power (lane, angle, top)
     - 45.08, 11.60, 199.01 mW
     - 45.16, 11.72, 199.48 mW
     - 47.26, 13.18, 210.03 mW
   * - cells (lane, angle, top)
     - 15,561, 32,920, 15,310
     - 15,755, 33,031, 15,427
     - the same layouts
   * - utilization (lane, angle)
     - 52.37%, 52.67%
     - 52.51%, 52.94%
     - the same
   * - SLVT share (lane, angle, top)
     - 0.9%, 0.7%, not in its record
     - 2.7%, 5.1%, 1.2%
     - the same
   * - hold buffers (lane, angle, top)
     - 326, 1,756, 805
     - 421, 1,105, 801
     - the same
   * - register skew at SS (lane, angle, top)
     - 20.3, 21.1, 28.4 ps
     - 22.3, 19.7, 28.3 ps
     - the same

.. image:: pictures/cfar_top_2_0.png

The top of release 2.0, finished, without the supply mesh. The partitions'
layouts are in ``pictures/cfar_lane_2_0.png`` and ``pictures/cfar_angle_2_0.png``.

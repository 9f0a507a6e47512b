====
Runs
====

Each row is a run that decided something. Slack is at SS with the
specification's uncertainty and 5% OCV, hold is the worst of SS and FF, and
area is the placed or routed area that the router reports (macros and
hardened blocks included). Sign-off figures come from the sign-off command's
report of that run; the other figures from the flow's own reports. The short
records beside this table give the cause and the fix.

The RTL is frozen at commit ab61063, the RTL of every layout and sign-off run
below from the top's first layout on. A later RTL change needs a reason from a
report, a review or a failing test. One change followed, at commit 67df10f: an
assertion in ``cfar_angle`` waits eight cycles after a reset, for a gate-level
run from a random start that failed on it (`Top power grid, FIFO clock and M7
<top_power_grid.rst>`_). Synthesis removes its counter, and the netlists are
unchanged.

Release 1.1 leaves the RTL in ``rtl/`` as release 1.0 has it. Its change, a hit
at equality, stands in patches in ``eco/``, which make applies to a copy, and
the layout change is an ECO on release 1.0's routed angle partition (`ECO of
cfar_angle for 1.1 <eco_angle.rst>`_).

Release 1.2 changes the lanes' and the top's RTL for a reason from the sign-off
reports: three wrappers gate their SRAM clocks with the access enables
(`Power recovery and clock trees for 1.2 <power_recovery.rst>`_). The angle
partition's RTL stays at release 1.0, and its layout is release 1.1's.

Release 1.3 applies release 1.1's patches to ``rtl/``, ``tb/``, ``model/`` and
``tests/`` and lays out every level from the sources with spare cells (`Spare
cells for 1.3 <spare_cells.rst>`_). No RTL file changes after that fold.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 8 8 8 12 8 10 10

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - `Trial synthesis <synthesis_counts.rst>`_
     - all
     - synthesis
     - -33 (lane, ideal)
     - -431
     - n/a
     - n/a
     - n/a
     - 1,968 cells only
     - 823f8b7
   * - `First layout <first_layout.rst>`_
     - ``cfar_lane``
     - route
     - +14.0
     - 0
     - +13.6
     - 29 edges, 1 track
     - 0
     - 8,527
     - 963315f
   * - `First layout <first_layout.rst>`_
     - ``cfar_angle``
     - route
     - +16.3
     - 0
     - +10.0
     - 0
     - 0
     - 5,365
     - 963315f
   * - `Minimum port budgets <minimum_budgets.rst>`_
     - ``cfar_angle``
     - clock tree
     - n/a
     - n/a
     - 1,988 hold buffers
     - n/a
     - n/a
     - n/a
     - cd9042c
   * - `Top on finished partitions <top_layout.rst>`_
     - ``cfar_top``
     - route, GDS
     - +17.5
     - 0
     - +10.1
     - 10 after repair
     - 0
     - 87,226
     - 16fe7e3
   * - `Flat timing and rebudget <flat_timing.rst>`_
     - all, flat
     - final netlists and SPEF
     - +15.3
     - 0
     - +10.0
     - n/a
     - n/a
     - n/a
     - 2b212b7
   * - `Sign-off <signoff.rst>`_
     - ``cfar_lane``
     - SIGNOFF PASS
     - +43.0
     - 0
     - +8.3
     - 1 track at global route
     - 0
     - 18,451 die
     - 1d1451a
   * - `Sign-off <signoff.rst>`_
     - ``cfar_angle``
     - SIGNOFF PASS
     - +25.9
     - 0
     - +9.3
     - 0
     - 0
     - 10,989 die
     - 1d1451a
   * - `Sign-off <signoff.rst>`_
     - ``cfar_top``
     - SIGNOFF OPEN
     - +11.8
     - 0
     - +4.5
     - 8 tracks, 4 after repair
     - 606 (M7.W.2)
     - 102,442 die
     - 1d1451a
   * - `Top power grid, FIFO clock and M7 <top_power_grid.rst>`_
     - ``cfar_top``
     - third sign-off run
     - +17.3
     - 0
     - +8.1
     - n/a
     - 0
     - 102,442 die
     - 0dec1a3
   * - `Top power grid, FIFO clock and M7 <top_power_grid.rst>`_
     - ``cfar_top``
     - ``make signoff``, SIGNOFF FAIL (ir)
     - +37.9
     - 0
     - +7.5
     - 3 tracks at global route
     - 0
     - 102,442 die
     - fad31be
   * - `Top power grid, FIFO clock and M7 <top_power_grid.rst>`_
     - ``cfar_lane``
     - ``make signoff``, SIGNOFF PASS
     - +43.0
     - 0
     - +8.3
     - 1 track at global route
     - 0
     - 18,451 die
     - 33f7343
   * - `Top power grid, FIFO clock and M7 <top_power_grid.rst>`_
     - ``cfar_angle``
     - ``make signoff``, SIGNOFF PASS
     - +25.9
     - 0
     - +9.3
     - 0
     - 0
     - 10,989 die
     - 33f7343
   * - `Top power grid, FIFO clock and M7 <top_power_grid.rst>`_
     - ``cfar_top``
     - ``make signoff``, SIGNOFF PASS
     - +37.9
     - 0
     - +7.5
     - 3 tracks at global route
     - 0
     - 102,442 die
     - 33f7343
   * - `Top power grid, FIFO clock and M7 <top_power_grid.rst>`_
     - ``cfar_top``
     - ``make signoff``, stopped at a gate-level failure
     - n/a
     - n/a
     - n/a
     - 3 tracks at global route
     - not run
     - 102,442 die
     - 3a74e3f
   * - `Sign-off <signoff.rst>`_
     - ``cfar_lane``
     - ``make signoff``, SIGNOFF PASS
     - +43.0
     - 0
     - +8.3
     - 1 track at global route
     - 0
     - 18,451 die
     - 67df10f
   * - `Sign-off <signoff.rst>`_
     - ``cfar_angle``
     - ``make signoff``, SIGNOFF PASS
     - +25.9
     - 0
     - +9.3
     - 0
     - 0
     - 10,989 die
     - 67df10f
   * - `Sign-off <signoff.rst>`_
     - ``cfar_top``
     - ``make signoff``, SIGNOFF PASS
     - +14.2
     - 0
     - +7.8
     - 3 tracks at global route
     - 0
     - 102,442 die
     - 67df10f
   * - `Stand-alone hand-off constraints <handoff_sdc.rst>`_
     - ``cfar_lane``
     - ``make handoff-sdc-check``, 6 of 6 the same
     - +37.9
     - 0
     - +10.0
     - n/a
     - n/a
     - n/a
     - 07ab9d0
   * - `Stand-alone hand-off constraints <handoff_sdc.rst>`_
     - ``cfar_angle``
     - ``make handoff-sdc-check``, 6 of 6 the same
     - +21.1
     - 0
     - +8.4
     - n/a
     - n/a
     - n/a
     - 07ab9d0
   * - `Stand-alone hand-off constraints <handoff_sdc.rst>`_
     - ``cfar_top``
     - ``make handoff-sdc-check``, 6 of 6 the same
     - +13.3
     - 0
     - +10.2
     - n/a
     - n/a
     - n/a
     - 07ab9d0
   * - `Partition outline at 52% <partition_outline.rst>`_
     - ``cfar_lane``
     - trial sign-off, all but ``record``
     - +37.7
     - 0
     - +7.7
     - 2 edges, 2 tracks at global route
     - 0
     - 17,359 die
     - ff30fd9
   * - `Partition outline at 52% <partition_outline.rst>`_
     - ``cfar_angle``
     - trial sign-off, all but ``record``
     - +21.5
     - 0
     - +9.0
     - 0
     - 0
     - 10,743 die
     - ff30fd9
   * - `Partition outline at 52% <partition_outline.rst>`_
     - ``cfar_top``
     - trial sign-off, all but ``record``, ``levels``
     - +48.9
     - 0
     - +4.2
     - 7 edges, 7 tracks at global route
     - 0
     - 97,361 die
     - ff30fd9
   * - `Sign-off <signoff.rst>`_
     - all
     - ``make -j 3 signoff``, failed at the timing views' SDC
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ff30fd9
   * - `Sign-off <signoff.rst>`_
     - ``cfar_lane``
     - ``make signoff``, SIGNOFF PASS
     - +37.7
     - 0
     - +7.7
     - 2 edges, 2 tracks at global route
     - 0
     - 17,359 die
     - 174a158
   * - `Sign-off <signoff.rst>`_
     - ``cfar_angle``
     - ``make signoff``, SIGNOFF PASS
     - +21.5
     - 0
     - +9.0
     - 0
     - 0
     - 10,743 die
     - 174a158
   * - `Sign-off <signoff.rst>`_
     - ``cfar_top``
     - ``make signoff``, SIGNOFF PASS
     - +48.9
     - 0
     - +4.2
     - 7 edges, 7 tracks at global route
     - 0
     - 97,361 die
     - 174a158
   * - `Release 1.0 <release.rst>`_
     - ``cfar_lane``
     - ``signoff run --release``, SIGNOFF PASS
     - +37.7
     - 0
     - +7.7
     - 2 edges, 2 tracks at global route
     - 0
     - 17,359 die
     - 174a158
   * - `Release 1.0 <release.rst>`_
     - ``cfar_angle``
     - ``signoff run --release``, SIGNOFF PASS
     - +21.5
     - 0
     - +9.0
     - 0
     - 0
     - 10,743 die
     - 174a158
   * - `Release 1.0 <release.rst>`_
     - ``cfar_top``
     - ``signoff run --release``, SIGNOFF PASS
     - +48.9
     - 0
     - +4.2
     - 7 edges, 7 tracks at global route
     - 0
     - 97,361 die
     - 174a158
   * - `Stand-alone hand-off constraints <handoff_sdc.rst>`_
     - ``cfar_lane``
     - ``make handoff-sdc-check``, 6 of 6 the same
     - +34.1
     - 0
     - +10.2
     - n/a
     - n/a
     - n/a
     - 174a158
   * - `Stand-alone hand-off constraints <handoff_sdc.rst>`_
     - ``cfar_angle``
     - ``make handoff-sdc-check``, 6 of 6 the same
     - +16.5
     - 0
     - +9.3
     - n/a
     - n/a
     - n/a
     - 174a158
   * - `Stand-alone hand-off constraints <handoff_sdc.rst>`_
     - ``cfar_top``
     - ``make handoff-sdc-check``, 6 of 6 the same
     - +50.1
     - 0
     - +10.2
     - n/a
     - n/a
     - n/a
     - 174a158
   * - `ECO of cfar_angle for 1.1 <eco_angle.rst>`_, attempt 1
     - ``cfar_angle``
     - ECO route, setup missed
     - -214
     - n/a
     - n/a
     - n/a
     - n/a
     - 250 cells added
     - 3034631
   * - `ECO of cfar_angle for 1.1 <eco_angle.rst>`_, attempt 2
     - ``cfar_angle``
     - ``--only`` groups, goals missed (322 cells, 821 nets)
     - +13.6
     - 0
     - +8.3
     - n/a
     - 0
     - 10,743 die
     - 1ee0872
   * - `ECO of cfar_angle for 1.1 <eco_angle.rst>`_, attempt 3
     - ``cfar_angle``
     - ``--only`` groups, goals met (265 cells, 656 nets)
     - +11.3
     - 0
     - +8.4
     - n/a
     - 0
     - 10,743 die
     - eba633c
   * - `Top of release 1.1 <top_eco1.rst>`_
     - ``cfar_top``
     - top reassembled, frozen 0 changes
     - +48.9
     - 0
     - +4.2
     - n/a
     - 0
     - 97,361 die
     - ef74e24
   * - `Abstract and timing views of the top <top_views.rst>`_
     - ``cfar_top``
     - LEF, Liberty SS/TT/FF, two-engine wrapper within 1 ps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 3fee28c
   * - `Release 1.1 <release_1_1.rst>`_
     - ``cfar_lane``
     - ``make signoff``, SIGNOFF PASS
     - +37.7
     - 0
     - +7.7
     - 2 edges, 2 tracks at global route
     - 0
     - 17,359 die
     - ef74e24
   * - `Release 1.1 <release_1_1.rst>`_
     - ``cfar_angle_eco1``
     - ``make signoff``, SIGNOFF PASS
     - +11.3
     - 0
     - +8.4
     - n/a
     - 0
     - 10,743 die
     - ef74e24
   * - `Release 1.1 <release_1_1.rst>`_
     - ``cfar_top_eco1``
     - ``make signoff``, SIGNOFF PASS
     - +48.9
     - 0
     - +4.2
     - 7 edges, 7 tracks at global route
     - 0
     - 97,361 die
     - ef74e24
   * - `Release 1.1 <release_1_1.rst>`_
     - all levels
     - flat timing, SS and FF, both modes
     - +6.1
     - 0
     - +8.9
     - n/a
     - n/a
     - n/a
     - ef74e24
   * - `Power recovery and clock trees for 1.2 <power_recovery.rst>`_
     - ``cfar_lane``
     - sign-off, SIGNOFF PASS
     - +47.2
     - 0
     - +8.6
     - 1 track, 1 gcell at global route
     - 0
     - 17,359 die
     - c360b16
   * - `Power recovery and clock trees for 1.2 <power_recovery.rst>`_
     - ``cfar_top``
     - sign-off, SIGNOFF PASS, the tree builder's partition tree
     - +34.2
     - 0
     - +8.3
     - n/a
     - 0
     - 97,361 die
     - c360b16
   * - `Power recovery and clock trees for 1.2 <power_recovery.rst>`_
     - ``cfar_top``
     - sign-off, SIGNOFF PASS, the trunk
     - +34.2
     - 0
     - +6.3
     - n/a
     - 0
     - 97,361 die
     - b28dbe2
   * - `Power recovery and clock trees for 1.2 <power_recovery.rst>`_
     - ``cfar_top``
     - sign-off, SIGNOFF PASS, the trunk and sized branches
     - +52.9
     - 0
     - +9.2
     - 3 tracks, 24 gcells at global route
     - 0
     - 97,361 die
     - e4953d3
   * - `Release 1.2 <release_1_2.rst>`_
     - ``cfar_lane``
     - ``make signoff``, SIGNOFF PASS
     - +47.2
     - 0
     - +8.6
     - 1 track, 1 gcell at global route
     - 0
     - 17,359 die
     - d59b99d
   * - `Release 1.2 <release_1_2.rst>`_
     - ``cfar_angle_eco1``
     - ``make signoff``, SIGNOFF PASS (release 1.1's layout)
     - +11.3
     - 0
     - +8.4
     - n/a
     - 0
     - 10,743 die
     - d59b99d
   * - `Release 1.2 <release_1_2.rst>`_
     - ``cfar_top``
     - ``make signoff``, SIGNOFF PASS
     - +52.9
     - 0
     - +9.2
     - 3 tracks, 24 gcells at global route
     - 0
     - 97,361 die
     - d59b99d
   * - `Release 1.2 <release_1_2.rst>`_
     - all levels
     - flat timing, SS and FF, both modes
     - +6.1
     - 0
     - +8.9
     - n/a
     - n/a
     - n/a
     - d59b99d
   * - `Spare cells for 1.3 <spare_cells.rst>`_
     - ``cfar_top``
     - ``make signoff`` on the working build, SIGNOFF FAIL (shift hold from
       ``scan_in[100]`` to a spare flop)
     - +37.2
     - 0
     - -2.3
     - n/a
     - 0
     - 97,361 die
     - d984aee
   * - `Release 1.3 <release_1_3.rst>`_
     - ``cfar_lane``
     - ``make signoff``, SIGNOFF PASS
     - +41.8
     - 0
     - +8.0
     - 1 track, 1 gcell at global route
     - 0
     - 17,359 die
     - 2b9d05c
   * - `Release 1.3 <release_1_3.rst>`_
     - ``cfar_angle``
     - ``make signoff``, SIGNOFF PASS
     - +33.4
     - 0
     - +9.2
     - none at global route
     - 0
     - 10,743 die
     - 2b9d05c
   * - `Release 1.3 <release_1_3.rst>`_
     - ``cfar_top``
     - ``make signoff``, SIGNOFF PASS
     - +35.2
     - 0
     - +8.1
     - 3 tracks, 34 gcells at global route
     - 0
     - 97,361 die
     - 2b9d05c
   * - `Release 1.3 <release_1_3.rst>`_
     - all levels
     - flat timing, SS and FF, both modes
     - +26.3
     - 0
     - +10.0
     - n/a
     - n/a
     - n/a
     - 2b9d05c
   * - `Overflow ECO of cfar_angle, 1.4 <eco_overflow.rst>`_, attempt 1
     - ``cfar_angle``
     - ECO route limited to M2-M4, 3,683 nets rerouted, 132 violations
     - +22.3 (flow)
     - 0
     - +3.7 (flow)
     - n/a
     - 132
     - 5 spares used
     - trial before 5b42251
   * - `Overflow ECO of cfar_angle, 1.4 <eco_overflow.rst>`_, attempt 3
     - ``cfar_angle``
     - M5/M6 blocked over the change, 121 nets changed
     - +26.3 (flow)
     - 0
     - +9.6 (flow)
     - n/a
     - 0
     - 5 spares used
     - trial before 5b42251
   * - `Overflow ECO of cfar_angle, 1.4 <eco_overflow.rst>`_, attempt 4
     - ``cfar_angle_eco2``
     - whole sign-off run, 29 passed, ``record`` failed (no row yet)
     - +33.4
     - 0
     - +9.2
     - n/a
     - 0
     - 10,743 die
     - 858b34f
   * - `Trial at 833 ps <grade_trial.rst>`_
     - ``cfar_lane``
     - place, grade's first sets
     - +15.7
     - 0
     - n/a
     - n/a
     - n/a
     - 52% placed
     - b3b134c
   * - `Trial at 833 ps <grade_trial.rst>`_
     - ``cfar_angle``
     - place, grade's first sets
     - -13.3
     - -50.8
     - n/a
     - n/a
     - n/a
     - 51% placed
     - b3b134c
   * - `Trial at 833 ps <grade_trial.rst>`_
     - ``cfar_top``
     - place on placed abstracts
     - -18.8
     - -45.6
     - n/a
     - n/a
     - n/a
     - 82,375
     - b3b134c
   * - `Trial at 833 ps <grade_trial.rst>`_
     - ``cfar_angle``
     - route, SLVT in every step
     - +22.0 (flow)
     - 0
     - +10.0 (flow)
     - n/a
     - 0
     - 5,493, 53.41%
     - 6aefb04
   * - `Closure of the 1.2 GHz grade <grade_closure.rst>`_
     - ``cfar_angle_1200``
     - whole sign-off run, power, IR and faults failed
     - +12.0
     - 0
     - +6.0
     - n/a
     - 0
     - 5,403 cells only
     - before adac34e
   * - `Closure of the 1.2 GHz grade <grade_closure.rst>`_
     - all, flat
     - final, 937 ps sets
     - +112.8
     - 0
     - +7.1
     - n/a
     - n/a
     - 97,361 die
     - adac34e
   * - `Closure of the 1.2 GHz grade <grade_closure.rst>`_
     - all, flat
     - final, 833 ps sets
     - +8.8
     - 0
     - +7.1
     - n/a
     - n/a
     - 97,361 die
     - adac34e
   * - `Tile period check at two cells a cycle <tile_period_check.rst>`_
     - all
     - final, whole sign-off runs at 937 ps and 833 ps
     - +12.0 (angle, 833 ps)
     - 0
     - +6.0
     - n/a
     - 0
     - 97,361 die
     - beac0d9
   * - `Lost and extra tlast beats <lost_tlast.rst>`_
     - all
     - final, whole sign-off runs at 937 ps and 833 ps
     - +12.0 (angle, 833 ps)
     - 0
     - +6.0
     - n/a
     - 0
     - 97,361 die
     - 83581e6
   * - `Spare rules and spare tree procedures <flow_cleanup.rst>`_
     - all
     - final, whole sign-off runs at 937 ps and 833 ps
     - +12.0 (angle, 833 ps)
     - 0
     - +6.0
     - n/a
     - 0
     - 97,361 die
     - 81309c1

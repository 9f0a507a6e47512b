====================================
Abstract and timing views of the top
====================================

The SoC carries two engines, so chip integration places ``cfar_top`` as a
block and needs its LEF abstract and Liberty. ``make top-views`` writes both
from the top's routed database of release 1.0, which release 1.1 keeps
unchanged, with the partitions as their own timing views (``u_angle`` as the
ECO'd partition's). The views are in ``build/cfar_top_eco1/views`` and go into
the hand-off of release 1.1 (``make handoff-eco``).

The abstract is written by ``write_abstract_lef -bloat_occupied_layers``. Its
supply pins are the top's M9 straps, which the SoC grid joins (140 VDD and
141 VSS straps, 1.5 um wide). The power grid stage had left the ends of
some rails and M6 straps as the supply pins, so the view session replaces them
by the M9 straps before the abstract is written. The database is not saved.

Each Liberty view is written by ``write_timing_model`` in a session that
loads one corner only, from the top's functional SDC without its
``set_driving_cell`` line. With several corners loaded, the fast view would
get the slow clock-to-output, and a driving cell on ``clk`` would count into
every arc. The arcs hold the clock tree as the clock pin's
``max_clock_tree_path`` and ``min_clock_tree_path`` (469.5 and 280.8 ps at
SS), and they are not derated, so a user sets the derates of the top's SDC
and a propagated clock.

Wrapper check
=============

``make top-views-check`` builds a netlist of two engines (``u_engine0`` and
``u_engine1``, the clock shared, every other port of each engine a port of
the wrapper) and times it in plain OpenROAD from the Liberty and the LEF
(``flow/top_views_check.tcl``). The session sets the top's clock, uncertainty,
loads, case analysis, false paths, maximum delay and whole-design derates on
each engine's ports. In both the wrapper and the top's own session every port
delay is 0 from the clock edge at ``clk``. An input's setup slack is then the
latest arrival that it allows, an output's is the period less 28 ps and its
arrival, and a negative hold slack at an input is the time for which it must
hold after the clock edge. The check compares both slacks of every port in
both engines with the top's own, at SS and FF, and fails on a difference of
more than 1 ps.

The check first ran at commit 7f8adc8 with release 1.0's angle partition in
place of the ECO's (``ECO_ANGLE_VIEWS=build/cfar_angle``), and then on the
ECO'd partition's first finished views (``final_SS.lib`` with SHA-256
ffb42f10...). Both gave the figures below, which give the worst slack of each
port group in ps, the top's own against the wrapper's. The wrapper's were the
same in both engines. No port path of the top enters ``u_angle``, so the
ECO leaves them as they are.

.. list-table::
   :header-rows: 1
   :widths: 26 8 17 17 16 16

   * - Ports
     - Dir
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``s_axis_cube_tdata``
     - in
     - 1149.78 / 1149.78
     - −372.96 / −372.96
     - 1062.77 / 1062.77
     - −239.24 / −239.24
   * - ``s_axis_cube_tvalid``
     - in
     - 1051.06 / 1051.05
     - −379.60 / −379.60
     - 1023.90 / 1023.88
     - −238.46 / −238.46
   * - ``s_axis_cube_tready``
     - out
     - 281.52 / 281.32
     - 533.71 / 533.40
     - 560.42 / 560.29
     - 297.26 / 297.15
   * - ``m_axis_det_tdata``
     - out
     - 246.19 / 246.00
     - 531.47 / 530.96
     - 541.88 / 541.78
     - 300.83 / 300.60
   * - ``m_axis_det_tlast``
     - out
     - 188.00 / 187.50
     - 604.37 / 603.87
     - 512.58 / 512.50
     - 336.01 / 335.80
   * - ``m_axis_det_tready``
     - in
     - 1042.22 / 1042.22
     - −401.20 / −401.20
     - 981.48 / 981.48
     - −246.40 / −246.40
   * - ``rst_n``
     - in
     - 889.05 / 1294.46
     - \-
     - 910.86 / 1151.25
     - \-

Over all 426 ports and both engines, 728 slacks were compared at each corner.
The largest difference was 0.55 ps at SS (hold of ``m_axis_det_tdata[5]``)
and 0.25 ps at FF. The slowest output reads the same in both sessions::

   top:      658.38   data arrival time      250.62   slack (MET)    m_axis_det_tdata[0], SS
   wrapper:  658.58 ^ u_engine1/m_axis_det_tdata[0] (cfar_top)   250.42   slack (MET)

``rst_n`` has a maximum delay of one period that ignores the clock latency.
The view's setup arc of ``rst_n`` holds that latency, so the wrapper finds
405 ps more at SS, and the check lists that slack apart instead of comparing
it. An integrator must bound ``rst_n`` as the top's SDC does, not through the
view. The scan ports carry false paths in the functional mode and have no
figure in either session, and ``scan_en`` is held low by case analysis.

Bad input
=========

``make top-views-check-bad`` times the wrapper with the FF view and compares
it with the top's slacks at SS. It failed on all 728 slacks::

   differs: u_engine0 m_axis_det_tdata[0] setup: 250.62 in the top, 543.80 in the wrapper
   views_compare SS: 728 slacks of 426 ports in 2 engines, 728 differ by more than 1 ps

Run times
=========

``make -j4 THREADS=1 top-views`` wrote the abstract and the three Liberty
views in 4.3 s, and ``make top-views-check`` timed and compared both corners
in 2.6 s.

Not run
=======

- The ECO'd partition's views were its first finished ones. The check must
  run again on those of the release.
- Only the functional mode has views. The scan ports are timed in the shift
  mode, which has no view.
- The TT view was written but not compared.
- The LEF was read by OpenROAD to link the wrapper. No SoC placement, grid or
  routing was tried on it, and no other timer read the views.

================================
Stand-alone hand-off constraints
================================

Every SDC of the project sources the sign-off command's helper for the mean
clock arrival, so a timer outside the project could not read the constraints
that went with the views. ``make handoff`` now writes one SDC for each level,
mode and corner with the helper's answer resolved, and ``make
handoff-sdc-check`` holds each one to the project's own. Both ran at commit
07ab9d0, in OpenROAD 26Q2, on finished layouts of all three levels whose stage
stamps matched that commit's sources, so no layout stage ran.

The helper's answer after the clock tree is the clock pin of the register
nearest the mean arrival, and that register is a different one at each
corner. In the lane at SS the delivered functional SDC reads:

.. code-block:: tcl

   # clock arrival at SS
   set_propagated_clock [get_clocks {clk}]
   set outside [list -clock clk -reference_pin [get_pins {u_streams.entering_word[53]$_DFF_P_/CLK}]]

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - SS
     - TT
     - FF
   * - ``cfar_lane``
     - ``u_streams.entering_word[53]``, 208.9 ps
     - ``u_streams.leaving_word[6]``, 154.1 ps
     - ``u_streams.centre_word[21]``, 122.8 ps
   * - ``cfar_angle``
     - ``g_cell[13].u_cell.u_cut_log.mantissa_q[0]``, 224.5 ps
     - ``g_cell[5].u_cell.u_noise_log.mantissa_q[3]``, 165.9 ps
     - ``g_cell[2].u_cell.cut_log_3[5]``, 132.3 ps
   * - ``cfar_top``
     - ``u_stats.g_row_entry[23].entry_q[6]``, 445.3 ps
     - ``u_stats.g_row_entry[4].entry_q[7]``, 329.4 ps
     - ``u_stats.g_plane_entry[3].flags_q[28]``, 263.4 ps

The table gives the reference register and the mean clock arrival of each
level and corner. The functional and shift modes pick the same register.

Project against delivered constraints
=====================================

``make -j3 THREADS=1 handoff-sdc-check`` timed all 18 sessions twice on the
delivered netlists and SPEF, in 5 min 14 s. The check compares setup and hold
WNS and TNS and the worst slack from the inputs and to the outputs, each to
10\ :sup:`-6` ps. All 18 came out the same, and the delivered SDC read no other
file. The table holds the partitions at SS and FF, project / delivered, in ps.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 22 20 22

   * - Level
     - Mode
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - ``cfar_lane``
     - func
     - SS
     - 37.863 / 37.863
     - 0 / 0
     - 15.337 / 15.337
   * - ``cfar_lane``
     - func
     - FF
     - 155.134 / 155.134
     - 0 / 0
     - 10.020 / 10.020
   * - ``cfar_lane``
     - shift
     - SS
     - 3112.139 / 3112.139
     - 0 / 0
     - 15.337 / 15.337
   * - ``cfar_lane``
     - shift
     - FF
     - 3554.983 / 3554.983
     - 0 / 0
     - 10.020 / 10.020
   * - ``cfar_angle``
     - func
     - SS
     - 21.073 / 21.073
     - 0 / 0
     - 8.369 / 8.369
   * - ``cfar_angle``
     - func
     - FF
     - 218.957 / 218.957
     - 0 / 0
     - 9.343 / 9.343
   * - ``cfar_angle``
     - shift
     - SS
     - 2695.379 / 2695.379
     - 0 / 0
     - 8.369 / 8.369
   * - ``cfar_angle``
     - shift
     - FF
     - 3335.882 / 3335.882
     - 0 / 0
     - 9.343 / 9.343

The top, and every level at TT, are in ``build/handoff_check/summary.txt``
and are the same as well (top functional at SS +13.264 ps setup, +33.285 ps
hold). The lane's two sessions at SS in the functional mode ended with::

   project constraints constraints/cfar_lane/func.sdc at SS: setup_wns 37.862935 setup_tns 0.000000
     hold_wns 15.337121 hold_tns 0.000000 input_setup 48.075433 input_hold 15.337121
     output_setup 107.026721 output_hold 89.729904 sdc_warnings 0 files_outside /opt/signoff/sdc.tcl
   delivered constraints build/handoff/cfar_lane/cfar_lane_func_SS.sdc at SS: setup_wns 37.862935
     setup_tns 0.000000 hold_wns 15.337121 hold_tns 0.000000 input_setup 48.075433 input_hold 15.337121
     output_setup 107.026721 output_hold 89.729904 sdc_warnings 0 files_outside {}

These figures come from plain OpenROAD on the delivered SPEF and differ from
the sign-off command's, which extracts its own parasitics (lane +43.0 ps
setup at SS in Sign-off). With the finishing stage's own SPEF, whose
couplings count as ground, in place of the delivered one, the lane's
functional setup WNS at SS was the same and its hold WNS 0.00003 ps lower.

One file for each corner is needed. The functional SDC written for FF, timed
at SS, moved the lane's hold WNS from 15.337 to 20.702 ps, the angle
partition's from 8.369 to 5.340 ps and the top's setup WNS from 13.264 to
8.559 ps, each through a port path.

Bad input
=========

``make handoff-sdc-check-bad`` gave the lane at SS two wrong delivered SDC
files, and the check failed on both, each for its own reason::

   cfar_lane  func  SS  37.863 / -118.610  0.000 / -1749.050  15.337 / -176.862  differs: setup_wns
     37.862935 against -118.610011; ...
   cfar_lane  func  SS  37.863 / 43.519    0.000 / 0.000      15.337 / 41.001    reads outside the
     hand-off: /opt/signoff/sdc.tcl
   handoff_sdc_check: 2 of 2 failed

The first was resolved before the clock tree, so its port delays count from
the clock edge at the port and miss the lane's mean clock arrival of 209 ps.
The second is the project's own SDC. Read without the tree marked as built,
the helper leaves the clock ideal, which also changes every figure.

Run times
=========

``make THREADS=2 handoff`` with every layout finished took 7 min 2 s. The
extraction took 4 to 8 s a level, an SDC session about 19 s for the lane, 30 s
for the angle partition and 17 s for the top, and copying the 43 files
(497 MB) with their checksums a few seconds. A second run with nothing changed
took 2.4 s. Written again from scratch, every SDC and SPEF came out byte for
byte the same.

Not checked
===========

The check runs in OpenROAD only. Plain OpenSTA 3.1.0 read the lane's
functional SDC at SS once, by hand, and gave the same setup WNS, TNS and hold
WNS to 0.001 ps. No commercial timer was tried. The SDC of one corner in a
session with several corners was not tried.

================================
Stand-alone hand-off constraints
================================

Every SDC of the project sources the sign-off command's helper for the mean
clock arrival, so a timer outside the project could not read the constraints
that went with the views. ``make handoff`` now writes one SDC for each level,
mode and corner with the helper's answer resolved, and ``make
handoff-sdc-check`` holds each one to the project's own. Both first ran at
commit 07ab9d0 on the layouts of the first outline, and then in the clean
checkout of release 1.0 (commit 174a158, `Release 1.0 <release.rst>`_) on the
layouts of the partition outline at 52%, in OpenROAD 26Q2. No layout stage ran
in either. The figures below are those of the release unless marked.

The helper's answer after the clock tree is the clock pin of the register
nearest the mean arrival, and that register is a different one at each
corner. In the lane at SS the delivered functional SDC reads:

.. code-block:: tcl

   # clock arrival at SS
   set_propagated_clock [get_clocks {clk}]
   set outside [list -clock clk -reference_pin [get_pins {u_streams.centre_word[224]$_DFF_P_/CLK}]]

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Level
     - SS
     - TT
     - FF
   * - ``cfar_lane``
     - ``u_streams.centre_word[224]``, 213.1 ps
     - ``u_streams.centre_word[254]``, 156.3 ps
     - ``u_streams.below_word[186]``, 124.1 ps
   * - ``cfar_angle``
     - ``u_queue.g_entry[1].entry_fields_q[212]``, 219.4 ps
     - ``u_window.guard_delay_q[315]``, 162.5 ps
     - ``u_window.partial_q[204]``, 129.8 ps
   * - ``cfar_top``
     - ``u_record_fifo.skid_data_q[2]``, 452.4 ps
     - ``g_port[2].u_port.wr_octet[2]``, 331.6 ps
     - ``g_port[3].u_port.wr_data[76]``, 263.4 ps

The table gives the reference register and the mean clock arrival of each
level and corner. The functional and shift modes pick the same register.

Project against delivered constraints
=====================================

``make -j3 THREADS=1 handoff-sdc-check`` timed all 18 sessions twice on the
delivered netlists and SPEF, in 340 s. The check compares setup and hold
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
     - 34.062 / 34.062
     - 0 / 0
     - 10.286 / 10.286
   * - ``cfar_lane``
     - func
     - FF
     - 157.692 / 157.692
     - 0 / 0
     - 10.192 / 10.192
   * - ``cfar_lane``
     - shift
     - SS
     - 2923.666 / 2923.666
     - 0 / 0
     - 10.286 / 10.286
   * - ``cfar_lane``
     - shift
     - FF
     - 3455.471 / 3455.471
     - 0 / 0
     - 10.192 / 10.192
   * - ``cfar_angle``
     - func
     - SS
     - 16.537 / 16.537
     - 0 / 0
     - 9.283 / 9.283
   * - ``cfar_angle``
     - func
     - FF
     - 206.206 / 206.206
     - 0 / 0
     - 10.068 / 10.068
   * - ``cfar_angle``
     - shift
     - SS
     - 2705.985 / 2705.985
     - 0 / 0
     - 9.283 / 9.283
   * - ``cfar_angle``
     - shift
     - FF
     - 3341.832 / 3341.832
     - 0 / 0
     - 10.068 / 10.068

The top, and every level at TT, are in ``build/handoff_check/summary.txt``
and are the same as well (top functional at SS +50.082 ps setup, +31.960 ps
hold). At commit 07ab9d0 the lane's two sessions at SS in the functional mode
ended with::

   project constraints constraints/cfar_lane/func.sdc at SS: setup_wns 37.862935 setup_tns 0.000000
     hold_wns 15.337121 hold_tns 0.000000 input_setup 48.075433 input_hold 15.337121
     output_setup 107.026721 output_hold 89.729904 sdc_warnings 0 files_outside /opt/signoff/sdc.tcl
   delivered constraints build/handoff/cfar_lane/cfar_lane_func_SS.sdc at SS: setup_wns 37.862935
     setup_tns 0.000000 hold_wns 15.337121 hold_tns 0.000000 input_setup 48.075433 input_hold 15.337121
     output_setup 107.026721 output_hold 89.729904 sdc_warnings 0 files_outside {}

These figures come from plain OpenROAD on the delivered SPEF and differ from
the sign-off command's, which extracts its own parasitics (lane +37.7 ps
setup at SS in Sign-off). At commit 07ab9d0, with the finishing stage's own
SPEF, whose couplings count as ground, in place of the delivered one, the
lane's functional setup WNS at SS was the same and its hold WNS 0.00003 ps
lower.

One file for each corner is needed. At commit 07ab9d0 the functional SDC
written for FF, timed at SS, moved the lane's hold WNS from 15.337 to 20.702 ps, the angle
partition's from 8.369 to 5.340 ps and the top's setup WNS from 13.264 to
8.559 ps, each through a port path.

Bad input
=========

``make handoff-sdc-check-bad`` gave the lane at SS two wrong delivered SDC
files, and the check failed on both, each for its own reason::

   cfar_lane  func  SS  34.062 / -25.526  0.000 / -102.780  10.286 / -185.935  differs: setup_wns
     34.061643 against -25.526359; ...
   cfar_lane  func  SS  34.062 / 45.438   0.000 / 0.000     10.286 / 38.370    reads outside the
     hand-off: /opt/signoff/sdc.tcl
   handoff_sdc_check: 2 of 2 failed

The first was resolved before the clock tree, so its port delays count from
the clock edge at the port and miss the lane's mean clock arrival of 213 ps.
The second is the project's own SDC. Read without the tree marked as built,
the helper leaves the clock ideal, which also changes every figure.

Run times
=========

In the release checkout ``make -j 3 THREADS=2 handoff`` took 161 s with every
layout finished, most of it in the 18 SDC sessions. At commit 07ab9d0 a second
run with nothing changed took 2.4 s, and written again from scratch, every SDC
and SPEF came out byte for byte the same.

Not checked
===========

The check runs in OpenROAD only. At commit 07ab9d0, plain OpenSTA 3.1.0 read
the lane's functional SDC at SS once, outside make, and gave the same setup
WNS, TNS and hold WNS to 0.001 ps. No commercial timer was tried. The SDC of one corner in a
session with several corners was not tried.

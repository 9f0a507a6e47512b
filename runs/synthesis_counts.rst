=====================================
Trial synthesis at two and four cells
=====================================

Each level was synthesized at ``CELLS_PER_CYCLE`` 4 (``make synth``) and at both
2 and 4 (``make synth-trial``), with the functional constraints and the SS
libraries. The partitions are black boxes in the top's run. The counts are of
standard cells before scan, clock tree, hold and timing repair, and the area is
that of the standard cells alone.

.. list-table::
   :header-rows: 1
   :widths: 14 4 10 8 8 10 8 12 12

   * - Level
     - P
     - Cells
     - Flops
     - Macros
     - Area (um2)
     - SLVT
     - Estimate slack (ps)
     - Worst slack, ideal (ps)
   * - ``cfar_lane``
     - 4
     - 12,138
     - 3,996
     - 10
     - 1,968
     - 7.3%
     - +3
     - -33.4
   * - ``cfar_lane``
     - 2
     - 10,175
     - 3,659
     - 10
     - 1,685
     - 5.0%
     - +1
     - -64.4
   * - ``cfar_angle``
     - 4
     - 28,295
     - 7,652
     - 0
     - 4,339
     - 10.0%
     - +8
     - -52.5
   * - ``cfar_angle``
     - 2
     - 28,945
     - 7,652
     - 0
     - 4,382
     - 11.2%
     - +6
     - -36.6
   * - ``cfar_top``
     - 4
     - 7,547
     - 3,161
     - 6
     - 1,307
     - 1.5%
     - +2
     - -11.9
   * - ``cfar_top``
     - 2
     - 7,084
     - 2,921
     - 6
     - 1,227
     - 1.9%
     - +7
     - -33.8

The estimate slack is that of the synthesis's layout estimate, with wires,
clock tree and port buffers. The ideal worst slack is timed with ideal clocks
and wires by fan-out alone, before any buffering, against 48 ps of setup
uncertainty (28 ps and 20 ps kept for the scan flops). At P = 4 the whole design
holds 4 x 12,138 + 28,295 + 7,547 = 84,394 cells, and at P = 2 it holds 76,729.
The lane is at 61% of its planned 20,000 cells, the angle partition at 129% of
its 22,000 and the top logic at 69% of its 11,000. Each level stays under its
locked ceiling. Super-low Vt stays at or below 11.2% everywhere. At P = 2 the
lane saves 16% of its cells, the top 6%, and the angle partition none, since it
assembles a whole position before its sums.

Worst paths
===========

In the lane a window register fans out to all four slots before the carry chain
of the guard sum (P = 4)::

   Endpoint g_slot[0].u_slot/guard_q[19]$_DFF_P_/D, slack -33.3579
   Startpoint guard_range_q[1]$_DFFE_PP_/CLK, rising edge of clk
     48.0065   103.1991 ^     38    38.0373  _3522_/A -> Y (INVx5_ASAP7_75t_SL)
    159.6987   262.8977 ^     69    57.7286  _3526_/A -> Y (OR2x2_ASAP7_75t_SL)

In the angle partition the angle guard bit drives 147 pins ahead of the noise
sum::

   Endpoint u_window/noise[47]$_DFF_P_/D, slack -52.5135
   Startpoint angle_guard_q$_DFF_P_/CLK, rising edge of clk
     47.2286   133.1126 v    147   119.6029  u_window/_11820_/A -> Y (INVx13_ASAP7_75t_SL)

The estimate names ``rec_ready`` as the latest start in the angle partition at
both sizes (``rec_ready`` to ``u_queue/sent_q[5]``), since the ready signal from
the top steers the whole staging queue in one cycle. In the top the threshold
conversion is the worst path (``u_config/packet_thr_q[0]`` to
``u_config/thr_log_q[9]``, -11.9 ps ideal). All of these meet the clock by the
estimate, by 1 to 8 ps.

Port budgets
============

The first budgets took 67 ps of clock to output, the figure of a scan flop with
an ideal clock. The lane netlist showed that every register output to a port
passes the inverter that restores the register's polarity, since the flops have
only a ``QN`` output, and with a 40 ps clock slew the scan flop's clock to
output is 89 ps. The derivation now takes 105 ps and 40 ps of setup, which moves
the wire speed from 4.5 to 4.3 ps/um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Port group
     - Before (ps)
     - After (ps)
   * - lane north inputs
     - 540
     - 560
   * - ``ctl_done``
     - 515
     - 495
   * - ``sum_*``
     - 755
     - 725
   * - ``ft_in_*``
     - 240
     - 270
   * - ``ft_out_*``
     - 495
     - 475
   * - angle ``sum0_*`` to ``sum3_*``
     - 500
     - 520
   * - angle north inputs
     - 540
     - 560
   * - ``rec_*`` outputs
     - 475
     - 460
   * - ``rec_ready``
     - 395
     - 420

Equivalence
===========

The equivalence proof (a make target of each level in ``tools/tools.mk``) proved
the lane netlist at P = 4 equal to its RTL in 5 s (exit 0, mode ``replace``,
``scan_en`` held at 0, ten macros compared at their pins). The angle partition
and the top also passed, the top with its partitions as boxes. The angle
partition's RTL holds an x constant, so its job lets an x of the RTL take any
value. A copy of the lane netlist with the inverter before ``sum_data[7]``
replaced by a buffer failed with exit 1, and a like change before
``m_axis_det_tdata[0]`` in the top failed too.

Not checked
===========

The P = 2 netlists were not run through the equivalence checker. ``signoff run --early`` was not
run, since the sign-off configurations of the three levels did not exist yet.
The timing figures are estimates of synthesis, with typical-only macro views.

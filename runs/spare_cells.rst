===================
Spare cells for 1.3
===================

Release 1.3 lays out the lanes, the angle partition and the top again with
spare cells for metal-only ECOs, on release 1.1's function, which is now part of
the sources. The spare stage (``flow/spares.tcl`` with the grid of
``flow/spare_grid.tcl``) creates the groups after global placement, and the
spare check (``flow/spare_check.tcl``, ``make spare-check``) judges each routed
layout against the rules and the 19.5 um reach of the specification (section
Spare cells).

Figures of release 1.3 come from its release run (run record Release 1.3), from
its sign-off reports, ``make clock-figures``, ``make check-floorplan`` and
``make flat-timing``. Release 1.2's come from its release run at d59b99d,
release 1.1's angle partition from ef74e24's build.

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure
     - lane 1.2
     - lane 1.3
     - angle 1.1
     - angle 1.3
     - top 1.2
     - top 1.3
   * - placed cells
     - 14,867
     - 15,561
     - 32,443
     - 32,920
     - 14,011
     - 15,310
   * - placed cells without spares
     - 14,867
     - 14,901
     - 32,443
     - 32,458
     - 14,011
     - 14,232
   * - utilization (routed)
     - 51.85%
     - 52.37%
     - 52.13%
     - 52.67%
     - n/a
     - n/a
   * - utilization without spares
     - 51.85%
     - 51.91%
     - 52.13%
     - 52.14%
     - n/a
     - n/a
   * - setup at SS (ps)
     - +47.2
     - +41.8
     - +11.3
     - +33.4
     - +52.9
     - +35.2
   * - hold (ps)
     - +8.6
     - +8.0
     - +8.4
     - +9.2
     - +9.2
     - +8.1
   * - power (mW)
     - 44.88
     - 45.08
     - 11.72
     - 11.60
     - 197.69
     - 199.01
   * - clock latency at SS (ps)
     - 214.7
     - 209.7
     - 218.5
     - 226.7
     - 371.2
     - 373.4
   * - register skew (ps)
     - 15.3
     - 20.3
     - 20.1
     - 21.1
     - 25.2
     - 28.4
   * - hold buffers
     - 353
     - 326
     - 1,432
     - 1,756
     - 722
     - 805
   * - longest hold buffer chain
     - 3
     - 3
     - 3
     - 4
     - 3
     - 3

Setup, hold, power and latency are the sign-off command's, skew and hold
buffers those of ``make clock-figures`` (registers only, spare flops apart).
The sign-off command's own clock skew, which counts the spare flops, is
18.7 ps in the lane, 20.8 ps in ``u_angle`` and 43.3 ps at the top (release 1.2:
15.0, 19.1 and 30.0 ps). The top's spare flops come up to 16 ps after its
latest register.
Flat timing across the levels gives setup +26.3 ps at SS and hold +10.0 ps
at FF (release 1.2: +6.1 and +8.9 ps).

The angle partition's setup rose from +11.3 to +33.4 ps, because it is laid out
from the sources with the hit at equality in place of release 1.1's ECO on
release 1.0's routed database, whose patch sat on the flagged cut-bias path.
Its worst path now runs from the lane stream's input registers
(``sum_data_q``) into the window's partial sums (``u_window.partial_q``), the
same path that limits the flat setup. The lane lost 5.4 ps of setup to the
spares in its logic column and band, where its worst paths lie, and kept
+41.8 ps.

Attempts
========

Lane and top out of reach
-------------------------

The first stage dropped every grid point that fell on a macro, a block or a
pin channel, and placed the top's groups along the north strip and the
channels alone. The check then failed on the reach at two levels.

::

   spare check: reach of tielo: 57.8 um at u_streams.leaving_word[193] ... (reach 19.5 um)
   spare check: reach of dff: 140.8 um at input2749 ... (reach 19.5 um)

1,051 of the lane's cells lie in the middle pin channel of the bank block,
which the placer fills with the read streams' logic, and 137 in front of the
column-sum RAMs. At the top the end strips' scan port buffers and tie cells and
the output registers under ``u_angle`` had no group. A column of points along
each pin channel between macros, a grid centred on the core (with the lane's
first row just above its bank block), and groups in the end strips and the
south strip brought every level within the reach except the cells beside the
record FIFO, whose channel point falls on the macro. The row piece beside it
is 2.8 um long and the gates and tie cells take 3.456 um, so a blocked group
now moves to the nearest place that fits, along its row or to a row above or
below, by at most half a pitch.

The lane with its grid centred on the core lost the row just above the bank
block (setup fell to +19.7 ps in the flow, against +44.3 ps a build before),
which the lane's own origin restored (+27.2, then +37.1 ps with the moved
groups).

Spare flops at the top
----------------------

In the partitions the tree builder takes the spare flops with the registers.
At the top the groups in the end strips lie over 100 um from any register.
Four ways were tried:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Spare flops
     - Result at the top
   * - on the register tree, built together
     - register tree 66 to 110 ps later, the record FIFO's landing stopped the
       tree stage
   * - each on its nearest register's leaf
     - 219 ps clock slew at the far flops
   * - through repeaters every 30 um from the leaf
     - 168 repeaters, far flops clocked up to 671 ps, 16 hold buffers in
       series ahead of them
   * - a tree of their own from a buffer on the trunk net where their mean
       meets the registers'
     - spare flops at 364 to 402 ps against registers at 357 to 385 ps, 34 ps
       clock slew at most, 805 hold buffers, at most 3 in series

The last is the release's. The tree stage and the clock figures leave the
spares out of the register window, so that a spare flop cannot widen what a
macro clock pin is held to, and report the spares apart.

Record FIFO
-----------

On the new partitions' views the tree builder hung the FIFO's clock gates
deeper than in release 1.2, and their pins came 10.7 ps after the registers'
mean without any delay buffer, where the old rule always inserted one. The
delay buffer is now inserted only when the pins come before the mean, and the
macro buffers land the pins at -1.2 and -0.8 ps from it on the final parasitics
(``make clock-figures``).

Shift hold from a scan port
---------------------------

The first sign-off of the top failed on one hold path:

::

   fail hold/shift/FF: -0.002338 ns (at least 0), scan_in[100] to spare_g01_dff_1/SI

Chain 100 began at the spare flop in the west end strip. The flow repairs a
scan port's hold with the functional constraints, where the scan inputs are
false paths, and the spares' own tree, balanced at SS, comes later than the
registers' at FF. A second route still missed by 0.6 ps. The top's chains now
start on a register, and the rebuilt top passed (setup +35.2 ps, hold +8.1 ps,
``signoff run --only slack``).

Not checked
===========

- No metal-only ECO has been made on the spares. The check holds their wiring,
  places and reach, and the specification says what an ECO reconnects.
- The spare flops of the top are clocked from a tree that is balanced with the
  registers at SS only.
- The reach rests on the platform's wire estimate and x1 drive at SS, not on a
  routed detour.

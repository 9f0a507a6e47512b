=======================
Partition port budgets
=======================

Each partition type has one constraint set, which holds in every instance
(``constraints/cfar_lane`` and ``constraints/cfar_angle``, one file for each
mode, and a functional file of the 1.2 GHz grade). Every partition port is registered at its pin: an input reaches a flop in
the first stage and an output leaves a flop directly. A port budget is the
delay outside the partition. It counts from the mean clock arrival at the
partition's registers, so an instance's clock latency does not enter it and the
top balances the partition clock pins against its own registers.

The first budgets were derived from the floorplan of the specification, as
below. They were then set once more from flat timing of the routed levels with
extracted parasitics (see Rebudget), and the constraints hold the values after
that rebudget.

Derivation
==========

A port path starts at a flop in one level, crosses one boundary and ends at a
flop in the next level. Its wire has three parts: inside the source
(L\ :sub:`src`), outside both partitions in a channel or strip
(L\ :sub:`out`), and inside the sink (L\ :sub:`sink`). Its slack in the
functional mode is

   s = T - U - t\ :sub:`cq` - t\ :sub:`su` - m - w (L\ :sub:`src` + L\ :sub:`out` + L\ :sub:`sink`)

and it is shared evenly between the two sides. The sink's input delay and the
source's output delay are then

   I = t\ :sub:`cq` + w (L\ :sub:`src` + L\ :sub:`out`) + m + s/2

   O = w (L\ :sub:`out` + L\ :sub:`sink`) + t\ :sub:`su` + m + s/2

Both are rounded up to 5 ps. Each side is checked with its own uncertainty, so
a pair of budgets that is met on both sides leaves the whole path m of margin
for the difference between the two partitions' mean clock arrivals.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Quantity
     - Value
     - Origin
   * - period T
     - 937 ps
     - functional clock
   * - setup uncertainty U
     - 28 ps
     - specification
   * - clock to output t\ :sub:`cq`
     - 105 ps
     - ``SDFHx1_ASAP7_75t_R`` at SS with a 40 ps clock slew (89 ps), since
       every flop becomes a scan flop, and the inverter behind its ``QN``
       output that restores the register's polarity (14 ps)
   * - earliest clock to output
     - 25 ps
     - ``SDFHx1_ASAP7_75t_L`` at FF with a 20 ps clock slew (29.8 ps),
       rounded down, as the minimum delay of every functional port
   * - setup t\ :sub:`su`
     - 40 ps
     - ``SDFHx1_ASAP7_75t_R`` data pin at SS, 25 to 41 ps with the clock slew
   * - FIFO write setup
     - 55 ps
     - ``fakeregfile_32x46``, 50 ps and the 10% derate of a typical-only view
   * - clock allowance m
     - 30 ps
     - registers on port paths lie within 30 ps of the mean clock arrival
   * - buffered wire w
     - 4.3 ps/um
     - the link hop of 170 um in one cycle, (T - U - t\ :sub:`cq` -
       t\ :sub:`su` - m) / 170 um

The lengths come from the floorplan (lanes 146 x 126 um, ``u_angle`` 58 x
114 um, channels and north strip 12 um wide) and from where the registers are
placed:

- The top drives the north-edge inputs of a partition from a register in the
  north strip, within 85 um of wire of the pin (12 um across the strip and up
  to 73 um along half a lane), and captures north-edge outputs the same way.
  Because the farthest partition lies about 270 um from the centre of the strip,
  the top's last stage for each partition stands above it.
- A partition's pin registers for north-edge ports lie within 60 um of the
  north edge.
- A lane's ``sum_*`` and feedthrough registers lie within 15 um of its inner
  edge, so the feedthrough crosses about 135 um of the lane from the
  ``ft_in_*`` pins on the outer edge.
- The input registers of ``u_angle`` lie within 20 um of its side pins, and the
  record FIFO's write pins within 20 um of its record pins.

Contexts
--------

The end lanes (``u_lane0``, ``u_lane3``) send ``sum_*`` across a 12 um channel
into the inner lane's ``ft_in_*``, and their own ``ft_in_*`` are tied low. The
inner lanes (``u_lane1``, ``u_lane2``) send ``sum_*`` to a top register in the
channel beside ``u_angle`` and forward the end lane's stream on ``ft_out_*`` to
``u_angle``. The western lanes are mirrored (MY). Mirroring swaps their east and
west edges but keeps every pin height and every distance, so the mirrored
context has the same lengths as the unmirrored one. Each budget takes the worst
context in which its port group is used. For ``sum_*`` that is the end lane,
whose path ends across the neighbour lane (162 um). In an inner lane the path
to the channel register needs about 100 ps of the same budget.

Lane
====

All times are in ps. The budget is the maximum delay outside the partition and
the minimum is the SDC's minimum delay, so an output's minimum is negative.

.. list-table::
   :header-rows: 1
   :widths: 24 6 30 8 8 8 6 10 10

   * - Ports
     - Dir
     - Far end, worst context
     - L src (um)
     - L out (um)
     - L sink (um)
     - s
     - First budget
     - Minimum
   * - ``rst_n``, ``wr_*``, ``cfg_*``, ``ctl_start``
     - in
     - top register in the north strip
     - 0
     - 85
     - 60
     - 110
     - 560
     - 25
   * - ``ctl_done``
     - out
     - top register in the north strip
     - 60
     - 85
     - 0
     - 110
     - 495
     - −25
   * - ``sum_valid``, ``sum_data``
     - out
     - feedthrough register of the inner lane (end lane)
     - 15
     - 12
     - 135
     - 37
     - 725
     - −25
   * - ``ft_in_valid``, ``ft_in_data``
     - in
     - ``sum_*`` register of the end lane (inner lane)
     - 15
     - 12
     - 135
     - 37
     - 270
     - 25
   * - ``ft_out_valid``, ``ft_out_data``
     - out
     - input register of ``u_angle`` (inner lane)
     - 15
     - 12
     - 20
     - 532
     - 475
     - −25

Angle partition
===============

.. list-table::
   :header-rows: 1
   :widths: 24 6 30 8 8 8 6 10 10

   * - Ports
     - Dir
     - Far end, worst context
     - L src (um)
     - L out (um)
     - L sink (um)
     - s
     - First budget
     - Minimum
   * - ``sum0_*`` (from ``u_lane0`` through ``u_lane1``)
     - in
     - feedthrough register of the inner lane
     - 15
     - 12
     - 20
     - 532
     - 520
     - 25
   * - ``sum1_*`` (from ``u_lane1``)
     - in
     - same budget, the top's channel register is nearer
     - 15
     - 12
     - 20
     - 532
     - 520
     - 25
   * - ``sum2_*`` (from ``u_lane2``)
     - in
     - same budget, the top's channel register is nearer
     - 15
     - 12
     - 20
     - 532
     - 520
     - 25
   * - ``sum3_*`` (from ``u_lane3`` through ``u_lane2``)
     - in
     - feedthrough register of the inner lane
     - 15
     - 12
     - 20
     - 532
     - 520
     - 25
   * - ``rst_n``, ``cfg_*``, ``stat_*``
     - in
     - top register in the north strip
     - 0
     - 85
     - 60
     - 110
     - 560
     - 25
   * - ``rec_valid``, ``rec_data``, ``rec_last``
     - out
     - write port of the record FIFO
     - 15
     - 20
     - 0
     - 568
     - 460
     - −25
   * - ``rec_ready``
     - in
     - top register beside the record FIFO
     - 0
     - 20
     - 60
     - 390
     - 420
     - 25

Minimum delays
==============

A minimum delay bounds how early the data at a port may change, counted from
the mean clock arrival like the budgets. Every functional port has a register
of the other level at its far end, and that register is a scan flop, so its
data changes no earlier than the flop's fastest clock to output. That figure is
taken at FF, where it is shortest, and serves at every corner.

It comes from the falling ``QN`` table of the kit's FF Liberty, which is faster
than the rising one, at the table's smallest load (0.72 fF). The clock trees
built on both placed partitions give their flops clock slews of 10 to 37 ps at
FF, 22 ps in the median, and 20 ps is taken. The stronger flops are no faster at
the smallest loads of their own tables. Timing repair can move any flop to the
low-Vt flavour, so that flavour binds. Its 29.8 ps are rounded down to 25 ps,
which also holds at a clock slew of 5 ps. The super-low-Vt flavour, which only
synthesis uses, is faster only below a clock slew of about 20 ps. Every port
register also reaches its pin through the inverter behind ``QN``, which adds to
each figure.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Flop at FF, 0.72 fF (ps)
     - 5 ps clock slew
     - 10 ps
     - 20 ps
   * - ``SDFHx1_ASAP7_75t_R``
     - 33.3
     - 34.9
     - 37.6
   * - ``SDFHx1_ASAP7_75t_L``
     - 26.8
     - 27.9
     - 29.8
   * - ``SDFHx1_ASAP7_75t_SL``
     - 22.9
     - 23.8
     - 25.1

Both sides of a boundary use the same 25 ps. A sink takes it as the minimum
input delay of its inputs. A source must hold each output for 25 ps after its
mean clock arrival, which the SDC writes as a minimum output delay of -25 ps.
Each side adds its own hold uncertainty, so the path as a whole keeps 8 ps for a
difference between the two levels' mean clock arrivals. The hold repair that is
left at an input covers the hold time of its register, the clock skew and the
derates of the partition's clock tree.

The record FIFO's write port is the one far end that is not a flop. Its hold
time is 55 ps (50 ps and the 10% derate of a typical-only view), and the top's
hold repair covers what the 25 ps of the record outputs leave, on the short nets
between the angle partition and the FIFO. The top's own ports keep a minimum
delay of 0, as the specification's port limits require.

Scan ports
==========

In the shift mode (10 ns) the functional ports keep the budgets above, and the
scan ports have budgets of their own. The top's scan pins sit in the end
strips, so a partition's chain pins lie at most about 360 um from them (the
angle partition at the centre), and ``scan_en`` spans the die (about 700 um).
Their far ends are the top's pins, so their minimum delay is 0.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Ports
     - Dir
     - Budget (ps)
     - Derivation
   * - ``scan_in``
     - in
     - 5,000
     - 2,000 outside the die and 360 um of wire (1,550) leave about 1,450
   * - ``scan_out``
     - out
     - 5,000
     - the same path in reverse
   * - ``scan_en``
     - in
     - 6,000
     - 2,000 outside the die and 700 um of wire (3,010) leave about 1,000

In the functional mode ``scan_en`` is held low by case analysis. The scan ports
then carry a zero delay only so that every port is constrained, and each has a
false path, because no flop captures ``scan_in`` while ``scan_en`` is low and
``scan_out`` carries no functional data.

Rebudget
========

The budgets were set once more from flat timing of the routed levels. The top's
netlist is linked with the partitions as its modules, each level's extracted
parasitics are read onto every instance of it, and the top's constraints are
timed with propagated clocks, one corner in each session (``make flat-timing``).
The maximum delays come from the functional mode at SS.

Each port is measured on the partition's side of its net. An input takes the
earliest of the late arrivals at its loads inside the partition, so the whole
wire outside counts against the outside, and an output takes its driver.
Arrivals and required times count from the mean clock arrival at the instance's
registers, as the budgets do. For each port group the latest arrival and the
earliest required time over its ports in every instance are taken, and the new
budget lies midway between them, rounded up to 5 ps. An input's budget is that
time, and an output's budget is the period less the setup uncertainty and that
time. Each side then keeps half of the group's worst margin, and one budget
holds in every instance. The angle partition's four lane streams share one
budget, taken over all four.

The tables give each budget before and after the rebudget, and the flat arrival
and required time in each instance as arrival / required, in ps after the
instance's mean clock arrival. A dash marks a port group that the instance ties
off or leaves open. The flat figures are those of the release 2.0 layouts with
the locked 937 ps sets (``make flat-timing``, func at SS, written by ``make
port-table-update`` and held to that run by ``make port-table-check``).
Release 1.4's are kept in section Release 1.4 flat figures. The budgets are
release 1.0's. Every arrival lies within its budget after the rebudget, in
every instance, with the one constraint set.

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 10 12 12 12 12

   * - Lane ports
     - Dir
     - Before
     - After
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``, ``wr_*``, ``cfg_*``, ``ctl_start``
     - in
     - 560
     - 635
     - 560 / 740
     - 210 / 745
     - 235 / 744
     - 535 / 745
   * - ``ctl_done``
     - out
     - 495
     - 510
     - 185 / 505
     - 166 / 814
     - 166 / 825
     - 191 / 616
   * - ``sum_valid``, ``sum_data``
     - out
     - 725
     - 390
     - 332 / 786
     - 332 / 842
     - 332 / 845
     - 332 / 786
   * - ``ft_in_valid``, ``ft_in_data``
     - in
     - 270
     - 535
     - \-
     - 333 / 787
     - 332 / 787
     - \-
   * - ``ft_out_valid``, ``ft_out_data``
     - out
     - 475
     - 355
     - \-
     - 392 / 769
     - 394 / 814
     - \-

.. list-table::
   :header-rows: 1
   :widths: 40 8 14 14 24

   * - Angle partition ports
     - Dir
     - Before
     - After
     - ``u_angle``
   * - ``sum0_*``
     - in
     - 520
     - 550
     - 378 / 759
   * - ``sum1_*``
     - in
     - 520
     - 550
     - 176 / 811
   * - ``sum2_*``
     - in
     - 520
     - 550
     - 177 / 806
   * - ``sum3_*``
     - in
     - 520
     - 550
     - 376 / 796
   * - ``rst_n``, ``cfg_*``, ``stat_*``
     - in
     - 560
     - 495
     - 283 / 745
   * - ``rec_valid``, ``rec_data``, ``rec_last``
     - out
     - 460
     - 610
     - 209 / 548
   * - ``rec_ready``
     - in
     - 420
     - 300
     - 160 / 452

At the rebudget, the end lanes received the write bus about 310 ps later than
the inner lanes, which set the budget of the north inputs, while the lanes' own
paths from the north edge needed the data by 744 to 755 ps. The window sums and
the feedthrough left their lanes 300 to 360 ps after the clock, and the earliest
time by which the next level needed them was 744 ps, so ``sum_*`` and
``ft_out_*`` became looser. The crossing of the inner lane from ``ft_in_*``
took far less than the first derivation allowed, so that budget became tighter.
The record outputs had to reach the top by 363 ps, which tightened their budget
by 150 ps.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Port group
     - Change (ps)
     - Effect on the partition
   * - lane ``rst_n``, ``wr_*``, ``cfg_*``, ``ctl_start``
     - +75
     - tighter
   * - lane ``ctl_done``
     - +15
     - tighter
   * - lane ``sum_*``
     - −335
     - looser
   * - lane ``ft_in_*``
     - +265
     - tighter
   * - lane ``ft_out_*``
     - −120
     - looser
   * - angle ``sum0_*`` to ``sum3_*``
     - +30
     - tighter
   * - angle ``rst_n``, ``cfg_*``, ``stat_*``
     - −65
     - looser
   * - angle ``rec_valid``, ``rec_data``, ``rec_last``
     - +150
     - tighter
   * - angle ``rec_ready``
     - −120
     - looser

The minimum delays are unchanged. A minimum delay takes effect from the early
clock arrival at the reference register, so the earliest change at a port is
counted from the mean early clock arrival of the instance. At FF it is 32 ps at
the least, at the angle partition's lane streams, and at least 47 ps at every
lane input and 52 ps at every output, all above the 25 ps of the constraints.

The scan budgets are kept. In the shift mode every scan port group lies within
its budget in every instance with more than 2.2 ns to spare on either side, and
``scan_in`` changes no earlier than 11 ps after the early clock arrival of the
end lanes, against a minimum delay of 0.


1.2 GHz grade
=============

The 1.2 GHz grade runs the same layouts at 833 ps. Each level has a functional
constraint set of its own for the grade (``func_1200.sdc`` beside
``func.sdc``), which differs from the released set only in the period and the
partition port budgets, and each shift-mode set serves both grades. The top's
stream budgets stay at 375 ps and 470 ps in both grades, because the cube fabric
and the channel to the DSP cluster do not get shorter with the period.

Release 1.4 flat figures
------------------------

The first budgets of the grade are derived from release 1.4's flat timing at 937 ps, which
the tables of the rebudget above held before the 2.0 layouts were measured. They are
kept here as they stood (release 1.0's budgets before and after the rebudget, then the
flat arrival and required time in each instance, in ps).

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 10 12 12 12 12

   * - Lane ports
     - Dir
     - Before
     - After
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``, ``wr_*``, ``cfg_*``, ``ctl_start``
     - in
     - 560
     - 635
     - 516 / 688
     - 214 / 702
     - 200 / 700
     - 509 / 689
   * - ``ctl_done``
     - out
     - 495
     - 510
     - 201 / 493
     - 190 / 683
     - 188 / 839
     - 205 / 610
   * - ``sum_valid``, ``sum_data``
     - out
     - 725
     - 390
     - 332 / 734
     - 329 / 845
     - 329 / 829
     - 332 / 735
   * - ``ft_in_valid``, ``ft_in_data``
     - in
     - 270
     - 535
     - \-
     - 334 / 741
     - 334 / 741
     - \-
   * - ``ft_out_valid``, ``ft_out_data``
     - out
     - 475
     - 355
     - \-
     - 366 / 778
     - 368 / 797
     - \-


.. list-table::
   :header-rows: 1
   :widths: 40 8 14 14 24

   * - Angle partition ports
     - Dir
     - Before
     - After
     - ``u_angle``
   * - ``sum0_*``
     - in
     - 520
     - 550
     - 350 / 767
   * - ``sum1_*``
     - in
     - 520
     - 550
     - 159 / 792
   * - ``sum2_*``
     - in
     - 520
     - 550
     - 164 / 767
   * - ``sum3_*``
     - in
     - 520
     - 550
     - 353 / 782
   * - ``rst_n``, ``cfg_*``, ``stat_*``
     - in
     - 560
     - 495
     - 269 / 743
   * - ``rec_valid``, ``rec_data``, ``rec_last``
     - out
     - 460
     - 610
     - 220 / 380
   * - ``rec_ready``
     - in
     - 420
     - 300
     - 161 / 423


First budgets
-------------

The grade's first budgets come from release 1.4's flat timing in the tables
above, which was measured on this floorplan with extracted parasitics. A
shorter period moves only the capturing edge, so each required time at 833 ps
is the flat required time less 104 ps, and the arrivals stay. Flat timing of
release 1.4's layouts with the grade's constraints gave exactly that, and a
setup WNS of -77.7 ps at SS. For each port group the budget lies midway between
the latest arrival and the earliest required time over every instance that uses
the group, rounded up to 5 ps, as in the rebudget above. The derivation's wire
speed is not used here. It was taken from the period (4.3 ps/um at 937 ps), and
a shorter period does not make a wire faster.

The time inside a partition is the period less the setup uncertainty and the
budget. Every grade budget leaves less of it than the released set, so a layout
that meets the grade's set also meets the released set at 937 ps. The table
below, the grade's constraint files and its sign-off configurations are written
by ``scripts/grade_budgets.py`` from the tables above (``make grade-budgets``),
and ``make grade-budgets-check`` compares them with what it would write. All
times are in ps.

.. generated by scripts/grade_budgets.py from the release 1.4 figures above

.. list-table::
   :header-rows: 1
   :widths: 30 6 12 12 10 10 10 10

   * - Port group
     - Dir
     - Latest arrival
     - Earliest required at 833 ps
     - First budget
     - Released budget
     - Inside at 833 ps
     - Inside at 937 ps
   * - lane ``rst_n``, ``wr_*``, ``cfg_*``, ``ctl_start``
     - in
     - 516
     - 584
     - 550
     - 635
     - 255
     - 274
   * - lane ``ctl_done``
     - out
     - 205
     - 389
     - 510
     - 510
     - 295
     - 399
   * - lane ``sum_*``
     - out
     - 332
     - 630
     - 325
     - 390
     - 480
     - 519
   * - lane ``ft_in_*``
     - in
     - 334
     - 637
     - 490
     - 535
     - 315
     - 374
   * - lane ``ft_out_*``
     - out
     - 368
     - 674
     - 285
     - 355
     - 520
     - 554
   * - angle ``sum0_*``, ``sum1_*``, ``sum2_*``, ``sum3_*``
     - in
     - 353
     - 663
     - 510
     - 550
     - 295
     - 359
   * - angle ``rst_n``, ``cfg_*``, ``stat_*``
     - in
     - 269
     - 639
     - 455
     - 495
     - 350
     - 414
   * - angle ``rec_valid``, ``rec_data``, ``rec_last``
     - out
     - 220
     - 276
     - 560
     - 610
     - 245
     - 299
   * - angle ``rec_ready``
     - in
     - 161
     - 319
     - 240
     - 300
     - 565
     - 609

The budgets are computed from the figures of the tables above, which are
rounded to 1 ps. At that precision two midway points fall on a multiple of
5 ps (the lane's north inputs at 550 ps and ``rec_ready`` at 240 ps). The flat
timing script works from unrounded figures and puts each of them 5 ps higher,
which also leaves the partition less time inside than the released set.

Rebudget at 833 ps
------------------

The budgets are set once more from the first flat timing of the 2.0 layouts at
833 ps (``make flat-timing-1200``), midway between the latest arrival and the
earliest required time over every instance, as for the first budgets, and one
set then holds in every instance. A budget that would leave a partition as much
time inside as the released set does is raised to the nearest one that leaves
less: the lane's ``sum_*`` (midway 275 ps, set to 290 ps) and the angle
partition's ``rec_*`` (480 ps, set to 510 ps). ``make grade-rebudget`` wrote
the budgets after the rebudget once, from the flat figures that ``make
port-table-update-1200`` had written into this section from the first run, and
the partitions were then laid out again with them. From then on the generator
takes those budgets from this table, and the flat figures below are those of
the layouts built with them.

.. list-table::
   :header-rows: 1
   :widths: 28 6 10 10 12 12 12 12

   * - Lane ports
     - Dir
     - Before
     - After
     - ``u_lane0``
     - ``u_lane1``
     - ``u_lane2``
     - ``u_lane3``
   * - ``rst_n``, ``wr_*``, ``cfg_*``, ``ctl_start``
     - in
     - 550
     - 575
     - 560 / 636
     - 210 / 641
     - 235 / 640
     - 535 / 641
   * - ``ctl_done``
     - out
     - 510
     - 505
     - 185 / 401
     - 166 / 710
     - 166 / 721
     - 191 / 512
   * - ``sum_valid``, ``sum_data``
     - out
     - 325
     - 290
     - 332 / 682
     - 332 / 738
     - 332 / 741
     - 332 / 682
   * - ``ft_in_valid``, ``ft_in_data``
     - in
     - 490
     - 535
     - \-
     - 333 / 683
     - 332 / 683
     - \-
   * - ``ft_out_valid``, ``ft_out_data``
     - out
     - 285
     - 275
     - \-
     - 392 / 665
     - 394 / 710
     - \-

.. list-table::
   :header-rows: 1
   :widths: 40 8 14 14 24

   * - Angle partition ports
     - Dir
     - Before
     - After
     - ``u_angle``
   * - ``sum0_*``
     - in
     - 510
     - 510
     - 378 / 655
   * - ``sum1_*``
     - in
     - 510
     - 510
     - 176 / 707
   * - ``sum2_*``
     - in
     - 510
     - 510
     - 177 / 702
   * - ``sum3_*``
     - in
     - 510
     - 510
     - 376 / 692
   * - ``rst_n``, ``cfg_*``, ``stat_*``
     - in
     - 455
     - 470
     - 283 / 641
   * - ``rec_valid``, ``rec_data``, ``rec_last``
     - out
     - 560
     - 510
     - 209 / 444
   * - ``rec_ready``
     - in
     - 240
     - 245
     - 160 / 348

=============================================
Trial at 833 ps and the fixes by path group
=============================================

The trial synthesized and placed every level with the grade's first constraint
sets (commit b3b134c on the folded sources), before any change for timing in
the partitions. Scan flops, clock gates, 5% OCV and the 28 ps setup
uncertainty were in. The top already had the record output's register slice and
buffer, which the plan fixes ahead of any measurement. The placement stage has
no setup repair, so its slack shows the netlist as synthesis sized it.

.. code-block:: text

   Note: [FLOW-040] 12538 cells, 4124 of them registers, area 7993.5; the clock of 833 ps is met with 1 ps to spare
   Note: [FLOW-040] 29519 cells, 7735 of them registers, area 4453.8; the clock of 833 ps is met with 4 ps to spare
   Note: [FLOW-040] 7927 cells, 3326 of them registers, area 1459.1; the clock of 833 ps is met with 8 ps to spare
   place: worst setup slack 15.7 ps, total negative 0.0 ps          (cfar_lane)
   place: worst setup slack -13.3 ps, total negative -50.8 ps       (cfar_angle)
   place: worst setup slack -18.8 ps, total negative -45.6 ps       (cfar_top, on the placed abstracts)

The placed netlists of a new synthesis move by 20 to 30 ps from run to run, so
the path groups were read on release 1.4's routed partitions timed at 833 ps
with their final parasitics, where every endpoint with less than 104 ps at
937 ps falls short. The angle partition missed by 77.7 ps at 471 endpoints,
the lane by 66.9 ps at 104. Nearly every failing path is a chain of x1 adder
cells in RVT or LVT, 13 to 26 cells deep, with less than 15 ps of wire.

Path groups
===========

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 50

   * - Group (start to end)
     - Ends
     - Slack (ps)
     - Fix chosen
   * - angle ``sum_data_q`` to ``u_window.partial_q``
     - 46
     - -77.7
     - Vt mix and sizing
   * - angle ``partial_q`` to ``prefix_q``, ``angle_guard_q`` and ``guard_delay_q`` to ``noise``
     - 161
     - -62.1
     - guard box summed in the prefix stage (158f90c), window registers as wide as their sums (31399fe)
   * - angle ``angle_half_q`` to ``noise``
     - 69
     - -59.6
     - one-hot half-width select (a8a884d)
   * - angle ``prefix_q`` to ``noise``
     - 28
     - -59.1
     - Vt mix and sizing
   * - angle ``u_stats.row_flags`` and ``threshold_q`` to ``hit``, ``cut_bias_flagged_q``
     - 20
     - -54.7
     - each hit test as one three-operand difference (b771f53)
   * - angle log converters (``mantissa_q`` to ``log_value``)
     - 15
     - -37.9
     - exponent increment beside a 7-bit add (b245945)
   * - angle queue (``read_pointer_q`` to ``rec_data``, ``flag_bit`` to the entries, ``hit`` to ``drop_count_q``)
     - 79
     - -55.8
     - Vt mix and sizing
   * - lane ``u_slot`` guard sums (``rows_q``, ``guard_range_q`` to ``guard_q``)
     - 24
     - -51.0
     - guard range decoded before the register (520fd7e), older rows summed a cycle ahead (9ec75a4)
   * - lane ``u_slot`` range and outer sums, rows, pairs and difference
     - 70
     - -66.9
     - Vt mix and sizing
   * - lane ``ctl_start`` into the window registers
     - 9
     - -44.1
     - port budgets set once more at 833 ps
   * - top ``m_axis_det_tready`` to the record FIFO's read gate enable
     - 1
     - about -32 (plan)
     - two-entry output buffer, read and gate enable from flops (5088cc4)
   * - top ``u_config.packet_off_q`` to ``off_low_q``
     - 4
     - -18.8 (placed)
     - sizing in the clock-tree and route repairs

Each RTL change is in its own commit, whose message gives the placed or routed
slack before and after. No register stage was added, and no latency changes at
a partition port. The flops grew by 18 in the angle partition (allowance about
80), by 14 in each lane (about 250) and by 50 at the top (the record buffer).

Vt mix
======

The layout stages had SLVT on their don't-use list. With SLVT allowed in every
step, the angle partition routed at +22.0 ps but came to 53.41% against the
floorplan check's 53%. Port buffers became BUFx3 in SLVT, and the faster ports
and registers took 2,109 hold buffers against release 1.3's 1,756. SLVT was
then allowed in setup repair alone (``design(setup_cells)``), which put the
partition at 53.25%. The rest came from the hold margin: the hold buffers pad
the queue's entry-to-entry shifts and the lane inputs, and each picosecond of
margin cost about 23 um2. The angle partition's margin is 7 ps (10 ps at the
other levels), which gives 52.94%.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 14

   * - Angle partition at 833 ps, routed
     - Area (um2)
     - Setup (ps)
     - Hold (ps)
   * - release 1.3 at 937 ps
     - 5,418
     - +26.3
     - +10.0
   * - SLVT in every step, margin 10
     - 5,493
     - +22.0
     - +10.0
   * - SLVT in setup repair alone, margin 10
     - 5,477
     - +15.7
     - +10.1
   * - the same, margin 8
     - 5,439
     - +15.4
     - +7.7
   * - budgets after the rebudget, margin 8
     - 5,457
     - +17.0
     - +8.1
   * - budgets after the rebudget, margin 7
     - 5,445
     - +8.8
     - +7.1

Setup and hold are the flow's final report. Area recovery by the repair's power
recovery was tried and changed nothing. A synthesis at 937 ps laid out at
833 ps saved only 3 um2 and was not kept.

Not run
=======

The floorplan and chain check ran on the layouts after the RTL changes, not on
the trial placement: lane chains of 209 to 210 flops, angle chains of 389 to
390 (at most 400).

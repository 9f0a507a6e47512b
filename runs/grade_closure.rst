============================
Closure of the 1.2 GHz grade
============================

Every level was laid out again from the changed sources with the grade's
constraint sets, on release 1.3's outline, pins, bumps, floorplan and spare
grid. The path groups of the trial were closed by the RTL changes and the Vt
mix of the trial's record (Trial at 833 ps and the fixes by path group). Three
further causes came up on the way, each fixed where it arose.

Rebudget. The first flat timing at 833 ps (partitions built with the first
budgets) met by +15.4 ps at SS and +8.2 ps of hold at FF. The budgets were then
set once more from it (``make grade-rebudget``), and the lanes and the angle
partition were laid out again. Midway points would have left the lane's
``sum_*`` and the angle partition's ``rec_*`` more time inside than the locked
937 ps set, so those two were raised to 290 ps and 510 ps.

Angle partition area. Laid out with the budgets after the rebudget, the angle
partition came to 53.05% at an 8 ps hold margin, and to 52.94% at 7 ps
(5,445 um2). Its sign-off hold is judged at both periods below.

Top spare flops. The spare flops' tree was sized on placement estimates, and
its long wires routed 15 to 48 ps faster than estimated. At FF 34 spare flops
lay outside the registers' arrivals, at SS 13. The top's route stage now sizes
the spare tree's 27 buffers again on extracted wires at SS and FF, reroutes
their 34 nets, and extracts again. The register branches may also take BUFx2
and BUFx3, which brought the register skew from 30.8 to 28.3 ps.

.. code-block:: text

   clock figures cfar_top: 3424 registers at 351.7 to 380.0 ps (mean 369.1), skew 28.3 ps, 9 to 12 cells deep
   clock figures cfar_top: registers at FF from 202.3 to 219.2 ps (mean 211.6), skew 16.9 ps
   clock figures cfar_top: 98 spare flops at 354.0 to 376.1 ps
   clock figures cfar_top: 98 spare flops at FF from 206.2 to 217.0 ps
   flat final func SS: setup WNS 112.8 ps, TNS 0.0 ps, hold WNS 23.8 ps, TNS 0.0 ps     (locked 937 ps sets)
   flat final func FF: setup WNS 283.8 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps
   flat final func SS: setup WNS 8.8 ps, TNS 0.0 ps, hold WNS 23.8 ps, TNS 0.0 ps       (grade's sets)
   flat final func FF: setup WNS 179.8 ps, TNS 0.0 ps, hold WNS 7.1 ps, TNS 0.0 ps

A sign-off run of ``cfar_angle_1200`` on these layouts, before the release run,
failed power, IR and faults. The power workload ran the testbench's clock at
its default of 937 ps, and release 1.0's RTL, which the angle partition's
fault applies as a patch, no longer applied to the changed sources. The
grade's configurations now run the workload with ``+period_ns=0.833``, and the
fault is release 1.0's strict compare on the present RTL.

.. code-block:: text

   ERROR ir           0 of 1 items passed, 405 s
   FAIL  power        2 of 3 items passed, 405 s
           fail period/clk: the workload test=workload runs clk at 0.938 ns, and the mode func signs it off at 0.833 ns
   ERROR faults       0 of 2 items passed, 197 s
           error angle_rtl_1_0: patch exited with 1: 1 out of 5 hunks FAILED
   SIGNOFF FAIL cfar_angle_1200 (not signed off): 24 passed; failed: power, ir, faults

Before and after
================

Release 1.4 is its release run at 937 ps (commit 9be6664). Release 2.0's
figures are the flow's and the project's own checks on the layouts of the
release candidate; the sign-off figures are in the release record.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.4 at 937 ps
     - 2.0 at 937 ps
     - 2.0 at 833 ps
   * - flat setup at SS
     - +26.3 ps
     - +112.8 ps
     - +8.8 ps
   * - flat hold at FF
     - +10.0 ps
     - +7.1 ps
     - +7.1 ps
   * - cells (lane, angle, top)
     - 15,561, 32,920, 15,310
     - 15,755, 33,031, 15,427
     - the same layouts
   * - flops after synthesis (lane, angle, top)
     - 4,124, 7,734 and the ECO's spare flop, 3,276
     - 4,138, 7,752, 3,326
     - the same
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
   * - top spare flops at SS and FF
     - 364.4 to 401.6 ps at SS, outside
     - inside the registers' arrivals at both
     - the same

Not run here
============

The sign-off command's figures (setup, hold and power of each configuration)
are those of the release run, not of this record.

========================
Partition outline at 52%
========================

The first signed-off layout (commit 67df10f) sized every partition for at most
52% and routed the lanes at 48.9% and ``u_angle`` at 50.7%. The die of
740.4 x 138.36 um (102,442 um2) was therefore about 5,000 um2 larger than the
outline that the utilization targets give, and the floorplan check tested only
the upper side of its band. This record follows the change to the 52% outline.
The RTL, the constraints and the port budgets are unchanged.

Floorplan check
===============

The check printed a band of 52% +- 2 but failed a partition only above 54%. It
now fails a partition outside 51% to 53%, the one point of tolerance that the
die-area goal assumes, and reads the routed partitions, because the clock tree
and the hold buffers add about 1% at the lane and 3.5% at ``u_angle`` after
placement. On the layouts of 67df10f it fails both partitions:

.. code-block:: text

   FAIL  cfar_lane: utilization 48.92% (target 52% +- 1)
   FAIL  cfar_angle: utilization 50.70% (target 52% +- 1)
   check_floorplan: 2 failed

What to shrink
==============

The lane's outline is set by the bank block (96.88 x 84.96 um with its three
10 um pin channels), the 39.24 um band above it and the 48 um logic column
along the inner edge. The placed lane of 67df10f shows where the room is:

- The band is empty over the outer bank column. The write bus lands there, and
  its few cells sit under the north pins. The west half of the band, over the
  logic column and the inner bank column, is densely filled.
- The logic column is full in the north and nearly empty in its south 15 um,
  beside the column-sum RAMs.
- The global route of the lane had one gcell edge over its adjusted capacity by
  one track, with free tracks beside it, and the detailed route no violation.
- The worst paths (``enter_q`` to ``range_sum_q`` in a slot, +37.9 ps at the
  route stage) lie in the slot logic beside the bank block, not at the inner
  edge.

The bank block cannot shrink, because its channels carry the banks' pins and
their hold buffers. A lower band would have removed the empty area over the
outer bank column, but it also lowers every link pin, ``u_angle`` and the
top's south strip, and 7.4 um less height makes the die 5.7:1. Narrowing the
logic column removes the empty area at its south end and lets the placer use
the empty band, keeps every pin height, ``u_angle``'s height and the 5:1
outline, and moves no lane path that was near its limit. The lane was
therefore narrowed from 146.016 to 137.376 um (338 to 318 sites), the width at
which the 8,737 um2 of cells and macros of the routed lane fill 52% of the
core. ``u_angle`` has no macros and fills its area evenly, so only its width
was set from its routed area: 5,344 um2 at 52% gives 94.176 um (218 sites, was
223).

At the top, the die follows from the abstracts, and only the bump grid needed
a new figure. The grid starts over the west lane's middle, and its pitch of
26.33 um put the east lanes' middles 6.6 um from a column, where the top's drop
analysis loads them. A pitch of 25.2 um brings every lane's middle within
1.9 um of a column:

.. code-block:: text

   bumps: a column 0.00 um from the lane middle at 74.71 um
   bumps: a column 1.87 um from the lane middle at 224.04 um
   bumps: a column 1.61 um from the lane middle at 479.52 um
   bumps: a column 0.26 um from the lane middle at 628.85 um
   bumps: 27 x 6 at 25.2 by 24.4 um

Results
=======

Both partitions and the top placed, routed and finished at the first attempt,
with no detailed-route violation at any level. Trial sign-off runs on these
layouts (commit ff30fd9) passed every check but ``record``, which compares the
main figures with those recorded for the old outline, and at the top
``levels``, which needs passed partition runs. ``make signoff`` from a clean
checkout of commit 174a158 then gave SIGNOFF PASS at every level on the same
layouts (`Sign-off <signoff.rst>`_), and the figures below are from it.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - Figure
     - 67df10f
     - 52% outline
   * - lane outline (um)
     - 146.016 x 126.36
     - 137.376 x 126.36
   * - lane utilization
     - 48.92%
     - 51.93%
   * - lane setup / hold (ps)
     - +43.0 / +8.3
     - +37.7 / +7.7
   * - lane static IR
     - 0.35%
     - 0.35%
   * - ``u_angle`` outline (um)
     - 96.336 x 114.072
     - 94.176 x 114.072
   * - ``u_angle`` utilization
     - 50.70%
     - 51.62%
   * - ``u_angle`` setup / hold (ps)
     - +25.9 / +9.3
     - +21.5 / +9.0
   * - ``u_angle`` static IR
     - 0.12%
     - 0.10%
   * - die (um)
     - 740.4 x 138.36
     - 703.68 x 138.36
   * - die area (um2)
     - 102,442
     - 97,361
   * - top setup / hold (ps)
     - +14.2 / +7.8
     - +48.9 / +4.2
   * - top static IR, VDD / VSS
     - 1.93% / 1.99%
     - 1.67% / 2.07%
   * - top clock slew at TT
     - 28.1 ps
     - 25.3 ps
   * - flat timing, SS setup / FF hold (ps)
     - +12.7 / +10.0
     - +15.9 / +9.5

The top's setup slack grew because the lanes' outputs reach the channel
registers over shorter wires. Its hold slack fell to 4.2 ps, on a path that the
hold repair met, and flat timing keeps 9.5 ps at FF. The drop at the top rose
from 1.99% to 2.07% on VSS at ``u_lane2``. A lane 6% narrower carries the same
power on fewer straps, which would explain it, but the rise was not traced
further. The worst partition share and the top's together
give 2.42%, under the 3% of the specification.

Pictures of the finished lane and ``u_angle`` and of the finished top:

.. image:: pictures/cfar_lane_final_52.png
.. image:: pictures/cfar_angle_final_52.png
.. image:: pictures/cfar_top_final_52.png

The placed partitions, with the empty band over the outer bank column that the
lane keeps:

.. image:: pictures/cfar_lane_place_52.png
.. image:: pictures/cfar_angle_place_52.png

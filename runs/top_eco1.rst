==================
Top of release 1.1
==================

Release 1.1 changes only the routed angle partition, and the top is assembled
from release 1.0's top database unchanged. The top's place, clock-tree, route
and final stamps hold the checksums of the angle partition's Liberty, so the
rules of release 1.1 (``flow/top_eco.mk``) read the ECO'd views from their own
folder through a stamp of their checksums and write only into
``build/cfar_top_eco1``. That folder holds copies of the 1.0 top's DEF, netlist
and SPEF, the GDS merged with the ECO'd ``u_angle`` and the 1.0 lanes, the
top's own views (run record Abstract and timing views of the top) and the SDC
resolved on the ECO'd views. The ECO'd LEF must equal the abstract that the
top was built on, and it did. ``signoff/cfar_top_eco1.toml`` includes the
top's locked limits.

The figures below come from ``make signoff`` in a clean checkout of commit
ef74e24, on the release's ECO of the angle partition (attempt 3 of run record
ECO of cfar_angle for 1.1). While the rules were written, the same targets ran
first with release 1.0's angle views in place of the ECO's
(``ECO_ANGLE_VIEWS=build/cfar_angle``), where every figure, the merged GDS and
the hand-off equalled release 1.0's, and then on the ECO's second attempt.

Frozen layout
=============

The sign-off command refuses a frozen start that is the same file as the final
layout, and its OpenROAD reads no database of the router's newer schema. The
start is therefore release 1.0's final DEF written as a plain OpenROAD
database (``build/cfar_top_eco1/start.odb``). The frozen check keeps ports,
netlist, clock tree, logic, placement, base layers, pins, pin order, outline
and every layer from M1 to M9::

   PASS  equiv        6 of 6 items passed, 56 s
   PASS  frozen       26 of 26 items passed, 83 s
   PASS  ir           2 of 2 items passed, 381 s
   PASS  levels       2 of 2 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0
   SIGNOFF PASS cfar_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record

The levels check reads the whole runs of ``cfar_lane`` and
``cfar_angle_eco1``, which passed before it. The drop (1.67% VDD at
``u_lane3``, 2.07% VSS at ``u_lane2``) equals release 1.0's, and the power of
``u_angle`` moved only from 11.69 to 11.72 mW.

Top's timing
============

The whole sign-off run of ``cfar_top_eco1`` passed (30 checks). The top is
timed with the partitions' Liberty views, and its figures are those of release
1.0, because no path of the top enters ``u_angle`` beyond its registered
ports::

   figures: ... setup_slack_ns=0.048887 hold_slack_ns=0.004179 ... clock_skew_ns=0.033655

Flat timing
===========

``make flat-timing-eco`` links the top's netlist, the four lanes and the ECO'd
angle partition with their parasitics, with the rules of ``make flat-timing``
(``build/flat/eco1``, 19 s in the sign-off run).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode, corner
     - Release 1.0, setup / hold WNS (ps)
     - Release 1.1
   * - func SS
     - 15.9 / 29.7
     - 6.1 / 29.7
   * - func FF
     - 213.7 / 9.9
     - 213.4 / 8.9
   * - shift SS
     - 410.9 / 29.7
     - 411.2 / 29.7
   * - shift FF
     - 629.6 / 9.5
     - 629.3 / 8.9

The worst setup path at SS is the ECO's, inside ``u_angle``
(``training_log_q[0]`` to ``cut_bias_flagged_q[13]``, 6.1 ps), and the next
ones outside the ECO are 1.0's angle-window paths (15.9 ps).

The port table's flat columns had been compared by hand with the functional
run at SS. ``make port-table-check-eco`` compares every figure with the run to
0.5 ps, since the table rounds to 1 ps, and checks that each budget lies
between its arrival and required time. On release 1.1 one figure of
``u_angle`` moved, and the table was brought to it::

   FAIL  u_angle rec_ready: 186.4 / 406.3, budget 300: arrival 187 in the table, 186.4 in the run

In the sign-off run all 23 figures agreed. The check fails on the FF run given
as the SS run (``make port-table-check-bad``).

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Target
     - Result
     - Time
   * - ``scan-chip-eco``
     - 112 chains of 206 to 391 flops, 27,506 scan flops, shift at 10 ns
     - 17 s
   * - ``xcheck-eco``
     - control outputs known from reset, P = 2 and 4, on the patched RTL
     - under 1 s
   * - ``check-floorplan-eco``
     - all passed, ``u_angle`` at 52.13% (target 52% ± 1)
     - 10 s
   * - ``slvt-share-eco``
     - 0.2, 0.9 and 0.9% of the top's, lane's and angle partition's final
       netlists
     - 1 s
   * - ``top-views-check``
     - 728 slacks at SS and FF within 1 ps of the top's own
     - 6 s

The hand-off of release 1.1 is recorded in run record Release 1.1.

Build folder
============

A first version of ``flow/top_eco.mk`` named its list of view corners
``TOP_VIEW_CORNERS``, which ``flow/top.mk`` also uses for the partitions'
views in the 1.0 top's stamps. The top's place, clock-tree, route and final
stamps then gained the TT views, and the 1.0 top was placed and routed again
in the build folder, to identical files. The variable was renamed, the 1.0 top
copied again from the release build, and after every later change a make of
``final-top`` with the layout tools set to ``false`` found nothing to redo.

Not run
=======

- Any shift-mode timing view of the top, and the TT view's comparison with the
  top's own timing.
- A use of the top's LEF by a chip-level grid or router.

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

All figures below come from commit c78d411 and the ECO'd partition's first
finished views (``final_SS.lib`` with SHA-256 ffb42f10...). At commit 4f7f79f
every target and sign-off group ran again on the ECO's views rebuilt from a
clean folder, with the same Liberty and SPEF and another DEF, netlist and GDS,
and gave the same figures. Before the ECO had
finished, the same targets ran with release 1.0's angle views in place of the
ECO's (``ECO_ANGLE_VIEWS=build/cfar_angle``), and every figure, the merged GDS
and the hand-off equalled release 1.0's.

Frozen layout
=============

The sign-off command refuses a frozen start that is the same file as the final
layout, and its OpenROAD reads no database of the router's newer schema. The
start is therefore release 1.0's final DEF written as a plain OpenROAD
database (``build/cfar_top_eco1/start.odb``). ``--only logic`` kept ports,
netlist, clock tree, logic, placement, base layers, pins, pin order, outline
and every layer from M1 to M9::

   PASS  frozen       26 of 26 items passed, 62 s
   figures: ... cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=0

Equivalence, RTL, structure and crossings passed in the same run.

Top's timing
============

``--only timing`` passed every check. The top is timed with the partitions'
Liberty views, and its figures are those of release 1.0's views, because no
path of the top enters ``u_angle`` beyond its registered ports::

   figures: ... setup_slack_ns=0.048887 hold_slack_ns=0.004179 ... clock_skew_ns=0.033655

Flat timing
===========

``make flat-timing-eco`` links the top's netlist, the four lanes and the ECO'd
angle partition with their parasitics, with the rules of ``make flat-timing``
(``build/flat/eco1``, 16 s at ``-j2 THREADS=2``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Mode, corner
     - Release 1.0, setup / hold WNS (ps)
     - Release 1.1
   * - func SS
     - 15.9 / 29.7
     - 7.7 / 29.7
   * - func FF
     - 213.7 / 9.9
     - 214.1 / 8.9
   * - shift SS
     - 410.9 / 29.7
     - 411.2 / 29.7
   * - shift FF
     - 629.6 / 9.5
     - 630.0 / 8.9

Both worst figures of release 1.1 lie inside ``u_angle``. The top's and the
lanes' registers keep their slack of release 1.0 (51.1 and 33.4 ps at SS).

The port table's flat columns had been compared by hand with the functional
run at SS. ``make port-table-check-eco`` now compares every figure with the
run to 0.5 ps, since the table rounds to 1 ps, and checks that each budget
lies between its arrival and required time. 21 of the 23 figures agree. Two of
``u_angle`` moved by less than 1 ps, and their budgets hold::

   FAIL  u_angle rst_n,cfg_*,stat_*: 324.5 / 737.6, budget 495: required 737 in the table, 737.6 in the run
   FAIL  u_angle rec_ready: 186.4 / 406.3, budget 300: arrival 187 in the table, 186.4 in the run

The table keeps release 1.0's figures until the ECO's layout is final.

Own checks
==========

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Target
     - Result
     - Time
   * - ``scan-chip-eco``
     - 112 chains of 206 to 394 flops, 27,506 scan flops, shift at 10 ns
     - 21 s
   * - ``xcheck-eco``
     - control outputs known from reset, P = 2 and 4, on the patched RTL
     - under 1 s
   * - ``check-floorplan-eco``
     - all passed, ``u_angle`` at 52.19% (target 52% ± 1)
     - 15 s
   * - ``slvt-share-eco``
     - 0.2, 0.9 and 0.9% of the top's, lane's and angle partition's final
       netlists
     - 2 s
   * - ``top-views-check``
     - 728 slacks at SS and FF within 0.55 ps
     - 2 s

``make handoff-eco`` wrote 47 files in 72 s. Against release 1.0's hand-off,
the angle partition's GDS, netlist, SPEF, Liberty and SDC and the top's GDS
changed, the top's SDC, DEF, netlist and SPEF did not, and the top's LEF and
three Liberty files were added.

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

- ``--only layout``: placement, grid, routing and macros passed. Power and IR
  did not run to a figure. With release 1.0's bench and model, which a
  provisional design file first named, the workload failed on a record that
  the model of release 1.0 did not expect. With the patched bench and the
  design file of the ECO's patch, it passed (``FIGURE tile_cycles 6171``),
  and both checks then stopped on the missing report of the ECO'd partition's
  whole run, which loads ``u_angle`` with its power.
- DRC, LVS, levels, goals and a whole run of ``cfar_top_eco1``.
- The views of the ECO's release layout. Every figure above must be taken
  again from them.

===============================
Overflow ECO of cfar_angle, 1.4
===============================

Release 1.4 sets summary bit 40 (``overflow``) when the tile's dropped field is
not 0. The change is a metal-only ECO on release 1.3's routed ``cfar_angle``
(Naseberry-CFAR specification, section Overflow bit, which release 1.4's
commit 9be6664 holds as section ECO for release 1.4). The make targets,
scripts and configurations named here are that commit's. ``make
eco2-final`` first compares release 1.3's angle and top final DEF and GDS, as
the unchanged rules rebuild them, with the release's checksums (``make
base-check``), then runs ``flow/eco2_angle.tcl`` on ``build/cfar_angle/route.odb``
and writes only into ``build/cfar_angle_eco2``. The specification's section was
written from release 1.3's routed database before an ECO database was judged.

Figures below come from the working build: the ECO stage's log and reports
(``route.log``, ``eco_timing_*.rpt``), the change list (``eco_changes.txt``,
``scripts/eco_changes.py``), ``make spare-check-cfar_angle_eco2`` and a whole
``signoff run signoff/cfar_angle_eco2.toml`` without ``--record`` at commit
858b34f. That run passed 29 checks and failed one, ``record``, because
``runs/signoff.csv`` had no row for the new configuration yet; ``make signoff``
records it. The release run's figures are in the run record Release 1.4.

The change
==========

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Result
   * - spares used
     - 5 of group ``g05`` (the nearest group with the five cells free, 91.3 um
       of summed distance to the cells that they join): ``spare_g05_dff_1``
       (``overflow_q``), ``spare_g05_inv_1``, ``spare_g05_aoi22_1``,
       ``spare_g05_oai22_1``, ``spare_g05_nand2_1``
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0 (the stage stops otherwise; sign-off ``frozen`` and goals)
   * - gates freed
     - none
   * - nets changed
     - 13: 4 new, 6 that gained pins and were routed again, 3 that only lost
       pins and were trimmed (``net2385`` 33 to 27 shapes, ``net744`` 88 to 83,
       ``spare_g05_tielo_out`` 45 to 25); sign-off ``nets_rerouted`` 13
   * - masks changed
     - M1, V1, M2, V2, M3, V3, M4, V4, M5
   * - masks held
     - V5, M6, V6, M7, V7, M8, V8, M9 (held by the ``[frozen]`` table's
       ``layers``), and every base layer (``base_layers``: cells, taps and fill)
   * - detailed route
     - 0 violations

The specification expected M1 to M4 and V1 to V3. The router took M5 for three
of the ten routed nets, ``eco_close_hold``, ``u_queue._1890_`` and
``u_queue._1898_``, although their global route kept to M2 to M4, so V4 and M5
change too (design review O5).

.. image:: pictures/cfar_angle_1_4_change.png
   :alt: the ECO's region of cfar_angle: group g05's spares and the 13 changed nets highlighted, other signal wires hidden

The picture shows x 63 to 79 um and y 4 to 21 um of the partition: the spares
of group ``g05`` (row at y = 9.0 um) and the changed nets highlighted, with
the other signal and clock wires hidden.

Timing
======

At SS from the ECO stage's own reports (route database, extracted wires, the
locked constraint set), before and after the change:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Endpoint or path
     - release 1.3
     - 1.4
     - note
   * - ``rec_data[40]`` D, setup at SS
     - +71.2 ps
     - +71.2 ps
     - hit data at A2/B2, unchanged
   * - ``rec_data[40]`` D, hold at SS / FF
     - +70.4 / +20.5 ps
     - +70.4 / +20.5 ps
     -
   * - through ``spare_g05_oai22_1/Y`` to ``rec_data[40]``
     - n/a
     - +269.0 ps
     - the late select through the change
   * - through ``spare_g05_nand2_1/Y`` to ``rec_data[40]``
     - n/a
     - +314.3 ps
     -
   * - ``spare_g05_dff_1`` D (``overflow_q``), setup / hold FF
     - n/a
     - +185.9 / +40.9 ps
     -
   * - the chain's next SI after the spare flop, hold at FF
     - +13.2 ps
     - +25.8 ps
     - QN gained two loads
   * - whole partition, flow's own report
     - +26.3 / +10.0 ps
     - +26.3 / +10.0 ps
     - setup SS / hold

The worst path through the change is the late ``hold`` select through the
``OAI22x1`` into the ``AO332x1``'s C2, with 269.0 ps of slack; ``rec_data[40]``
stays limited by the hit data, as the specification's reading of release 1.3
found (design review O3).

Before and after
================

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - release 1.3 (2b9d05c)
     - 1.4, working build
   * - placed cells
     - 32,920
     - 32,920
   * - spares used / unused
     - 0 / 462
     - 5 / 457
   * - nets rerouted (sign-off)
     - n/a
     - 13
   * - masks changed
     - n/a
     - 9 (M1 to M5, V1 to V4)
   * - setup at SS, sign-off
     - +33.4 ps
     - +33.4 ps (33.447)
   * - hold, sign-off
     - +9.2 ps
     - +9.2 ps (9.182)
   * - power, sign-off
     - 11.60 mW
     - 11.60 mW (11.602)
   * - equivalence with the resynthesized RTL
     - pass
     - pass (the spare flop matched to ``overflow_q``)
   * - RTL match
     - 192 compare points on random cycles
     - 143 of 23,294 compare points on random cycles
   * - mutants, partition bench alone
     - 100% / 90%
     - 100% / 90%
   * - spare reach after the ECO, largest distance (cells beyond 19.5 um)
     - every kind at most 16.1 um
     - NAND2 21.8 um (28), AOI22 21.9 um (23), OAI22 21.7 um (20), flop
       21.1 um (11); other kinds as before

Clock figures of the ECO'd partition come from ``make clock-figures-eco2`` in
the release run (run record Release 1.4). The reach is a figure after an ECO,
not a rule: the used spares leave holes in the grid by design.

Attempts
========

Each attempt ran the stage on release 1.3's routed database with four threads,
about 2 minutes each. The first three were uncommitted trials of
``flow/eco2_angle.tcl`` before commit 5b42251, which holds the fourth.

1. Detailed route limited to M2-M4, so that the upper masks keep. The router
   routes anew every net with wire above its top layer: 3,683 nets rerouted,
   132 violations left after three rounds, flow setup +22.3 ps and 54 nets
   touching another net's metal at extraction. Rejected (design review O4).
2. Global route of the changed nets on M2-M4, detailed route on the design's
   M2-M6, the wires of nets that gained pins destroyed first: 0 violations,
   13 nets changed, masks M1 to M5 and V1 to V4, ``rec_data[40]`` at +71.2 ps.
3. As 2, with M5 and M6 blocked over the change while the detailed route ran:
   0 violations, but 121 nets changed (108 neighbours with wire there rerouted
   on M1 to M6), masks M1 to M6 and V1 to V5. Rejected (design review O5).
4. As 2, with the wires of nets that gained pins left for the router, which
   routes them again: the same 13 nets and masks as 2, ``u_queue._3509_``
   keeping more of its wire (1 shape removed and 8 added, against 14 and 23).
   This is the release's stage.

Two earlier starts stopped on script errors before routing: an array name used
twice, and the database's refusal to disconnect a don't-touch spare
(``ODB-0370``); the stage now releases exactly the used spares for the edit and
holds them again after it.

==========================
ECO of cfar_angle for 1.1
==========================

Release 1.1 declares a hit when ``Lc >= est + conv(threshold)``. The patched
RTL keeps the strict compare and adds 1 to ``cut_bias_plain_q`` and
``cut_bias_flagged_q``, and the estimate grows to 12 bits, so that a hit at
``est`` = 2,048 is recorded with bit 38 set. The change is made as an ECO on
release 1.0's routed ``cfar_angle``: ``make eco-final`` reads
``build/cfar_angle/route.odb`` as release 1.0's rules build it and writes only
into ``build/cfar_angle_eco1``. Release 1.0's scripts, settings and stamps are
untouched, so ``make`` still rebuilds and judges 1.0.

Every run below judged the same layout. It was first built at commit 1ee0872,
and an empty ECO folder at commit 8fa9f16 rebuilt it byte for byte (DEF,
netlist, LEF, GDS, SPEF and Liberty compared). The runs that need the patched
bench (``design``, ``power``, ``ir`` and ``gatesim``) were made at commit
651a440, which merges it.

The patch
=========

No tool computes the patch. ``flow/eco_patch.py`` simulates release 1.0's
routed netlist and the 1.1 synthesized netlist with the same random register
and port values (8,192 patterns, each bus at densities from all 0 to all 1,
``scan_en`` at 0) and compares every register's next state. It found exactly
the registers that the RTL patch names, and no clock-gate enable or output that
differs otherwise:

.. list-table::
   :header-rows: 1
   :widths: 50 10 40

   * - Registers
     - Count
     - Change
   * - ``g_cell[*].u_cell.floored_q[11]``
     - 16
     - added
   * - ``estimate_bias_plain_q[11]``, ``estimate_bias_flagged_q[11]``
     - 2
     - added
   * - ``u_queue.g_entry[*].entry_estimate_top_q[*]``
     - 64
     - added
   * - ``cut_bias_plain_q[*]``, ``cut_bias_flagged_q[*]``
     - 30
     - next state plus 1
   * - ``u_queue.rec_data[38]``
     - 1
     - estimate bit 11 of the picked cell on a take

The smallest patch, with every part derived by hand (250 cells), missed setup
by 214 ps at SS after routing. The estimate's bit 11 taken after the existing
sum bit 10 adds two gates behind a ripple adder that ends near zero slack, the
incrementer on ``cut_bias_flagged_q``'s D adds two gates where 1.0 had 75 ps,
and bit 38 on the record mux's late selects was 53 ps short. The patch that
was routed instead is:

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Part
     - Cells
     - Logic
   * - added registers
     - 82
     - SDFHx1, each beside its neighbour and on the neighbour's clock leaf and scan enable
   * - cut-bias incrementers
     - 51
     - on the existing D nets; each prefix takes the one two bits down, the sign bit is one AOI21
   * - estimate bit 11
     - 112
     - 7 a cell: carries into bit 11 for a carry of 0 and of 1 into bit 9, picked by the existing carry into bit 9 in one AO21
   * - record bit 38
     - 39
     - a copy of bit 37's own logic with ``entry_estimate_top_q`` in place of the estimate bit 10 fields
   * - ``floored_q[11]``, bias bit 11
     - 23
     - copied from the 1.1 netlist down to nets that 1.0 has
   * - repair
     - 15
     - BUFx3, from repair of the patch's own paths

The new flops lie beside their neighbours (``floored_q[11]`` by the cell's
``floored_q[10]``, ``entry_estimate_top_q[e][a]`` by
``entry_fields_q[e][25a+22]``), in x 18 to 79 um and y 20 to 52 um of the
94.2 x 114.1 um die. Each joins the nearest scan chain with room, ahead of a
flop there. Chains 4 to 16 grow, and the longest holds 394 flops (limit 400).
No start cell is removed, resized or moved. The gate ``u_queue._4651_``, which
drove bit 38's old D net, is left without loads.

Layout
======

The ECO stage removes the filler, locks every start cell, adds the cells inside
an incremental global route, legalizes the new ones, destroys the wires of the
729 touched nets and routes them again. The detailed route ended with no
violation. Repair then ran with every start cell and every untouched net
marked don't touch, and sized 11 of the patch's cells and added 15 buffers.
The LEF abstract written by the finish is compared with release 1.0's and
equals it. A copy of 1.0's LEF with one added comment line made the finish
fail, as it must.

.. image:: pictures/cfar_angle_eco1.png
   :width: 300

.. code-block:: text

   start: 113 endpoints of the patch, worst setup slack at SS 75.3 ps, worst hold slack at FF 10.3 ps
   eco: 307 cells added, 729 nets touched
   detail: 277 endpoints of the patch, worst setup slack at SS -69.0 ps, worst hold slack at FF 10.5 ps
   repair: 277 endpoints of the patch, worst setup slack at SS 7.9 ps, worst hold slack at FF 10.5 ps

The table gives the timing of the touched paths before and after. The patch
rows come from sessions of one corner on each layout's hand-off parasitics,
shift paths included for hold. Their endpoints are the D and SI pins of the new
and changed registers and the SI pins of the flops that the new ones precede.
The whole-block rows come from each layout's finish report, and the sign-off
columns from release 1.0's recorded sign-off and from the runs below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - 1.0
     - ECO
     - Sign-off 1.0
     - Sign-off ECO
   * - setup at SS, patch endpoints (ps)
     - 75.3
     - 7.7
     - n/a
     - 13.6
   * - hold at FF, patch endpoints (ps)
     - 10.3
     - 10.5
     - n/a
     - n/a
   * - setup, whole block (ps)
     - 15.9
     - 7.7
     - 21.5
     - 13.6
   * - hold, whole block (ps)
     - 10.1
     - 8.9
     - 9.0
     - 8.3

Sign-off's worst setup path is the ECO's (``training_log_q[0]`` to
``cut_bias_flagged_q[12]``). Its worst hold path is a scan path of 1.0
between two queue entries, whose capture clock leaf now also drives new flops.

Sign-off
========

``signoff/cfar_angle_eco1.toml`` keeps pins, pin order, outline, placement and
the clock tree from the start, with the 82 added flops under ``except``. The
start is 1.0's routed database as DEF. The frozen check does not count filler:
1.0's routed layout with all 44,283 fillers removed and placed again under new
names gave no change. Each group ran on its own, with its own output folder:

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - ``--only``
     - Checks
     - Result
   * - ``logic,goals``
     - size, structure, crossings, equiv, frozen, rtl, goals
     - 7 PASS
   * - ``timing``
     - parasitics, electrical, slack, corners, exceptions, constrained, clocks, sdc
     - 8 PASS
   * - ``layout``
     - placement, grid, routing, power, ir (antenna and macros N/A)
     - 5 PASS
   * - ``decks``
     - lvs, drc
     - 2 PASS
   * - ``lock,design``
     - lock, design
     - 2 PASS
   * - ``gatesim``
     - gatesim
     - PASS

Some of their lines:

.. code-block:: text

   PASS  equiv        5 of 5 items passed, 66 s
           pass registers: 7734 of 7734 registers' next states proved equal to the synthesised netlist
   PASS  frozen       6 of 6 items passed, 68 s
           note: clock_tree: frozen.except allows 82 changes
   figures: ... cells_added=322 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=821
   PASS  slack        30 of 30 items passed, 79 s
           pass setup/func/SS: 0.013576 ns (at least 0), training_log_q[0]$_DFF_P_/QN to cut_bias_flagged_q[12]$_DFF_P_/D
           pass hold/func/FF: 0.008308 ns (at least 0), u_queue.g_entry[1].entry_fields_q[360]$_DFF_P_/QN to u_queue.g_entry[2].entry_fields_q[374]$_DFF_P_/SI
   PASS  ir           2 of 2 items passed, 230 s
   PASS  drc          3 of 3 items passed, 196 s
   PASS  gatesim      24 of 24 items passed, 144 s
           pass final/test=equality: passes from seed1, seed2, seed3, ones

The scan shift check of the finished netlist (``make scan-netlist``) passed:

.. code-block:: text

   scan: 20 chains of 382 to 394 flops, 7734 scan flops, 168 cell types, macros none
   SCAN PASS: 20 chains shift at 10 ns, 850 edges

Release 1.0 recorded 11.69 mW on its workload. The ECO'd block takes 11.72 mW
on the patched workload, with a static drop of 0.10%.

Run times on 8 threads: ``make eco-final`` 85 s from an empty ECO folder
(synthesis of the patched RTL included, the route stage 36 s), ``--only
logic,goals`` 165 s, ``--only timing`` 489 s, ``--only layout`` 233 s,
``--only decks`` 197 s, ``--only lock,design`` 19 s, ``--only gatesim``
146 s, the scan check 10 s.

Not run
=======

The groups ``bench``, ``coverage`` and ``mutants``, which judge the patched
RTL rather than the layout, and the configuration's faults were not run, and no
whole sign-off run was made. The ``rtl`` check rests on random runs for 150 of
23,250 compare points, as it printed. The top on the ECO'd partition is not
part of this record.

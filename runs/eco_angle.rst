==========================
ECO of cfar_angle for 1.1
==========================

Release 1.1 declares a hit when ``Lc >= est + conv(threshold)``. The patched
RTL keeps the strict compare and adds 1 to ``cut_bias_plain_q`` and
``cut_bias_flagged_q``, and the estimate grows to 12 bits, so that a hit at
``est`` = 2,048 is recorded with bit 38 set. The change is made as an ECO on
release 1.0's routed ``cfar_angle``. ``make eco-final`` reads
``build/cfar_angle/route.odb`` as release 1.0's rules build it and writes only
into ``build/cfar_angle_eco1``. Release 1.0's scripts, settings and stamps are
untouched, so ``make`` still rebuilds and judges 1.0.

The release's ECO is the third attempt, built at commit eba633c. It adds 265
cells, removes and moves none, reroutes 656 nets, and meets the
specification's targets (at most 280 cells added and 700 nets rerouted). The
first two attempts are described under Attempts.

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

Each part below is checked against the 1.1 netlist's simulated values before
it is written, and the equivalence check of the finished layout proves the
whole.

.. list-table::
   :header-rows: 1
   :widths: 28 10 62

   * - Part
     - Cells
     - Logic
   * - added registers
     - 82
     - SDFHx1, each beside its neighbour and on the neighbour's clock leaf and scan enable
   * - plain cut-bias incrementer
     - 25
     - on the old D nets, LVT; each prefix takes the one two bits down, bits 13 and 14 share one AOI21
   * - flagged cut bias
     - 8
     - no incrementer, see below; 6 XNORs and 2 gates on the top bits
   * - estimate bit 11
     - 80
     - 5 a cell: ``f11 ^ b11 ^ MAJ(f10, b10, c10)`` on the nets of the existing sum bit 10
   * - record bit 38
     - 39
     - a copy of bit 37's own logic with ``entry_estimate_top_q`` in place of the estimate bit 10 fields
   * - ``floored_q[11]``, bias bit 11
     - 23
     - copied from the 1.1 netlist down to nets that 1.0 has
   * - repair
     - 8
     - 7 BUFx3 and 1 BUFx2 from repair of the patch's own paths

The flagged bias is the plain bias plus an offset, and its adder reads the
plain bias's next state. The 18 operand pins of that adder that read a plain
bit or its complement are moved to the plain incrementer's outputs, so the
adder adds the 1 itself. A pin that read a complement gets an XNOR placed
beside the bit's XOR (bits 1, 3, 5, 7, 11 and the sign). The plain bias holds
its sign in bits 12 to 14 of one net, which the adder's top bits rely on, and
1.1 breaks that when the low twelve bits roll over. A NAND2 and an AND2 after
the adder's top net mask that case for ``cut_bias_flagged_q[13]`` and
``[14]``. The gate ``_5551_``, an inverter that fed the adder, is left
without loads.

Estimate bit 11 takes the carry into bit 10 that the existing sum bit 10
reads, and the majority and the last XNOR (both LVT) are placed at that gate.
Bit 11 thus settles one gate after sum bit 10. One inverter a cell gives the
complement of the selected bias bit 10, which lies off the late path.

The new flops lie beside their neighbours (``floored_q[11]`` by the cell's
``floored_q[10]``, ``entry_estimate_top_q[e][a]`` by
``entry_fields_q[e][25a+22]``), in x 18 to 79 um and y 20 to 52 um of the 94.2
x 114.1 um die. They are stitched in 11 runs of up to 8 flops. Each run holds
flops of one group (a queue entry, whose flops share its gated clock, or
``floored_q[11]`` with the two bias bits), in order of place. A run goes in
ahead of a flop on the clock leaf of its first flop, in a chain that takes no
other run, so that each run splits one scan net. Chains 3 to 12 and 14 grow,
and the longest holds 391 flops (limit 400). No start cell is removed, resized
or moved. The gate ``u_queue._4651_``, which drove bit 38's old D net, is left
without loads.

Attempts
========

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Attempt 1
     - Attempt 2
     - Attempt 3
   * - added registers
     - 82
     - 82
     - 82
   * - cut-bias incrementers
     - 52
     - 51
     - 33
   * - estimate bit 11
     - 64
     - 112
     - 80
   * - record bit 38
     - 29
     - 39
     - 39
   * - copied cones
     - 23
     - 23
     - 23
   * - repair buffers
     - not recorded
     - 15
     - 8
   * - cells added
     - 250 before repair
     - 322
     - 265
   * - nets touched by the patch
     - 634
     - 729
     - 569
   * - nets rerouted (frozen)
     - not recorded
     - 821
     - 656
   * - setup at SS, sign-off
     - missed by 214 ps after routing
     - 13.6 ps
     - 11.3 ps
   * - hold at FF, sign-off
     - not recorded
     - 8.3 ps
     - 8.4 ps

Attempt 1 derived every part by hand, with the specification's 250 cells. It
missed setup at SS by 214 ps after routing. The estimate's bit 11 taken after
the existing sum bit 10 added two gates behind a ripple adder that ends near
zero slack, the incrementer on ``cut_bias_flagged_q``'s D added two gates where
1.0 had 75 ps, and bit 38 on the record mux's late selects was 53 ps short.
Its cell and net counts are the specification's derivation, and its layout is
not part of this record.

Attempt 2 met timing with a carry select for estimate bit 11 (7 cells a cell,
picked by the existing carry into bit 9), a copy of bit 37's logic for bit 38,
and 15 repair buffers. Its worst endpoint before repair was
``cut_bias_flagged_q[12]``, at -69.0 ps. Each new flop went ahead of its
nearest flop, so it split 82 scan nets. With 322 cells and 821 rerouted nets it
missed both targets.

Attempt 3 keeps attempt 2's record bit 38 and copied cones. A first route of
it, still with an incrementer on each bias, showed why the flagged one needed
buffers. The plain incrementer's gates load plain bits that the flagged adder's
ripple also reads, on weak FAx1 sum outputs, and the carry into bit 11 came 42
ps later than in 1.0 (986 ps against 944 ps at SS) before the flagged
incrementer's own two gates. That route needed 14 buffers, for 289 cells.
Feeding the flagged adder from plain's new bits removes those two gates and 18
cells. The stitching in runs cut the split scan nets from 82 to 11. The 569
touched nets are 258 new ones, 49 clock leaves, 26 scan-enable nets, 11 scan
nets, 15 old D nets and 210 logic nets that new cells read or whose adder pins
moved. Of the 656 rerouted nets, 266 are new (the patch's and the 8 buffers').
A comparison of the start's and the final DEF's wiring puts about 80 of the
rest on nets that the patch does not touch, which the router moved to make way,
mostly in ``u_queue`` and one of them a clock net of a queue entry.

Layout
======

The ECO stage removes the filler, locks every start cell, adds the cells inside
an incremental global route, legalizes the new ones, destroys the wires of the
569 touched nets and routes them again. The detailed route ended with no
violation. Repair then ran with every start cell and every untouched net
marked don't touch, and sized 29 of the patch's cells and added 8 buffers.
The LEF abstract written by the finish equals release 1.0's.

.. image:: pictures/cfar_angle_eco1.png
   :width: 300

.. code-block:: text

   start: 44 endpoints of the patch, worst setup slack at SS 75.3 ps, worst hold slack at FF 10.6 ps
   eco: 257 cells added, 569 nets touched
   detail: 208 endpoints of the patch, worst setup slack at SS -27.4 ps, worst hold slack at FF 11.7 ps
   repair: 208 endpoints of the patch, worst setup slack at SS 6.3 ps, worst hold slack at FF 11.7 ps

The table gives the timing of the touched paths before and after. The patch
rows come from the ECO stage's own reports (the start's parasitics before,
extracted wires after repair, shift paths included for hold). Their endpoints
are the D and SI pins of the new and changed registers and the SI pins of the
flops that the runs precede. The whole-block rows come from each layout's
finish report, and the sign-off columns from release 1.0's recorded sign-off
and from the runs below.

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
     - 6.3
     - n/a
     - 11.3
   * - hold at FF, patch endpoints (ps)
     - 10.6
     - 11.7
     - n/a
     - n/a
   * - setup, whole block (ps)
     - 15.9
     - 6.1
     - 21.5
     - 11.3
   * - hold, whole block (ps)
     - 10.1
     - 8.9
     - 9.0
     - 8.4

By group of endpoints after repair, the flagged bias has 6.3 ps, estimate bit
11 41.0 ps, record bit 38 60.7 ps and the plain bias 100.7 ps. Sign-off's worst
setup path is the ECO's (``training_log_q[0]`` to ``cut_bias_flagged_q[13]``).
Its worst hold path is a scan path of 1.0 between two queue entries, the same
as attempt 2's.

Sign-off
========

``signoff/cfar_angle_eco1.toml`` keeps pins, pin order, outline, placement and
the clock tree from the start, with the 82 added flops under ``except``. Its
goals are the specification's targets. The start is 1.0's routed database as
DEF. The frozen check does not count filler: 1.0's routed layout with all
44,283 fillers removed and placed again under new names gave no change. Each
group ran on its own, with its own output folder, on the layout of commit
eba633c. An empty ECO folder at commit 144a77c rebuilt that layout byte for
byte (DEF, netlist, LEF, GDS, SPEF and Liberty compared).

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

   PASS  equiv        5 of 5 items passed, 73 s
           pass registers: 7734 of 7734 registers' next states proved equal to the synthesised netlist
   PASS  frozen       6 of 6 items passed, 76 s
           note: clock_tree: frozen.except allows 82 changes
   PASS  goals        4 of 4 items passed, 0 s
           pass cells_added: 265 (at most 280)
           pass cells_removed: 0 (at most 0)
           pass cells_moved: 0 (at most 0)
           pass nets_rerouted: 656 (at most 700)
   PASS  slack        30 of 30 items passed, 83 s
           pass setup/func/SS: 0.011253 ns (at least 0), training_log_q[0]$_DFF_P_/QN to cut_bias_flagged_q[13]$_DFF_P_/D
           pass hold/func/FF: 0.008359 ns (at least 0), u_queue.g_entry[1].entry_fields_q[360]$_DFF_P_/QN to u_queue.g_entry[2].entry_fields_q[374]$_DFF_P_/SI
           pass hold/shift/FF: 0.008359 ns (at least 0), u_queue.g_entry[1].entry_fields_q[360]$_DFF_P_/QN to u_queue.g_entry[2].entry_fields_q[374]$_DFF_P_/SI
   PASS  drc          3 of 3 items passed, 216 s
   PASS  gatesim      24 of 24 items passed, 137 s
           pass final/test=equality: passes from seed1, seed2, seed3, ones

The scan shift check of the finished netlist (``make scan-netlist``) passed:

.. code-block:: text

   scan: 20 chains of 382 to 391 flops, 7734 scan flops, 169 cell types, macros none
   SCAN PASS: 20 chains shift at 10 ns, 843 edges

Release 1.0 recorded 11.69 mW on its workload. The ECO'd block takes 11.72 mW
on the patched workload, with a static drop of 0.10%, as the ``layout`` run
gave.

Run times on 8 threads: ``make eco-route`` 45 s with the patch script,
``make eco-final`` 79 s from an empty ECO folder (synthesis of the patched RTL
included), ``--only logic,goals`` 175 s, ``--only timing`` 521 s, ``--only
layout`` 221 s, ``--only decks`` 216 s, ``--only gatesim`` 137 s, ``--only
lock,design`` 17 s, the scan check 10 s.

Whole sign-off run
==================

``make signoff`` in a clean checkout of commit ef74e24 rebuilt release 1.0's
layouts, ran the ECO on the rebuilt ``cfar_angle`` and then the whole sign-off
run of ``cfar_angle_eco1``, with the same figures as above::

   PASS  coverage     3 of 3 items passed, 160 s
   PASS  mutants      2 of 2 items passed, 532 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       2 of 2 items passed, 177 s
   figures: bench_tile_cycles=6171 ... power_mw=11.718 period_ns=0.937 setup_slack_ns=0.011253 hold_slack_ns=0.008359
   SIGNOFF PASS cfar_angle_eco1: 29 passed; not applicable: macros, antenna, rebuilt, levels, record

The faults are release 1.0's angle RTL in the patched copy, caught by the top
bench's ``equality`` run and by the partition bench. Mutants: 30 of 30 and 20
of 20 caught with the partition bench, 100% and 90% by the top-level bench
alone.

Not run
=======

The ``rtl`` check rests on random runs for 170 of 23,250 compare points, as it
printed. Attempt 2's layout was signed off by the groups above except
``bench``, ``coverage``, ``mutants`` and ``faults``, with goals that were then
its own figures (322 cells, 821 nets), not the specification's. Attempt 1 was
not signed off.

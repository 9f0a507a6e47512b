==================================
Top power grid, FIFO clock and M7
==================================

The top's second sign-off run (commit 0255a9f, `Sign-off <signoff.rst>`_) left
three items open: static IR drop at the record FIFO, the clock slew at the
FIFO's clock leaf, and 606 markers of rule M7.W.2. This record follows the top
through the runs that closed them. Only the top's layout changed; the
partitions are those of the earlier runs, and the RTL too but for one
assertion (below).

.. list-table::
   :header-rows: 1
   :widths: 22 12 18 18 16 14

   * - Run
     - Commit
     - IR VDD
     - IR VSS
     - Clock slew at TT
     - M7.W.2
   * - second run
     - 0255a9f
     - 34.8% at the FIFO
     - 6.07% at the FIFO
     - 117.9 ps
     - 606
   * - third run
     - 0dec1a3
     - 5.27% at ``u_lane2``
     - 6.71% at the FIFO
     - passed
     - 0
   * - first ``make signoff``
     - fad31be
     - 4.29% at ``u_lane2``
     - 4.28% at ``u_lane1``
     - passed
     - 0
   * - second ``make signoff``
     - 33f7343
     - 1.755% at ``u_lane3``
     - 1.856% at ``u_lane0``
     - 31.7 ps
     - 0
   * - third ``make signoff``, stopped
     - 3a74e3f
     - 1.93%
     - 1.99%
     - passed
     - not run
   * - last ``make signoff``
     - 67df10f
     - 1.93% at ``u_lane3``
     - 1.99% at ``u_lane0``
     - 28.1 ps
     - 0

The limits are 2.5% of 0.7 V for the drop and 60 ps for the slew.

Causes and fixes
================

South strip feed. The voltage map of the second run fell along the strip under
``u_angle`` from 0.62 V at x = 310 um to 0.456 V at the FIFO (x = 426 um). The
power grid generator leaves out the via stack from an M6 strap to M9 wherever an
M8 strap lies over that M6 strap or beside it. In the strip, the top's M8 VDD
strap lay over one VDD M6 strap, and the M9 straps ended above the other, so the
strip's VDD straps had no stack to M9 at all and were fed only along the rails
from the channel to the west. The strips and channels lost their M8 straps.

M7.W.2. The stacks took four columns of cuts under a 1.6 um M9 strap, so each
landing on M7, a vertical layer, was 1.3 um wide against the deck's 640 nm. The
stacks now take two columns (628 nm).

Clock slew. The record FIFO's two clock pins (25 fF each) hung on a BUFx4 leaf
of the register tree together with two flops. The FIFO now has a BUFx12 of its
own beside that leaf, on the net that drives the leaf. The third run measured
no pin over the slew limit, and a port skew within its limit.

Lanes and FIFO after the third run. With the strip fed, the drop moved to the
lanes (5.27%) and stayed at the FIFO's VSS side (6.71%). The M8 straps that
remained over the partitions left out the stacks under them, so M8 was removed
from the top altogether. M9 became 1.5 um straps every 5 um for each net (1 um
apart, the deck's least spacing for wide M9), the strips' M6 straps twice as
dense, and the FIFO's own M5 straps 0.312 um wide at a 1.08 um pitch. The FIFO
moved 14.8 um north, to stand between the VDD bump at the channel's south end
and the VSS bump above it. Each strap under a pad is fed at points every 2 um
over the pad's height instead of at three points.

Bumps over the lanes' middles. The first ``make signoff`` from a clean checkout
still failed the top's IR at 4.29% and 4.28%, at the lanes. The drop analysis
loads a partition at the middle of each of its supply straps, so a lane's
current enters the top's grid along its middle line, and the 30 um bump grid
stood up to 14 um off those lines. The bump columns are now spaced a sixth of
the distance between neighbouring lanes' middles (26.33 um) and anchored on the
first lane's middle, so that a column stands within 3 um of every lane's middle,
and six rows at 24.4 um replace five at 30 um. The power grid stage stops if a
lane's middle is more than 3.5 um from a column.

M8 over the partitions. The specification puts the top's power on M8 and M9,
and the second ``make signoff`` had passed with M9 alone. M8 returned as 1.6 um
straps over the partitions only, 60 um apart for each net. A development run of
the drop analysis on the power grid stage gave 2.35% with them 30 um apart and
1.99% at 60 um. Where an M9 strap straddles a partition's edge, the M8 strap
under it reaches into the channel, and the channel's stacks of partial width
there broke V8 cut spacing and left an M8 step at the strap's end; those three
stacks, with their landing patches, are left out, and the router then reported
no violation. The third ``make signoff`` measured 1.93% and 1.99%.

Gate-level runs from a random start. The same run failed the top's gate-level
runs from random start 3, on the assertion in ``cfar_angle`` that the four
lanes' valid bits agree. The top's reset stages, starting at random values,
pulsed ``u_angle``'s reset alone before the real reset arrived, which armed the
assertion while the links in front of ``u_angle`` still held random valid
bits. The assertion now waits eight cycles after each reset. Its counter feeds
nothing but the assertion, so synthesis removes it, and the synthesized
netlists of ``cfar_angle`` and ``cfar_top`` came out unchanged. This is the one
change of the RTL after its freeze at ab61063. The run was stopped there, and
``make signoff`` was run again from a clean checkout.

Other faults found on the way
=============================

- The generator of the configuration's ``[power]`` table dropped every table
  after it, among them the list of the constant record bits, so the third run
  failed the structure check. It now keeps them.
- A run from a second checkout streamed the partitions' GDS again, and the new
  files differed from the signed-off ones in their header time only, so the
  top's levels check found no passed partition run and the top took the
  partitions' power from their Liberty views alone. GDS is now written without
  the time and streamed again only when its inputs change in content.

Report excerpts
===============

Third run (commit 0dec1a3)::

   FAIL  ir           0 of 2 items passed, 328 s
           fail drop/VDD: 5.2741 % (at most 2.5), 36.9 mV at u_lane2 (503.298, 64.104)
           fail drop/VSS: 6.7107 % (at most 2.5), 47 mV at u_record_fifo.u_record_ram.u_macro (426.232, 8.784)
   SIGNOFF FAIL cfar_top (not signed off): 25 passed; failed: structure, drc, clocks; open: ir

The failures of drc and clocks there were pending rows with nothing left under
them. First ``make signoff`` (commit fad31be)::

   FAIL  ir           0 of 2 items passed, 387 s
           fail drop/VDD: 4.294 % (at most 2.5), 30.1 mV at u_lane2 (503.298, 64.104)
           fail drop/VSS: 4.2767 % (at most 2.5), 29.9 mV at u_lane1 (237, 63.72)
   SIGNOFF FAIL cfar_top (not signed off): 28 passed; failed: ir

Second ``make signoff`` (commit 33f7343)::

   PASS  clocks       10 of 10 items passed, 133 s
   PASS  power        3 of 3 items passed, 240 s
   PASS  ir           2 of 2 items passed, 348 s
           note: static, with ideal supplies: VDD at the 1940 points of power.sources; VSS at the 2038 points of power.sources
   PASS  drc          3 of 3 items passed, 982 s
   PASS  levels       2 of 2 items passed, 0 s
   SIGNOFF PASS cfar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop there is 12.3 mV on VDD at ``u_lane3`` and 13.0 mV on VSS at
``u_lane0``, the clock slew 31.7 ps at TT and the port skew 17.3 ps at SS.

Third ``make signoff`` (commit 3a74e3f), the top's run up to its stop::

   FAIL  gatesim      11 of 22 items passed, 291 s
           fail final/test=targets: fails from seed3: %Error: cfar_angle.sv:87: Assertion failed in cfar_tb.dut.u_u_angle: 'assert' failed.
   PASS  ir           2 of 2 items passed, 418 s

Last ``make signoff`` (commit 67df10f)::

   PASS  gatesim      22 of 22 items passed, 261 s
   PASS  ir           2 of 2 items passed, 425 s
   PASS  lvs          7 of 7 items passed, 460 s
   SIGNOFF PASS cfar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop there is 13.5 mV on VDD at ``u_lane3`` and 13.9 mV on VSS at
``u_lane0``.

The whole last run is recorded in `Sign-off <signoff.rst>`_.

.. image:: pictures/cfar_top_final.png

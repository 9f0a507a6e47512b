===========
Release 1.0
===========

Release 1.0 is commit 174a158. Its runs were made in one clean checkout of
that commit with an empty build folder, in this order:

.. list-table::
   :header-rows: 1
   :widths: 44 16 40

   * - Run
     - Time
     - Result
   * - ``make -j 3 signoff``
     - 2,774 s
     - SIGNOFF PASS at every level, every own check passed
   * - ``signoff run signoff/cfar_lane.toml --release -j 8``
     - 500 s
     - SIGNOFF PASS, 28 passed
   * - ``signoff run signoff/cfar_angle.toml --release -j 8``
     - 663 s
     - SIGNOFF PASS, 27 passed
   * - ``signoff run signoff/cfar_top.toml --release -j 8``
     - 1,254 s
     - SIGNOFF PASS, 30 passed
   * - ``make -j 3 THREADS=2 handoff``
     - 161 s
     - 43 files in ``build/handoff``
   * - ``make -j 3 THREADS=1 handoff-sdc-check``
     - 340 s
     - 18 of 18 sessions the same (`Stand-alone hand-off constraints <handoff_sdc.rst>`_)
   * - ``make handoff-sdc-check-bad``
     - 64 s
     - 2 of 2 wrong files failed, as they must

``make handoff`` ran only the extraction and hand-off constraint stages; every
layout stage's stamp matched. ``make bench-p2`` in the same checkout gave a
tile period of 8,222 cycles at two cells a cycle. CI (``make ci``) passed from
another fresh clone of the same commit with an empty HOME, 21 of 21 in 546 s.

Sign-off
========

The figures of ``make signoff`` are in `Sign-off <signoff.rst>`_. The last lines
of its three runs::

   SIGNOFF PASS cfar_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfar_angle: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and of the release runs, in which nothing may be open and the partition
benches that stand as extra benches do not count::

   SIGNOFF PASS cfar_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cfar_angle: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS cfar_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The release runs add ``record``, which held every main figure within 2% of
those that ``make signoff`` had just recorded. The top's goal lines::

   goals pass 6171 (at most 6400)
   goals pass 97361 (at most 99100)

Mutants by the top-level bench alone, as the release counts them:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Level
     - All (at least 85%)
     - Control (at least 70%)
     - Survivors
   * - ``cfar_lane``
     - 96.7%, 29 of 30
     - 85%, 17 of 20, 1 proved equivalent
     - 4
   * - ``cfar_angle``
     - 100%, 30 of 30
     - 90%, 18 of 20
     - 2
   * - ``cfar_top``
     - 96.7%, 29 of 30
     - 90%, 18 of 20, 1 proved equivalent
     - 3

Each survivor and its reason is listed in `Sign-off <signoff.rst>`_, section
Mutants that survive.

Own checks
==========

The project's own checks in ``make signoff``::

   flat final func SS: setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 29.7 ps, TNS 0.0 ps
   flat final func FF: setup WNS 213.7 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
   flat final shift SS: setup WNS 410.9 ps, TNS 0.0 ps, hold WNS 29.7 ps, TNS 0.0 ps
   flat final shift FF: setup WNS 629.6 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
   SCAN PASS: 112 chains shift at 10 ns, 919 edges
   XCHECK PASS: control outputs known from reset for 400 cycles (reset 4 cycles, P = 2)
   XCHECK PASS: control outputs known from reset for 400 cycles (reset 4 cycles, P = 4)
   check_floorplan: all passed
   slvt_share: all passed
   signoff: proof-lane-control passed in 236 s
   signoff: every step passed

Flat timing at this commit counted the SRAM clock pins among the registers in
its clock figures; `Sign-off <signoff.rst>`_ gives them with the macros left
out. Its pass or fail and its port figures do not depend on it.

Hand-off views
==============

``build/handoff/files.sha256`` lists the 43 files with their SHA-256 checksums.
The three SPEF files of a level are equal, because the kit's extraction rules
hold one model. How each view is made is given in Naseberry-CFAR integration,
section Hand-off views::

   c85aac61ab17067c  cfar_angle/cfar_angle.gds
   cce2bf056e428084  cfar_angle/cfar_angle.lef
   9d5b7017b888085b  cfar_angle/cfar_angle.v
   4ed0f626fbdc177c  cfar_angle/cfar_angle_FF.lib
   e5b1f465fdfabc26  cfar_angle/cfar_angle_FF.spef
   c00eded2b40d71c1  cfar_angle/cfar_angle_SS.lib
   e5b1f465fdfabc26  cfar_angle/cfar_angle_SS.spef
   d9c811d0d3b0eee6  cfar_angle/cfar_angle_TT.lib
   e5b1f465fdfabc26  cfar_angle/cfar_angle_TT.spef
   29bbb79053bd036b  cfar_angle/cfar_angle_func_FF.sdc
   5f72a917d543ae52  cfar_angle/cfar_angle_func_SS.sdc
   4f7baed4190e93ee  cfar_angle/cfar_angle_func_TT.sdc
   6725cc54c00be5b3  cfar_angle/cfar_angle_shift_FF.sdc
   5cb47a447ed7cb56  cfar_angle/cfar_angle_shift_SS.sdc
   528f990c50ed1b17  cfar_angle/cfar_angle_shift_TT.sdc
   bd1426726d6f8b2f  cfar_lane/cfar_lane.gds
   e9f4e9d576c46aef  cfar_lane/cfar_lane.lef
   5d2fd7f23ddb99bc  cfar_lane/cfar_lane.v
   fb18aae6bd62bdc0  cfar_lane/cfar_lane_FF.lib
   db17798c3fd99303  cfar_lane/cfar_lane_FF.spef
   5c6ee13c5e0c3e79  cfar_lane/cfar_lane_SS.lib
   db17798c3fd99303  cfar_lane/cfar_lane_SS.spef
   2ab6d0a738072a13  cfar_lane/cfar_lane_TT.lib
   db17798c3fd99303  cfar_lane/cfar_lane_TT.spef
   a9ea6b76d3d274e6  cfar_lane/cfar_lane_func_FF.sdc
   6a102ae8f2066cf9  cfar_lane/cfar_lane_func_SS.sdc
   0bac0fa86c0d8905  cfar_lane/cfar_lane_func_TT.sdc
   57ecd5b5adf89f8e  cfar_lane/cfar_lane_shift_FF.sdc
   e403b9794e184e2e  cfar_lane/cfar_lane_shift_SS.sdc
   db7ac561fd52e413  cfar_lane/cfar_lane_shift_TT.sdc
   09d6fea2ab297270  cfar_top/cfar_top.def
   3f67eb011338954a  cfar_top/cfar_top.gds
   17680ae9e4bece62  cfar_top/cfar_top.v
   6b46e86ce527f5b1  cfar_top/cfar_top_FF.spef
   6b46e86ce527f5b1  cfar_top/cfar_top_SS.spef
   6b46e86ce527f5b1  cfar_top/cfar_top_TT.spef
   b50853edad88999b  cfar_top/cfar_top_func_FF.sdc
   f5b27324f60b826e  cfar_top/cfar_top_func_SS.sdc
   fd566353806feb96  cfar_top/cfar_top_func_TT.sdc
   195c7490a63787f9  cfar_top/cfar_top_shift_FF.sdc
   c74f66d151e27912  cfar_top/cfar_top_shift_SS.sdc
   57ed6029992901de  cfar_top/cfar_top_shift_TT.sdc
   a4f0a2a670ffe575  port_table.rst

What was not run
================

The sign-off command runs the DRC deck on a sample of windows (37 of 182 at
the lane, 36 of 120 at ``u_angle``, 199 of 994 at the top). After the release
runs, ``signoff run --only drc --seed 2`` drew another sample of the same size
on each level of the same checkout, and the check passed at every level (227,
266 and 1,162 s)::

   PASS  drc          3 of 3 items passed, 226 s      (cfar_lane)
   PASS  drc          3 of 3 items passed, 265 s      (cfar_angle)
   PASS  drc          3 of 3 items passed, 1160 s     (cfar_top)

The rest of each die was not checked by the deck. The delivered SDC files were
read in OpenROAD only. No LEF abstract or Liberty view of the top exists.

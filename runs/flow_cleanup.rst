=====================================
Spare rules and spare tree procedures
=====================================

Two places in the flow scripts repeated or misplaced code:

- ``flow/spare_rules.tcl`` named the inverter masters (``INV*`` and the
  repairs' ``CKINV*``) in four places: the inversion count of the trace back,
  the chain loads' pass-through test, and the scan enable and scan input traces.
  They are now one list, ``spare_inverters``, with ``spare_is_inverter`` and
  ``spare_buffer_passes`` built on it (commit 09b9b67).
- The three procedures that size the top's spare flop clock tree after the
  detailed route stood in ``flow/timing.tcl``, which every stage of every level
  sources and hashes, though only the top's route stage calls them. They now
  stand in ``flow/spare_tree.tcl``, which the top's route stage sources and its
  stamp hashes (commit 81309c1). The code is the same.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 34 12 54

   * - Run
     - Time
     - Result
   * - ``make spare-check`` and ``make spare-check-bad`` on the routed layouts
       of the build folder, with the script before and after 09b9b67
     - 2 s each
     - the same output line for line, the same three spare lists byte for
       byte, 12 of 12 faults found
   * - ``make -j 3 signoff`` from a fresh clone of 81309c1, every level laid
       out again from the sources
     - 4,549 s
     - SIGNOFF PASS on the six configurations, the lock check compared (0 of
       53 locked files changed), every step passed
   * - ``make ci`` from a fresh clone of 5b93f65 (``.ci/run``, empty HOME, two
       jobs)
     - 619 s
     - 39 passed, 0 failed

A reading of the whole change after these runs mended three repeats, with no
whole sign-off run after them: the pass-through masters of the spare rules and
the trace back's passes became one list each, set once (eb568d3); the top-level
bench's source list became one variable for ``bench-p2`` and ``lost-tlast``,
and the extra-beat model tests build each scene once (4d7bfe4). Run after them:
``make spare-check`` and ``make spare-check-bad`` gave the same output and the
same spare lists as before 09b9b67, ``bench-p2`` 8,222 cycles, ``lost-tlast``
passed at both sizes, ``lost-tlast-bad`` and ``bench-p2-bad`` failed as they
must, 54 model tests passed, and ``make ci`` from a fresh clone of 4d7bfe4 (empty
HOME, two jobs) gave 39 passed, 0 failed in 590 s.

The top's route stage sized the spare tree as before (98 spare flops, excess
3,674.1 ps2 before and 0.0 after sizing, 27 buffers resized). The sign-off
command's figures of all six configurations, which ``--record`` writes to
``runs/signoff.csv``, came out equal to the committed ones (release 2.0's), and
the final pictures of the three levels are byte-identical to release 2.0's.

.. code-block:: text

   spare tree: 98 spare flops, excess 3674.1 ps2 against SS 353.648 377.9095 and FF 204.2525 217.1
   spare tree: excess 0.0 ps2 after sizing, clock slew at most 74.0 ps
   signoff: spare-check        passed in 2 s
   signoff: spare-check-bad    passed in 0 s
   signoff: cfar_top           SIGNOFF PASS cfar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: cfar_top_1200      SIGNOFF PASS cfar_top_1200: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   signoff: every step passed

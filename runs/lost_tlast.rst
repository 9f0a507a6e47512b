==========================
Lost and extra tlast beats
==========================

The specification's section Stream formats said that framing on TLAST makes a
lost or extra beat cost one tile. The interface specification's section Framing
already said that a lost beat carrying ``tlast`` joins two source tiles into one
misframed tile, so the two documents disagreed, and neither rule had a run
behind it: the bench's ``framing`` case loses a beat inside a tile and sends a
full tile without ``tlast``, but no source tile in any case loses its ``tlast``
beat.

Reading the reference model on six streams of two sparse tiles each gave the
rule for every kind of beat (summaries as sequence, framing flag, hits sent):

.. code-block:: text

   clean                         [(0, 0, 23), (1, 0, 16)]
   extra tlast beat after tile   [(0, 0, 23), (1, 1, 0), (2, 0, 16)]
   extra tlast beat inside       [(0, 1, 0), (1, 1, 0), (2, 0, 16)]
   extra plain beat between      [(0, 0, 23), (1, 1, 0)]
   lost plain                    [(0, 1, 0), (1, 0, 16)]
   lost tlast                    [(0, 1, 0)]

So the interface's sentence "an extra beat costs one tile" was not exact
either: an extra beat with ``tlast`` ends a tile, which costs no source tile
after a tile's ``tlast`` and splits the source tile inside one, and either way
adds one summary.

None of the six streams put the extra beat between a source tile's 4,095th and
4,096th data beats. There the extra beat is the 4,096th data beat of its tile
and carries ``tlast``, so by the interface's table that tile is good and tested
with the extra beat's cells, and only the source tile's last beat is a short
tile. The reference model, run once at 650cb96 on such a stream (the first
4,095 beats of a source tile, an extra beat with ``tlast``, the tile's last
beat, a good tile; not a committed test), gives summaries [(0, 0, 19), (1, 1,
0), (2, 0, 24)]. The interface's section Framing states this case.

Changes
=======

- Specification, section Stream formats: framing on TLAST keeps a lost or extra
  beat from shifting the cells of later tiles and reports it in a summary; the
  interface's section Framing states which tiles it costs (commit 9056879).
- Interface specification, section Framing: a lost or extra beat without
  ``tlast`` costs one source tile with one summary, a lost ``tlast`` beat joins
  two source tiles into one misframed tile, an extra ``tlast`` beat ends a tile
  and adds one summary (commit 7bbc755; the case of the 4,096th data beat
  stated later, as above).
- The bench case ``lost_tlast`` (commit 0913e0f), written by
  ``tests/make_lost_tlast_case.py`` with the program builder of the bench's case
  generator, which is not changed: nine source tiles, three of which lose their
  ``tlast`` beat (one alone, two in a row, between good tiles), six summaries,
  three misframed. The sign-off command allows twelve bench runs and the top's
  design file has twelve, so ``signoff/cfar_top.toml`` and
  ``signoff/cfar_top_1200.toml`` run the case as an extra bench of the same top,
  which the command counts for coverage and mutants; the gate-level runs and a
  release run do not take it. ``make lost-tlast`` runs it on the RTL at four
  and at two cells per cycle, ``make lost-tlast-check`` compares the committed
  case with its generator, and ``make lost-tlast-bad`` runs the same program
  against the records of the same source tiles sent with every ``tlast`` beat,
  which must fail.
- Model tests in ``tests/test_framing_beats.py``: two source tiles give one
  summary when the first loses its ``tlast`` beat; ten source tiles, every other
  one losing its ``tlast`` beat, give five misframed summaries and no hit; an
  extra beat between tiles costs the next one; an extra ``tlast`` beat inside a
  tile splits it, and after a tile costs none. ``make ci`` runs them with the
  model tests.

The extra ``tlast`` cases have model tests only, no RTL run of their own. No
model test puts the extra beat at a tile's 4,096th data beat.

Bad inputs
==========

Each check was seen to fail once:

- ``make lost-tlast-bad``: ``BENCH FAIL cycle 14377: summary flags 001, model
  000 (framing, tuser, reject)``, the first lost ``tlast`` beat's tile. With the
  case's own expected records in the bad folder, the target reports that the
  bad case did not fail.
- ``make lost-tlast-check`` on a committed ``expect.hex`` with one digit
  changed: ``tests/cases/lost_tlast differs from its generator``, exit 2.
- The five model tests on the same streams without the lost or extra beat
  (a copy of the file edited by ``sed``, run once and removed): 5 failed.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - Run
     - Time
     - Result
   * - ``signoff run signoff/cfar_top.toml --only lock,design,bench,coverage,mutants``
       with the lost ``tlast`` beats added to the bench's ``framing`` case
     - 4 min
     - ``lock`` failed: the case generator, the model tests and the ``framing``
       case are locked files. The edit was undone.
   * - the same, with the case as a 13th run of the design file's bench
     - 2 min
     - ``design`` failed: ``bench/runs: 13 runs (at most 12)``. The case moved
       to an extra bench.
   * - the same, with the extra bench
     - 9 min
     - SIGNOFF PARTIAL, the five checks passed; mutants 30 of 30 and 18 of 20,
       the two control survivors listed before (``lane_control.sv:94``,
       ``top_stats.sv:306``)
   * - ``make ci`` from a fresh clone of 83581e6 (``.ci/run``, empty HOME, two
       jobs)
     - 577 s
     - 39 passed, 0 failed; ``model`` 51 tests, ``lost-tlast`` 54 s,
       ``lost-tlast-check``, ``lost-tlast-bad``
   * - ``make -j 3 signoff`` from a fresh clone of 83581e6
     - 4,370 s
     - SIGNOFF PASS on the six configurations, every step passed, ``lost-tlast``,
       ``lost-tlast-check`` and ``lost-tlast-bad`` among them. The clone stood
       where the locked files' folder is not beside it, so the command's
       ``lock`` check had nothing to compare and was not applicable
   * - ``signoff run --only lock`` on the six configurations in the working
       checkout at 7bbc755
     - 0 s each
     - lock passed on each: 0 of 53 locked files missing or changed
   * - ``make ci`` from a fresh clone of 89afbf2 (the Framing paragraph's case
       of the 4,096th data beat; documents and the model tests' docstring only)
     - 575 s
     - 39 passed, 0 failed

The coverage and mutants checks of ``cfar_top`` and ``cfar_top_1200`` ran the
extra bench: top coverage 874 of 876 lines and 286 of 287 branches, mutants 30
of 30 and 18 of 20, as without it. The sign-off command's figures of all six
configurations, which ``--record`` writes to ``runs/signoff.csv``, came out
equal to the committed ones (release 2.0's), and the final pictures of the
three levels are byte-identical to release 2.0's. No RTL, constraint or layout
script differs from release 2.0.

.. code-block:: text

   signoff: lost-tlast         passed in 61 s
   cfar_tb p4 +test=lost_tlast: pass
   cfar_tb p2 +test=lost_tlast: pass
   signoff: lost-tlast-bad     passed in 2 s
   BENCH FAIL cycle 14377: summary flags 001, model 000 (framing, tuser, reject)
   signoff: cfar_top           SIGNOFF PASS cfar_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   signoff: cfar_top_1200      SIGNOFF PASS cfar_top_1200: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   figures: ... power_mw=210.03 period_ns=0.833 setup_slack_ns=0.053257 hold_slack_ns=0.008599 ...   (cfar_top_1200)
   signoff: every step passed

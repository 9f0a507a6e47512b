========
Sign-off
========

``make -j 3 signoff`` ran from a clean checkout of commit 174a158 with an empty
build folder: synthesis and layout of every level to GDS, the sign-off command
in full, both modes, on each level, one run at a time on 8 cores with the
partitions first, then the project's own checks. It took 2,774 s and every step
passed. The layouts are those of the partition outline at 52% (`Partition
outline at 52% <partition_outline.rst>`_). The figures below are from its
reports, and runs/signoff.csv holds the recorded ones.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - ``cfar_lane``
     - ``cfar_angle``
     - ``cfar_top``
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS
     - SIGNOFF PASS
   * - setup slack, worst mode and corner
     - +37.7 ps
     - +21.5 ps
     - +48.9 ps
   * - hold slack, worst mode and corner
     - +7.7 ps
     - +9.0 ps
     - +4.2 ps
   * - static IR drop, VDD / VSS (limit 0.5%, 0.5%, 2.5%)
     - 0.35% / 0.31%
     - 0.10% / 0.10%
     - 1.67% / 2.07%
   * - clock slew at TT (limit 60 ps), port skew at SS
     - 32.8 ps, 20.0 ps
     - 27.0 ps, 12.8 ps
     - 25.3 ps, 21.2 ps
   * - power, workload run
     - 70.4 mW (62.8 mW macros)
     - 11.7 mW
     - 305.5 mW, partitions included
   * - synthesized / placed cells
     - 12,163 / 15,023
     - 28,437 / 32,178
     - 7,732 / 14,643
   * - die area, utilization
     - 17,359 um2, 51.93%
     - 10,743 um2, 51.62%
     - 97,361 um2 (goal at most 99,100), partitions as macros
   * - lines / branches covered
     - 100% / 100%
     - 100% / 100%
     - 99.8% / 99.6%
   * - mutants caught, all / control
     - 96.7% / 95%
     - 100% / 100%
     - 96.7% / 90%
   * - DRC, LVS
     - pass, pass
     - pass, pass
     - pass, pass

The last lines of the three runs::

   SIGNOFF PASS cfar_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfar_angle: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfar_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The project's own checks in the same run::

   flat final func SS: setup WNS 15.9 ps, TNS 0.0 ps, hold WNS 29.7 ps, TNS 0.0 ps
   flat final func FF: setup WNS 213.7 ps, TNS 0.0 ps, hold WNS 9.9 ps, TNS 0.0 ps
   flat final shift SS: setup WNS 410.9 ps, TNS 0.0 ps, hold WNS 29.7 ps, TNS 0.0 ps
   flat final shift FF: setup WNS 629.6 ps, TNS 0.0 ps, hold WNS 9.5 ps, TNS 0.0 ps
   SCAN PASS: 112 chains shift at 10 ns, 919 edges
   XCHECK PASS: control outputs known from reset for 400 cycles (reset 4 cycles, P = 2)
   XCHECK PASS: control outputs known from reset for 400 cycles (reset 4 cycles, P = 4)
   ok    cfar_lane: utilization 51.93% (target 52% +- 1)
   ok    cfar_angle: utilization 51.62% (target 52% +- 1)
   check_floorplan: all passed
   slvt_share: all passed
   signoff: proof-lane-control passed in 236 s
   signoff: every step passed

The top's goal line: ``goals pass 97361 (at most 99100)``.

Flat timing also gives the late clock arrival at each level's registers. In
this run it counted the SRAM clock pins among them, because the flat session
reads no LEF and took no macro for one, and it reported a skew of 193.3 ps over
all registers at SS. The early pins are those of bank 2 of every lane (313 to
322 ps), whose clock buffer is a copy of a buffer that drives other leaves, so
that bank is clocked about 140 ps before the lane's registers. The sign-off
runs time every path to and from that bank, and they pass. With the macros left
out (commit f8cdee5, on the same layouts), the lanes' registers see 447.5 to
485.9 ps at SS, ``u_angle``'s 483.0 to 506.3 ps and the top's 469.4 to
498.3 ps, a skew of 58.8 ps over all registers and 32.4 ps between the levels'
means. The means, and with them the port table, are the same to 0.1 ps.

CI (``make ci``) passed from a fresh clone of the same commit with an empty
HOME, beside this run with two jobs: 21 passed, 0 failed, in 546 s.

Mutants that survive
====================

The lane and the angle partition count their own unit benches as extra benches,
which catch what the top cannot apply at the partitions' pins. Extra benches do
not count at a release, where the figures are those of the top-level bench
alone: lane 96.7% and 85%, angle 100% and 90%. The mutant check simulates the
flattened design and reads only its ports, and the bench may not reach inside
the design, so a mutant that reaches no port of its level can only be proved
equivalent. These survive:

- ``rtl/lane_slot.sv:49``, ``outer_range == 1`` stuck true (lane). It changes the
  sums only for Hr = 0, which the configuration rules reject (Tr >= 1).
- ``rtl/lane_control.sv:94``, the load of ``held_centre_q`` in every cycle
  (lane). It is equivalent to the design. Slots 1 to 3 read the register only in
  the quad whose slot 0 loaded it, every pass starts at slot 0, and Hd changes
  only together with a start, so the register always holds the row that it
  would load. ``make proof-lane-control`` proves that a copy of
  ``lane_control`` with this change, on the inputs of the lane's own, gives the
  same outputs in every cycle after a reset, from any start state (SBY, abc
  pdr: PASS in 174 s at P = 4 and in 236 s at P = 2). The copy that never loads
  the register fails the same proof with a counterexample at step 6. The
  command's own proof stops undecided after 0.02 s at its frame limit (``dprove
  -F 2``, 20 s of processor time). Its command line at the top, with patience 4,
  is the same, so patience would not decide it.
- ``rtl/cfar_lane.sv:75``, ``ctl_start`` stuck at 1 for the window registers, and
  ``rtl/lane_control.sv:94`` stuck at 0, ``held_ok_q`` never loaded (top). The
  top changes ``cfg_*`` only in the cycle before ``ctl_start`` and writes a new
  tile at least three cycles after a lane's last read, so neither reaches a port
  of the top. The lane bench catches both as extra bench.
- ``rtl/cfar_angle.sv:57`` and ``:58``, ``stat_valid_q`` stuck at 1 and its
  reset value stuck at 1 (angle, by the top-level bench alone at a release).
  They have the effect of the next mutant at the input register of
  ``u_angle``, so no port of the top shows them. The angle partition's bench
  catches both as extra bench.
- ``rtl/top_stats.sv:306``, ``stat_valid`` stuck at 1 (top). The steps below
  argue, from the RTL and the specification, that no input that the
  specification allows makes it visible. This is a reasoned argument and not a
  proof.

  - With the change, ``u_angle`` writes the word at ``stat_index`` in every
    cycle and refreshes its derived constants in every cycle. Outside a stream
    ``stat_index`` is 0, because the stream count is cleared by reset and wraps
    from 31 to 0 at the end of each stream, so only word 0 is written, with the
    row 0 flags and the plane 0 mean that the top holds.
  - A test starts only when the statistics pipeline of the top is idle
    (``stats_busy`` low), and its stream writes all 32 words. The top's copy
    then holds until a plane of a later load ends, which takes 256 data beats
    counted from a cleared framing count. No beat is taken from the end of a
    good load until every lane has issued its last read, and the first one
    moves 3 cycles after ``ctl_done`` at the earliest (Naseberry-CFAR interface,
    Cycle figures). The top's word 0 therefore changes more than 258 cycles
    after ``ctl_done``.
  - The last word of the tile leaves a lane 9 cycles after ``ctl_done`` at
    P = 4 and 15 cycles after it at P = 2 (16 and 25 cycles from ``ctl_start``
    to the first ``sum_valid``, then 2,048 or 4,096 words in consecutive
    cycles), and reaches the last stage of ``u_angle`` 8 cycles later. The
    position pipeline never stalls, because an output stall drops hits at the
    staging queue and delays only the next test start. Word 0 in ``u_angle`` is
    therefore the same with and without the change from the first word of a
    stream until long after the tile's last position has been tested, and no
    position is tested between then and the next stream.
  - Row 0 flags reach no tested cell in any case, because Td >= 1 makes Hd >= 1
    and the first tested row is Hd. Only the plane 0 mean is used, at angle 0
    with Ha = 0.
  - The derived constants are refreshed in the design in the cycle after the
    first position and after every statistics word, which are the cycles in
    which their sources change, so a refresh in every cycle gives the same
    values at every tested position. A reset ends the tile in test and can
    suppress one refresh, but the next tile is tested only after its own
    stream, which refreshes them again.
  - ``scan_en`` is low in the functional mode. When it is high, every clock gate
    of ``u_angle`` is open and ``stat_valid`` has no effect.

  A misframed tile, a configuration packet, an early ``tlast``, an output stall
  or a reset in any phase leaves these steps as they are, so no port of the top
  shows the mutant. The same steps hold for ``rtl/cfar_angle.sv:57`` and
  ``:58`` at the top, whose further writes during a reset are overwritten by
  the next stream. A checker of the statistics stream at the ``u_angle``
  pins in the top-level bench passed on the design but failed the design check
  (``bench/inside``), and the flattened model of the mutant check has no
  ``stat_valid`` net. The command's proof at the top does not finish, and no
  proof of the project's own covers it yet.

Earlier runs
============

``make signoff`` from a clean checkout of commit 67df10f, on the first outline
(lane 146.016 um and ``u_angle`` 96.336 um wide, die 740.4 x 138.36 um), took
2,547 s and gave SIGNOFF PASS at every level: setup +43.0, +25.9 and +14.2 ps,
hold +8.3, +9.3 and +7.8 ps (lane, angle, top), top IR 1.93% / 1.99%. The first
attempt at commit ff30fd9 with ``make -j 3`` failed both partitions' layout
steps before any sign-off run: the timing views' SDC was written before
synthesis had made the level's folder (``Directory nonexistent``). The rule now
makes the folder (commit 174a158).

The first full pass ran the sign-off command on each level by hand (partition
flow at commit 1d1451a, constraints after the rebudget of commit 2b212b7, RTL of
commit ab61063). The runs of the top that followed it are in `Top power grid,
FIFO clock and M7 <top_power_grid.rst>`_, which also gives the fixes of the
items below. The lane's and the angle partition's last lines then::

   SIGNOFF PASS cfar_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS cfar_angle: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The top's first run::

   FAIL  structure    5 of 6 items passed, 40 s
           fail constant_output: 18 constant outputs not listed under [[allow]] what = "constant_output": m_axis_det_tdata[46], ...
   FAIL  clocks       7 of 10 items passed, 283 s
           fail port_skew/func/SS/clk: 0.048345 ns (at most 0.04685), u_record_fifo.skid_data_q[37]$_DFFE_PP_/CLK at 0.5211, mean 0.4728; 1 of 238 port registers over
           fail slew/func/TT: 117.87 ps (at most 60), u_record_fifo.skid_data_q[37]$_DFFE_PP_/CLK; 2 of 3276 pins over
   FAIL  ir           0 of 2 items passed, 565 s
           fail drop/VDD: 34.846 % (at most 2.5), 244 mV at u_record_fifo.u_record_ram.u_macro (426.232, 9.552)
           fail drop/VSS: 6.0656 % (at most 2.5), 42.5 mV at u_record_fifo.u_record_ram.u_macro (426.232, 8.784)
   FAIL  drc          3 of 4 items passed, 946 s
           fail rule/M7.W.2: 606 of 'Max. horizontal width of M7 : 640nm' at (447.00, 128.44) in cfar_top, (452.00, 134.92) in cfar_top, (307.00, 128.44) in cfar_top and 603 more; stock blocks have none
   FAIL  levels       1 of 2 items passed, 0 s
           fail cfar_angle: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL cfar_top (not signed off): 24 passed; failed: structure, ir, drc, clocks, levels

Causes, as far as they are known:

- ``structure``: bits 63:46 of the record stream are zero by the interface.
  They are now listed as constant outputs in the top's configuration.
- ``levels``: the angle partition's own run was being repeated in its folder
  while the top's run started. The angle run that finished at the same time
  passed on the same GDS (the same checksum).
- ``clocks``: one leaf buffer of the top's tree drives the record FIFO's two
  clock pins and two flops beside it; the slew at those flops is 117.9 ps at
  TT.
- ``ir``: the drop gathers at the record FIFO. Its path from the bumps had not
  been traced then. The partitions' drops are within their shares.
- ``drc``: 606 M7 shapes wider than 640 nm in the horizontal direction, all in
  the north strip: the M7 landing shapes of the top's M6
  to M9 via stacks there.

The top was run a second time with the constant record bits listed and the
angle partition's run complete, at commit 0255a9f, with the same layout::

   SIGNOFF OPEN cfar_top (not signed off): 26 passed; open: ir, drc, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Structure and levels passed there. Each open failure is a row of the pending
list with its figure. Flat timing of
the three levels passed at SS and FF in both modes (`Flat timing and rebudget
<flat_timing.rst>`_).

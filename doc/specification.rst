============================
Naseberry-CFAR specification
============================

Design
======

Naseberry-CFAR is the range-Doppler-angle CFAR detector of a 4D imaging radar
SoC. It loads one tile of 64 range by 32 Doppler by 16 angle cells of 16-bit
linear power from a 128-bit AXI4-Stream, tests every cell whose window lies
inside the tile against a noise estimate taken from a three-dimensional
training window with a guard box removed, and sends one 46-bit record for each
detection on a 64-bit AXI4-Stream. It runs on one clock in ASAP7, at 937 ps
(1.067 GHz) and, from release 2.0, at 833 ps (1.2 GHz) as a speed grade of the
same layouts (section Speed grade of 1.2 GHz).

The design is hierarchical. The top level holds four lane partitions and one
angle partition, each hardened on its own.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Module
     - Instances
     - Contents
   * - ``cfar_top``
     - top level
     - cube input, write bus, plane statistics, sequencer, configuration,
       link registers for the inner lanes, record FIFO, record output
   * - ``cfar_lane``
     - ``u_lane0`` to ``u_lane3``, west to east
     - four angle planes in eight cube banks, window sums along range and
       Doppler, two column-sum RAMs, feedthrough of a neighbour's link
   * - ``cfar_angle``
     - ``u_angle``, in the centre
     - sums along angle, log2 conversion, floor, row offset, compare, hit
       packing and summary

Lane k holds angles 4k to 4k+3. ``u_lane0`` and ``u_lane3`` are the end lanes,
``u_lane1`` and ``u_lane2`` the inner lanes.

``CELLS_PER_CYCLE`` (P) sets the cells that each lane tests per cycle. It is
defined once, in the package ``cfar_sizing`` (``rtl/cfar_sizing.sv``), which
every level reads. The top therefore instantiates the partitions without a
parameter, and one netlist of each partition serves all of its instances. P is
4, the size chosen by the trial synthesis (run record Trial synthesis at two
and four cells). It may be 2, which is built by changing the package. P must
divide the four planes of a lane, so 3 is not legal.

The ports, the stream formats, the configuration, the exact arithmetic and the
record layouts are given in the interface specification (Naseberry-CFAR
interface). The reference model in ``model/cfar_model.py`` follows it
bit-exactly. How the chip team assembles and connects the design is described
in Naseberry-CFAR integration.

Stream formats
==============

A tile arrives as 4,096 data beats of eight cells each, in plane-major order, so
every beat belongs to one lane and fills two whole bank words. The cube banks
have no write mask, which is why a beat never carries parts of two words. Tiles
are framed on TLAST rather than on a count, so that a lost or extra beat never
shifts the cells of later tiles and is reported in a summary; the interface
specification, section Framing, states which tiles it costs. A configuration
packet is one beat marked in TUSER and carries the window sizes, the threshold,
the row-flag level and the flagged-row offset. The legal windows follow from
the width of the lane link and of the column sums.

The output carries one hit record for each detection and one summary record
for each tile, in raster order with angle fastest. Records are dropped only when
hits arrive faster than the record path takes them for longer than the staging
queue can hold, in a dense scene or under an output stall, and the summary
counts them.

Data flow and units
===================

Top
---

The top registers each cube beat at the north pins and decodes TUSER and TLAST.
It counts data beats, frames tiles, and sends each data beat on the write bus to
its lane together with plane, row and octet. While a tile loads it accumulates
every plane sum and the 32 row sums of each plane. When a plane is complete its
mean becomes a log2 value, and each row whose mean exceeds the plane mean by the
row-flag level is flagged. The top converts the dB fields to log2 units once
for each packet and computes the log2 of the training-cell count.

Configuration is kept in three copies (pending, ingest and test), so two tiles
in flight never share one. The test copy travels with test start. The lanes
latch their windows at test start, and ``u_angle`` latches its copy when the
tile's first position reaches its input.

The sequencer runs load and test phases. It holds ``s_axis_cube_tready`` low
from the end of a good tile's load until every lane has issued its last bank
read, and starts all lanes in the same cycle. The test of a tile starts only
after the previous tile's summary has left the record FIFO, so a long output
stall holds the input after one load instead of losing summaries. A tile with a
framing error is not tested. After its TLAST the top holds the input until the
last summary in the FIFO has left, then writes this tile's summary itself and
accepts data again. The summary therefore cannot overtake the records of an
earlier tile that are still in ``u_angle`` or the FIFO.

The top also keeps the record FIFO and drives the output stream from registers
placed in the south strip above the output pins.

Lane
----

In the test phase each lane produces P cells at one position (r, d) in each
valid cycle, each as 60 bits: the cell under test (16), the guard box sum over
range and Doppler (20) and the outer window sum over range and Doppler (24).
One pass runs over entering rows e = 0 to 31 with output row d = e - Hd, so the
2,048 positions need no warm-up. Positions outside the interior are computed
and left for ``u_angle`` to ignore. The range and Doppler guards are applied
here and nowhere else.

Five row streams are read along range for each plane: the entering row e, the
leaving row e - 2Hd - 1, and rows d - 1, d and d + 1 for the guard box and the
cell under test. A row outside 0 to 31 adds zero and issues no read, and a
negative row never wraps. Running sums along range use short delay lines. The
outer column sum at range r is kept in the column-sum RAMs and updated once per
row by read-modify-write,

   V(r) = V(r) + S(r, e) - S(r, e - 2Hd - 1),

where S is the range-window sum of one row. The updated value is the outer sum
at (r, d). The pass at e = 0 writes without reading, so the RAMs need no clear.
The guard box sum is taken directly from the three guard rows.

Angle partition
---------------

``u_angle`` takes the 16 angles of one position in one cycle. For P = 2 the
first word of a position waits in a register until the second arrives. It sums
the outer and guard values along angle, subtracts the guard box, converts the
noise sum and every cell to log2, subtracts the log2 of the training count,
floors the estimate at the plane mean, adds the offset on flagged rows and
compares with the threshold. It takes the outer half-widths Hr and Hd only to
find the interior and to label the Doppler row.

The hits of a position are written as one entry into a staging queue, which
releases one record for each cycle toward the top's FIFO, lowest angle first. A
position whose hits find the queue full is dropped whole and counted. The test
never stalls. The drop rule and the queue's latencies are given in the interface
specification.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 16 22 12 10 40

   * - Memory
     - Macro
     - Count
     - Level
     - Contents
   * - cube bank
     - ``fakeram_256x64``
     - 32
     - lane, 8 each
     - a word holds four consecutive range bins of one plane
   * - column sums
     - ``fakeregfile_64x64``
     - 8
     - lane, 2 each
     - outer column sums, 24 bits for each plane, two planes in a word,
       address = range
   * - record FIFO
     - ``fakeregfile_32x46``
     - 1
     - top
     - 32 records, with 32 marker flops beside it that tell a summary from a hit

Each macro stands behind its own wrapper (``cube_bank``, ``colsum_ram``,
``record_ram``). All three read one cycle after the address is sampled. The
cube bank is single-ported, and the two register files have one write port and
one read port. The project's own simulation models write each masked bit
correctly.

Bank map
--------

Word (plane p, row d, quad q = r / 4) lies in bank (d + 2p + q) mod 8 at address
{p, d, q[3]}. Bin 4q+j of the word is in bits 16j+15:16j. A write beat with
octet o fills quads 2o and 2o+1, which lie in two different banks.

In the test phase 20 row-plane streams (five rows, four planes) each need one
word for every quad. The four planes of one row reach the four banks of one
parity, one bank each, so a bank is asked once by every row of matching parity.
Of the five rows, the three guard rows hold two of one parity and one of the
other, and the entering and leaving rows (2Hd + 1 apart) hold one of each. No
bank therefore serves more than three streams for one quad. A fixed schedule
with four slots for each quad, running one quad ahead of the sums, never
collides. For P = 4 a quad takes four cycles, for P = 2 eight.

The read path is the bank access, the eight-way unscramble mux and a register,
in one cycle.

Column sums
-----------

The reads of V(r) for rows e and e + 1 lie 64 positions apart (64 cycles for
P = 4, 128 for P = 2). The write of V(r) follows its read by a few cycles (see
Cycle figures in the interface specification), so it always lands before the
next read of the same address. Reads and writes of
different addresses share a cycle freely.

Record FIFO
-----------

Hit records always leave one entry free, so the summary has a place. Because a
test starts only after the previous summary has left, the FIFO holds the
records of one tested tile at a time.

The read side has one read in flight, a two-entry buffer and the output
register that drives ``m_axis_det``. A read is issued only while the buffer
and the output register keep a place for its word through two cycles without a
transfer. It is therefore held back when the buffer holds two words, or one
word with another read in flight. Every word read is written into the buffer's
free entry, but it is marked valid there only when the output register cannot
take it in the same cycle. With an empty buffer a word goes straight to the
output register, so the buffer adds no latency. The output register always
takes the buffer's oldest word before the word just read.

``m_axis_det_tready`` enables the output register's load and sets the buffer's
valid bits and pointer. A flop beside them registers the transfer of a summary
for the sequencer. No other logic sees the port, so the FIFO's read enable, the
enable of its read clock gate and ``rec_ready`` come from flops alone. The read
clock gate is clocked about 100 ps before the macro pin and needs about 63 ps
of setup (section Record FIFO read enable). Driven from the port, its enable
met the 937 ps clock by 72.4 ps and would miss 833 ps by about 32 ps. The
buffer was added in release 2.0 for that reason.

The port now loads the output register's 48 enables and the buffer's three
control flops. In release 1.4 it also enabled the 46 data flops of a spare
register, and those were its worst paths (31.6 ps at 937 ps in the layout's
final timing at SS of release 1.4's top). The buffer's entries are written
from the read in flight alone.

Back-pressure
~~~~~~~~~~~~~

With an always-ready output a read is issued in every cycle in which the FIFO
is not empty, and records leave one in each cycle. While the output stalls,
the FIFO goes on reading until the output register and both entries are full.
When ``tready`` returns, the output register takes one buffered word in each
cycle while reads resume behind them, so the output loses no cycle. A word is
valid in exactly one place, the output register or one entry, and it leaves
the output register only on a transfer. No record is therefore lost or sent
twice, and ``tdata`` and ``tlast`` hold while ``tvalid`` is high and
``tready`` low. ``rec_ready`` looks one cycle ahead at the FIFO's count and at
the read about to be issued.

The sequencer sees a summary leave one cycle after its transfer. A test or a
misframed tile's summary that waits for it therefore starts one cycle later
than in release 1.4. With an always-ready output neither waits.

Reset of the output
~~~~~~~~~~~~~~~~~~~

The buffer's valid bits and pointer are cleared, like the output register's
valid bit, while the ports are closed. That condition is taken straight from
the synchronizer's output and holds until every stage of the reset tree has
left reset, so ``m_axis_det_tvalid`` still falls at edge 3 and stays low until
the whole design has left reset (section Reset of the interface
specification). The FIFO's pointers, the read in flight and the output
register's last bit reset with the top's logic. A word read between the ports
closing and the logic entering reset is discarded with the rest of the FIFO.

Throughput
==========

All figures are clock cycles. The tile period runs from the first data beat of
one tile to the first data beat of the next, with an always-valid input and an
always-ready output. The workload run of the testbench prints
``FIGURE tile_cycles N``, where N is the largest period over its steady-state
tiles (``bench_tile_cycles``).

.. list-table::
   :header-rows: 1

   * - P
     - Load
     - Test
     - Fill and drain allowed
     - Tile period limit
     - Tile period measured
   * - 4
     - 4,096
     - 2,048
     - 256
     - 6,400
     - 6,171
   * - 2
     - 4,096
     - 4,096
     - 208
     - 8,400
     - 8,222

The load takes one beat each cycle. The test takes 2,048 positions, one per
cycle for P = 4 and one per two cycles for P = 2. The rest of the period
covers the statistics of the last plane and test start, the reads that run one
quad ahead of the positions, and the restart of the load after the lanes' last
bank read. The cycle figures behind these are listed in the interface
specification. The next load begins while ``u_angle`` and the record
path still drain the tested tile. The previous summary leaves the FIFO long
before that load ends, so with an always-ready output the interlock never
waits. The locked goal is 6,400 for P = 4, judged by the sign-off command's
bench at the package's size. ``make bench-p2`` runs the same bench with every
level at two cells per cycle and fails when the workload run's figure is above
8,400 or missing; ``make signoff`` and ``make ci`` run it. Both measured periods
have no configuration packet between tiles (the interface specification,
section Flow control and sequencing, gives what a packet adds).

Lane to angle link
==================

Each lane sends 60P + 1 wires (241 at P = 4) to ``u_angle``, 964 in all, along
the length of the die. ASAP7's M7 runs north to south, so the top cannot carry
the end lanes' buses along the die over the partitions. They cross the inner
lanes as registered feedthroughs. Every lane has ``ft_in_*`` ports on its outer
edge, one register stage inside near its inner edge, and ``ft_out_*`` ports on
its inner edge.

The link is two cycles for every lane. An end lane's ``sum_*`` register feeds
the inner lane's feedthrough register, which feeds the angle input register. An
inner lane's ``sum_*`` register feeds a top register in the channel beside
``u_angle``, which feeds the angle input register. The longest hop runs from an
end lane's ``sum_*`` register across a channel and the inner lane to its
feedthrough register, about 158 um, within the 170 um hop budget. The other
hops are about 20 um. The top sends test start to every lane with the same
registered latency, and ``u_angle`` asserts that the four valid bits always
agree.

Every bus lies on M4, one pin on every second track, in bit order from the
south with the valid bit last. A bus of 241 pins therefore spans 23.04 um. The
pins of each bus stand at the same height on both sides of a channel, so every
bus crosses its channel straight.

Clock, reset and test
=====================

Clock
-----

There is one clock. It enters at the centre of the north edge, runs as a trunk
in the north strip and reaches each partition at the middle of its north edge.
The farthest partition clock pins (the end lanes) lie about 290 um from the
clock pin. Each partition builds its own tree, and the top balances the
partition clock pins against its own registers with the insertion delays that
the partition timing views give. Clock gates stand behind the ``clock_gate``
wrapper around ``ICGx1_ASAP7_75t_R``, with the test enable driven by
``scan_en``. From release 1.2 every SRAM clock pin is gated by its wrapper and
hangs on its level's register tree through that gate (section Clock tree).

Reset
-----

``rst_n`` is synchronized in the top by two flops behind the ``reset_sync``
wrapper. Every flop resets synchronously, because ASAP7's scan flops have no
asynchronous reset. The farthest partition reset pin lies about 270 um from the
synchronizer, more than one hop, so the synchronized reset reaches each
partition through two registered stages, and each partition registers it once
more at its pin. The top's own logic takes it from a stage of the same total
latency, so every level leaves reset in the same cycle. The port stages are
also closed straight from the synchronizer output and stay closed until the
last stage has left reset. The edges at which the ports close and open, and the
minimum reset length, are given in the section Reset of the interface
specification.

Only one gated register has a reset value, the pending configuration copy. Its
clock gate is enabled while the top's logic is in reset, so the reset reaches
it. Every other gated register has no reset and is written before it is first
read. Valid bits, counters, pointers and the sequencer state are never gated.
Memories are not cleared, because nothing reads a word before the current tile
has written it.

Test
----

Scan is full, with clock gating, and a chain holds at most 400 flops. The
chains of release 1.3, given below, include the spare flops. Each
partition declares its scan ports in its RTL and has its chains stitched by
location after a first placement. Each chain has its own top-level port pair.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops in a chain
   * - ``cfar_lane`` (each)
     - 20
     - 209 to 210
   * - ``cfar_angle``
     - 20
     - 388 to 389
   * - ``cfar_top`` logic
     - 12
     - 272 to 282

The modes are ``func`` (937 ps, or 833 ps in the speed grade's constraint
sets, ``scan_en`` held low) and ``shift`` (10 ns, ``scan_en`` free).

Floorplan
=========

The die is long and narrow, set by the cube-memory fabric on the north edge and
the DSP cluster on the south edge. The partitions stand side by side below a
north strip of the top, the lanes on the south edge and ``u_angle`` on a short
south strip that holds the output registers.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - Region
     - Size (um)
     - Place
   * - die
     - 703.68 x 138.36
     -
   * - north strip (top)
     - 703.68 x 12
     - write bus, clock trunk, resets, statistics, sequencer, scan wiring
   * - end strips (top)
     - 6 x 126.36
     - at each short edge, tie cells for the end lanes' ``ft_in_*``, scan ports
   * - ``u_lane0``, ``u_lane1``
     - 137.376 x 126.36 each
     - west, mirrored (MY), on the south edge
   * - ``u_angle``
     - 94.176 x 114.072
     - centre, on the south strip
   * - ``u_lane2``, ``u_lane3``
     - 137.376 x 126.36 each
     - east (R0), on the south edge
   * - channels (top)
     - 12 x 126.36
     - between neighbours, four in all
   * - south strip (top)
     - 94.176 x 12.288, with the two channels beside it
     - under ``u_angle``, output registers above their pins
   * - record FIFO
     - 6.08 x 16.8
     - upright in the channel east of ``u_angle``, 15.8 um from the south edge

The die width is 2 x 6 (end strips) + 4 x 137.376 (lanes) + 4 x 12 (channels)
+ 94.176 (``u_angle``) = 703.68 um, and its height is 126.36 + 12 = 138.36 um
(5.09:1). The die area is 97,361 um2, of which the strips and channels take
17,183 um2. The locked limits hold it to a die-area goal of at most
99,100 um2, the outline at which every partition stands at 51% or more.

Utilization is the area of the cells and macros over the core, which lies
1.08 um inside a partition's edges. Each partition is sized for 52% on its
routed database, with scan, repair and hold buffers in, and must lie within one
point of it (51% to 53%). The first layout was sized for at most 52% and
routed the lanes at 48.9% and ``u_angle`` at 50.7%. Each partition was then
narrowed to the width that puts the cell and macro area of that layout at 52%
of its core, with its height kept (run record Partition outline at 52%).

Lane
----

The lane is 137.376 um wide (318 sites) and 126.36 um tall (468 rows). Its inner
edge lies at x = 0 in its own coordinates. The eight banks (16.72 x 42 um each)
form two columns of two back-to-back pairs (33.44 x 42 um each) with three
10 um pin channels, a block of 96.88 x 84.96 um against the outer edge in the
south. A band of 39.24 um above it holds the write landing and carries the
feedthrough across the lane on M2, M4 and M6, because M5 and M7 run north to
south. The 39.416 um column along the inner edge holds the read and sum logic,
the two column-sum RAMs (8.36 x 28 um) stacked against the edge, and the
``sum_*`` and feedthrough registers.

``wr_*`` pins are on the north edge over the bank block, and ``cfg_*``,
``ctl_*``, ``rst_n`` and ``scan_en`` over the logic column. ``sum_*`` on the
inner edge and ``ft_in_*`` on the outer edge share the heights 95.004 to
118.044 um in the band, so an end lane's bus crosses the channel straight into
its neighbour. ``ft_out_*`` lie on the inner edge at 64.044 to 87.084 um,
above the column-sum RAMs. Mirroring keeps every pin height.

The macros take 6,086 um2. The synthesized lane logic (1,968 um2) times 1.3
for scan and repair gives 2,558 um2, and the routed lane of the first layout,
with hold buffers and taps, held 8,737 um2 of cells and macros. At 52% that
needs a core of 16,802 um2, which with the core height of 124.2 um sets the
width at 137.376 um (318 sites, core 16,794 um2). The bank block and the band
keep their sizes, since the pin channels and the write landing set them and the
feedthrough crosses the band, so the logic column along the inner edge is
narrowed from 48 to 39.4 um. The placed lane leaves that column's south end and
the band over the outer bank column nearly empty, and the worst lane paths lie
in the slot logic beside the bank block, away from the inner edge. A lower band
would also have lowered every link pin and ``u_angle`` and stretched the die to
5.7:1.

Angle partition
---------------

``u_angle`` is shorter than the lanes by the 12.288 um south strip, a whole
number of 0.192 um steps, so that its M4 and M6 tracks continue those of the
lanes. Its synthesis gave 28,295 cells and 4,339 um2, 129% of the 22,000-cell
estimate. Scan, repair and hold buffers took it to 5,344 um2 on the routed
partition of the first layout. At 52% that needs a core of 10,277 um2, which
with the core height of 111.912 um sets the width at 94.176 um (218 sites) in
place of the first cut of 58 um. It has no macros.

Its link pins sit at the lane heights less 12.288 um, so they meet the lanes'
pins straight across the channels. ``sum1_*`` (west) and ``sum2_*`` (east) stand
at 82.716 to 105.756 um, ``sum0_*`` (west) and ``sum3_*`` (east) at 51.756 to
74.796 um, and ``rec_*`` on the east edge at 1.5 to 6.108 um, facing the record
FIFO. ``cfg_*``, ``stat_*``, ``rst_n`` and ``scan_en`` are on the north edge.

Top
---

Over a partition the top may route on M7 only, which runs north to south. The
horizontal wiring of the top therefore lies in its strips and channels. The
12 um north strip offers about 250 M4 and 187 M6 tracks along the die. At most
two lanes' write buses (2 x 139 wires) run side by side in either half of the
strip, which leaves room for the clock trunk, the resets and the controls. The
south strip under ``u_angle`` gives the output registers a place directly above
their 68 pins, and a horizontal route from the record FIFO in the east channel.
The end strips give the tie cells of the end lanes' ``ft_in_*`` a place.

The cube stream pins sit in the centre third of the north edge (x = 234.56 to
469.12) and the detection pins on the south edge under ``u_angle``. ``clk`` and
``rst_n`` enter at the centre of the north edge, and the scan ports on the short
edges. Partitions use M1 to M6, and the top uses M1 to M7, with top signals over
partitions on M7 only. Power is on M8 and M9 at the top and reaches the
partitions' M6 straps by via stacks. The top is fed from bumps on M9, whose
positions are given in Naseberry-CFAR integration.

Budgets
=======

Timing
------

Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF, with 28 ps setup
and 8 ps hold uncertainty and 5% OCV. Every stage is kept to about 25 ASAP7 gate
levels.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - Budget
   * - cube read cycle
     - 218 ps access plus 10% for the typical-only view (240 ps), at most 60 ps
       of wire, at most 100 ps of mux, then setup, 28 ps uncertainty and 5% OCV
   * - link hop
     - at most about 170 um of buffered wire in one cycle
   * - cube inputs
     - 375 ps outside the die, registered at the pins, which leaves 562 ps for
       the pin wire, setup, uncertainty and OCV
   * - detection outputs
     - 470 ps outside the die, driven straight from flops above the pins, which
       leaves 467 ps for clock latency, clock to output, the pin wire,
       uncertainty and OCV
   * - partition ports
     - inputs registered in the first stage, outputs straight from flops

The partitions' port budgets are derived from the floorplan for the worst lane
context (end, inner, mirrored), set once more from the first flat timing with
extracted parasitics, and kept with the flat arrival in each lane instance in
Partition port budgets. Its section Minimum delays gives the minimum delay of
every partition port. The same constraint set holds in every lane instance.

Static IR
---------

Static IR drop is at most 3% of the supply in all, shared as 0.5% in each
partition and 2.5% at the top, because the drops of the levels add. A cube bank
is taken at 3 mW and a two-port RAM at 1.5 mW, so each lane carries 27 mW of
macros (about 1.5 W/mm2 over its area) and the top 1.5 mW for the record FIFO.

Each partition is signed off on its own, with its macros loaded at these
figures. The top's run then loads each partition instance with the power of that
partition's own sign-off run, macros included, which the sign-off command does
by default for a hardened block. The top therefore needs a passed sign-off run
of each partition on the same GDS and RTL, and fails its levels check where one
is missing. The top is fed at its bumps on M9 rather than along every strap.
The top's analysis applies a partition's power at the middle of each of its
supply straps, so the bump columns stand over the lanes' middles (Naseberry-CFAR
integration, section Power).

Area and cells
--------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells estimated at P = 4
     - Locked ceiling
     - Utilization target
     - Placed
     - Routed
   * - ``cfar_lane`` (each)
     - 20,000
     - 40,000
     - 52%
     - 51.5%
     - 51.9%
   * - ``cfar_angle``
     - 22,000
     - 44,000
     - 52%
     - 49.8%
     - 51.6%
   * - ``cfar_top`` logic
     - 11,000
     - 22,000
     - channels at most 12 um wide
     -
     -

The placed and routed figures are those of the layout at 52% (run record
Partition outline at 52%), with scan, repair and hold buffers in. With four lanes the estimate is about 113,000 placed cells
(53,000 unique) and 41 macros. The synthesized counts of each level are in the
run record Trial synthesis at two and four cells. SLVT cells are at most 35% at
every level.

Power
=====

Release 1.1 spends most of its power on SRAM clock pins. The kit's macro views
are typical-only, and each clock pin of ``fakeram_256x64``,
``fakeregfile_64x64`` and ``fakeregfile_32x46`` charges 1.345 pJ on every rising
and every falling edge, whether or not the macro is enabled. At 937 ps a pin
therefore draws 2.87 mW. The sign-off command adds the IR figures of the
specification to each macro on top of its view (3 mW a cube bank, 1.5 mW a
two-port RAM), and the top counts each partition with the power of that
partition's own sign-off run. All figures that include the macros rest on the
typical-only views and are estimates.

Release 1.1
-----------

The breakdown below is that of release 1.1 (``make signoff`` at ef74e24), in mW
over the top-level workload (29,252 ns). Leakage is counted within each part. It
is 1.29 mW in the lane, nearly all of it in the ten macros (0.13 mW each), 0.02
mW in ``cfar_angle`` and 0.13 mW in the top's own cells and FIFO.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Part
     - ``cfar_lane``
     - ``cfar_angle``
     - ``cfar_top``
   * - clock tree and register clock pins
     - 1.76
     - 2.83
     - 1.34
   * - sequential
     - 4.51
     - 7.40
     - 2.23
   * - combinational
     - 1.28
     - 1.49
     - 1.34
   * - macros, from their views
     - 35.85
     - 0
     - 5.87 (record FIFO)
   * - macros, added at the IR figures
     - 27.00
     - 0
     - 1.50
   * - partitions, from their own runs
     -
     -
     - 293.27 (4 x 70.39 + 11.72)
   * - ``power_mw``
     - 70.39
     - 11.72
     - 305.56

A cube bank draws about 3.01 mW from its view, 2.87 mW of it on the clock pin,
and a column-sum RAM or the record FIFO 5.87 mW, 5.74 mW of it on its two clock
pins. The lane's own cells draw 7.54 mW, the top's 4.92 mW.

Enable duty
-----------

Release 1.2 gates each macro clock pin with the access enable of its port
(section Clock tree). A gated pin toggles only in the cycles in which its enable
is asserted, so it draws its duty times 2.87 mW. The duty is measured in the run
that gives the sign-off command its activity, the workload of the top-level
testbench (at release 1.2 on the patched copy of the sources, from release 1.3
on the sources), by ``make
macro-duty``, which binds a counter to every macro wrapper
(``tests/macro_duty/macro_duty.sv``). The copy's wrappers already hold the
gates, which change no enable, so the duty is that of release 1.1. The workload
takes 31,186 cycles (29,252.468 ns) and holds five tiles.

.. list-table::
   :header-rows: 1
   :widths: 22 14 24 20 20

   * - Pin
     - Pins
     - Enabled cycles in a tile of 6,171 cycles (RTL)
     - Duty in a tile
     - Duty in the workload
   * - cube bank ``clk``
     - 8 a lane
     - 1,408 (1,152 reads, 256 writes)
     - 22.8%
     - 22.57% (7,040 cycles)
   * - column sums ``wclk``, ``rclk``
     - 4 a lane
     - 2,048
     - 33.2%
     - 32.84% (10,240 cycles)
   * - record FIFO ``wclk``, ``rclk``
     - 2
     - one a record
     -
     - 1.09% (341 cycles, 336 hits and 5 summaries)

Every bank of every lane and every column-sum pin shows the same count. The
workload's duty lies below a tile's, because the workload also holds the first
load and the last drain.

Saving and goals
----------------

A pin saves (1 - duty) x 2.87 mW, which gives the saving below (``make
macro-duty`` at 45a5812). It agrees with the expected 8 x 2.87 x 0.774 + 4 x
2.87 x 0.672 = 25.5 mW a lane.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Pins
     - Saving a pin
     - Saving a lane
     - Saving in ``cfar_top``
   * - cube bank ``clk``
     - 2.22 mW
     - 17.78 mW
     - 71.1 mW
   * - column sums ``wclk``, ``rclk``
     - 1.93 mW
     - 7.71 mW
     - 30.9 mW
   * - record FIFO ``wclk``, ``rclk``
     - 2.84 mW
     -
     - 5.68 mW
   * - all
     -
     - 25.50 mW
     - 107.7 mW

The gates and their buffers change little beside this. A clock gate of the kit
draws about 0.6 uW (the lane's own gates in release 1.1), so the lane's ten
macro gates add 6 uW. The lane's ten macro clock buffers drew 0.20 mW in release
1.1, and behind a gate they toggle only on enabled cycles. Both are left out of
the expected figures, which are 70.39 - 25.50 = 44.9 mW for the lane and 305.56
- 102.0 - 5.68 = 197.9 mW for the top.

These set the power goals of release 1.2, each a maximum of ``power_mw``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Level
     - Expected
     - Goal
     - Margin
   * - ``cfar_lane``
     - 44.9 mW
     - 47 mW
     - 2.1 mW, 28% of the lane's own 7.54 mW
   * - ``cfar_top``
     - 197.9 mW
     - 208 mW
     - four lane margins and 1.2 mW, 25% of the top's own 4.92 mW

The margin covers the cells that the rebuilt layouts change: the new clock trees
with their gates and buffers, the hold repair and the resizing. The macros'
share is fixed by the views and the measured duty, so it takes no margin. The
top's goal is four lane goals, the angle partition's 11.72 mW, the FIFO's 0.19
mW after gating and its 1.5 mW at the IR figure, and the top's own cells with
their margin. The angle partition is release 1.1's and keeps its figure.

Note that the saving rests on the kit's views, which charge a full access on
every edge. A compiled SRAM that gates its own clock inside spends much less on
an idle edge, so gating it outside would save less than these figures.

Release 1.2
-----------

The sign-off runs of release 1.2 (``make signoff`` of release 1.2, run record Release 1.2) give the
figures below, in mW over the same workload. The lane's macros fall by 25.48
mW against the derived 25.50 mW, and the other parts of each level move by
less than 0.3 mW.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Level
     - Release 1.1
     - Release 1.2
     - Goal
   * - ``cfar_lane``, macros from their views
     - 35.85
     - 10.37
     -
   * - ``cfar_lane``, ``power_mw``
     - 70.39
     - 44.88
     - 47
   * - ``cfar_angle``, ``power_mw``
     - 11.72
     - 11.72
     -
   * - ``cfar_top``, ``power_mw``
     - 305.56
     - 197.69
     - 208

Clock tree
==========

Each level builds its own tree from its clock pin, and the top hangs its
register tree on the tree that reaches the partitions, so that the top's
registers are clocked with the partitions' registers. From release 1.2 every
SRAM clock pin is gated with the access enable of its port, by a ``clock_gate``
inside the macro's wrapper.

.. list-table::
   :header-rows: 1
   :widths: 18 14 34 34

   * - Wrapper
     - Macro pin
     - Gate
     - Enable
   * - ``cube_bank``
     - ``clk``
     - ``u_clock_gate``
     - ``enable`` (read or write)
   * - ``colsum_ram``
     - ``wclk``, ``rclk``
     - ``u_write_clock_gate``, ``u_read_clock_gate``
     - ``write_enable``, ``read_enable``
   * - ``record_ram``
     - ``wclk``, ``rclk``
     - ``u_write_clock_gate``, ``u_read_clock_gate``
     - ``write_enable``, ``read_enable``

A macro acts only on an enabled edge, so a gated edge removes nothing that the
design uses. The kit's ICGx1 cannot drive a 25 fF macro clock pin within the
views' 227 ps transition (about 357 ps at SS), so every gated pin has a clock
buffer of its own beside it, driven by the gate. The gate's clock input hangs on
the register tree where the gate and the buffer land the pin within the
registers' arrival range, and its enable is timed against that earlier edge.
With ``scan_en`` asserted every gate is open.

The tree stages insert each pin's buffer before the tree is built and keep the
gate and the buffer from the tree builder, which would otherwise buffer the
one-sink net again. The builder then balances the gate and its buffer as a
branch of the tree and places the gate itself, two to three levels above the
register leaves. A gate hung by hand one level above the leaves lands its pin
35 to 45 ps late, since the gate and the buffer are two stages where a leaf
buffer is one. After the tree, each pin's buffer takes the size from BUFx4f to
BUFx12 that lands the pin nearest the registers' mean. The stage stops where a
pin is not driven through buffers by its own wrapper's gate, or lies outside the
registers' arrivals at SS, after the tree and again after the repair.

The figures of this section are made by ``make clock-figures``
(``flow/clock_figures.tcl``) on a routed level at SS with its final parasitics.
An arrival is that of the rising edge from the level's clock pin, midway between
the early and the late arrival with the constraints' 5% OCV, as the tree stages
take it. The skew of a level is the spread of its registers' arrivals. A hold
buffer is a buffer named ``hold<N>``, the name that the hold repair gives every
buffer it inserts. The check fails where a macro clock pin lies outside its
level's register arrivals, or is not driven through its own wrapper's gate
(``CLOCK_GATES=report`` lists the gates without requiring them). It also fails
on a copy of a tree buffer, which is a buffer named ``clkbuf_macro_<N>`` that
no clock gate drives. The angle partition has no macros, so its figures cover
its registers, its hold buffers and such copies, and state that it has no macro
clock pins.

Release 1.1
-----------

These figures come from ``make clock-figures CLOCK_GATES=report`` at a28c334 on
the layouts of release 1.1 (``make signoff`` at ef74e24). Release 1.1 has no
macro gates.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS
     - ``cfar_lane``
     - ``cfar_top``
   * - registers
     - 4,124
     - 3,276
   * - register arrival, min, mean and max
     - 204.2, 213.0, 232.8 ps
     - 439.3, 452.4, 466.0 ps
   * - register skew
     - 28.6 ps
     - 26.7 ps
   * - clock cells from the pin to a register
     - 5 to 6
     - 10 to 11
   * - clock buffers
     - 166, 10 of them for the macros
     - 289, 16 of them for the partitions
   * - clock gates
     - 4
     - 60
   * - hold buffers
     - 697
     - 1,123
   * - hold buffers in series, most
     - 3
     - 6
   * - hold buffers on one path, most
     - 4
     - 8 (to the record FIFO's ``ren_in``)

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Macro clock pin
     - Arrival
     - Transition
     - Within the registers
   * - ``u_banks.g_bank[0]`` and ``[1]`` ``clk``
     - 221.5, 223.4 ps
     - 36 to 37 ps
     - yes
   * - ``u_banks.g_bank[2]`` ``clk``
     - 80.2 ps
     - 29.0 ps
     - no, 124.0 ps early
   * - ``u_banks.g_bank[3]`` to ``[7]`` ``clk``
     - 235.9 to 247.2 ps
     - 37 to 38 ps
     - no, 3.1 to 14.4 ps late
   * - ``g_column[0]`` ``wclk``, ``rclk``
     - 231.0, 230.4 ps
     - 69 ps
     - yes
   * - ``g_column[1]`` ``wclk``, ``rclk``
     - 233.1, 233.7 ps
     - 68 ps
     - no, 0.3 and 0.9 ps late
   * - top, ``u_record_fifo`` ``wclk``, ``rclk``
     - 466.4, 465.8 ps
     - 49 ps
     - ``wclk`` 0.4 ps late

The top's partition clock pins are reached at 219.5 to 228.6 ps (lanes) and
242.6 ps (``u_angle``). Across the levels the flat timing of release 1.1 (``make
flat-timing-eco`` at ef74e24) gives the insertion delays below at SS. That run
gives the mean midway between early and late, as above, and the range from the
late arrivals.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Registers of
     - Mean arrival
     - Late arrival, min to max
   * - ``cfar_top``
     - 452.4 ps
     - 469.4 to 498.3 ps
   * - ``u_angle``
     - 458.6 ps
     - 483.0 to 506.5 ps
   * - ``u_lane0`` to ``u_lane3``
     - 428.0 to 436.7 ps
     - 447.5 to 485.9 ps
   * - all levels
     -
     - skew 59.1 ps

At FF the late skew over all registers is 37.9 ps.

Causes
------

Bank 2 of every lane is clocked 124.0 ps before the lane's earliest register.
Its clock buffer (``clkbuf_macro_4``) is a copy of ``clkbuf_leaf_0_clk``, which
hangs on the root's net and drives six tree buffers and one clock gate. The tree
stage took that buffer for a leaf because it drives a sink, so bank 2 is two
cells from the clock pin where the registers are five or six. Banks 3 to 7 hang
on copies of leaf buffers 7 to 71 um away, on the leaf's input net, and land up
to 14.4 ps after the latest register. The farthest copies (banks 4 and 5, 52 and
71 um) are the latest. The 213 hold buffers at the column-sum RAMs pad their
inputs against a clock 17 to 21 ps after the registers' mean and the macros' 55
ps hold time (the view's 50 ps with the 10% of a typical-only view).

The top's insertion of about 0.49 ns is the tree to the partition pins (15
buffers in five levels below a root buffer at the port, which reach the pins at
219.5 to 242.6 ps) and the partitions' own trees (about 240 ps at the
partitions' pin transition, from their timing views). The top's register tree
hangs on the fourth level of the partition tree
(``clknet_3_2__f_clk_partitions``, about 200 ps), the net on which the top's
registers meet the partitions' mean (501.4 against 501.6 ps in the clock-tree
stage). The wire to the end lanes runs about 300 um along the north strip. The
record FIFO's pins land at the latest of the top's registers.

The six hold buffers in series lie on ``m_axis_det_tready`` to the record FIFO's
``ren_in``. The port may change 0 ps after its reference register, the FIFO's
clock pins come after that register, and the macro needs its enable held for 55
ps (the view's 50 ps with the 10% of a typical-only view), so the path was
padded. The same six buffers put 153 ps into the read enable's setup path at SS.
The worst hold path of release 1.1 (+4.2 ps at FF in the sign-off run) is a scan
hop from ``g_port[0].u_port.wr_data[68]`` to ``g_port[0].u_port.wr_valid``,
launched behind the write port's clock gate at 262.8 ps and captured on an
ungated leaf at 308.1 ps, so 45 ps of skew lie between a gated branch and an
ungated one. It has no hold buffer. Of the top's 1,123 hold buffers, 1,029 pad
register inputs, many of them scan hops across such branches and the cube input
registers on the deepest branch, and 50 the record FIFO's pins.

In release 1.2 the top's registers spread further, to 37.9 ps with the tree
builder's partition tree. The builder reserves 39 ps of its 30 ps skew target
for routing, so it stops at 29.4 ps of its own, and the gated branches, one
stage deeper, come about 8 ps after the ungated ones. Routing then takes the
registers west of the clock pin 9.3 ps earlier and those east of it 17.0 ps
earlier, since the west strip's clock nets carry about 12% more wire than the
estimate. Both causes are at the top alone, and the fixes are in Release 1.2
below. Not yet explained: why the flow's own hold timing of the scan hop of
release 1.1 gives about 6 ps more than the sign-off.

Record FIFO read enable
-----------------------

The read enable is gated like every other macro port. It depends on
``m_axis_det_tready``, which arrives 470 ps after the registers' mean clock. In
release 1.1 the enable reaches the last gate before ``ren_in`` at 1,087 ps,
counted from the launching edge, and ``ren_in`` at 1,241 ps after the six hold
buffers, against 1,290 ps required at SS (49.4 ps of slack). The gate's enable
input has a negative hold time at SS and needs no padding, so the hold buffers
that ``ren_in`` still needs must stand on the macro's branch after the fork to
the gate. The gate's own setup at SS is about 63 ps, 8 ps more than the macro's.
A gate clocked 100 ps before the macro pin then leaves about 1,290 - 100 - 8 -
1,089 = 93 ps of setup slack on the enable, so the read port is gated. With the
hold buffers ahead of the fork the slack would be about -60 ps. From release
2.0 the read enable comes from flops and no longer starts at the port (section
Record FIFO).

Targets of release 1.2
----------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS, final parasitics
     - Target
     - Release 1.1
   * - every macro clock pin (lane 12, top 2)
     - behind its own wrapper's gate, with a clock buffer of its own
     - no gates
   * - every macro clock pin's arrival
     - within its level's register arrivals
     - lane 8 of 12 outside, top 1 of 2 (0.4 ps)
   * - macro clock pin transition
     - at most 70 ps
     - 29 to 69 ps
   * - register skew, lane and top
     - at most 30 ps
     - 28.6 ps, 26.7 ps
   * - lane register arrival, mean
     - at most 240 ps
     - 213.0 ps
   * - flat skew over all registers, late arrivals
     - at most 59.1 ps
     - 59.1 ps
   * - flat insertion, mean arrival of every level
     - at most 460 ps
     - 428.0 to 458.6 ps
   * - hold buffers, lane and top
     - at most 697 and 1,123
     - 697, 1,123
   * - hold buffers between the read enable's fork and the FIFO's read gate
     - none
     - no gate
   * - setup slack of every gate's enable
     - at least 0 ps, the read gate's reported
     - ``ren_in`` 49.4 ps

The first two rows are what ``make clock-figures`` fails on. The macro
transition may not exceed release 1.1's largest, a third of the 227 ps at which
the SRAM views' tables end. The 30 ps skew is the tree builder's skew target,
which both levels of release 1.1 meet. The lane's 240 ps is the insertion target
of its settings, which the top balances its own registers against. The flat
figures and the hold buffers may not grow, because the gated macro pins land
among the registers and so ask for no more padding than release 1.1's ungated
pins. A lower insertion at the top is expected where the partition tree loses
levels, but no figure is set for it before the first layout of release 1.2.

Release 1.2
-----------

The lane's stage lands every macro pin within 4.1 ps of its registers' mean. At
the top the tree builder's partition tree (11 buffers in four levels, some of
them BUFx4 driving 110 um) is replaced by a trunk on the north strip: a root
beside the port, BUFx16f repeaters at most 140 um apart to a split buffer
midway between each side's two lanes, and one branch buffer for each lane pin,
so that the linked lanes of a side share the trunk to their split. The trunk's
wires take a spacing of their own on M6 and M4, which keeps them off the
strip's supply straps and off M4. ``u_angle``'s pin, 1 um from the port, takes
delay buffers sized to land its registers at the lanes' mean, and the top's
register tree hangs on them. After the tree, each tree buffer whose registers
lie more than 5 ps from their mean takes the size from BUFx4 to BUFx16f that
brings them nearest it, a delay buffer clocks the record FIFO's two gates, and
the upper half of the register tree's levels takes the wider clock spacing.
The figures come from ``make clock-figures`` and ``make flat-timing`` on
release 1.2's layouts (run record Release 1.2).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS, final parasitics
     - Release 1.2
     - Target
   * - every macro clock pin (lane 12, top 2)
     - behind its own wrapper's gate, one buffer each
     - met
   * - every macro clock pin's arrival
     - lane -4.1 to +2.0 ps, top -6.2 and -6.0 ps from the registers' mean,
       all within
     - met
   * - macro clock pin transition
     - lane 61.3 to 62.2 ps, top 35.6 and 42.7 ps
     - met (at most 70 ps)
   * - register skew, lane and top
     - 15.3 ps, 25.2 ps
     - met (at most 30 ps)
   * - lane register arrival, mean
     - 216.6 ps
     - met (at most 240 ps)
   * - top's partition pins
     - lanes 152.4 to 152.9 ps, ``u_angle`` 152.7 ps (release 1.1: 219.5 to
       242.6 ps)
     -
   * - flat skew over all registers, late arrivals
     - 32.4 ps
     - met (at most 59.1 ps)
   * - flat insertion, mean arrival of every level
     - 387.8 to 396.6 ps
     - met (at most 460 ps)
   * - hold buffers, lane and top
     - 353 and 722
     - met (at most 697 and 1,123)
   * - hold buffers in series, most, lane and top
     - 3 and 3 (release 1.1: 3 and 6)
     -
   * - hold buffers between the read enable's fork and the FIFO's read gate
     - none (the gate's enable is driven by a timing repair buffer)
     - met
   * - setup slack of every gate's enable
     - lane 160.1 ps and more, top read gate 72.4 ps, write gate 415.2 ps
     - met

Verification
============

The testbench is self-checking at the top level, compares the output with the
reference model, and is written from this specification and the interface
specification. Its runs cover ordinary tiles with targets, every window limit,
the floor, row flags, configuration changes, dense scenes that drop records,
output stalls (also across a tile with a framing error), input bubbles, framing
errors, resets in every phase and a sustained workload that prints the
throughput figure and gives the activity for power. Scripts of the project cover
a scan shift through every chain, a four-state simulation in which no control
output is unknown after reset, flat timing across the hierarchy at SS and FF,
utilization and channel widths, the SLVT share, and the floorplan and scan
targets. The faults found in the reviews of the plan and the runs that cover
them are listed in the design review.

The record FIFO and its output buffer also have a unit bench (``make
unit-record``). It drives them with back-pressure from none to long stalls, with
a sink that raises ``tready`` only after ``tvalid``, and with resets while the
buffer is full. It checks the order and tlast of every record, the stream
rules, that the output never idles while ready with more than two records
waiting, and that the sequencer sees each summary's transfer one cycle later.

The bench case ``lost_tlast`` sends nine source tiles, three of which lose the
beat that carries ``tlast`` (one alone and two in a row, between good tiles),
and expects six summaries, three of them misframed (Naseberry-CFAR interface,
section Framing). Its program and expected records come from the reference
model through ``tests/make_lost_tlast_case.py``. The sign-off command's bench
takes at most twelve runs and the top's design file has twelve, so the top's
sign-off configurations run the case as another bench of the same top, which
counts for coverage and mutants but not for the gate-level runs or at a
release. ``make lost-tlast`` runs it on the RTL at both sizes, ``make
lost-tlast-check`` compares it with its generator, and ``make lost-tlast-bad``
shows the bench failing when the same program is checked against the records
of the same source tiles sent with every ``tlast`` beat. Model tests of the
interface's rules for lost and extra beats include ten source tiles, every other
one losing its ``tlast`` beat, which give five misframed summaries and no tested
tile, and extra beats with and without ``tlast``, inside a tile and between
tiles.

ECO for release 1.1
===================

Release 1.1 makes a cell a hit at equality, Lc >= est + conv(threshold)
(Naseberry-CFAR interface, section Detection). It is made as an ECO on the
routed ``cfar_angle`` of release 1.0. The top and the lanes keep their release
1.0 layouts, and ``u_angle`` keeps its outline, pins and abstract.

In release 1.1 the RTL of release 1.0 stayed in ``rtl/``, and the change to the
RTL, the model, the model tests, the case generator and both benches was a set of
patches applied to a copy under the build folder. The ECO stage read the routed
database of release 1.0, wrote into a folder of its own, and had its own sign-off
configuration with the limits of release 1.0. From release 1.3 the change is
part of the sources, and every level is laid out from them (section Spare
cells). Release 1.1 and 1.2 build from their release commits.

Logic change
------------

The compare in ``angle_cell`` stays strict. Both cut-bias constants gain 1, so
that Lc + C + 1 > L(noise) holds exactly when Lc + C >= L(noise). The test
becomes one at equality without touching the 16 compare pairs.

With the test at equality a hit can have est = 2,048, which needs 12 bits.
Release 1.0 stored 11 bits of the estimate, since est was at most 2,047 in a
hit. The floored estimate of each angle cell, both estimate-bias constants and
each queue entry's field for each angle gain a bit, and bit 38 of the record
takes the picked cell's new bit on a hit. The new queue bits stand in their own
registers, so that every register of release 1.0 keeps its name.

.. list-table::
   :header-rows: 1
   :widths: 50 12 38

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
     - added (4 entries of 16 angles)
   * - ``cut_bias_plain_q[*]``, ``cut_bias_flagged_q[*]``
     - 30
     - next state plus 1
   * - ``u_queue.rec_data[38]``
     - 1
     - next state takes the picked estimate bit 11
   * - all other registers
     - 7,621
     - unchanged

Size of the change
------------------

The patch is derived from the netlist of the patched RTL and the routed netlist
of release 1.0, whose register names match. Most of it is written from the
logic of the patch on nets that release 1.0 already has. The rest is the
patched netlist's fan-in cone of a changed register, copied down to nets that
release 1.0 has.

- Cut-bias incrementers, 26 cells each: bit i of the new constant is the old D
  net of bit i, inverted where every lower bit is 1. No cell of the old
  subtractors is removed.
- Estimate bit 11, 4 cells for each of the 16 angle cells: the carry into bit 11
  is MAJ(f10, b10, not s10), where s10 is the existing sum bit 10 at the queue's
  register inputs, f10 the floored estimate and b10 the selected bias bit 10.
  Bit 11 is f11 xor b11 xor that carry.
- Record bit 38, 29 cells: the old next state, or on a take the OR of the
  existing entry-and-angle select nets of the record's field multiplexer with
  the new queue bits.
- Floored estimate bit 11, 16 cells, and estimate-bias bit 11, 7 cells, copied
  from the patched netlist.
- 82 scan flops. Each joins the clock leaf and scan-enable net of the register
  beside which it is placed, and is stitched into the nearest chain with room.
  The chains of 382 to 383 flops grow to at most 394, against the limit of 400.

Copying every cone whole from the patched netlist would add 264 cells. The
patch touches 634 nets: 251 new ones, 49 clock leaves, 26 scan-enable nets, 82
scan path nets that a new flop splits, 28 old D nets and 198 logic nets that new
cells read. No start cell is removed, resized or moved.

These figures are the ECO's targets. Repair of the touched paths, where timing
needs it, may add up to 30 buffers.

.. list-table::
   :header-rows: 1

   * - Frozen figure
     - Target
   * - cells added
     - at most 280 (250 for the patch, 30 for repair)
   * - cells removed
     - 0
   * - cells moved
     - 0
   * - nets rerouted
     - at most 700 (634 touched, the rest for repair)

The first routed trial of this patch missed setup at SS by 214 ps, because the
estimate's bit 11 and both incrementers sit behind carry chains that end with
little slack. The built patch therefore takes the estimate's bit 11 from the
carry into bit 10 that the existing sum bit 10 reads (5 cells for each angle
cell), lets the flagged cut-bias adder read the plain incrementer's outputs so
that it adds the 1 itself, and puts the new flops into 11 chains in runs of up to
8, which splits 11 existing scan nets instead of 82. It adds 265 cells and
reroutes 656 nets, within the targets above (run record ECO of cfar_angle for
1.1).

The new cells are placed in free sites beside the registers and nets that they
join, in the region of the angle cells and the queue. Every other cell stays
where it was, and the filler is placed again around the new cells. The clock
tree keeps its buffers and places and gains the 82 new sinks. The LEF abstract
of the ECO'd partition must equal the one that the top was built on, so the top
is reassembled from its release 1.0 database with the ECO'd partition's GDS,
netlist and timing views.

Spare cells
===========

From release 1.3 every level carries groups of spare cells, so that a fix found
after the base layers are fixed can be made in metal alone. Release 1.3 folds
release 1.1's change into the sources and lays out the lanes, ``u_angle`` and
the top again with the spares. The function is release 1.1's, and each level
keeps its outline, pins and constraints. Spares serve no function. Cell counts
are given with and without them, and no size figure of the design rests on them.

Group
-----

A group is one fixed mix of cells placed as a cluster on a grid point. Every
instance name begins with ``spare_``, followed by the group and the kind
(``spare_g07_nand2_1``, ``spare_g07_tielo``), so that an ECO's sign-off
configuration can name the spares that it uses. All cells are RVT, and none is
on the don't-use list.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 14 44

   * - Kind
     - Cell
     - Count
     - Width (um)
     - Use in an ECO
   * - ``inv``
     - ``INVx1``
     - 2
     - 0.162
     - inversion, a short delay
   * - ``nand2``
     - ``NAND2x1``
     - 1
     - 0.324
     - gating, a 2-input function
   * - ``nor2``
     - ``NOR2x1``
     - 1
     - 0.324
     - gating, a 2-input function
   * - ``aoi22``
     - ``AOI22x1``
     - 1
     - 0.540
     - a 2-to-1 multiplexer with an inverter
   * - ``oai22``
     - ``OAI22x1``
     - 1
     - 0.540
     - the dual of the AOI22
   * - ``xor2``
     - ``XOR2x1``
     - 1
     - 0.648
     - compare, parity, a conditional inversion
   * - ``buf``
     - ``BUFx4f``
     - 1
     - 0.432
     - a load split, a repeater on a long net
   * - ``dff``
     - ``SDFHx1``
     - 1
     - 1.350
     - a register, clocked and in a scan chain
   * - ``tielo``
     - ``TIELOx1``
     - 1
     - 0.162
     - ties the group's inputs
   * - ``tiehi``
     - ``TIEHIx1``
     - 1
     - 0.162
     - a constant 1 for an ECO

A group is 4.806 um of row, or 1.298 um2. Every input of a gate and the flop's D
is tied to the group's ``TIELOx1``, and every output is left unconnected. The
gates and tie cells are don't-touch and fixed in place, so that no repair
resizes, buffers, moves or removes them. The flop is left free, because the tree
builder stops on a don't-touch flop. Its clock is on the level's register tree
and its scan pins are in the chains, so that an ECO never rewires a clock or a
chain, and the project's spare check holds its master, place, clock and chain.
A chain still holds at most 400 flops.

Reach and pitch
---------------

A spare wired into a path costs a detour. With the spare d um from the driver of
a net, the driver takes d um more wire and the spare drives d um back to the
load, so the path gains

.. math::

   \Delta(d) = t_S(C_B + c\,d) - t_S(C_B) + R_A\,c\,d + r\,c\,d^2

over a new cell placed at the driver, where t_S is the spare's delay from its
slow-corner Liberty table (worst arc and edge, 40 ps input slew), R_A the slope
of an x1 driver, C_B one x1 input, and r and c the platform's signal wire
estimate (0.0323 kOhm/um, 0.173 fF/um). The reach is the largest d at which the
detour stays within the slack reserve. A whole cycle would allow about 400 um of
wire and cover a partition from one group, so the reserve is set from the slack
that the paths away from the worst ones keep.

The reserve is 50 ps at SS. On the routed lane of release 1.2 no endpoint of
9,443 keeps less, and on ``u_angle`` laid out from the folded sources before the
spares were added (commit 3ffc3a0) 42 of 15,492 endpoints (0.27%) do (make
endpoint-slack-cfar_lane and endpoint-slack-cfar_angle). A change on one of
those paths takes a spare nearer than the reach. ``scripts/spare_reach.py``
derives the reach from the Liberty files and the wire estimate (make
spare-reach, which writes ``flow/spare_reach.txt``).

.. list-table::
   :header-rows: 1

   * - Kind at x1
     - Slope (kOhm)
     - Detour at 20 um (ps)
     - Reach (um)
   * - ``INVx1``
     - 6.72
     - 51.0
     - 19.5
   * - ``NAND2x1``
     - 6.49
     - 47.8
     - 20.8
   * - ``NOR2x1``
     - 6.38
     - 46.7
     - 21.3
   * - ``AOI22x1``
     - 6.37
     - 46.6
     - 21.4
   * - ``OAI22x1``
     - 6.37
     - 46.8
     - 21.3
   * - ``XOR2x1``
     - 5.84
     - 39.2
     - 24.5

The inverter binds, so the reach of every kind is 19.5 um. With a grid of pitch
p along x and y, no point lies further than p from a grid point, measured along
x plus y. A kind's cell lies up to 2.4 um from its group's centre, and
legalization moves the cells around the group by up to a site or two, so the
pitch is 16 um.

Placement
---------

Grid points lie on a regular grid of 16 um, centred on each level's core. In
the lane the first row of points lies 8 um above the core's edge, so that a row
stands just above the bank block where the band's logic begins. A group is
centred on its point where it fits. Where a tap, a macro, a partition block or a
blockage is in the way, it moves to the nearest place that fits, along the row
or to a row above or below, by at most half a pitch along x plus y, and the
point is dropped where nothing within that distance fits. The placer fills the
lane's pin channels between bank pairs with logic, so a column of points runs
along the middle of each of them. The top's points lie on one line along the
middle of each strip and channel around the partitions: the north strip, the
four channels, both end strips and the south strip under ``u_angle``. The same
procedure gives the stage and the spare check their points.

The groups are created after global placement and before the scan chains are
stitched, around the taps that the floorplan placed, and legalized with the
design before the tree and fill. In the partitions the tree builder takes the
spare flops with the registers. At the top the groups in the end strips lie
more than 100 um from any register, and the tree builder balanced every
register to them, 66 to 110 ps later than without. The top's spare flops
therefore get a tree of their own, from a buffer that the tree stage hangs on
the net of the clock trunk where their mean arrival comes nearest the
registers'.

Count and area
--------------

The counts follow from the pitch and each level's free area, and the grid
leaves out the bank block, the column-sum RAMs, the partitions and the record
FIFO. The figures are those of release 1.3 (placement logs, the sign-off
command's cell area and ``make check-floorplan`` on the routed partitions).

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 14 14 12 12

   * - Level
     - Groups
     - Cells
     - Area (um2)
     - Share of cell area
     - Utilization
     - Without spares
   * - ``cfar_lane`` (each)
     - 60
     - 660
     - 77.9
     - 2.96%
     - 52.37%
     - 51.91%
   * - ``cfar_angle``
     - 42
     - 462
     - 54.5
     - 1.01%
     - 52.67%
     - 52.14%
   * - ``cfar_top``
     - 98
     - 1,078
     - 127.2
     - 5.6%
     - n/a
     - n/a

The lane's share is about three times the angle partition's, because its
standard cells stand in a column and a band around the macros, where the grid
and the pin channels need more groups than the cell area alone would. The top's
logic is spread along its strips and channels, which a line of groups must
follow over 703 um. The largest distance from a standard cell to the nearest
spare of any kind is 19.2 um in the lane, 16.1 um in ``u_angle`` and 17.6 um at
the top, against the reach of 19.5 um (``make spare-check``).

Metal-only ECO
--------------

An ECO that uses a spare disconnects the spare's inputs from the tie net,
connects them and the spare's output to the nets of the change, and routes those
nets. Cells, taps and fill stay, so the change touches the metal and via layers
of the partition (M1 to M6) or of the top (M1 to M7) near the spare, and no base
layer.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Kind
     - Pins an ECO reconnects
   * - gates
     - every input from ``spare_gNN_tielo`` to a signal or to ``spare_gNN_tiehi``,
       the output to its loads
   * - ``dff``
     - D from the tie net to the new next state, QN to its loads besides the
       chain's next SI; CLK, SE and SI stay
   * - ``tielo``, ``tiehi``
     - a constant to an input that the change ties

An ECO lists the spares that it uses in its sign-off configuration's
``[frozen]`` table, under ``except``, and the spare check judges the rest.

Spare check
-----------

The project's spare check reads each final layout, and the placed partitions in
continuous integration. It fails when a group or a kind of the mix is missing or
off its grid point, when an unused spare is connected on an output or untied on
an input, when a spare flop has lost its master, place, clock or chain, or when the
largest distance from a standard cell to the nearest unused spare of any kind
exceeds the reach. It is seen to fail once on each of these (``tests/cases``).

Release 1.4 checked its ECO'd angle partition with a list of its own, which
named the spares used and the cells freed by the change, and reported the reach
there as a figure rather than a rule. That check builds from release 1.4's
commit (Naseberry-CFAR release notes, section Release 1.4).

Overflow bit
============

Bit 40 of a tested tile's summary record is ``overflow``, which is 1 when the
tile's dropped field is not 0 (Naseberry-CFAR interface, section Summary
record). It lets the SoC's tracking DSP see that a tile lost hits without a
16-bit compare of the dropped field. A hit record keeps its row flag in bit 40. The summary that the
top writes for a misframed tile has 0 there, since nothing was dropped, and bits
45:41 of every summary are 0.

The summary is built by ``angle_queue`` inside ``u_angle`` at ``close``, and the
top only ORs its flags into bits 39:38 on the way into the record FIFO, so the
function lies in the angle partition alone. The register ``overflow_q`` is set
by a drop and cleared at ``close`` and at reset, and ``close`` loads it into the
record register. It equals ``dropped_q != 0`` at ``close`` for three reasons. A
drop needs a full queue and ``close`` an empty one, so the two never meet. A
drop always counts at least one hit, since a position is written only with a hit
in its mask. And ``dropped_q`` cannot wrap within a tile, which holds at most
32,768 hits. The register takes one flop where the compare would take a
16-input OR.

Release 1.4 made the change as a metal-only ECO on release 1.3's routed angle
partition, with five spare cells of group ``g05``, and kept the RTL change as a
patch to a copy of the sources (Naseberry-CFAR release notes, section Release
1.4, and run record Overflow ECO of cfar_angle, 1.4). Release 1.4 builds from
its commit. From release 2.0 the register is part of ``rtl/angle_queue.sv`` and
is synthesized and laid out with the rest of the partition.

Speed grade of 1.2 GHz
======================

The SoC's next member pairs the engine with LPDDR5X-9600 cube memory, so one
cube beat a cycle needs 1.2 GHz (833 ps). The engine takes the same place in
that SoC's floorplan. Release 2.0 therefore has one layout of each level, built
with constraint sets for 833 ps, and signs it off at both periods: at 833 ps as
the speed grade, and at 937 ps with the locked constraint sets, so that the
present SoC takes the same views. The figures of the 2.0 layouts come from
its release run (run record Release 2.0).

Targets
-------

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Item
     - 937 ps
     - 833 ps
   * - functional clock (``func``)
     - 937 ps (1.067 GHz)
     - 833 ps (1.2 GHz)
   * - scan shift clock (``shift``)
     - 10 ns
     - 10 ns
   * - setup at SS, hold at SS and FF, 5% OCV, 28 ps setup and 8 ps hold
       uncertainty
     - slack at least 0 with the locked constraint sets
     - slack at least 0 with the grade's constraint sets
   * - delay outside the die, cube inputs and detection outputs
     - 375 ps and 470 ps
     - 375 ps and 470 ps
   * - power over the top-level workload
     - lane at most 47 mW, top at most 208 mW
     - lane at most 49.5 mW, top at most 220.3 mW
   * - static IR drop
     - 0.5% in each partition, 2.5% at the top
     - 0.5% in each partition, 2.5% at the top
   * - tile period, P = 4
     - at most 6,400 cycles (6.00 us)
     - at most 6,400 cycles (5.33 us)
   * - die area
     - at most 99,100 um2, released 97,361 um2
     - at most 99,100 um2, released 97,361 um2
   * - cells, locked ceilings
     - lane 40,000, ``cfar_angle`` 44,000, top 22,000
     - lane 40,000, ``cfar_angle`` 44,000, top 22,000

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - File
     - 937 ps
     - 833 ps
   * - sign-off configurations
     - ``signoff/cfar_lane.toml``, ``signoff/cfar_angle.toml``,
       ``signoff/cfar_top.toml``
     - ``signoff/cfar_lane_1200.toml``, ``signoff/cfar_angle_1200.toml``,
       ``signoff/cfar_top_1200.toml``
   * - locked limits, included by the configuration of the same name
     - ``signoff/cfar_lane.limits.toml``, ``signoff/cfar_angle.limits.toml``,
       ``signoff/cfar_top.limits.toml``
     - ``signoff/cfar_lane_1200.limits.toml``,
       ``signoff/cfar_angle_1200.limits.toml``,
       ``signoff/cfar_top_1200.limits.toml``
   * - functional constraints
     - ``constraints/LEVEL/func.sdc``, locked for both partitions
     - ``constraints/LEVEL/func_1200.sdc``
   * - shift constraints
     - ``constraints/LEVEL/shift.sdc``
     - the same files
   * - layouts
     - ``build/cfar_lane``, ``build/cfar_angle``, ``build/cfar_top``
     - the same layouts

No port, clock, mode, level or instance name changes.

What stays
----------

The outline of every level, every pin, the bump positions, the layers (M1 to M6
in the partitions, top signals on M7, supply on M8 and M9), both stream
interfaces and the scan ports are release 1.3's. Both partition abstracts
therefore equal the released ones, and the SoC can take either grade in the
same place. The delays outside the die stay 375 ps at the cube inputs and
470 ps at the detection outputs, in picoseconds, because the cube fabric and
the channel to the DSP do not get shorter with the period.

The minimum delay of 25 ps at every partition port (Partition port budgets,
section Minimum delays) is the same in both grades, so the hold buffers that
pad the partition inputs stay. The tile period limit stays at 6,400 cycles.
Utilization stays within the floorplan check's 51% to 53%, the register skew
within 30 ps, the SLVT share at most 35%, and a chain at most 400 flops on the
fixed scan ports.

Each level is laid out again from the changed sources with the 833 ps sets, on
release 1.3's outline, pins, bump positions, floorplan and spare grid. Since
the top is laid out again, its spare flops are placed within the register
arrivals at SS and FF. Release 1.3 balanced them at SS only, and the sign-off
command's clock skew at the top rose to 43.3 ps.

The reset tree is release 1.4's. The ports close from the synchronizer output
at edge 3 after ``rst_n`` falls, and every level leaves reset at edge 6 after
it rises, as the locked testbench checks (Naseberry-CFAR interface, section
Reset).

Timing work
-----------

Release 1.4's routed partitions show where 833 ps binds. At 937 ps, with the
locked sets and final parasitics, 79 endpoints of a lane and 286 of the angle
partition have less than 104 ps of setup slack at SS, 0.8% and 1.8% of all.
Each of them fails at 833 ps unless its path gets faster. In the lane they are
the write bus from its pins into ``write_data_q`` and the window sums in
``u_slot`` (column to outer, guard range to guard, rows, difference and range
sum). In the angle partition they are the window's partial, prefix and noise
sums, the queue's read pointer into ``rec_data``, the flag bit into the queue
entries, the row flags into ``hit`` and the two log converters. The worst,
``sum_data_q`` to ``u_window.partial_q``, has +33.4 ps at 937 ps and so about
-70 ps at 833 ps.

Neither partition has room for a wide register stage on its released outline
and scan ports. A stage across the angle partition's 16 cells costs 384 flops
at the log outputs and about 620 in the window. The angle partition stands at
52.67% against the floorplan check's 53%, which leaves area for about 80
flops, and its 20 chains hold 388 to 389 flops. A lane stands at 52.37%, which
leaves area for about 250 flops. The hold buffers can't give area back, because
they pad the partition inputs against the 25 ps minimum delay. The timing work
therefore goes in this order.

1. The paths are read at the first placement at 833 ps, with scan flops, clock
   gates, OCV and uncertainty in.
2. Vt mix and sizing on the failing paths. SLVT stands at 0.9% of the lane's
   cells and 0.7% of the angle partition's, against the limit of 35%.
3. Logic is moved across the existing registers, and shortened where a unit's
   structure allows it (for example a carry-save form of a running sum).
4. A register stage is added only within the level's allowance, about 80 flops
   in the angle partition and about 250 in a lane, at the narrowest cut, and
   its latency is stated in the interface specification. A stage beyond the
   allowance changes the outline or the scan ports, and is a change of this
   specification.

The changes to the RTL of release 2.0 move logic across registers or shorten
it, and add no stage at any port. The lane's guard sum and the record output
each add registers inside a unit, and the latencies at the partition ports are
those of release 1.4 (Naseberry-CFAR interface, section Cycle figures).

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - Level
     - Unit
     - Change
   * - ``cfar_angle``
     - ``angle_window``
     - The guard box is summed in the prefix stage into ``guard_box_q``, so the
       noise stage subtracts one operand for it instead of three (32 flops
       more). The running-sum and prefix registers are only as wide as their
       sums (19 flops less).
   * - ``cfar_angle``
     - derived settings
     - The angle half-width is kept as a one-hot select (``angle_select_q``,
       4 flops), so the window ends take an and-or select.
   * - ``cfar_angle``
     - ``cfar_log2``, also in the top
     - The exponent takes a plain increment on an all-ones mantissa beside a
       7-bit correction add, instead of a 12-bit add.
   * - ``cfar_angle``
     - ``angle_cell``
     - Each hit test is the sign of one three-operand difference instead of
       an add and a compare.
   * - ``cfar_lane``
     - window register, ``lane_slot``
     - The range guard is decoded into the near and far row enables of the
       guard box before its register, held once for each slot. The four older
       rows of the guard box are summed one cycle ahead into
       ``guard_older_q``, so the last cycle adds only the newest far row.
   * - ``cfar_top``
     - ``top_record_fifo``
     - The two-entry buffer of section Record output below.

After synthesis the angle partition holds 7,752 flops, a lane 4,138 (4,124
before release 2.0) and the top's own logic 3,326 (3,276 before), without
spare flops.

The layout stages take SLVT cells in setup repair only (``design(setup_cells)``
of the settings). Port buffers, hold buffers and the repairs of slew and hold
keep the RVT and LVT cells of release 1.3, since a faster port or hold buffer
only asks for more hold padding. The angle partition's hold margin is 7 ps and
the other levels' 10 ps. Each picosecond of it costs the angle partition about
23 um2, most of which pads the queue's entry-to-entry shifts and the lane
inputs, and 7 ps keeps the partition under the floorplan check's 53%.

The top's spare flops hang on a tree of their own. Its buffers are sized once
more after the detailed route, on extracted wires at SS and at FF, so that
every spare flop lies at least 2 ps inside the registers' arrivals at both
corners, and their nets are routed again. ``make clock-figures`` gives the
register and spare flop arrivals of every level at SS and FF and fails where
the register skew at either corner exceeds 30 ps or a spare flop lies outside
the registers' arrivals (``make clock-figures-spare-bad`` holds it to a small
case of each).

The other budgets keep their structure at 833 ps.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Path
     - At 833 ps
   * - cube read cycle
     - one cycle as before: 240 ps access with the derate, at most 60 ps of
       wire, at most 100 ps of mux, then setup, 28 ps uncertainty and 5% OCV,
       about 470 ps in all
   * - cube inputs
     - registered at the pins, which leaves 833 - 375 - 28 = 430 ps for the pin
       register's wire and setup
   * - lane to angle link
     - two cycles for every lane as before, equal for all four. In release
       1.4's flat timing the end lane's hop across the inner lane arrives at
       334 ps against 637 ps required at 833 ps, so it stays one cycle
   * - detection outputs
     - straight from flops, and ``m_axis_det_tready`` loads only flops
       (section Record output below)
   * - partition ports
     - inputs registered in the first stage, outputs straight from flops

Record output
-------------

In releases 1.0 to 1.4, ``m_axis_det_tready`` selects the record FIFO's read
and the enable of its read clock gate. The gate is clocked about 100 ps before
the FIFO's clock pin and needs about 63 ps of setup (section Record FIFO read
enable). Its enable met setup by 72.4 ps at 937 ps and would miss by about
32 ps at 833 ps. Release 2.0 therefore takes the read and the gate's enable
from flops alone and places a two-entry buffer between the FIFO and the output
register (section Record FIFO).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Rule
   * - ``m_axis_det_tready``
     - loads only flops within 833 - 470 - 28 = 335 ps: the output register's
       load enable, the buffer's valid bits and pointer, and the flop that
       registers a summary's transfer for the sequencer. No path runs from
       the port to the FIFO's read, its read clock gate or ``rec_ready``
   * - FIFO read, read gate enable, ``rec_ready``
     - from flops alone, the FIFO's pointers, the read in flight and the
       buffer's valid bits
   * - output buffer
     - two entries, which hold the records read while the output register
       was full. No record is lost, repeated or reordered
   * - ``m_axis_det_tvalid``, ``tdata``, ``tuser``, ``tlast``
     - straight from the output register
   * - valid bits of the buffer and the output register
     - cleared while the ports are closed, from the synchronizer output, so
       ``m_axis_det_tvalid`` still falls at edge 3 after ``rst_n`` falls and
       stays low until every level is out of reset
   * - latency, a record moving on ``rec_*`` to ``m_axis_det_tvalid`` with an
       empty FIFO
     - 3 cycles, as in releases 1.0 to 1.4. A word read into an empty buffer
       goes straight to the output register
   * - ready, ``m_axis_det_tready`` high with records waiting
     - ``tvalid`` never waits for ``tready``. One record moves in each cycle
       in which ``tready`` is high, including the first cycle after a stall
   * - stall
     - up to 3 records wait outside the FIFO, 35 in all
   * - a summary's transfer to the start of a test or of a misframed tile's
       summary that waits for it
     - one cycle later than in release 1.4, because the transfer is
       registered before the sequencer sees it

Hits still fill at most 31 FIFO entries, so a summary always finds a place, and
a test still starts only after the previous summary has moved at the port. The
record FIFO's unit bench (section Verification) covers these rules.

Power goals
-----------

The grade keeps release 1.2's energy per cycle. The sign-off command counts a
fixed figure for each macro whatever the clock (3 mW a cube bank and 1.5 mW a
two-port RAM), which gives 27 mW a lane and 109.5 mW in the top, four lanes and
the record FIFO. Only the rest of each goal of release 1.2 scales with the
clock:

   lane: 27 + (47 - 27) x 937/833 = 27 + 20 x 937/833 = 49.5 mW

   top: 109.5 + (208 - 109.5) x 937/833 = 109.5 + 98.5 x 937/833 = 220.3 mW

The whole goals scaled by 937/833 would be about 52.9 and 234.0 mW. A layout
that meets its 937 ps goal draws at most 49.5 and 220.3 mW at 833 ps, so such a
goal could never fail where the 937 ps goal passes. The grade's locked limits
hold 49.5 and 220.3 mW. The angle
partition has no power goal in either grade. Static IR drop rises with the
power by at most 12.5%.

Spare reach at 833 ps
---------------------

The spare reach of 19.5 um rests on the 50 ps slack reserve of section Reach
and pitch, which was shown at 937 ps. At 833 ps every endpoint that keeps less
than 154 ps at 937 ps keeps less than 50 ps unless its path gets faster, so a
metal-only ECO through a spare at the reach can pass at 937 ps and fail the
grade. The endpoints below 50 ps at 833 ps are therefore counted on the
layouts of release 2.0, and the reach that the grade leaves is stated here. A
later metal-only ECO is judged at both periods. The grid, its 16 um pitch and
the spare check's 19.5 um rule stay.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure at SS, 833 ps, final parasitics
     - ``cfar_lane``
     - ``cfar_angle``
   * - endpoints below 50 ps of setup slack
     - 0 of 9,531 (worst 50.9 ps)
     - 105 of 15,584 (worst 16.2 ps)
   * - endpoints below 40 and 30 ps
     - 0 and 0
     - 62 and 22
   * - reach that the grade leaves
     - 19.5 um
     - 19.5 um, except on the paths to the endpoints below 50 ps

The figures come from ``make endpoint-slack-cfar_lane`` and
``endpoint-slack-cfar_angle`` on the routed partitions with the grade's sets.
Every lane endpoint keeps the 50 ps reserve, so the lane's reach stays. In the
angle partition 0.67% of the endpoints keep less. The reach for a smaller reserve follows from the same
estimate (``make spare-reach SPARE_RESERVE_PS=N``): 15.5 um for 40 ps, 11.4 um
for 30 ps and 7.4 um for 20 ps. A spare on a path to one of those endpoints
must therefore lie closer, or the change must be timed at 833 ps before it is
taken.

First port budgets
------------------

The grade's first partition port budgets are taken from release 1.4's flat
timing, which was measured on this floorplan with extracted parasitics. For
each port group the budget lies midway between its latest flat arrival and its
earliest required time at 833 ps, for the worst lane context (end, inner,
mirrored). The wire speed of the floorplan derivation (Partition port budgets,
section Derivation) is not scaled with the period, because wire does not get
faster with the clock. Scaled to 833 ps, it would assume wire 14% faster than
the 937 ps figure of 4.3 ps/um. At 4.3 ps/um the end lane's 162 um hop has
-66.6 ps in the derivation at 833 ps, and a first ``sum_*`` budget of 670 ps
would leave 135 ps inside the lane against the 332 ps of release 1.4. That
invites a link stage which flat timing does not need.

The budgets are then set once more from the first flat timing at 833 ps, and
one set holds in every lane instance. No link stage is added on a miss against
the first budgets alone. Each of the grade's budgets leaves the partition less
time inside than the locked 937 ps set, so a layout that meets 833 ps also
meets the locked sets. Those must still hold on the 2.0 layouts in flat timing.
Partition port budgets gains the grade's columns: each budget before and after
the rebudget and the flat arrival in each lane instance. Two budgets of the
rebudget were raised above the midpoint so that the partition keeps less time
inside than the released set (lane ``sum_*`` to 290 ps, angle ``rec_*`` to
510 ps). The
top's budgets toward the cube fabric and the DSP stay 375 ps and 470 ps in both
grades.

Sign-off of the two grades
--------------------------

Both grades judge the same layouts. ``make signoff`` builds each level once,
with the 833 ps sets, and runs the sign-off command on all six configurations,
the partitions before the top. It then runs the project's own checks for both
grades: flat timing at SS and FF in both modes with each grade's sets, the
port table of each grade, and the other checks as in release 1.3.

The 937 ps sign-off is never traded for the grade. A layout that misses 833 ps
keeps its 937 ps sign-off, and the miss stands in ``signoff/pending`` under the
grade's configuration alone (a key such as ``cfar_angle_1200:slack``), with
its figure. Release 2.0 is signed off at 937 ps when the three 937 ps
configurations give SIGNOFF PASS on these layouts and the own checks of that
grade pass, and at 833 ps when the grade's three do. The hand-off delivers both
grades' constraint sets with the views of the one layout.

========================
Naseberry-CFAR interface
========================

``cfar_top`` is the detector as the SoC sees it. It has one clock (``clk``), one
asynchronous reset (``rst_n``), an AXI4-Stream input for the radar cube and its
configuration, an AXI4-Stream output for detection records, and scan ports.
Every input is registered at its pin and every output is driven straight from a
flop. ``CELLS_PER_CYCLE`` (P, 2 or 4) in the package ``cfar_sizing`` sets the
number of cells that each lane tests per cycle, and is 4. It changes the tile
period, some latencies and which hits are dropped under load, and nothing else
that is seen at the ports.

This document describes release 2.0. Its function is that of release 1.4,
whose overflow bit in the summary record (section Summary record) is now part
of the sources. Release 2.0 changes only the read side of the record output
(section Record output), which moves the start of a test that waits for a
summary by one cycle. No other latency at any port of the top or of a
partition changes. Release 1.4 differs from release 1.3 only in bit 40 of the
summary record. Release 1.3 has the function of release 1.1, which differs from
release 1.0 only in the hit test and in the range of a hit's estimate (section
Detection). The ports, the order, drops, framing, flow control and reset rules
are those of release 1.0.

The reference model in ``model/cfar_model.py`` implements the rules of release
2.0 bit-exactly, and its output is what the testbench expects.

Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 60

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - Clock, 937 ps or, in the speed grade of 1.2 GHz, 833 ps in functional
       mode, and 10 ns in scan shift.
   * - ``rst_n``
     - in
     - 1
     - Asynchronous reset, active low. See Reset.
   * - ``s_axis_cube_tvalid``
     - in
     - 1
     - Input beat valid.
   * - ``s_axis_cube_tready``
     - out
     - 1
     - Input beat accepted when high together with ``tvalid``.
   * - ``s_axis_cube_tdata``
     - in
     - 128
     - Eight cells of a data beat, or a configuration packet.
   * - ``s_axis_cube_tuser``
     - in
     - 1
     - High on a configuration beat.
   * - ``s_axis_cube_tlast``
     - in
     - 1
     - Last data beat of a tile, or the only beat of a configuration packet.
   * - ``m_axis_det_tvalid``
     - out
     - 1
     - Record valid.
   * - ``m_axis_det_tready``
     - in
     - 1
     - Record accepted when high together with ``tvalid``. It reaches only the
       output register's load and flops beside it.
   * - ``m_axis_det_tdata``
     - out
     - 64
     - Record in bits 45:0. Bits 63:46 are zero.
   * - ``m_axis_det_tuser``
     - out
     - 1
     - High on a tile summary record.
   * - ``m_axis_det_tlast``
     - out
     - 1
     - High on a tile summary record.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional mode.
   * - ``scan_in``
     - in
     - 112
     - Scan chain inputs, one bit for each chain.
   * - ``scan_out``
     - out
     - 112
     - Scan chain outputs, one bit for each chain.

A beat moves on a rising edge of ``clk`` at which ``tvalid`` and ``tready`` are
both high. The input has no TKEEP or TSTRB, so all 128 bits of every beat are
valid. The output keeps ``tdata``, ``tuser`` and ``tlast`` stable while
``tvalid`` is high and ``tready`` is low, and lowers ``tvalid`` only after a
transfer or in reset.

Input stream
============

Data beats
----------

A tile holds 64 range bins (r) by 32 Doppler bins (d) by 16 angles (a) of 16-bit
unsigned linear power. It is sent as 4,096 data beats with ``tuser`` low, in
plane-major order. Beat k of a tile (k = 0 to 4,095) carries the following cells.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Quantity
     - Value
   * - angle
     - a = k / 256 (integer division)
   * - Doppler
     - d = (k / 8) mod 32
   * - range octet
     - o = k mod 8, range bins 8o to 8o+7
   * - cell i (i = 0 to 7)
     - range bin 8o+i, in ``tdata[16i+15:16i]``

Cell (r, d, a) therefore lies in beat 256a + 8d + r/8 at bit 16(r mod 8).

Framing
-------

Tiles are framed on the ``tlast`` of data beats. A tile is every data beat after
the previous data beat with ``tlast`` (or after reset), up to and including the
next data beat with ``tlast``. Configuration beats and dropped ``tuser`` beats
belong to no tile.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Tile
     - Beats
     - Outcome
   * - good
     - ``tlast`` on the 4,096th data beat
     - Tested. Its hit records, then its summary with the framing flag low.
   * - short
     - ``tlast`` on one of the first 4,095 data beats
     - Not tested. A summary with the framing flag high.
   * - misframed
     - the 4,096th data beat has no ``tlast``
     - The data beats after the 4,096th are dropped, up to and including the
       next data beat with ``tlast``, which ends the tile. Not tested. A
       summary with the framing flag high.

Every tile, good or not, gives one summary record and takes one sequence
number. A lost or extra beat without ``tlast`` costs one source tile, with one
summary. A lost beat that carries ``tlast`` joins the tile and the next source
tile into one misframed tile, with one summary and one sequence number. An extra
beat that carries ``tlast`` ends a tile. Inside a source tile it splits that
tile in two, and both parts are short unless the extra beat is the 4,096th data
beat, which ends a good tile that is tested with the extra beat's cells. After a
tile's ``tlast`` it is a short tile of one beat and costs no source tile. Either
way it adds one summary and one sequence number.
No lost or extra beat shifts the cells of later tiles.

Configuration beats
-------------------

A beat with ``tuser`` and ``tlast`` high is a configuration packet of one beat.
Its ``tlast`` does not end a tile. A packet can arrive between tiles, between two
data beats of a tile, or among the dropped beats of a misframed tile, and is
decoded in every case. A beat with ``tuser`` high and ``tlast`` low is dropped
and sets the TUSER error flag.

Configuration
=============

The configuration packet is the only register set. Its fields are unsigned.

.. list-table::
   :header-rows: 1
   :widths: 10 22 38 16 14

   * - Bits
     - Field
     - Meaning
     - Legal
     - After reset
   * - 3:0
     - Gr
     - guard half-width in range
     - 0 to 2
     - 1
   * - 7:4
     - Tr
     - training width in range
     - Tr >= 1, Hr = Gr+Tr <= 7
     - 2
   * - 11:8
     - Gd
     - guard half-width in Doppler
     - 0 or 1
     - 1
   * - 15:12
     - Td
     - training width in Doppler
     - Td >= 1, Hd = Gd+Td <= 7
     - 2
   * - 19:16
     - Ga
     - guard half-width in angle
     - 0 or 1
     - 0
   * - 23:20
     - Ta
     - training width in angle
     - Ha = Ga+Ta <= 3
     - 1
   * - 31:24
     - threshold
     - detection threshold in 0.25 dB
     - any
     - 52 (13 dB)
   * - 39:32
     - row-flag level
     - row flag level in 0.25 dB
     - any
     - 12 (3 dB)
   * - 47:40
     - offset
     - flagged-row offset in 0.25 dB
     - any
     - 12 (3 dB)
   * - 127:48
     - reserved
     - ignored
     - any
     -

Hr, Hd and Ha are the outer half-widths of the window. A packet is legal when
every field is legal. A legal packet replaces all settings. An illegal packet is
rejected whole, the settings stay as they were, and the reject flag is set.

A packet applies to the first tile whose first data beat follows it in the
stream, and to every later tile until the next legal packet. The settings of a
tile do not change while it is loaded or tested. To achieve this the top keeps
three copies.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Copy
     - Loaded
     - Used for
   * - pending
     - from each legal packet
     - the next tile
   * - ingest
     - from pending at a tile's first data beat
     - the row-flag level of that tile's statistics
   * - test
     - from ingest at test start
     - windows, threshold, offset, training-count log, sequence number and
       error flags of the tile under test

The pending copy takes the settings after reset. The ingest and test copies
are always loaded from it before they are used, so a tile that no packet
precedes runs with the settings after reset.

Arithmetic
==========

Every quantity below is an unsigned integer unless it is called signed. The
model and the RTL compute them bit-exactly.

Log2 function
-------------

L(x) is the base-2 logarithm of an unsigned x of up to 27 bits, in Q5.7 (12 bits,
1/128 octave). L(0) = 0. For x > 0, let k be the index of the leading one and m
the seven bits below it, m = (x >> (k-7)) & 127 for k >= 7 and
m = (x << (7-k)) & 127 for k < 7. Then

   L(x) = 128 k + m + T[m >> 2]

with the correction table T below.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - m >> 2
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
   * - T
     - 1
     - 2
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 10
     - 10
     - 11
     - 11
     - 11
     - 11
     - 11
   * - m >> 2
     - 16
     - 17
     - 18
     - 19
     - 20
     - 21
     - 22
     - 23
     - 24
     - 25
     - 26
     - 27
     - 28
     - 29
     - 30
     - 31
   * - T
     - 11
     - 11
     - 10
     - 10
     - 9
     - 9
     - 8
     - 8
     - 7
     - 6
     - 5
     - 5
     - 4
     - 3
     - 2
     - 1

L is monotonic non-decreasing. L(1) = 1, L(65535) = 2048 and
L(2^27 - 1) = 3456. Its error against log2(x) is at most 0.01711 octave for x
below 2^16 and below 0.01716 octave for every x up to 27 bits. The RTL computes
L in ``cfar_log2``, two cycles after its input.

Decibel fields
--------------

A field f in 0.25 dB steps is converted once per packet to log2 units by

   conv(f) = (f * 10885 + 512) >> 10

so conv(12) = 128 (3 dB), conv(52) = 553 and conv(255) = 2711. The error
against f * 0.025 * log2(10) * 128 is below 0.6 unit.

Training count
--------------

   N = (2Hr+1)(2Hd+1)(2Ha+1) - (2Gr+1)(2Gd+1)(2Ga+1)

N lies between 8 and 1,574 and is 138 after reset. The test copy holds LN = L(N).

Plane statistics
----------------

During the load of a tile the top sums each plane a (2,048 cells, 27 bits) and
each row d of each plane (64 cells, 22 bits).

   mean[a] = max(L(planesum[a]) - 1408, 0)

   flag[a][d] = L(rowsum[a][d]) + 640 > L(planesum[a]) + conv(row-flag level)

1408 = 11 x 128 divides by 2,048 and 640 = 5 x 128 compares the row mean (over
64) with the plane mean (over 2,048). The row-flag level of the ingest copy is
used.

Detection
---------

A cell (r, d, a) is tested when Hr <= r <= 63-Hr, Hd <= d <= 31-Hd and
Ha <= a <= 15-Ha, so its whole window lies inside the tile. For a tested cell
with value x:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Quantity
     - Definition
   * - outer
     - sum of the cells with abs(r'-r) <= Hr, abs(d'-d) <= Hd, abs(a'-a) <= Ha (27 bits)
   * - guard
     - sum of the cells with abs(r'-r) <= Gr, abs(d'-d) <= Gd, abs(a'-a) <= Ga (22 bits)
   * - noise
     - outer - guard
   * - Ln
     - L(noise) - LN, signed
   * - floor bit
     - Ln < mean[a]
   * - est
     - max(Ln, mean[a]), plus conv(offset) when flag[a][d] is set
   * - Lc
     - L(x)
   * - hit
     - Lc >= est + conv(threshold)

A cell whose Lc equals est + conv(threshold) is a hit. Release 1.0 tested
Lc > est + conv(threshold), strictly, and this is the only difference between
the releases in what is detected.

Lc is at most 2,048, so est is at most 2,048 - conv(threshold) in every hit.
The noise field of a record is min(est, 4095), which therefore equals est. Bit
38 of a hit record is 1 only when est = 2,048, which needs a threshold of 0 and
Lc = 2,048 (a cell of 65,280 or more). The estimate reaches 2,048 through a
saturated plane mean, a flagged row's offset or the noise path. At the top
level a plane that holds a cell of 65,280 or more has a mean of at least 640, so
a hit with Lc = 2,048 has est >= 640 there. A hit with Lc = 2,048 and est = 0
arises only at the pins of ``u_angle``, where the plane mean is an input. In release 1.0 est was at most 2,047 in a hit, and bit 38 of a
hit record was always 0.

At a threshold of 0 every tested cell whose Lc equals its estimate is a hit.
On a background of zero cells this is every tested zero cell, since Lc = 0,
L(0) - LN is negative and the plane mean is 0, so est = 0. Such a tile fills the
staging queue at once, and its hits are sent and dropped by the rules of section
Order and drops. Its summary counts them. The 16-bit sent and dropped fields
hold a whole tile (at most 2,048 positions of 16 angles, 32,768 hits), so they
do not wrap.

Output stream
=============

Hit record
----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Value
   * - 5:0
     - range
     - r
   * - 10:6
     - Doppler
     - d
   * - 14:11
     - angle
     - a
   * - 26:15
     - cell
     - Lc
   * - 38:27
     - noise
     - min(est, 4095)
   * - 39
     - floor
     - 1 when the estimate was floored at the plane mean
   * - 40
     - row flag
     - flag[a][d]
   * - 45:41
     - sequence
     - the tile's sequence number

A hit record has ``tuser`` and ``tlast`` low.

Summary record
--------------

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - Bits
     - Field
     - Value
   * - 4:0
     - sequence
     - the tile's sequence number
   * - 20:5
     - sent
     - hit records sent for the tile
   * - 36:21
     - dropped
     - hits dropped for the tile
   * - 37
     - framing
     - the tile was short or misframed
   * - 38
     - TUSER
     - a ``tuser`` beat without ``tlast`` belongs to the tile
   * - 39
     - reject
     - an illegal configuration packet belongs to the tile
   * - 40
     - overflow
     - 1 when the dropped field is not 0
   * - 45:41
     - zero
     -

A summary record has ``tuser`` and ``tlast`` high. Every tile has one summary,
after all of its hit records.

The overflow bit tells a reader that the tile lost hits without a compare of the
dropped field. The summary of a misframed tile, which the top writes, has
dropped 0 and therefore overflow 0. In release 1.3 and earlier, bit 40 of every
summary is 0.

Error flags and sequence numbers
--------------------------------

An event (a ``tuser`` beat without ``tlast``, or a rejected packet) belongs to
the tile whose ending ``tlast`` is the first data ``tlast`` at or after the
event. The sequence number counts tiles, good or not, from 0 after reset,
modulo 32.

Order and drops
---------------

The hits of a tile form a list in raster order, with Doppler slowest, then
range, then angle fastest. Records leave in that order. When no hit is dropped
the output is exactly the model's list, and sent equals the number of hits.

Hits are dropped only inside ``u_angle``, in its staging queue, and the test
never waits. The queue holds up to four positions and follows these rules.

- A position with at least one tested hit is written into the queue if the
  queue holds fewer than four positions at the start of that cycle. Otherwise
  all of its hits are dropped and counted. A position is never split.
- A position stays in the queue until its last record has moved into the
  output register of ``rec_*``. A record that leaves in the same cycle does not
  make room.
- Records leave lowest angle first, one in each cycle. A position written in a
  cycle sends its first record in the next cycle at the earliest.
- The summary is loaded into the output register at the earliest two cycles
  after the 2,048th position reaches the queue, once the queue is empty and the
  output register is free.

Drops can happen with an always-ready output when many cells of nearby
positions hit, and become common while the output stalls. With drops, the
records sent are an in-order subsequence of the full list, and sent + dropped is
the number of hits in the list.

Flow control and sequencing
===========================

``s_axis_cube_tready`` is high in the load phase and low in the cases below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - ``tready`` low
     - Until
   * - test of a good tile
     - from its last data beat until every lane has issued its last bank read
       (see Cycle figures)
   * - after a configuration beat, legal or not
     - for the six cycles after the packet's edge, so the next beat can move at
       the seventh edge. A legal packet's dB fields are converted into the
       pending copy in that time (see Cycle figures).
   * - after the ``tlast`` of a short or misframed tile
     - the summaries of all earlier tiles have left on ``m_axis_det``, and
       the top has written this tile's summary into the record FIFO. The next
       beat can move at the third edge after the later of this ``tlast`` and
       the transfer of the last earlier summary.
   * - reset
     - every level is out of reset

The test of a good tile starts when its load has ended with good framing and the
summary of the previous tile has left on ``m_axis_det``. A test that waits for
that summary starts at the earliest in the second cycle after the cycle of its
transfer, one cycle later than in release 1.4, because the top registers the
transfer before the sequencer sees it. With an always-ready output this
condition is met long before the load ends. During the test the lanes read the
tile, and the next load begins as soon as they have issued their
last read, while ``u_angle`` and the record path still drain the tested tile.

A tile with a framing error is not tested. The top writes its summary itself
(sent 0, dropped 0, framing flag high, its own sequence number and TUSER and
reject flags). It waits for the summaries of all earlier tiles to leave first,
so this summary keeps its place after their records even under an output
stall. Like a test, it is written at the earliest in the second cycle after the
last of those summaries has moved.

The tile period is the time from the first data beat of a tile to the first data
beat of the next tile, with an always-valid input and an always-ready output.
It is at most 6,400 cycles for P = 4 and 8,400 cycles for P = 2. A
configuration packet between two tiles adds seven cycles to the period: its
beat and the six cycles after it.

Record output
-------------

``m_axis_det_tvalid``, ``tdata``, ``tuser`` and ``tlast`` come from one output
register. Behind it a two-entry buffer takes the records that the FIFO has read
while the output register was full. ``m_axis_det_tready`` loads only flops (the
output register, the buffer's valid bits and pointer, and a flop that registers
a summary's transfer), so the FIFO's read and ``rec_ready`` never depend on it
in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 46 54

   * - Case
     - Behaviour
   * - a record moving on ``rec_*`` to ``m_axis_det_tvalid``, FIFO and buffer
       empty
     - 3 cycles, as in release 1.4. The buffer adds no latency.
   * - ``tvalid`` and ``tready``
     - ``tvalid`` never waits for ``tready``, and is lowered only after a
       transfer or in reset.
   * - ``tready`` high with records waiting
     - one record moves in each cycle, including the first cycle in which
       ``tready`` is high after a stall.
   * - ``tready`` low
     - the output register keeps its record, and up to two more are read into
       the buffer. Up to three records wait outside the FIFO, 35 in all with
       its 32 entries.
   * - a summary's transfer to a test or a misframed tile's summary that
       waits for it
     - one cycle later than in release 1.4 (sections Flow control and
       sequencing and Cycle figures).

A stall of any length or pattern never loses, repeats or reorders a record.
Hits are dropped only in the staging queue of ``u_angle`` (section Order and
drops).

Reset
=====

There is one clock domain and one reset. ``rst_n`` resets the whole design:
the top, all four lanes and ``u_angle``. The table gives its effect.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Item
     - After reset
   * - configuration
     - the settings after reset (pending copy)
   * - sequence number
     - 0
   * - tile in progress, tile in test, error flags
     - discarded, with no summary
   * - record FIFO and staging queue
     - empty, records not yet accepted are lost
   * - cube banks and column-sum RAMs
     - not cleared, and never read before they are written

``rst_n`` is synchronized by two flops and then passes two registered stages in
the top to each partition, which registers it once at its pin and resets its
logic synchronously. The top's own logic resets from a stage of the same
latency, so every level leaves reset on the same edge. Every level sees the
reset for as many cycles as ``rst_n`` was low.

Let edge 1 be the first rising edge of ``clk`` at which ``rst_n`` is low. The
outputs below are low from the edge given and stay low until every level is out
of reset.

.. list-table::
   :header-rows: 1
   :widths: 44 10 46

   * - Output
     - Edge
     - Path
   * - ``s_axis_cube_tready``, ``m_axis_det_tvalid``
     - 3
     - two synchronizer flops and the port flop
   * - ``m_axis_det_tuser``, ``m_axis_det_tlast``
     - 6
     - two synchronizer flops, three stages of the top
   * - ``ctl_done``, ``sum_valid`` and ``ft_out_valid`` of every lane,
       ``rec_valid`` and ``rec_last`` of ``u_angle``
     - 6
     - two synchronizer flops, two stages of the top, the partition's pin
       register

Now let edge 1 be the first rising edge at which ``rst_n`` is high. Every level
leaves reset at edge 6, and ``s_axis_cube_tready`` is high after edge 6, so the
first beat can move at edge 7. That beat is the first beat of a
tile. No port accepts or offers a transfer while the logic behind it is in
reset.

``rst_n`` must stay low for at least four cycles (four rising edges). The
ports are held closed by the synchronizer's output together with every stage of
the reset tree, so they stay closed from edge 3 until every level has left
reset, whatever the length of the reset. The four cycles give the
synchronizer two clean samples of an asynchronous edge and two cycles of
margin, so that every register of every level sees at least one cycle of
reset. The testbench's reset run applies resets of exactly four cycles.

Where two requests meet
=======================

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Resource
     - Requests
     - Outcome
   * - cube bank
     - write of the next load and read of the test
     - Never in one cycle. The next load's first write reaches the banks after
       the last read of the pass is issued, so every read returns the tile
       under test.
   * - cube bank
     - two read streams
     - Never in one cycle. A fixed schedule gives each of the 20 row streams
       one slot for each quad of four range bins, and no bank has more than
       three streams for one quad.
   * - cube bank
     - the two words of one write beat
     - They lie in two different banks and are written in one cycle.
   * - column-sum RAM
     - read and write of one range address
     - Never in one cycle. The write of V(r) for row e comes before its read
       for row e+1, which follows the read for row e by 64 positions.
   * - column-sum RAM
     - read and write of different addresses
     - Both take place in one cycle.
   * - record FIFO
     - write and read of one entry
     - Never in one cycle. The pointers meet only when the FIFO is empty, when
       nothing is read, or full, when nothing is written.
   * - record FIFO
     - records from ``u_angle`` and a summary written by the top
     - Never together. The top writes a framing-error summary only when the
       FIFO is empty and ``u_angle`` has sent its last summary.
   * - record FIFO
     - hits and summary of one tile
     - Hits occupy at most 31 of the 32 entries, so the summary has a place.
       The FIFO never holds records of two tested tiles, because a test starts
       only after the previous summary has left.
   * - ``u_angle`` staging queue
     - a position's hits and the record leaving in the same cycle
     - The position is written only if the queue held fewer than four
       positions at the start of the cycle, and the leaving record makes no
       room. Otherwise all of its hits are dropped (see Order and drops).
   * - ``u_angle`` statistics and window store
     - a new tile's ``stat_*`` and ``cfg_*`` and the last positions of the
       previous tile
     - Never together. The next test starts only after the previous summary
       has left, so ``u_angle`` has finished the previous tile.
   * - pending copy
     - a packet and the ingest load at a tile's first data beat
     - One beat moves in each cycle, and ``tready`` stays low until a packet is
       converted. A packet followed at once by a tile's first beat applies to
       that tile.

Partition interfaces
====================

Every partition has ``clk``, ``rst_n`` (synchronous, active low, registered once
inside at the pin), ``scan_en``, ``scan_in[19:0]`` and ``scan_out[19:0]``. Its
inputs are registered in the first stage and its outputs come straight from
flops. In the RTL every ``scan_out`` is tied low, and the chains are stitched
after placement.

At a partition's own pins the reset acts one edge later than at its logic,
because of the pin register. Let edge 1 be the first rising edge at which the
partition's ``rst_n`` is low. The partition ignores its inputs from edge 2
through the first edge at which ``rst_n`` is high again, and its outputs are low
from edge 2. Reset does not clear the lanes' banks, so a pass started after a
reset without a new load runs on the tile that the banks already hold.

A lane takes the next tile's writes from the edge after the one at which
``ctl_done`` is high. ``ctl_start`` must not come while a pass runs, and the lane
needs Hr of at least 1, which the configuration rules give (Tr >= 1). ``u_angle``
reads ``stat_*`` only while ``stat_valid`` is high, and latches ``cfg_*`` one edge
after the tile's first position reaches its input register. The top holds
``cfg_*`` from test start until the next test start.

cfar_lane
---------

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 68

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``wr_valid``
     - in
     - 1
     - one data beat for this lane
   * - ``wr_plane``
     - in
     - 2
     - plane p = a mod 4
   * - ``wr_row``
     - in
     - 5
     - Doppler row d
   * - ``wr_octet``
     - in
     - 3
     - octet o, range bins 8o to 8o+7
   * - ``wr_data``
     - in
     - 128
     - the beat's ``tdata``
   * - ``cfg_gr``
     - in
     - 2
     - Gr
   * - ``cfg_hr``
     - in
     - 3
     - Hr
   * - ``cfg_gd``
     - in
     - 1
     - Gd
   * - ``cfg_hd``
     - in
     - 3
     - Hd
   * - ``ctl_start``
     - in
     - 1
     - one-cycle test start, at which the lane latches ``cfg_*``
   * - ``ctl_done``
     - out
     - 1
     - one-cycle pulse when the last bank read of the pass is issued
   * - ``sum_valid``
     - out
     - 1
     - one word of the position stream
   * - ``sum_data``
     - out
     - 60P
     - plane slot j in bits 60j+59:60j, as {outer 24, guard 20, cut 16}
   * - ``ft_in_valid``
     - in
     - 1
     - feedthrough input
   * - ``ft_in_data``
     - in
     - 60P
     - feedthrough input
   * - ``ft_out_valid``
     - out
     - 1
     - ``ft_in_valid`` delayed by one register
   * - ``ft_out_data``
     - out
     - 60P
     - ``ft_in_data`` delayed by one register

Lane k holds angles 4k to 4k+3 as planes p = 0 to 3. After ``ctl_start`` the lane
sends one pass of 2,048 positions. The pass runs over entering rows e = 0 to 31,
and for each e over range r = 0 to 63, with output row d = e - Hd. For P = 4 a
position takes one valid cycle, with planes 0 to 3 in slots 0 to 3. For P = 2 it
takes two valid cycles, planes 0 and 1 and then planes 2 and 3, in slots 0 and 1.
The latency from ``ctl_start`` to the first ``sum_valid`` is the same in every
lane (see Cycle figures).

For each plane at (r, d), cut is the cell x(r, d). Guard is the sum over
abs(r'-r) <= Gr and abs(d'-d) <= Gd (20 bits), and outer the sum over
abs(r'-r) <= Hr and abs(d'-d) <= Hd (24 bits). Rows outside 0 to 31 add zero and
are not read. The values are defined for d >= 0 and Hr <= r <= 63-Hr, and may be
anything at other positions.

cfar_angle
----------

.. list-table::
   :header-rows: 1
   :widths: 24 6 14 56

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``sum0_valid`` to ``sum3_valid``
     - in
     - 1
     - position streams of lanes 0 to 3 after the link
   * - ``sum0_data`` to ``sum3_data``
     - in
     - 60P
     - as ``sum_data`` of ``cfar_lane``
   * - ``cfg_hr``, ``cfg_hd``
     - in
     - 3, 3
     - Hr, Hd
   * - ``cfg_ga``, ``cfg_ha``
     - in
     - 1, 2
     - Ga, Ha
   * - ``cfg_thr``
     - in
     - 12
     - conv(threshold)
   * - ``cfg_off``
     - in
     - 12
     - conv(offset)
   * - ``cfg_ntrain_log``
     - in
     - 12
     - LN = L(N)
   * - ``cfg_seq``
     - in
     - 5
     - sequence number of the tile
   * - ``stat_valid``
     - in
     - 1
     - one word of the statistics stream
   * - ``stat_index``
     - in
     - 5
     - word i carries the flags of row i, and for i < 16 the mean of plane i
   * - ``stat_flags``
     - in
     - 16
     - flag[a][i] in bit a
   * - ``stat_mean``
     - in
     - 12
     - mean[i], valid for i < 16
   * - ``rec_valid``
     - out
     - 1
     - a record or summary toward the record FIFO
   * - ``rec_data``
     - out
     - 46
     - a hit record, or a summary with bits 39:37 zero
   * - ``rec_last``
     - out
     - 1
     - high on a summary
   * - ``rec_ready``
     - in
     - 1
     - from a top flop, a record moves when ``rec_valid`` and ``rec_ready`` are high

Only the lanes apply the range and Doppler guards, so ``u_angle`` takes Hr and
Hd alone, to find the interior and to label the Doppler row. The top drives
``cfg_*`` with the test copy from test start, and ``u_angle`` latches them when
the tile's first position reaches its input register. The statistics stream
(32 words, index 0 to 31) is sent at test start and stored for the tile. Row
Hd, the first tested row, reaches ``u_angle`` at least 128 position times after
the first position. ``u_angle`` counts positions (e, r) itself and asserts that
the four valid inputs agree. The staging queue behind ``rec_*`` follows the
rules in Order and drops. The summary carries ``rec_last`` high, and the top ORs
the tile's flags into bits 39:37.

Lane to angle link
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Lane
     - Path to ``u_angle``
   * - ``u_lane0``
     - ``sum_*`` to ``u_lane1.ft_in_*``, ``u_lane1.ft_out_*`` to ``sum0_*``
   * - ``u_lane1``
     - ``sum_*`` to a top register in the channel west of ``u_angle``, then ``sum1_*``
   * - ``u_lane2``
     - ``sum_*`` to a top register in the channel east of ``u_angle``, then ``sum2_*``
   * - ``u_lane3``
     - ``sum_*`` to ``u_lane2.ft_in_*``, ``u_lane2.ft_out_*`` to ``sum3_*``

Every path takes two cycles from the lane's ``sum_*`` flops to the input
register of ``u_angle``, with one register between them, so the four streams
stay aligned. ``ft_in_*`` of
``u_lane0`` and ``u_lane3`` are tied low in the top, and their ``ft_out_*`` are
left open.

Scan chains
-----------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Bits of ``scan_in`` and ``scan_out``
     - Level
     - Chains
   * - 19:0
     - ``u_lane0``
     - 20
   * - 39:20
     - ``u_lane1``
     - 20
   * - 59:40
     - ``u_lane2``
     - 20
   * - 79:60
     - ``u_lane3``
     - 20
   * - 99:80
     - ``u_angle``
     - 20
   * - 111:100
     - ``cfar_top`` logic
     - 12

A chain holds at most 400 flops. ``scan_en`` also drives the test enable of
every clock gate.

Cycle figures
=============

Each interval counts the cycles from the cycle in which its first event is seen
to the cycle in which its second is seen. The figures are read from the RTL. All
but the last two were also seen in a simulation of a configuration beat and two
tiles at each size.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Interval
     - P = 4
     - P = 2
   * - cycles with ``s_axis_cube_tready`` low after a configuration beat,
       legal or not
     - 6
     - 6
   * - a good tile's last data beat to ``ctl_start`` high at the lane pins
     - 19
     - 19
   * - ``ctl_start`` at a lane pin to its first ``sum_valid``
     - 16
     - 25
   * - ``ctl_start`` to ``ctl_done`` at a lane pin
     - 2,054
     - 4,105
   * - ``ctl_done`` at a lane pin to ``s_axis_cube_tready`` high
     - 3
     - 3
   * - a position's last word at the ``u_angle`` pins to its first record on
       ``rec_valid``, with an empty queue
     - 9
     - 9
   * - a record moving on ``rec_*`` to ``m_axis_det_tvalid``, with an empty FIFO
     - 3
     - 3
   * - read of V(r) to its write in the column-sum RAM
     - 3
     - 3
   * - a summary's transfer on ``m_axis_det`` to ``ctl_start`` high at the lane
       pins, for a test that waits for it (3 in release 1.4)
     - 4
     - 4

The test of a good tile also waits for the previous summary to leave on
``m_axis_det``, which with an always-ready output has happened before the tile's
last beat. These figures give the tile periods of the specification's
throughput table.

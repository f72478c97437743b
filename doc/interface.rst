======================
haapsalu-ofe interface
======================

haapsalu-ofe takes the current frame as a luma raster and the reference frame
as one search window for each 8x8 tile, and returns one motion vector for each
tile. The raster, window and vector ports run on the core clock ``clk``. The
configuration sits in registers on the register ring, which runs on a separate
clock ``ring_clk``, and reaches the core as a whole set at the start of a
pyramid level.

Constants
=========

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - name
     - value
     - meaning
   * - ``LATENCY``
     - 272
     - cycles of ``clk`` from the last beat of a window to its vector
   * - ``BEATS``
     - 29
     - beats in a window
   * - ``SAD_COLS``
     - 12
     - parameter of the partition (12 to 16 allowed), sets the horizontal
       search range
   * - ``RING_ID``
     - 5
     - node id of the block on the register ring
   * - ``clk`` period
     - 8.417 ns
     - 118.8 MHz
   * - ``ring_clk`` period
     - 50 ns
     - 20 MHz, asynchronous to ``clk``

Ports
=====

A beat is accepted at a rising edge of ``clk`` at which both its valid and its
ready are high.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 12 12 42

   * - port
     - dir
     - width
     - clock
     - budget
     - description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - 3.4 ns
     - core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     -
     - ring clock
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - 3.4 ns
     - ring reset, active low
   * - ``pix_tvalid``
     - in
     - 1
     - ``clk``
     - 3.4 ns
     - raster beat valid
   * - ``pix_tready``
     - out
     - 1
     - ``clk``
     - 3.4 ns
     - raster beat accepted
   * - ``pix_tdata``
     - in
     - 32
     - ``clk``
     - 3.4 ns
     - four pixels, pixel n in bits 8n+7:8n, left to right
   * - ``pix_tlast``
     - in
     - 1
     - ``clk``
     - 3.4 ns
     - last beat of a line
   * - ``pix_tuser``
     - in
     - 1
     - ``clk``
     - 3.4 ns
     - first beat of a level
   * - ``win_tvalid``
     - in
     - 1
     - ``clk``
     - 4.2 ns
     - window beat valid
   * - ``win_tready``
     - out
     - 1
     - ``clk``
     - 4.2 ns
     - window beat accepted
   * - ``win_tdata``
     - in
     - 256
     - ``clk``
     - 4.2 ns
     - four 8-pixel words, lane k in bits 64k+63:64k
   * - ``win_tlast``
     - in
     - 1
     - ``clk``
     - 4.2 ns
     - last beat (beat 28) of a window
   * - ``win_tuser``
     - in
     - 1
     - ``clk``
     - 4.2 ns
     - first beat of the first window of a level
   * - ``vec_valid``
     - out
     - 1
     - ``clk``
     - 3.8 ns
     - vector present, one cycle
   * - ``vec_dx``
     - out
     - 10
     - ``clk``
     - 3.8 ns
     - horizontal motion, signed, quarter pixels
   * - ``vec_dy``
     - out
     - 9
     - ``clk``
     - 3.8 ns
     - vertical motion, signed, quarter pixels
   * - ``vec_cost``
     - out
     - 14
     - ``clk``
     - 3.8 ns
     - SAD at the best whole-pixel position
   * - ``vec_first``
     - out
     - 1
     - ``clk``
     - 3.8 ns
     - first vector of a level
   * - ``ring_in_valid``
     - in
     - 1
     - ``ring_clk``
     - 20 ns
     - ring beat valid
   * - ``ring_in_data``
     - in
     - 8
     - ``ring_clk``
     - 20 ns
     - ring beat
   * - ``ring_out_valid``
     - out
     - 1
     - ``ring_clk``
     - 20 ns
     - ring beat valid
   * - ``ring_out_data``
     - out
     - 8
     - ``ring_clk``
     - 20 ns
     - ring beat
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - 3.4 ns
     - scan shift enable, test enable of the clock gates
   * - ``test_mode``
     - in
     - 1
     - static
     - 3.4 ns
     - reset bypass, ring domain clocked from ``clk``
   * - ``scan_in``
     - in
     - 36
     - ``clk``
     - 3.4 ns
     - scan chain inputs
   * - ``scan_out``
     - out
     - 36
     - ``clk``
     - 3.4 ns
     - scan chain outputs

The budget is the input or output delay outside the block in mode ``func``,
counted from the mean clock arrival at the registers. Minimum input and output
delays are 0 ns. Inputs are driven by ``sg13g2_buf_2`` and outputs drive 20 fF.
In mode ``shift`` all ports have 16 ns in and out of the 40 ns clock. The
rule for changing ``scan_en`` within that budget is given in *haapsalu-ofe
integration notes*, section "Scan".
``ring_in_`` and ``ring_out_`` are timed on ``ring_clk``, the other synchronous
ports on ``clk``.

Raster input
============

A level is LINES lines, and each line is 2W beats, where W is the line width in
8-pixel words (register WIDTH). Beat 2m of a line carries pixels 8m to 8m+3, and
beat 2m+1 carries pixels 8m+4 to 8m+7. ``pix_tuser`` marks the first beat of a
level and ``pix_tlast`` the last beat of each line.

The block counts the beats of each line and the lines of each level from the
configuration of the level. The flags are only checked against that count (see
`Framing errors and dropped beats`_).

Inside a level the block can accept a beat in every cycle. It holds
``pix_tready`` low while its line buffer has no free place for the next word,
which happens when the raster runs ahead of the windows. It also falls for a
few cycles at a time while tiles are cut, because a tile read takes the strip
that the next word goes to. In the first eight lines of a level this happens
only in line 7. ``pix_tready`` comes
straight from a register, and the raster is slower around a level start:

- Between levels, ``pix_tready`` stays low until a beat is presented, and the
  block decides on that beat in the next cycle. A discarded beat takes 3
  cycles, and a ``pix_tuser`` beat is accepted 2 cycles after it is first
  presented at the earliest.
- After the ``pix_tuser`` beat is accepted, ``pix_tready`` is low for exactly
  two cycles, so the second beat of the level is accepted 3 cycles after the
  first at the earliest.

Window input
============

Window j belongs to tile j of the level and is 23 rows of 40 pixels of the
reference frame. The window source cuts it at the tile origin plus
(BIAS_X - 16, BIAS_Y - 8) pixels. The block does not check the origin, and
clamping at the frame edges is left to the source.

The window is 115 words. Word w = 5r + c (row r from 0 to 22, column c from 0
to 4) holds pixels 8c to 8c+7 of row r, pixel n in bits 8n+7:8n. Beat b carries
words 4b to 4b+3 in lanes 0 to 3. Beat 28 carries words 112 to 114 in lanes 0 to
2, and its lane 3 is ignored. ``win_tlast`` marks beat 28, and ``win_tuser``
marks beat 0 of window 0 of a level.

Windows arrive in tile order, one for each tile of the level. No windows are
sent for the tail lines of a level.

``win_tready`` is low while any of these holds:

- tile j has not yet been cut from the raster and sent to its partition, which
  blocks all beats of window j,
- the partition that owns window j has no free staging place,
- the beat is the last of window j and partition j mod 4 is not yet open for it.

The window stream therefore cannot run ahead of the raster, and the raster
cannot run far ahead of the windows. Your sources must serve the two streams
independently, because a reader that holds back the raster until a window is
taken will deadlock.

Acceptance rate
---------------

When the partition that owns window j is idle, which is the case once the
vector of its previous window has left ``vec_``, and ``win_tvalid`` stays high
from beat 0, the block accepts five beats in every six cycles. Beat 28 is then
accepted at most 34 cycles after beat 0, so the whole window takes at most 35
cycles. The limit is set by the return of staging credits from the partition.

While the owning partition still searches, only one of its four banks is free
in most cycles, and the window is accepted as fast as the partition drains its
staging buffer. With both streams at full rate over full-width bands, a window
and its vector follow every 66.46 cycles on average (the testbench's
``workload`` run in sign-off's bench check, runs r19 and r20), 1.54 cycles inside the
68-cycle tile interval.

While the block waits for window 0 of a level that is not yet ready,
``win_tready`` rises only for a beat that is already presented, so a
``win_tuser`` beat is never accepted early. Each discarded beat then takes two
cycles. The level is ready once tile 0 has been sent to its partition, which
happens 14 cycles after the raster beat that completes tile 0 (the second beat
of line 7, column 0) is accepted, and no stall of either stream delays it. A
``win_tuser`` beat that is already waiting is then accepted two cycles later.
Once the level is ready, discarded beats take one cycle each. ``win_tready``
stays high after an accepted beat and falls after a cycle in which no beat is
presented, so back-to-back beats take one cycle each and a beat after an idle
cycle takes two.

Search
======

Let T[i][k] be pixel k (0 to 7) of row i (0 to 7) of the tile, and W[r][x]
pixel x (0 to 39) of row r of its window. The cost of whole-pixel position
(h, v) is::

    SAD(h, v) = sum over i = 0..7, k = 0..7 of |T[i][k] - W[v + i][h + k]|

which takes 14 bits (at most 16,320). The search covers v from 0 to 15 and h
from 16 - ``SAD_COLS`` to 15 + ``SAD_COLS``. At 12 columns that is h from 4 to
27, 24 positions in the middle of the window, and window pixels x = 0 to 3 and
x = 35 to 39 take no part in any match.

The minimum is the smallest SAD. Of several equal costs, the first in scan
order wins, with v ascending and then h ascending.

Subpixel fit
------------

The fit is made on each axis from the minimum cost m and its two neighbours on
that axis, a at h - 1 (or v - 1) and b at h + 1 (or v + 1). With n = a - b
(signed) and d = a + b - 2m (not negative), the fraction q in quarter pixels
is

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - condition
     - ``|q|``
   * - ``d = 0`` or ``4|n| < d``
     - 0
   * - ``d <= 4|n| < 3d``
     - 1
   * - ``4|n| >= 3d``
     - 2

and q takes the sign of n. This rounds the vertex of the parabola through the
three costs, n / 2d pixels, to the nearest quarter.

q is 0 on an axis where the minimum lies at the edge of the search (h at either
end, v = 0 or v = 15). Both fractions are 0 while SUBPIX_EN is 0.

Vector
------

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - field
     - value
     - range
   * - ``vec_dx``
     - 4 (h - 16 + BIAS_X) + qx
     - -304 to 296
   * - ``vec_dy``
     - 4 (v - 8 + BIAS_Y) + qy
     - -160 to 152
   * - ``vec_cost``
     - SAD(h, v) at the minimum
     - 0 to 16,320

The ranges hold at 12 columns. In general ``vec_dx`` runs from
-4 (``SAD_COLS`` + 64) to 4 (``SAD_COLS`` + 62), which is -320 to 312 at 16
columns. Without the bias, motion of -12 to +11 pixels is found horizontally
and -8 to +7 pixels vertically. No fraction is added at the ends of the search,
so the extreme values are whole pixels.

Vector output
=============

``vec_valid`` is high for one cycle for each tile, in tile order. If the last
beat of window j is accepted at a rising edge of ``clk``, vector j is sampled
with ``vec_valid`` high at the rising edge ``LATENCY`` cycles after it. This
holds for all vectors, at level starts and under any stalls of the input
streams. ``vec_dx``, ``vec_dy``, ``vec_cost`` and ``vec_first`` are defined
only while ``vec_valid`` is high. ``vec_first`` is high with the vector of tile
0 of each level.

There is no ready, and you must take each vector as it comes. Because a window
is 29 beats, two vectors are at least 29 cycles apart.

Levels and bands
================

A level has floor(LINES / 8) bands and W x floor(LINES / 8) tiles. Tile
j = bW + c (band b, column c) is pixels 8c to 8c+7 of lines 8b to 8b+7. Tile
numbers restart at 0 with each level. The lines past the last whole band (the
tail) are accepted and discarded, and no tiles are formed from them.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - level
     - WIDTH
     - LINES
     - bands
     - tiles
     - tail lines
   * - 0 (1920 x 1080)
     - 240
     - 1080
     - 135
     - 32,400
     - 0
   * - 1 (960 x 540)
     - 120
     - 540
     - 67
     - 8,040
     - 4

Level start
-----------

A level starts when its ``pix_tuser`` beat is accepted. That beat is held
(``pix_tready`` low) until all three of these hold:

- a committed set is pending (STATUS SET_PENDING) and its RUN bit is 1,
- the previous level is complete, which means that all of its lines have
  been taken and its last vector has left ``vec_``. This is always true after a
  core reset,
- at least 9 cycles have passed since the pending set arrived in the core,
  because the level's tile count is computed in the 8 cycles after each
  commit.

When the beat is accepted, the pending set becomes the active set, SET_PENDING
and the level's counters are cleared, and BUSY is set. The beat itself is the
first beat of the new level. A level therefore cannot mix two sets or run with a
set that you have only partly written.

Window 0 of the new level, the beat with ``win_tuser``, is held until tile 0 of
the new level has been sent to its partition.

The level is complete, and BUSY returns to 0, when all LINES lines have been
taken and the vector of its last tile has left ``vec_``.

Between levels
--------------

After the last line of a level, raster beats without ``pix_tuser`` are accepted
and discarded, and DROP is set. After the last window of a level, window beats
without ``win_tuser`` are treated the same way. The same holds after a core
reset. A source that was cut off in mid-line or mid-window can therefore finish
its transfer without hanging, and its stale beats are not matched to the new
level. Discarded beats are not checked for framing.

Register ring
=============

Packets
-------

A packet is three bytes, each a beat with ``ring_in_valid`` high. Beats of one
packet may have gaps between them. The node counts valid beats modulo 3 from its
reset, so the first beat after a ring reset is byte 0 of a packet.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - byte
     - bits
     - content
   * - 0
     - 7
     - READ: 1 for a read, 0 for a write
   * - 0
     - 6
     - DONE: set by the node that executed the packet
   * - 0
     - 5:4
     - passed on unchanged
   * - 0
     - 3:0
     - node id
   * - 1
     - 7:0
     - register address
   * - 2
     - 7:0
     - write data, or read data on the way out

A beat sampled on ``ring_in_`` at a rising edge of ``ring_clk`` is sampled on
``ring_out_`` at the second rising edge after it, gaps included. A packet whose node id is ``RING_ID``
and whose DONE bit is 0 is executed. A write updates the register with byte 2,
and a read replaces byte 2 with the value of the register. The node sets DONE
in byte 0 as the packet leaves. Byte 0 leaves before the address has arrived, so
DONE is set for any address, including unused ones. All other packets pass
unchanged.

A write takes effect when its byte 2 passes the node, so a read in any later
packet returns the new value.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 8 14 10 10 58

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0x00
     - CTRL
     - rw
     - 0x06
     - bit 0 LEVEL, bit 1 SUBPIX_EN, bit 2 RUN, bits 7:3 read 0
   * - 0x01
     - WIDTH
     - rw
     - 0xF0
     - line width in 8-pixel words, 4 to 255 (reset 240)
   * - 0x02
     - LINES_LO
     - rw
     - 0x38
     - LINES bits 7:0
   * - 0x03
     - LINES_HI
     - rw
     - 0x04
     - bits 2:0 are LINES bits 10:8, bits 7:3 read 0. LINES is 8 to 2047
       (reset 1080)
   * - 0x04
     - BIAS_X
     - rw
     - 0x00
     - bits 6:0 horizontal search bias in pixels, signed (-64 to 63), bit 7
       reads 0
   * - 0x05
     - BIAS_Y
     - rw
     - 0x00
     - bits 5:0 vertical search bias in pixels, signed (-32 to 31), bits 7:6
       read 0
   * - 0x06
     - COMMIT
     - w, r
     - 0x00
     - write bit 0 = 1 to commit the set, bit 1 = 1 to clear the sticky flags.
       Read bit 0 and bit 1 as the commit and clear requests not yet
       acknowledged by the core, bits 7:2 read 0
   * - 0x07
     - STATUS
     - r
     - 0x00
     - state of the core, below
   * - other
     -
     -
     -
     - writes are ignored, reads return 0

LEVEL is only reported back (STATUS ACTIVE_LEVEL) and does not change the
search. WIDTH and LINES outside their ranges must not be committed, because the
block's behaviour with them is not specified. Writing 0 to a COMMIT bit has no
effect, and a request cannot be withdrawn. Writes to STATUS are ignored.

.. list-table::
   :header-rows: 1
   :widths: 8 20 12 60

   * - bit
     - STATUS field
     - kind
     - meaning
   * - 0
     - TAG_ERR
     - sticky
     - a vector arrived at the collector out of order
   * - 1
     - WIN_FRAME_ERR
     - sticky
     - a window framing error
   * - 2
     - PIX_FRAME_ERR
     - sticky
     - a raster framing error
   * - 3
     - DROP
     - sticky
     - raster or window beats were discarded while waiting for a
       ``pix_tuser`` or ``win_tuser`` beat
   * - 4
     - SET_PENDING
     - level
     - a committed set waits in the core for the next level start
   * - 5
     - ACTIVE_LEVEL
     - level
     - LEVEL of the set in use
   * - 6
     - BUSY
     - level
     - a level is in progress
   * - 7
     - CORE_READY
     - level
     - the core has received a set since its reset

The sticky flags are cleared by a clear request or a core reset. Each STATUS
bit passes through a separate synchronizer into the ring domain, so two bits
that change together in the core can appear one ``ring_clk`` cycle apart. A
read returns each bit as the core held it about one ``ring_clk`` cycle before
the rising edge at which byte 2 of the read is sampled on ``ring_in_``, and a
bit that changes near that time can read either way.

TAG_ERR checks the order of the vectors inside the block. It is not set in
normal operation, including after resets.

Configuration transfer
======================

Writing the configuration registers (0x00 to 0x05) changes nothing in the core.
To hand a set over, you write 1 to COMMIT bit 0. When the transfer starts, the
ring takes a snapshot of registers 0x00 to 0x05 and sends it to the core in one
four-phase request and acknowledge handshake. The core stores the set as its
pending set, sets SET_PENDING and CORE_READY, and acknowledges. COMMIT bit 0
reads 1 until the acknowledgement has reached the ring. The next level start
copies the pending set into the active set.

Writing 1 to COMMIT bit 1 clears the core's sticky flags by the same kind of
transfer, and COMMIT bit 1 reads 1 until it is acknowledged. Both bits can be
written at once and then go in one transfer. After a COMMIT bit reads 0 again, a
STATUS read in a later packet shows the result. A clear alone carries no set.
It changes neither SET_PENDING nor CORE_READY and is not a committed set.

The ring keeps the last set that you committed. A set counts as committed once
the core has acknowledged its transfer. When the ring sees CORE_READY at 0
after a set has been committed since the ring's reset, and no transfer is in
flight, it sends that set again. COMMIT bit 0 stays 0 during a resend. A
commit that is waiting to start goes in place of the resend. After a core reset alone, the core thus gets
back the last committed set as its pending set, whether or not a level had
already taken it, and you need not write it again.

To run a sequence of levels:

#. Release both resets.
#. Write CTRL, WIDTH, LINES_LO, LINES_HI, BIAS_X and BIAS_Y for the first level,
   with RUN = 1, then write 1 to COMMIT.
#. Start both streams. The level starts when its ``pix_tuser`` beat is
   accepted, and SET_PENDING returns to 0.
#. While a level runs, write the next level's set and commit it. It waits as
   the pending set.
#. To stop after the current level, commit nothing, or commit a set with
   RUN = 0. The next ``pix_tuser`` beat then waits.

Resets
======

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its domain. The domain leaves reset at the second rising
edge of its clock after the pin rises (counting from the first edge that meets
the recovery time), and acts from the third edge on.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - returns to reset
     - is kept
   * - ``rst_n`` alone
     - all registers of the core domain: no level in progress, shadow and
       active sets at the register reset values, SET_PENDING 0, CORE_READY 0,
       sticky flags 0, partitions idle, vectors not yet presented dropped
     - ring registers, and the last committed set, which the ring resends
   * - ``ring_rst_n`` alone
     - ring registers at their reset values, no set committed, handshake idle,
       byte count at 0
     - the core's sets and a level in progress, which carries on
   * - both
     - both of the above
     - nothing but the SRAM contents

SRAM contents are not cleared, because no word is read before it is written.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - reset
     - minimum length
     - ports from assertion until the domain leaves reset
   * - ``rst_n``
     - 2 cycles of ``ring_clk``
     - ``pix_tready`` and ``win_tready`` low, ``vec_valid`` low
   * - ``ring_rst_n``
     - 2 cycles of ``ring_clk``
     - ``ring_out_valid`` low, beats on ``ring_in_`` ignored

The assertion clears all flip-flops of the domain at once, the synchronizer
stages included. For ``ring_rst_n`` the minimum length only has to reach them
all with margin. ``rst_n`` must also outlast the ring's view of the handshake.
The ring's acknowledge synchronizer has two stages, so the ring can still act on
an acknowledge from before the core reset at the second rising edge of
``ring_clk`` after the reset starts, and it drops its request at that edge. A
core reset of 2 ``ring_clk`` cycles ends after it, so the core never takes a
request again that the ring has already counted as done. A transfer or a resend
that meets a core reset of at least this length gives the core the set exactly
once after the reset, from that transfer if the ring had not yet seen its
acknowledge, and otherwise from the resend that follows. A transfer cut by a
ring reset delivers the whole set or nothing.

After a ring reset, the first beat taken is one present at the third rising
edge of ``ring_clk`` after ``ring_rst_n`` rises, and it is byte 0 of a packet.
Start each packet after the reset. A packet cut by a ring reset is lost and
must be sent again from byte 0.

After a core reset, ``pix_tready`` and ``win_tready`` follow the rules above
from the first edge at which the domain acts. Raster and window beats without
``pix_tuser`` or ``win_tuser`` are accepted and discarded (DROP). The
``pix_tuser`` beat waits until a set is pending, which the ring's resend
provides when a set has been committed since the ring's reset. The next level
runs with the last set that you committed, so restart both readers at the level
of that set. The interrupted
level does not complete, and its missing vectors are not sent.

While ``test_mode`` is 1, both synchronizers pass their pins straight through.

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 22 32 46

   * - resource
     - requests
     - outcome
   * - a ring register
     - a write and a read in different packets
     - Packets execute one at a time in ring order. A read returns the value
       of the last write before it.
   * - a configuration register
     - a write while a transfer is in flight
     - The register changes at once. The transfer carries its snapshot, and
       the new value goes with the next commit.
   * - the handshake
     - a COMMIT write while a transfer is in flight
     - The request waits, and starts when the transfer ends, with the register
       values at that time.
   * - the handshake
     - more COMMIT writes before a waiting request starts
     - The requests merge into one transfer that carries all requested bits.
   * - the handshake
     - your commit and the ring's resend ready in the same cycle
     - Your commit goes, and it also serves as the resend.
   * - the pending set
     - a second commit before a level takes the first
     - The later set replaces the earlier one.
   * - the pending set
     - a commit arriving in the core while a level start is decided
     - The commit is held for the two cycles in which the start is decided and
       the ``pix_tuser`` beat is accepted. The level takes the earlier pending
       set, and the new set becomes pending.
   * - a sticky flag
     - a clear arriving in the core in the cycle of a new error
     - The flag is set, so the new error is not lost.
   * - the level start
     - a ``pix_tuser`` beat while the previous level is incomplete or no set
       with RUN = 1 is pending
     - The beat waits with ``pix_tready`` low.
   * - window 0 of a level
     - the ``win_tuser`` beat before tile 0 of the level has been sent
     - The beat waits with ``win_tready`` low.
   * - window j
     - beats of window j before tile j has been sent
     - The beats wait with ``win_tready`` low.
   * - the ring-to-core transfer
     - a core reset of at least its minimum length during the transfer or a
       resend
     - The set reaches the core whole and exactly once after the reset, from
       this transfer or from the resend that follows.
   * - the ring-to-core transfer
     - a ring reset during the transfer
     - The core takes the whole set or nothing, and keeps its sets.
   * - a line buffer strip
     - a raster write and a tile read in one cycle
     - The read goes, and the write waits while the cutter reads that strip,
       so ``pix_tready`` can fall.
   * - a window bank
     - a staged write and a search read in one cycle
     - The read goes, the write waits. Not seen at the ports.
   * - ``vec_``
     - vectors of two partitions
     - Cannot meet, because vectors leave a fixed time after their last beats.

Framing errors and dropped beats
================================

The block counts the beats of each window and each line and uses the data as
counted. A flag that disagrees with the count only sets an error.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - condition
     - flag
     - counting
   * - ``win_tlast`` on a beat other than beat 28
     - WIN_FRAME_ERR
     - carries on
   * - ``win_tlast`` missing on beat 28
     - WIN_FRAME_ERR
     - the window ends
   * - ``win_tuser`` on a beat other than beat 0 of window 0 of a level
     - WIN_FRAME_ERR
     - carries on
   * - ``pix_tlast`` on a beat other than the last of a line
     - PIX_FRAME_ERR
     - carries on
   * - ``pix_tlast`` missing on the last beat of a line
     - PIX_FRAME_ERR
     - the line ends
   * - ``pix_tuser`` on a beat inside a level
     - PIX_FRAME_ERR
     - carries on
   * - a beat without ``pix_tuser`` or ``win_tuser`` while the stream waits
       for one
     - DROP
     - the beat is discarded

Test ports
==========

Hold ``scan_en`` and ``test_mode`` at 0 in normal operation. The scan chains
and the test modes are described in *haapsalu-ofe integration notes*, section
"Scan".

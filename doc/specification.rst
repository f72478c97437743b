==========================
haapsalu-ofe specification
==========================

haapsalu-ofe is the block-matching optical-flow engine of the driver-assistance
vision processor. It reads each pyramid level of the current frame as a luma
raster, cuts it into 8x8 tiles, and searches for each tile the best match in a
40 x 23-pixel window of the reference frame. It returns one vector for each
tile, in tile order, with dx and dy in quarter pixels and the sum of absolute
differences (SAD) at the best position. The block is built on IHP SG13G2 at
118.8 MHz and closed at automotive grade (AEC-Q100 Grade 2, 15-year mission
profile).

What you see at the ports and registers is specified in *haapsalu-ofe
interface*. This document describes how the block is built and why its sizes,
budgets and floorplan are what they are. Figures marked as estimates come from
planning and are replaced by measured ones in the run records as the builds
complete.

Targets
=======

The slow corner is 1.08 V and 125 C, with OCV and the aging derate of the
qualified setup (see `Qualified setup`_). Hold is also checked at the fast
corner, on fresh silicon.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - target
   * - core clock
     - 118.8 MHz (8.417 ns), 1.6 times the camera's 74.25 MHz pixel clock
   * - tile interval
     - 68 cycles or better, sustained
   * - latency, last window beat to vector
     - at most 280 cycles, the same for all tiles
   * - uncertainty
     - setup 250 ps, hold 50 ps
   * - maximum transition
     - 1.0 ns on data nets, 0.5 ns on clock nets
   * - core clock tree, through the hierarchy
     - skew within 0.6 ns, insertion delay within 5.1 ns
   * - utilization
     - 52% in the partition (1.5:1), 50% in the top (1.6:1, long side east-west)
   * - channels between partitions
     - plain, at most 40 um wide
   * - routing layers
     - Metal1 to TopMetal1 in the partition, TopMetal2 added at the top
   * - static IR drop
     - 3% per rail for both levels together
   * - size (estimate)
     - about 17,000 cells in each partition, 11,000 in the top, 79,000 in
       all, with 20 SRAMs
   * - scan
     - full scan, eight chains per partition and four in the top, the longest
       and the shortest chain of a level within 10%, shift at 25 MHz

Hierarchy and names
===================

The top level is ``ofe_top``. It holds the raster intake, the line buffer, the
tile cutter, the window steering, two bus stages, the collector and the register
ring. The search runs in ``ofe_part``, which is hardened once and placed four
times as ``u_part0`` (north-west), ``u_part1`` (north-east), ``u_part2``
(south-west) and ``u_part3`` (south-east). Tile j of a level belongs to
partition j mod 4.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top level, sign-off level
     - ``ofe_top``
   * - partition, sign-off level
     - ``ofe_part``, instances ``u_part0`` to ``u_part3``
   * - clocks
     - ``clk`` (core), ``ring_clk`` (register ring, asynchronous)
   * - resets
     - ``rst_n`` (core domain), ``ring_rst_n`` (ring domain)
   * - modes
     - ``func``, ``shift``
   * - corners
     - ``slow_1p08V_125C`` (setup, aged), ``typ_1p20V_25C``,
       ``fast_1p32V_m40C`` (hold, fresh)
   * - sizing parameter
     - ``SAD_COLS`` of ``ofe_part``, 12 in the build, 12 to 16 allowed

Data flow
=========

The raster enters at the west edge, two 32-bit beats at a time are packed into
one 64-bit word, and the words are written into the line buffer. When the eight
lines of a tile column are in, the cutter reads the tile and passes it to the
steering. The steering sends the tile on the tile bus and its window on the
window bus to the owning partition. Each bus leaves the steering as two copies,
one for the north pair of partitions and one for the south pair, each with one
register stage in its band. The partition stores the window in its banks, runs
the search and returns the vector to the collector, which drives ``vec_`` at the
east edge.

Top units
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``ofe_pix_in``
     - Takes the raster under backpressure, packs beat pairs into words,
       counts beats and lines, discards tail lines and stray beats, and checks
       the framing.
   * - ``ofe_line_buf``
     - Holds one band of eight lines in four 512x64 strips, with the in-place
       addressing described below. It stalls the raster while the next word's
       place has not been freed by the cutter, and while the cutter reads the
       strip that the next word goes to.
   * - ``ofe_tile_cut``
     - Reads the eight words of one column of the band (one per line) and sends
       them as the eight rows of a tile. The words can fall in any strip, so a
       tile takes up to eight read cycles.
   * - ``ofe_win_steer``
     - Registers ``win_`` at the west edge, counts beats, and sends tile j and
       window j to partition j mod 4 against that partition's credits. It
       accepts no beat of window j before tile j has been sent, and accepts the
       last beat of window j only while the partition is open (see
       `Latency budget`_).
   * - ``ofe_bus_stage``
     - One register stage each way on the buses of one band. Two copies, in
       the north and south bus bands.
   * - ``ofe_collect``
     - Registers the partitions' outputs in a channel register, checks each
       vector's tag against the expected order, and drives ``vec_``.
   * - ``ofe_level_ctrl``
     - Core side of the configuration handshake. Holds the shadow and active
       sets, the level-start rule, the sticky error flags and the status sent to
       the ring.
   * - ``ofe_ring``
     - Ring node in the ring clock domain. Holds the registers, executes
       packets, and sends committed sets to the core.

Clock gates, synchronizers and SRAMs are used only through the wrappers
``ofe_clock_gate`` (``sg13g2_slgcp_1``), ``ofe_sync`` (two flip-flops),
``ofe_reset_sync``, ``ofe_clock_mux``, ``ofe_sram_512x64`` and
``ofe_sram_64x64``.

The top units also make these choices, which the ports do not show:

- A strip read always goes ahead of a raster write in the same cycle, and the
  write waits while reads take its strip. The cutter reads the rows of a tile
  back to back, so the two-word queue in front of the strips can fill and the
  raster then stalls too. The cutter keeps four row slots, reads still in flight
  included, and can cut one tile every 10 cycles on its own.
- ``level_start`` pulses two cycles after the ``pix_tuser`` beat is accepted.
  The active set is copied one cycle after the beat, so ``level_tiles`` and the
  ``cfg_*`` outputs are valid in the cycle of the pulse and hold until the next
  level.
- WIDTH times the band count is formed one bit a cycle in the 8 cycles after
  each commit, which is why a level cannot start until 9 cycles after its set
  arrived.
- The ring's payload register is never reset, so a ring reset cannot change it
  while the core may still be reading it.
- Each clock gate in front of registers with a reset is held open while the
  reset is asserted (enable or not ``rst_n``). The reset then acts even in a
  two-state simulation that never sees a falling edge of the reset.

Partition units
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``ofe_part_in``
     - Registers both buses at the pins. Keeps two tile buffers (current and
       next) and a staging buffer of four window beats. Returns a window credit
       for each freed staging beat and a tile credit for each freed tile
       buffer, and tells the steering ahead of time when the current search
       will end (``pw_open``). The rows of a tile may arrive with gaps, and
       ``pt_last`` marks row 7.
   * - ``ofe_win_bank``
     - Four 64x64 banks with their read and write ports.
   * - ``ofe_sad_ctrl``
     - Steps the search and drains staged words into banks that are not read
       in that cycle.
   * - ``ofe_sad_array``
     - Registers the 24-pixel read and the tile row. ``SAD_COLS`` columns each
       form eight absolute differences, an adder tree and two 14-bit
       accumulators, one for each pass.
   * - ``ofe_min_sub``
     - Keeps the running minimum, its position and its four neighbours' costs,
       and makes the quarter-pixel fit without a divider.
   * - ``ofe_part_out``
     - Registers the vector with a 4-bit tile tag for the collector. ``pv_tag``
       counts the partition's vectors since its reset, modulo 16.

Line buffer
===========

A band is eight lines of W words (W = 240 at level 0, 120 at level 1), 8W words
in all, and the four strips hold 2048. If each line had a fixed slot, line 8b+8
could overwrite line 8b only behind the cutter, and the first tile of band b+1
would wait for six more lines after the last tile of band b. That gap is 2,882
cycles at level 0 and would raise the mean interval there to 79 cycles.

The line buffer therefore stores each band in the places that the previous
band's cuts free. With M = 8W - 1, word k of band b (k = W x line + column) is
stored at address (k x s(b)) mod M, and word M at address M. The stride starts
at s(0) = 1 with each level and steps as s(b+1) = (W x s(b)) mod M. Linear
address A selects strip A[10:9] and row A[8:0].

Because 8W is 1 modulo M, writing k = 8q + r gives W x k = Wr + q (mod M). Word
k of band b+1 therefore lands where band b kept its word of line r, column q,
which belongs to tile q = floor(k/8). Band b+1 fills the buffer in the order in
which band b's tiles are cut. Tile 0 of band b+1 is complete with its word 7W,
which replaces a word of tile floor(7W/8) of band b, so at level 0 it can be
cut as soon as tile 210 of band b has been cut. The cutter does not wait at a
band boundary, and the raster waits only for the cutter.

Window banks and the search
===========================

A window is 23 rows of five 8-pixel words, 115 words in row-major order
(w = 5r + c), sent four words to a beat in 29 beats. Word w is stored in bank
(r + c) mod 4 at address 32h + (w >> 2), where h selects the half that holds the
current or the next window. Because 5r + c and r + c are equal modulo 4, lane k
of every beat goes to bank k, at the beat number as address. Each half uses 29
of its 32 addresses.

The search runs through vertical position v (0 to 15), then block row i (0 to
7), then pass p (0, 1). For window row r = v + i, pass 0 reads words 0 to 2 from
banks r, r+1 and r+2 (mod 4), and pass 1 reads words 3 and 4 from banks r+3 and
r and reuses word 2 from the cycle before. Pass 0 covers positions h below 16
and pass 1 those from 16 on. A search reads in 256 cycles (16 x 8 x 2), and a
bank not read in a cycle takes a staged word, 1.5 words a cycle on average. A
row of position costs is complete every 16 cycles, and the minimum unit keeps
the previous row so that the upper neighbour is at hand.

Each pixel of the registered read feeds up to eight absolute differences
across the columns, and each pixel of the tile row feeds every column. These
are the largest fanouts of the partition, and they must meet the data
transition limit at the slow corner with the aging derate.

The build uses ``SAD_COLS`` = 12 (see `Size`_). The horizontal search then
covers 2 x 12 = 24 positions, h from 4 to 27, in the middle of the same window,
with pass 0 taking h = 4 to 15 and pass 1 h = 16 to 27. The read order, the 256
read cycles and the ports do not change, and only the columns and the minimum
tree shrink.

Memories and their timing
=========================

.. list-table::
   :header-rows: 1
   :widths: 26 8 22 14 14 16

   * - macro
     - count
     - use
     - size (um)
     - read, slow corner
     - read, derated 1.113
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - line buffer strips
     - 784.48 x 191.34
     - 6.5 ns
     - 7.2 ns
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 16
     - window banks, four in each partition
     - 784.48 x 64.36
     - 5.2 ns
     - 5.8 ns

The period leaves 8.17 ns after the setup uncertainty. A strip read with its
derates, 0.30 ns of register setup and a short wire leaves about 0.5 ns, and a
bank read about 2 ns. Each SRAM output is therefore captured in a flip-flop
next to its pins, with no logic in between.

The SRAM clock pins are balanced with the registers and are not clocked early,
because 1 ns of early clock alone would exceed the 0.6 ns skew limit. Hold on
the SRAM inputs, up to 0.41 ns at the fast corner, is met with hold buffers. The
kit characterizes the SRAMs' fast view at -55 C, and that view is used at the
fast corner. ``A_DLY`` is tied high and the BIST ports are tied inactive in the
wrappers.

Throughput budget
=================

Each partition takes 272 cycles a tile, so the four together finish one tile
every 68 cycles, 1.75 M tiles/s at 118.8 MHz. Level 0 has 240 x 135 = 32,400
tiles and level 1 has 120 x 67 = 8,040. At 30 frames/s the camera needs
1.22 M tiles/s for both levels, and the block has 43% in hand.

Of its 272 cycles, a partition reads its banks in 256 and has 16 in which all
four banks are free. The window stream is in tile order, so each window must
pass ``win_`` in a slot of 68 cycles on average, and its partition must take its
115 words in that slot. During a search the partition writes 1.5 words a cycle.
The plan took a credit to need about six cycles to come back to the steering,
so that with four beats of staging a free cycle takes about 2.7 words.

For a slot of T cycles there are b = 4T - 257 free cycles, and about 12 words
can still wait in the staging buffer when the next search starts. The
partition takes the window in time when::

    1.5 (T - b) + 2.7 b + 12 >= 115

which gives T = 65.3 cycles (estimate), 4% inside the 68-cycle interval. Tiles
travel on a separate bus and take no cycles of a window slot.

The testbench's ``workload`` run measures 66.46 cycles on three full-width
level-0 bands with both streams at full rate (``SAD_COLS`` = 12, frozen RTL,
sign-off's bench check in runs r19 and r20). That is 1.54 cycles, or 2.3%, inside the
68-cycle interval. From the second band on, no two vectors are more than 67 cycles
apart, at the band boundaries included. Only the first windows of a level come
farther apart, while the partitions fill.

Credits
-------

A window credit is spent when a beat leaves the steering's input register.
That register may hold a beat other than beat 28 while it waits for a credit,
and ``win_tready`` stays a plain register. The partition plans the bank write
of each lane a cycle ahead from the search's next reads, and ``pw_credit``
pulses in the cycle of the last write of a staging slot. The steering sees the
pulse a cycle later through the band stage and can send a held beat in that
cycle. The loop is 4 cycles plus any wait for a free bank. One credit is always
on its way back, so the staging buffer never holds more than three beats, and
a window to an idle partition is accepted at five beats in six cycles.

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - credit
     - at reset
     - spent and returned
   * - window (``pw_credit``)
     - 4
     - Spent as a beat leaves the steering's input register, returned in the
       cycle of the slot's last bank write. Beat 28 is accepted only if it and
       any held beat 27 can leave at once.
   * - tile (``pt_credit``)
     - 2
     - Spent on a tile's first row. The tile buffer is freed in cycle L+1 when
       the search's last read L takes its row, ``pt_credit`` pulses at the pin
       in L+2 and reaches the steering in L+3.

A level start costs time. The new level's first tile needs seven lines and one
word, about 3,400 cycles at level 0 and 1,700 at level 1. Before that, the start
waits until the previous level's last vector has left. Each partition can hold
two tiles ahead of their windows, so that wait is estimated at no more than
eight tile slots and one latency, 8 x 68 + 272 = 816 cycles. A frame of both
levels then takes 40,440 x 68 cycles plus the two starts, about 2.76 M cycles
(estimate), against 3.96 M cycles at 30 frames/s.

Latency budget
==============

The latency runs from the cycle in which the last beat of a window is accepted
at ``win_`` to the cycle in which its vector is presented at ``vec_``.

Cycle c is the one in which the last beat is accepted. Each row gives the
cycle in which a register holds the result of the step.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - cycle
     - step
   * - c+1
     - steering input register
   * - c+2
     - steering output register (``pw_*``)
   * - c+3
     - ``ofe_bus_stage``
   * - c+4
     - partition input register, window complete
   * - c+5 to c+260
     - bank reads 0 to 255 issued, one a cycle
   * - c+261
     - banks drive the data of read 255
   * - c+262
     - bank read captured, with no logic in front of the register
   * - c+263
     - rotation into the pixel registers (two copies) and the tile row copies
       (one for each four columns)
   * - c+264
     - absolute differences and pair sums
   * - c+265
     - accumulators
   * - c+266
     - minimum tree, 24 costs to 6 (32 to 8 at 16 columns)
   * - c+267
     - minimum tree to 2
   * - c+268
     - compare with the running minimum, neighbour lookup
   * - c+269
     - fit terms (a - b, a + b - 2m) and the bias added
   * - c+270
     - quarter-pixel test, dx and dy in the ``ofe_part_out`` register
       (``pv_valid``)
   * - c+271
     - collector channel register
   * - c+272
     - ``vec_valid``

The design constant ``LATENCY`` is 272, eight cycles inside the 280 that the
tracker allows. Any stage added later comes out of those eight cycles.

The latency holds for all tiles, under load and at a level start, because the
steering accepts the last beat of window j only while partition j mod 4 is open.
The partition opens when search j-4 will have ended by the time that beat
reaches it through the buses, so search j always starts a fixed number of
cycles after the beat. Without this rule, the first windows of a level would
fill idle partitions, and window 4 would wait in the staging buffer for search 0
to end. The collector needs no reorder buffer, because each vector leaves a
fixed time after the last beat of its window and windows arrive in tile
order. Searches run back to back with no idle cycle when the windows keep
up.

The partition's ``search_open`` is high in cycle t when no complete window
waits in its input register and either no search runs or the read index is 248
or more. It is registered to the ``pw_open`` pin in t+1, the band stage passes
it to the steering in t+2, and the steering uses it to set ``win_tready`` for
t+3. A last beat accepted in c >= t+3 reaches the partition in c+4. The last
read of the previous search was in t+7 or earlier, so the new search always
starts in c+5. 248 is the smallest index that keeps the latency fixed. At 247
a vector comes late in simulation, and 249 also keeps the latency but opens the
partition a cycle later.

Partition port budgets
======================

Each port of ``ofe_part`` meets a register of the top within one cycle: the
bus stage registers, the collector's channel register, the level-control
registers and the core reset synchronizer. After the setup uncertainty a
crossing has 8.417 - 0.25 = 8.167 ns, which the budgets share between the top
and the partition.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 44

   * - mode
     - inputs
     - outputs
     - boundary
   * - ``func``
     - 0 to 4.2 ns
     - 0 to 5.0 ns
     - driven by ``sg13g2_buf_2``, 20 fF load
   * - ``shift``
     - 0 to 20 ns
     - 0 to 20 ns
     - driven by ``sg13g2_buf_2``, 20 fF load

The longest top-side input runs are from a bus stage to the far partition of
its band, about 1.3 mm, and the ``cfg_*`` and ``rst_n`` nets from the west
corridor, about 3.5 mm. With the clock-to-output delay of the top's register
they need about 3 ns (estimate). The top is therefore given 4.2 ns, and the
partition keeps 3.97 ns for its input register paths.

Outputs leave the partition from registers at its pins. The longest top-side
run goes from ``u_part0`` to the collector at the east edge, about 3.4 mm, so
the top is given 5.0 ns and the partition keeps 3.17 ns for its clock-to-output
delay and pin wiring.

In ``shift`` the top's own scan budget of 16 ns and about 4 ns of top wiring
give 20 ns in and out of the 40 ns period.

Clocks, modes and test
======================

Clocks
------

``clk`` runs at 118.8 MHz in ``func`` and 25 MHz in ``shift``. ``ring_clk`` runs
at 20 MHz and is asynchronous to ``clk``. The ring domain is clocked through
``ofe_clock_mux``, which selects ``ring_clk`` in ``func`` and ``clk`` while
``test_mode`` is 1, so all chains shift on one clock.

The core tree is balanced through the hierarchy. The top's tree is built to the
partitions' clock latency from their timing views, and skew and insertion delay
are measured over all registers and SRAM clock pins of the flat design by the
project's flat timing script. Clock trunks carry the qualified trunk rule
(double width and spacing) and have Metal4 and Metal5 as their routing
layers. Leaf
nets, which reach register, latch or SRAM clock pins, take the default rule.

In the partition a buffer at the clock pin drives the trunk, because the
builder puts its root at the middle of the sinks, 550 um from the pin. Leaf
clusters take at most eight sinks within 60 um, since the Liberty fanout
limit of 8 holds for clock nets too. The tree's cells are moved out of the
banks' pin channels to the far side of the inner bank, so only leaf nets
enter a channel, and the outer bank's clock buffer is a ``sg13g2_buf_8``.
A moved cell that drives registers in a channel, such as a leaf balancing
buffer, then drives about 100 um of leaf net across the inner bank, and a
``sg13g2_buf_2`` or ``sg13g2_buf_4`` there becomes a ``sg13g2_buf_8``.
The banks share the clock gates' branch and are balanced with the registers.

At the top the clock enters under the vertical channel. Sinks within 600 um of
the pin stay on the clock input, and so do sinks within 1000 um of it that
stand nearer it than their side's hub, since the tree builder moves a hub's
buffer to the middle of the box around its sinks and one far sink would drag
it. The others are split into a west and an east
side, and each side gets a hub at the middle of its sinks, fed by a trunk of
``sg13g2_buf_16`` every 500 um along the south band. The west trunk turns
north east of the strips, because the clock layers cannot cross a strip. A
head ``sg13g2_buf_16`` where the clock comes up the vertical channel drives one
``sg13g2_buf_8`` beside each pair of partition clock pins. The middle of the
top's own sink latencies is aligned with the partitions' registers, the
earlier partition pair gets ``sg13g2_buf_4`` stages of about 0.1 ns each, and
branches that end later than the partitions' latest register are trimmed.
The trim also delays each leaf net whose registers all arrive under the
partitions' earliest register by one stage: a copy of the net's driver cell
beside the driver, in front of the net's registers only. A stage at the
first register, as until r24, drove a far-spread net from one end (1.14 ns
of clock slew at the tree stage of r24, which its hold repair answered with
delay cells on the path into ``win_tready``); a stage in front of the
driver's input delays the buffers below the driver too (r25 trial x26).

A clock gate stands in its unit's fence, but the registers that it clocks
need not. The level control's two gates stood on the west units' fence edge
while their registers (``cfg_*``, ``level_tiles``, ``status``) lay 570 um
east, so the clock crossed that distance to the gate and back and those
registers were the top's latest sinks (4.23 to 4.34 ns on trial x25's
routed parasitics, against a limit of 4.06 ns). The clock-tree stage takes
such a gate out of its fence and puts it at the mean place of the loads of
its gated clock, before it buffers the gates (r25).

The flat timing of run r20 gives these figures at the slow corner, against the
targets of 0.6 ns of skew and 5.1 ns of insertion delay:

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - mode
     - earliest (ns)
     - latest (ns)
     - skew (ns)
     - insertion margin (ns)
   * - ``func``
     - 3.917
     - 4.306
     - 0.389
     - 0.794
   * - ``shift``
     - 3.895
     - 4.342
     - 0.447
     - 0.758

Both are met. In run r19 the skew was 0.601 ns in ``func`` and 0.667 ns in
``shift``: the clock-tree stage trims against placement parasitics, routing
moved the line-buffer capture registers 0.4 ns later, and in ``shift`` the
ring registers behind ``ofe_clock_mux`` were the earliest. The eco stage now
trims again on the routed parasitics and delays the west hub's early leaf
branch, which clocks both the level control's early registers and the ring
clock multiplexer's ``clk`` leg (see `Flow`_).

The global router treats a net that ends on a clock gate's clock pin as a leaf
net and may route it on any layer. In r16 (partition) and r17 (top) it ran 22
such nets at each level partly off Metal4 and Metal5. The clock-tree stage of
each level therefore places a ``sg13g2_buf_2`` beside the clock pin of every
clock gate whose clock net reaches no register. The net above the buffer then
reaches only buffer inputs and is kept to the clock layers, and the net into
the gate stays within the routing tiles of its two pins. The branch balancing
that follows counts the buffer's delay.

After the branches are balanced, both clock-tree stages delay every early group
of leaf sinks to within 0.05 ns and one buffer stage of the latest sink at the
slow corner. In the partition the early groups are the registers on the root's
own tree, which would otherwise arrive ahead of the gated branches and widen the
spread of the partition's registers in the flat design.

The project's clock-layer report checks the routed trunks on each level's
final layout. In runs r20 and r21 (the same layouts) it failed on 36 of 876
trunk nets in the partition and 30 of 1,035 at the top, where the detailed
router wired parts of them on Metal2 and Metal3 next to clusters of clock
buffers and routed them again in every later session, and where the top's
two root nets had Metal3 guides from the incremental global routes of the
routing stage's repairs. The flow now routes the trunks alone and fixes them
(see `Clock trunks`_). In r22's trials no trunk of the partition's final
layout and none of the top's routing stage is off the clock layers. The
clock slew on r20's layouts is at most 0.181 ns in the partition and 0.378 ns
at the top at the slow corner, against 0.5 ns, and 0.179 ns on the
partition's r22 trial layout.

Crossings between the domains carry only two kinds of signal. The
configuration set and its flags sit in a payload register that is held stable
while a four-phase request and acknowledge pass through ``ofe_sync`` in each
direction. Status bits are levels and pass through ``ofe_sync`` one by one. In
``func`` each crossing is bounded by a maximum delay of 8.417 ns without clock
latency and has no hold check.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 14 20 20 46

   * - mode
     - ``clk``
     - ``ring_clk``
     - case analysis
   * - ``func``
     - 8.417 ns
     - 50 ns
     - ``scan_en`` = 0, ``test_mode`` = 0
   * - ``shift``
     - 40 ns
     - not used
     - ``test_mode`` = 1, ``scan_en`` free

In ``shift`` only ``test_mode`` is fixed, so both shift and capture paths are
timed on ``clk`` with hold, the ring registers included. The uncertainties of
the targets apply in both modes.

Test
----

All registers are on scan chains. The top has four chains and each partition
eight, numbered as in *haapsalu-ofe integration notes*, section "Scan". The RTL
ties ``scan_out`` to 0, and the flow stitches the chains by location after
global placement.

Registers with an enable are clocked through ``ofe_clock_gate``, whose test
enable is ``scan_en``, so the gates are open during shift. While ``test_mode``
is 1, each reset synchronizer passes its pin straight through, and both reset
pins are held inactive. A 0 shifted through a synchronizer therefore cannot
clear a domain in mid-shift.

Qualified setup
---------------

The flow builds its qualified setup at build time from the installed kit and
changes none of the kit's files. It only tightens the kit, and it also sets the
transition limits of the targets.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - setting
   * - OCV, all corners
     - 5% early and late, on cells and nets
   * - aging, slow corner
     - 6% more late on cell delays, SRAMs included (1.05 x 1.06 = 1.113 late)
   * - hold
     - fast corner, without the aging derate
   * - maximum transition
     - 1.0 ns on data, 0.5 ns on clock paths, neither above the kit's limit
   * - clock trunks
     - a routing rule of twice the minimum width and spacing on Metal4 and
       Metal5, taken from the kit's technology LEF

Floorplan
=========

Utilization is the area of the standard cells and macros placed in a level
over that level's core area. A partition counts as a macro at the top.

The outline of both levels is fixed. It is derived below from the routed areas
of run r16 (partition) and run r17 (top), and the floorplan stages lay it as
constants. The earlier flow sized each core from its synthesized area with 15%
kept for the clock tree and repair, and the routed levels came out above their
targets. The partition of r16 routed at 53.7% in a die of 1609.44 x 1081.08 um,
and the top of r17 at 51.0% in a die of 5028.48 x 3148.74 um.

Each core is laid on the site grid of 0.48-um sites and 3.78-um rows. Its
height is the whole number of rows nearest to the height of a rectangle of the
target aspect, and its width is the aspect times that height, rounded up to
whole sites. The die adds 16 sites and 2 rows of margin on each side. Sign-off
holds each die to the area and aspect ranges given below. The project's
floorplan check measures the utilization of each placed level at its fixed
outline and accepts from 6 points below the target to 2 above, since the clock
tree and repair add cells after placement.

Size
----

The sizes below come from the synthesis stage of the flow (``make part-synth``
and ``make top-synth``). Logic cells are counted without buffers and tie cells,
and the area includes the SRAMs of the level.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 12 16 30

   * - level
     - ``SAD_COLS``
     - logic cells
     - flip-flops
     - area (um2)
     - RTL
   * - ``ofe_part``
     - 12
     - 28,204
     - 5,169
     - 739,982
     - commit aba1440
   * - ``ofe_part``
     - 12
     - 28,420
     - 5,103
     - 733,866
     - before the first landing
   * - ``ofe_part``
     - 14
     - 32,505
     - 5,524
     - 798,235
     - before the first landing
   * - ``ofe_part``
     - 16
     - 34,538
     - 5,790
     - 830,557
     - before the first landing
   * - ``ofe_top``, own logic
     - 12
     - 6,551
     - 3,084
     - 785,791
     - commit aba1440

No column count comes near the planned 17,000 cells for a partition.
``SAD_COLS`` = 12 is used because it is the nearest. The four partitions and
the top then hold about 119,000 logic cells, against 79,000 in the estimate,
while the top's own logic stays below its 11,000. The plan's estimate of
20 um2 for an average cell gave a partition core of 1.04 mm2 and a top core of
10.0 mm2. The outline is set from the routed areas instead, because scan, the
clock tree and repair add cells after synthesis.

Partition
---------

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - value
   * - standard cells, routed (r16)
     - 710,133 um2
   * - four banks, 784.48 x 64.36 um each
     - 201,957 um2
   * - core at 52%
     - 1,754,019 um2, about 1622 x 1081 um at 1.5:1
   * - core on the site grid
     - 3379 sites by 286 rows, 1621.92 x 1081.08 um
   * - die
     - 1637.28 x 1096.20 um, 1.795 mm2, aspect 1.494
   * - sign-off range of the die
     - 1.770 to 1.820 mm2, aspect 1.47 to 1.53

On the laid core, r16's cells and banks come to 52.0%. The layouts of runs r19 and r20
at this outline measure 47.1% after placement and 52.9% on the final layout,
0.9 points over the target and inside the floorplan check's band of 46% to
54%.

Two banks stand at the north edge (R0, pins facing south) and two at the south
edge (MX, pins facing north), flush with the west core edge and aligned in x, so
that bit k of each bank lies above or below the same slice. In each pair a
channel of at least 40 um separates the two banks, and the outer bank's pins
face it. The outer bank's write data, address, controls and clock come along
that channel from the east on Metal3 and Metal5. Only its 64 read-data wires
cross the inner bank, on TopMetal1, which has 239 tracks over the 784-um bank at
a 3.28-um pitch.

The two pairs with their channels take 2 x (2 x 64.36 + 40) = 337 um of the
1081-um core height. The read register and the SAD columns are laid out
bit-sliced in the band of about 744 um between the pairs. The staging buffer
sits in the north-east corner beside the bus pins. The minimum unit, the output
register and the credit pins sit at the east end of the south edge, whose pins
take its last 200 um.

.. list-table::
   :header-rows: 1
   :widths: 75 25

   * - pins
     - edge (R0)
   * - ``pw_valid``, ``pw_last``, ``pw_data[255:0]``, ``pt_valid``,
       ``pt_last``, ``pt_data[63:0]``
     - north, east of the banks
   * - ``pw_credit``, ``pw_open``, ``pt_credit``, ``pv_valid``,
       ``pv_tag[3:0]``, ``pv_dx[9:0]``, ``pv_dy[8:0]``, ``pv_cost[13:0]``,
       ``cfg_*``, ``clk``, ``rst_n``
     - south (channel side)
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - west, between the bank pairs

Top
---

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - item
     - value
   * - the top's own standard cells, routed (r17)
     - 458,858 um2
   * - four line-buffer strips, 784.48 x 191.34 um each
     - 600,410 um2
   * - four partitions at their fixed die, 1637.28 x 1096.20 um each
     - 4 x 1,794,786 um2
   * - core at 50%
     - about 16.48 mm2
   * - core on the site grid, 1.6:1, long side east-west
     - 10698 sites by 849 rows, 5135.04 x 3209.22 um
   * - die
     - 5150.40 x 3224.34 um, 16.607 mm2, aspect 1.597
   * - sign-off range of the die
     - 16.40 to 16.82 mm2, aspect 1.57 to 1.63

The partitions form a 2 x 2 cluster toward the east, with channels of 40 um
rounded down to the grid (39.84 um between the columns, 37.80 um between the
rows). The cluster is 3314.40 x 2230.20 um. A column of about 150 um east of it
holds the collector, and the north and south bus bands are about 490 um deep.
West of the cluster about 1670 um remain, 784.48 um for the strips and about
886 um in which the buses turn and the bus stages stand at the west ends of
their bands. ``u_part2`` and ``u_part3`` are mirrored about the x axis, so the
bus pins of each partition face its outer band and its vector pins face the
horizontal channel.

::

    north: ring_*, ring_clk, ring_rst_n
    +------------------------------------------------------------------+
    |                 north bus band (u_part0, u_part1 buses)          |
    |  strip 0 (R0)          +-------------+ 40 +-------------+        |
    |  strip 1 (R0)          |  u_part0 R0 | um |  u_part1 R0 |        |
    |  pix_in  line_buf      +-------------+    +-------------+ collect |
    |  tile_cut  win_steer   ======= 40 um channel ==========          |
    |  strip 2 (MX)          +-------------+    +-------------+        |
    |  strip 3 (MX)          |  u_part2 MX |    |  u_part3 MX |        |
    |                        +-------------+    +-------------+        |
    |                 south bus band (u_part2, u_part3 buses)          |
    +------------------------------------------------------------------+
    west: pix_*, win_*     south: scan_*, clk, rst_n     east: vec_*

The west region holds the strips in two stacks of two, pins facing a central
corridor. The raster intake, line buffer, tile cutter and steering sit in the
corridor beside the ``pix_`` and ``win_`` pins. The outer strip of each stack
has a pin channel of at least 40 um between it and the inner one, fed along the
channel, because a strip can only be crossed on TopMetal1 and would otherwise
carry the outer strip's 141 wires.

The window bus (256 bits) and the tile bus (64 bits) leave the steering as one
copy for each band. The copies run east along the corridor, turn north and
south between the strips and the cluster, where nothing blocks the lower
metals, and run along their bands through ``ofe_bus_stage`` to the two
partitions of each pair. Vectors run east along the horizontal channel to the
collector. ``clk`` and ``rst_n`` enter from the south under the cluster's
vertical channel.

The layouts of runs r19 and r20 at this outline measure 49.6% after placement and 50.0%
on the final layout. The strip pin channels are 52.02 um (north) and 50.58 um
(south), at least the 40 um that the plan asks for.

A narrower definition of utilization, cells over the area that the macros leave
free, would give a core of 7.78 + 0.46 / 0.5 = 8.70 mm2, or about 3730 x 2330 um
at 1.6:1. The cluster and the strips alone need 4099 um in x, so that definition
is not used.

Power grid and IR drop
======================

The static IR-drop limit of 3% per rail covers both levels, whose drops add. It
is shared as 1.5% in the partition and 1.5% at the top, each measured from the
supply pins of its level.

The grid is the same in both levels up to TopMetal1. Metal1 rails of 0.44 um
follow the rows and reach upright TopMetal1 straps, 2.2 um wide at a pitch of
75.6 um. In the partition those straps are the supply pins. At the top,
horizontal TopMetal2 straps, 4.0 um wide at a pitch of 75.6 um, cross them,
and the TopMetal2 straps are the top's supply pins. Each SRAM has upright
Metal4 supply pins, ``VDD!`` and ``VDDARRAY!`` apart, which Metal5 straps of
2.0 um every 16 um cross and join to TopMetal1. Both SRAM supplies are tied to
``VDD``. Over each partition the
TopMetal2 straps reach the partition's TopMetal1 straps through vias, in the
openings that the partition's LEF leaves in its TopMetal1 obstruction (see
`Flow`_). The finishing stage cuts the top's own TopMetal1 straps over the
partitions and keeps only the vias on the partitions' supply pins.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - level
     - VDD (r19)
     - VSS (r19)
     - share of the limit
   * - ``ofe_part``
     - 0.094%
     - 0.094%
     - 1.5%
   * - ``ofe_top``
     - 0.110%
     - 0.108%
     - 1.5%

These are sign-off's static figures with ideal supplies at each level's pins.
Added over the two levels, the drop is 0.204% on VDD and 0.202% on VSS, which
leaves about 2.8 points of the 3% per rail.

Flow
====

The flow is written in Yosys and OpenROAD Tcl, one script per stage,
driven by make. Each stage reads the previous stage's database and writes a
new one. A stage reruns when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - stage
     - work
   * - qualified setup
     - Builds the derates, limits and clock routing rule from the kit.
   * - synthesis
     - Reads the RTL, maps to the kit's cells with a delay-oriented script,
       and keeps register names. The top is synthesized with ``ofe_part`` as a
       black box.
   * - floorplan
     - Replaces flip-flops with scan flip-flops, lays the fixed outline,
       places the macros and pins by query and cuts the rows under the
       macros and their 5-um halos. At the top it also fences the west units,
       the two bus stages and the collector.
   * - power grid
     - Builds the grid described in `Power grid and IR drop`_.
   * - placement
     - Lays a fixed protection diode beside each input port of the
       partition and each input of a partition at the top, places globally,
       stitches the chains by location, repairs the design, gives the SRAM
       inputs and the other protected pins their diodes and legalizes (see
       `Protection diodes`_).
   * - clock tree
     - Builds the tree with its trunks on Metal4 and Metal5 at double width,
       buffers the clock gates, and balances the branches and the leaves.
   * - global route
     - Gives the trunks the trunk rule and the clock layers, routes globally,
       repairs slew, load and timing on the global routes, joins the
       protection diodes back to their pins, and repairs antennas. At the top the clock tree's cells are locked through these
       repairs, Metal4 and Metal5 are obstructed over every strip except a
       band along its pins, TopMetal1 is obstructed over each inner strip, and
       the fences are taken down.
   * - trunks
     - Routes the clock trunks alone, on Metal4 and Metal5 only, repairs their
       antennas, hands those still in violation or over the antenna rule to
       the signal route and fixes the others' wiring (see `Clock trunks`_).
   * - routing
     - Routes every other net in detail around the fixed trunks, repairs
       antennas, and fixes the trunks that it routed or that the trunk stage
       handed on. At the top, up to three more antenna rounds run first
       while such a trunk is over the rule, and the stage stops if one
       still is, since a later diode cannot be wired to a fixed trunk (r25's
       trial x27 fixed one at a ratio of 497.71 and failed sign-off's
       antenna check).
   * - repair (partition)
     - Repairs slew, load, setup and hold on the extracted parasitics, joins
       the protection diodes back to their pins, and routes the touched nets
       and the leaf clock nets again. A net is touched when a cell on it is
       new, moved or resized, or when its cell pins changed, as in a pin
       swap of the setup repair, which keeps the cells and the net's pin
       count. The trunks keep their wiring. Before it, each SRAM pin over 0.45 ns of slew or over
       its load limit less a tenth on the routing stage's parasitics gets a
       buffer at the pin, since the stage's own route raised two bank data
       pins from 0.46 ns to 0.61 and 0.64 ns, over their 0.595 ns, in r23.
   * - eco (top)
     - Repairs the routed top on the routing stage's extracted parasitics,
       as described below.
   * - reroute (top)
     - Routes the nets that the eco stage left in violation again in a
       session of its own and joins the trunk-rule nets that its route
       leaves in pieces.
   * - finishing
     - Writes the report of the protection diodes, fills the empty sites,
       streams the GDS and extracts parasitics at each corner. At the top it first cuts the grid's TopMetal1 straps over the
       partitions.
   * - abstract (partition)
     - Writes the LEF and one Liberty view for each corner, each corner in an
       OpenROAD session of its own.
   * - views
     - ``make views`` writes the hand-off views of both levels (see
       *haapsalu-ofe integration notes*, section "Hand-off views").

``ofe_part`` is built first. It gives the top its LEF, one Liberty view for each
corner (each written by a separate OpenROAD run) and its GDS. The LEF obstructs
each layer that the partition uses over the whole block, except that the
TopMetal1 obstruction leaves the supply straps open, each widened by the
layer's minimum spacing of 1.64 um. Every other TopMetal1 shape of the
partition keeps at least that spacing from the straps and stays covered. The
top reads this LEF unchanged. Up to run r17 the top read a copy of it without
the TopMetal1 obstruction and blocked that layer over each partition itself,
which sign-off reported as a difference from the partition's LEF. The top is
then built with the four partitions as macros. The flat timing script reads both
levels' netlists and parasitics together.

Clock trunks
------------

The trunks are routed once, in a stage of their own, and no later stage
routes them again. Routed together with every other net, the detailed router
ran 17 of the partition's 876 trunks partly on Metal2 and Metal3 beside
clusters of clock buffers (r20), and every later router session, such as the
partition's repair stage or the top's eco stage, routed the trunks again and
left more of them off the clock layers (36 in the partition and 30 at the top
in r20). The stages therefore run in this order:

#. The global-route stage sizes up the buffers of slow register clock pins
   (see "Eco stage"), routes every net globally and repairs slew, load
   and timing on the global routes. At the top the clock tree's cells are
   locked through these repairs, because the incremental global route after
   a legalization routes each moved net again without the clock layers'
   range. In r20 the two root nets got Metal3 guides of 994 um and 626 um
   that way.
#. The trunk stage holds back every guide but the trunks', limits the
   detailed router to Metal4 and Metal5 in its first call of a new session,
   and routes the trunks alone. The router keeps the layer range of its
   first call for the whole session, pin access included, so this stage
   cannot share a session with the global route or the signal route. Trunks
   still in violation are routed again twice, and a trunk that stays in
   violation loses its wiring and is handed to the signal route (two at the
   top in r22, whose pins stand side by side beside the west hub). The stage
   repairs the trunks' antennas, once more with the flow's 20% ratio margin.
   A trunk that OpenROAD's antenna check still finds over the rule is handed
   to the signal route too: with Metal4 and Metal5 alone, the router can
   join a diode to the trunk from Metal5 only, where it does not count for
   the gate's Metal4 wire, and no later route can mend a fixed trunk. The
   stage writes, for each such trunk, which gates and diodes its wiring up
   to Metal4 joins (``trunks_antenna_joins.txt``). It writes the other
   trunks' wiring as FIXED.
#. The routing stage routes every other net in a new session. The router
   reads a FIXED net as fixed and never writes it back. It stops after 10
   iterations and routes again, with the signals, any trunk that its report
   names, and the stage fixes those and the handed-on trunks after the
   route.
#. Every later stage keeps the trunks. The antenna rounds record the fixed
   trunks' wiring before each repair and put it back afterwards, because the
   repair took the wiring off trunks that no antenna check had found over
   the rule (r22), and a diode that it adds to a fixed trunk is taken out
   again. A trunk that a stage routes itself takes its diodes before it is
   fixed, since a fixed trunk over the rule crashed the next repair (r22). The
   partition's repair stage stops with an error if it changes a trunk's
   cell. At the top, the eco stage's clock edits (trims, hub delays, resized
   clock buffers) change a few trunks: 17 in r22 and in r23's trial A, all
   by resized clock buffers, and 2 in r23's trial C, where the global-route
   stage sizes those buffers before the trunk stage. A trunk counts as
   changed when a cell on it moved or was resized, or when its pins
   changed, also at the same pin count, as when a trimmed buffer's loads
   join the trunk above it. Those lose their wiring,
   get clock-layer guides from a full global route in which every other net
   keeps its guides, are routed with the eco's other nets and are fixed
   again. The mending rounds leave fixed trunks alone,
   and a trunk in pieces or off its clock port stops the stage. In r24 the
   eco stage's late round lost the wiring of five fixed capture trunks in
   its incremental global route, whose pins and cells had not moved. The
   round therefore records every trunk's wiring before its edits, and each
   trunk that it leaves unwired on the same pins and cell places gets the
   recorded wiring back, as FIXED, right after the round's global route and
   again after its routes; every route of the eco and reroute stages does
   the same for the trunks that the route itself leaves unwired. The
   trunks' Metal4 and Metal5 segments stand as obstructions through those
   routes, but their via stacks below Metal4 are held only by wiring that
   is in place before a route: in r25's trial x27 the round put two trunks
   back after its route only, and sign-off found a Metal3 short between
   one of them and a net of that route, so the round now puts them back
   before it.

Extraction orders every wire again and writes it as ROUTED at the layer's
default width without patches, so each routed stage saves its database first
and extracts in a separate OpenROAD process on the saved copy. Before every
save, each trunk is compared with the trunk stage's record (wire type,
segments, vias and pin count), and a difference stops the stage.

The router reads a fixed trunk at the layer's default width, not at the
trunk rule's double width, and checks other nets' wires against that. In
r22's partition trial, sign-off's routing check found 21 Metal4 spacing
misses between trunks and signal wires, and its DRC 19 on Metal4 and
Metal5. A patch of full size under each trunk segment made the router see
the width, but its signal route then stalled at 65 violations, and the
antenna checker counted the patched wire twice. So, before a signal route,
each fixed trunk's segments on Metal4 and Metal5 also stand as routing
obstructions of their drawn size, grown on every side by the trunk rule's
spacing less the layer's (0.42 - 0.21 = 0.21 um). The router keeps the
layer's spacing from an obstruction, so it keeps the rule's spacing from the
trunk, as it does around a trunk that it routes itself; it reported no
violation between an obstruction and the trunk under it (r23). The obstructions are made before a
session's first signal route, from the trunks fixed then. Each save takes
them out of the database, so that no layout, abstract or GDS carries them,
and the next route of the session puts the same ones back; the routing stage
also takes them out after its first route, when it looks for trunks to
route again, and puts the same ones back before its next route. A trunk
whose wiring a stage takes off loses its obstructions. On the partition of
r23 (the flow's first build from an empty folder, stopped at the top), the
signal route reached 0 violations at its eighth iteration, counted from 0,
and sign-off's routing, DRC and LVS checks pass.

The router reads a net's wire type only when it first loads the net: in
r22's top trial the eco stage's 17 changed trunks, routed in its session and
then fixed, came back from its late round's route as ROUTED with the same
segments. Before each save, a trunk that the session fixed itself is fixed
again if its segments, vias and pins are the ones that were fixed; any other
change stops the stage. In r23's top trial the stage fixed the 17 again at
each of its three later saves, and no other trunk changed.

Protection diodes
-----------------

OpenROAD's antenna check sees a block only through its LEF view. The
partition's abstract carries no antenna figures, so at the top the router
sees neither the gates behind a partition input nor the driver behind a
partition output. An SRAM's view gives only part of the SRAM's own input
wire, so the check reads those pins' ratios too low. The flow therefore puts an ``sg13g2_antennanp`` on the net beside each of these
pins (``flow/diodes.tcl``):

- in the partition, each signal input port but ``clk``;
- at the top, each signal input of a partition but its clock, and each cell
  input that a partition output drives;
- at both levels, each signal input of an SRAM whose net is neither a clock
  net nor driven by a tie cell.

A pin's spot is 6 um outside the block's nearest edge, beyond the 5-um halo;
a port's spot is 4 um inside the core; a gate's spot is the gate's pin. Each
diode carries the pin's name in its property ``protects``.

#. Before global placement, the placement stage lays the diodes of the ports
   (partition) or of the partitions' inputs (top), FIRM on the free site
   nearest each spot, so that the placer keeps the rows by the pins free for
   them. A pin whose nearest free site lies beyond about 40 um gets its diode from
   the guard below.
#. A repair that inserts a buffer at a protected pin leaves the pin's diode
   on the net behind the buffer. Every stage that inserts cells after the
   diodes are laid therefore runs the diode guard before it legalizes: a
   diode that protects the pin and stands within 150 um of its spot joins
   the pin's net again, and a pin with no diode on its net within 150 um
   gets a new one at its spot, legalized with the other new cells. The
   guard runs in the placement stage after the port buffers (partition) or
   after legalization (top), where it also gives the SRAM inputs and the
   partitions' loads their diodes; in the global-route stage before the
   legalization and after the repairs on the global routes; in the
   partition's repair stage and twice in the top's eco stage.
#. The finishing stage writes ``diodes.rpt``: for each kind of pin, how many
   have a diode within 20 um of the spot (beside), within 150 um only
   (near), or none (missing), with the near and missing pins by name.

The routed layouts are checked for antennas with the diodes and drivers
counted only from the metal that joins them (see *haapsalu-ofe integration
notes*, section "Antenna check").

Eco stage
---------

The top has no repair stage of its own, because rerouting every clock net and
every touched net, as the partition's repair stage does, took as long at the
top as the routing stage. The eco stage edits the routed top instead and
routes only the edited nets again. Only sizing is used on setup paths, so no
net is made without parasitics. The stage works in this order:

#. Take one balancing stage off each clock branch whose registers routing
   left later than the partitions' latest register, where every register
   below the stage stays within 0.45 ns of that limit and the stage's input
   net is not a fixed trunk. The clock-tree stage makes the same trim on
   placement parasitics. A trunk that lost a buffer here would be routed
   again among the signal nets, and in r24's trial x25 the full global route
   for such a trunk stopped inside OpenROAD (``vector::_M_range_check``),
   though the same route passed on the saved database in a session of its
   own (r25).
#. Put an ``sg13g2_buf_4`` in front of each hub leaf buffer whose earliest
   register is more than 0.40 ns under the limit and whose latest stays a
   stage under it. The flat skew reads about a fifth more than the top's own
   view of it, so 0.40 ns there keeps the flat spread near 0.5 ns.
#. Size up the driver of every signal net over its slew target at the slow
   corner. The target is 0.95 ns, under the 1.0 ns limit, and 0.50 ns on a net
   into a strip or bank, whose input limit is 0.595 ns.
#. Size up the clock buffers of nets whose register clock pins reach 0.20 ns
   at the slow corner, since sign-off holds port registers to 150 ps at the
   typical corner. The global-route stage makes the same step first, on
   placement parasitics at 0.15 ns and before the global route, because a
   resized buffer changes the trunk that feeds it: done here alone, it
   changed 17 trunks in r23's trial A, 6 of which the eco's router took off
   the clock layers; with the earlier step the eco sized none (trial C).
#. Split each net still over its target at its largest driver with a buffer
   halfway between the driver and the mean place of its loads.
#. Swap each resizer hold delay cell on the worst path to an endpoint
   under 0.10 ns of setup slack for an ``sg13g2_buf_1`` on the same nets,
   where the hold slack through the cell then keeps 0.10 ns at every corner
   loaded. In r24 the clock-tree stage's hold repair, on clocks that its
   trim had mis-estimated, left three such cells (2.4 ns) on the path from
   ``u_win_steer.in_part[0]`` to ``win_tready``.
#. Size the cells of paths that miss setup.
#. Put an ``sg13g2_buf_2`` at the clock pin of each register whose data pin
   is still under 0.1 ns of setup slack, where the register's own paths out
   keep 0.3 ns and its data pin has 0.1 ns of hold slack (useful skew).
#. Put a delay cell at each data pin that hold repair left short, where its
   setup slack allows.
#. Put a delay cell at each scan input of a core register that a ring
   register (the ring's reset synchronizer included) drives, because that hop
   is a crossing in ``func`` and gets no hold repair there; and at each scan
   input of a register behind the ring clock multiplexer that a core register
   drives, because in shift the multiplexer clocks the ring later (r23's top
   trial C missed flat hold there by 0.003 ns). The second kind is found by
   its clock path, since synthesis names some ring output registers, such as
   ``config_set``, after their nets.
#. Legalize the new cells, route their nets again, and repair antennas in two
   rounds.
#. Repeat the slew sizing and splitting once with the stage's own parasitics
   (the late round).
#. Join the nets that the router left in pieces in one mending round. A
   trunk in pieces stops the stage, since the trunks keep their fixed wiring.
#. Route again the nets that the router left in violation, when they are no
   more than 20 nets.

After every route the stage checks that each clock input net still reaches
its port, and routes a net that does not again, because extraction writes such
a net without connections. These checks, the search for nets in pieces, the
mending rounds and the rounds that route violating nets again are procedures
of ``flow/ofe_top/routing_checks.tcl``, which the reroute stage reads too.

In run r20 the stage delayed one hub leaf branch, sized 49 drivers, split 48
nets, resized 20 clock buffers, delayed two registers' clocks for setup, 69
hold endpoints and 36 scan hops, and the late round sized 11 drivers and split
10 nets. The router left 70 trunk-rule nets in pieces, which the mending round
joined, and 16 violations on two nets of the late round, which it kept within
the stage's session. The reroute stage that follows routes such nets again in
a session of its own, joins the trunk-rule nets that its route leaves in
pieces (63 in r20) and keeps the database as saved after its last route,
since extraction drops the router's patches. In r20 it left no violation and
no net in pieces. Run r20 came before the trunk stage, so its trunks were
routed again in these stages.

Verification
============

The reference model and the self-checking testbench are written from
*haapsalu-ofe interface*. The model computes each vector bit for bit from the
raster, the windows and the configuration, including the band addressing. It
also times every window that reaches an idle partition without gaps in the
source, against the 35-cycle limit of the interface. The RTL carries
assertions that the staging buffer never overflows, that a bank read does not
find its word still staged, that only one partition presents a vector to the
collector in a cycle, and that a window never completes while the previous
search still needs the banks.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what it checks
   * - ``workload``
     - Three or more full-width level-0 bands with both streams at full rate.
       Reports the mean tile interval and the largest latency, checks that no
       two vectors are more than 68 cycles apart from the second band on, and
       gives the activity for power.
   * - ``level_start``
     - Window source always valid from a level start. Each vector leaves at
       ``LATENCY``, and at least eight windows reach idle partitions and are
       timed against the acceptance rate.
   * - ``frames``
     - Two frames of level 0 and level 1 at reduced size, with a partial band
       and a configuration write during the first frame.
   * - ``stalls``
     - Random stalls on both input streams.
   * - ``resets``
     - Each reset alone and both together, in mid-traffic, at the minimum
       length, from a random state and in each cycle of a transfer between the
       clocks, with an access in the first cycle after each release.
   * - ``window_resets``
     - Six core resets at the minimum length inside the delivery of a window,
       once in each partition's window, from its first beat at ``win_`` to its
       last beat on the way to the partition. The next level is queued behind
       the stale beats each time. Every vector after each reset is checked,
       vectors of all four partitions must come between two resets, and a
       whole level runs after the last one.
   * - ``reset_transfer``
     - Core resets at the minimum length at every eighth of a ``ring_clk``
       cycle of a configuration transfer (64 placements from the ring edge
       that takes byte 2 of the COMMIT write) and of a resend (64 placements
       after a first reset), with the next level's ``pix_tuser`` beat waiting
       and nothing committed after. STATUS is read while the level with the
       set runs and after it, SET_PENDING must then be 0, and no further level
       may start.
   * - ``config``
     - Level start rules, the commit of whole sets, reads of all registers.
   * - ``malformed``
     - Framing errors on both streams, and counting after them.
   * - ``edges``
     - Minima on each border of the search, ties, a flat surface, all
       subpixel values, ``SUBPIX_EN`` = 0 and extreme biases.

One of the runs also checks the band addressing over all bands of a level at
W = 240 and W = 120. Besides the sign-off command, the project's scripts
simulate scan shift through all chains of both levels, run a short four-state
simulation after reset, and measure flat timing across the hierarchy.

The four-state check (``make xcheck``) builds the RTL in Icarus with the kit's
cell and SRAM models and leaves every register unknown. It asserts both resets
before the first clock edge, releases each after its minimum length, and then
runs 200 idle cycles and one small level (four tiles) through the ring, the
raster and the windows. In every cycle from the first edge after the assertion
it checks that ``pix_tready``, ``win_tready``, ``vec_valid``, ``vec_first``,
``ring_out_valid`` and ``scan_out`` are 0 or 1, and that the vector and ring
data are known while their valid is high. Stream data is driven unknown while
its valid is low. With ``+skip_reset`` the same run fails in its first cycle.

The scan shift simulation (``make scan-part``, ``make scan-top``) traces the
chains of a level's final netlist and shifts runs of 0 and 1 longer than any
chain, then alternating and random bits, through every chain. Each output must
follow its input by the traced length. At every change of ``scan_en`` the
simulation also checks the rule of *haapsalu-ofe integration notes*, section
"Scan", against the shift budget of the level under test (16 ns at the top,
20 ns in the partition). By default ``scan_en`` rises 6 ns after a rising edge
of ``clk``. The run fails with ``SCAN_PLUSARGS=+scan_en_delay_ns=17`` at the
top and with ``+scan_en_delay_ns=21`` in the partition. The partition's run
also fails with ``+scan_en_delay_ns=0``, a change on the edge, and with
``+test_mode=0``.

Results
-------

These results are from the frozen RTL (commit f12cd6f, see `RTL freeze`_)
with the testbench as it now stands, ``window_resets`` included. The bench,
coverage and mutant figures come from sign-off's function checks,
``signoff run signoff/ofe_top.toml --only lock,design,bench,coverage,mutants``
and the same command on ``signoff/ofe_part.toml``, which pass at both levels.
The scan shift and four-state checks were run on r20's final netlists.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - check
     - ``ofe_top``
     - ``ofe_part``
   * - bench, ten runs
     - all pass, tile interval 66.46, latency 272
     - all pass, through the four instances in the top
   * - line and branch coverage
     - 100% of 879 lines, 100% of 278 branches
     - 100% of 335 lines, 100% of 100 branches
   * - mutants, all modules
     - 30 of 30 caught
     - 30 of 30 caught (29 without the partition bench)
   * - mutants, control logic
     - 20 of 20 caught
     - 20 of 20 caught
   * - four-state check
     - passes, 1,088 cycles, 4 vectors
     -
   * - scan shift, final netlists (r20)
     - passes, 4 chains of 776 to 777 flops and the partitions' 32 chains
     - passes, 8 chains of 646 to 647 flops

One partition mutant, which removes the reset of the staging lane pointers in
``ofe_part_in``, is not caught through the top. After any core reset no window
beat reaches a partition for more than 60 cycles, because a level must start
and its tile 0 must be cut, while stale lane pointers run back to the write
pointer within 7 cycles with no bank reads in the way. A reset in mid-window
leaves the pointers away from their reset value, but they catch up before the
next beat arrives, so no run through the top can catch the mutant.
``window_resets`` resets the core while each partition holds part of a
window, and with the mutant on it passes, as do the other nine runs through
the top. You can see this by running the bench that the partition's mutant
check builds (``mutants/bench0`` in the check's output folder) with
``+signoff_mutant=13``, the number that the check gives this mutant.

The partition's own bench (``ofe_part_tb``, runs ``test=start`` and
``test=stalls`` with two seeds) drives window beats from the first cycle after
a reset and catches the mutant in ``test=start``. It checks every vector
against the reference model and requires a fixed 267 cycles from a last beat
at ``pw_`` to ``pv_valid``. Note that sign-off does not count an extra bench at
a release, where the partition's figure is 29 of 30. The partition's function
check above reports that figure as 96.7% by the design's own bench alone.

RTL freeze
----------

The RTL is frozen at commit f12cd6f. Its last change holds the window
steering's credit, beat, window and tile decodes in registers beside their
counts, because the credit path into ``win_tready`` missed setup by 0.546 ns
after the top's global routing in run r12. ``make steer-proof`` shows by
induction that the steering's outputs and state are those of the previous
RTL. From the freeze on, an RTL change needs a reason from a report, a review
finding or a failing test, given in its commit, and coverage is part of CI.

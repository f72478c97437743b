==============================
haapsalu-ofe integration notes
==============================

``ofe_top`` is delivered as a hard macro with its four ``ofe_part`` partitions
placed inside. Its pins are grouped by edge so that it sits between the
frame-store readers on the west, the tracker on the east, the register ring on
the north and the test and clock distribution on the south.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - pins
     - neighbour
   * - west
     - ``pix_*``, ``win_*``
     - raster reader (alongside), window reader (across the die)
   * - east
     - ``vec_*``
     - tracker
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - register ring
   * - south
     - ``scan_*``, ``test_mode``, ``clk``, ``rst_n``
     - test control, core clock and reset

The port list, formats and budgets are given in *haapsalu-ofe interface*,
section "Ports", and the constants such as ``LATENCY`` in section
"Constants".

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 118.8 MHz
     - 25 MHz
     - Enters from the south under the partitions' vertical channel.
   * - ``ring_clk``
     - 20 MHz
     - not used
     - Asynchronous to ``clk``. While ``test_mode`` is 1 the ring domain runs
       on ``clk`` through a clock multiplexer.

The core tree is balanced through the hierarchy, partitions included, to the
skew and insertion-delay targets in *haapsalu-ofe specification*, section
"Targets". Your chip tree must allow for the block's insertion delay from the
``clk`` pin. Clock trunks inside the block run on Metal4 and Metal5 at double
width.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through a two-stage
synchronizer inside. Hold each low for at least its minimum length, and keep
both clocks running when you release them. Either reset can be used alone,
and what each one clears is given in *haapsalu-ofe interface*, section
"Resets". After a core reset alone the block restores its configuration from
the ring, so software need not act.

Hold both reset pins high during scan shift. While ``test_mode`` is 1 the
synchronizers are bypassed and each pin drives its domain directly.

Scan
====

All registers of both levels are on scan chains, and ``scan_en`` holds the
clock gates open. Shift runs at 25 MHz on ``clk`` with ``test_mode`` at 1,
which also bypasses the reset synchronizers and clocks the ring domain from
``clk``, so all chains shift on one clock.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - chains
     - level
     - registers
   * - 0 to 3
     - ``ofe_top``
     - the top level's registers
   * - 4 to 11
     - ``u_part0``
     - partition 0
   * - 12 to 19
     - ``u_part1``
     - partition 1
   * - 20 to 27
     - ``u_part2``
     - partition 2
   * - 28 to 35
     - ``u_part3``
     - partition 3

Chain n runs from ``scan_in[n]`` to ``scan_out[n]``, and the chains of each
level are balanced to the scan target of the specification. They are stitched by
location during placement, so their order is known only from the final
netlists. The RTL ties ``scan_out`` to 0, and only the final netlists carry the
chains.

In mode ``shift`` only ``test_mode`` is held by case analysis. ``scan_en`` is
left free, so both shift and capture are timed on ``clk`` with hold. The port
budgets in shift are given with the ports.

Change ``scan_en`` only while ``test_mode`` is 1, after a rising edge of
``clk`` and at least four core clock periods (33.668 ns) before the next one.
The flow times paths from ``scan_en`` over four core cycles in ``func``, and the
scan shift simulation asserts this at every change.

The SRAMs are not on the chains, and their BIST ports are tied off (see
`SRAMs`_).

Hand-off views
==============

make builds all views from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - view
     - levels
     - content
   * - GDS
     - both
     - layout of each level, the top with the partitions placed
   * - LEF
     - both
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - both
     - one view for each corner, each written by a separate OpenROAD run
   * - netlist
     - both
     - Verilog after routing, with the scan chains
   * - SPEF
     - both
     - extracted parasitics of each level
   * - SDC
     - both
     - constraints for the modes ``func`` and ``shift``

The corners are those named in *haapsalu-ofe specification*, section
"Hierarchy and names". Setup is signed off at the slow corner with the aging
derate, and hold at the fast corner on fresh silicon.

Partition
=========

``ofe_part`` is built once and placed four times. ``u_part2`` and ``u_part3``
are mirrored about the x axis. Its supply pins are on TopMetal1, it routes
Metal1 to TopMetal1, and it holds four 64x64 banks. Its pin edges are given in
*haapsalu-ofe specification*, section "Floorplan".

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - use
   * - ``clk``, ``rst_n``
     - in
     - 1
     - core clock, reset from the top's core reset synchronizer
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - scan control
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - the partition's eight chains
   * - ``pw_valid``, ``pw_last``
     - in
     - 1
     - one window beat, from the band's bus stage
   * - ``pw_data``
     - in
     - 256
     - window beat data
   * - ``pt_valid``, ``pt_last``
     - in
     - 1
     - one tile row, from the band's bus stage
   * - ``pt_data``
     - in
     - 64
     - tile row data
   * - ``pw_credit``
     - out
     - 1
     - pulse for each freed staging beat (four credits at reset)
   * - ``pw_open``
     - out
     - 1
     - a last window beat accepted now at the steering will find the
       previous search done
   * - ``pt_credit``
     - out
     - 1
     - pulse for each freed tile buffer (two credits at reset)
   * - ``pv_valid``
     - out
     - 1
     - vector present
   * - ``pv_tag``
     - out
     - 4
     - count of this partition's vectors since reset, modulo 16
   * - ``pv_dx``, ``pv_dy``, ``pv_cost``
     - out
     - 10, 9, 14
     - vector fields as at ``vec_``
   * - ``cfg_bias_x``, ``cfg_bias_y``, ``cfg_subpix_en``
     - in
     - 7, 6, 1
     - active set, from the top's level control

Each path across the partition boundary has a register of the top at its
other end and must close in one cycle. The window and tile inputs come from the
register stage of the partition's band, and the credit and open outputs go to
that stage. The vector outputs go to the collector's channel register, the
``cfg_*`` inputs come from the active-set registers, and ``rst_n`` comes from
the core reset synchronizer. The partition is signed off with 4.2 ns of each
input cycle and 5.0 ns of each output cycle given to the top in ``func``, and
20 ns each way in ``shift``, counted from the mean clock arrival. The
derivation is in *haapsalu-ofe specification*, section "Partition port
budgets". If the top's placed timing needs more than that on a port, the
partition must be closed again with the new budget.

The search takes ``SAD_COLS`` = 12 columns in this build, so each partition
searches 24 horizontal positions. The parameter changes neither the ports nor
the latency.

SRAMs
=====

.. list-table::
   :header-rows: 1
   :widths: 36 10 54

   * - macro
     - count
     - use
   * - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 4
     - line buffer strips in ``ofe_top``
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 16
     - window banks, four in each partition

Each macro is used through a wrapper that ties its BIST port inactive
(``A_BIST_EN``, ``A_BIST_CLK`` and the other BIST inputs at 0), its bit mask
to all ones and ``A_DLY`` high. No memory test can reach the SRAMs from the
block's ports. If the chip needs memory BIST, the tie-offs in the two wrappers
are where it connects, and both levels must then be signed off again.

Power
=====

The block's static IR-drop limit is used up inside the block, shared between
the partition and the top as given in *haapsalu-ofe specification*, section
"Power grid and IR drop", and measured from the block's supply pins. Any drop
in the chip's grid up to those pins comes on top of it and must be budgeted by
the chip. The top's grid reaches TopMetal2.

What the tracker relies on
==========================

- Each tile of a level gives one vector, in tile order, and a level has
  WIDTH x floor(LINES / 8) tiles.
- Vector j leaves ``LATENCY`` cycles after the last beat of window j was
  accepted, so you can align vectors to the raster by a fixed count.
- ``vec_first`` marks the first vector of each level. The level number is not
  on the vector port, and software reads it in STATUS (ACTIVE_LEVEL).
- There is no backpressure. The least spacing of two vectors is given in
  *haapsalu-ofe interface*, section "Vector output".
- After a core reset in mid-level, the rest of that level's vectors do not
  come. Wait for the next ``vec_first``.

What the sources rely on
========================

- The raster reader and the window reader must run independently. A window
  waits for its tile to be cut from the raster, and the raster waits for room
  that the windows free, so a single reader that serves one stream at a time
  can deadlock.
- The window reader cuts window j at the tile origin plus
  (BIAS_X - 16, BIAS_Y - 8) pixels with the level's bias, and sends no windows
  for the tail lines of a level.
- A source cut off by a core reset can finish its transfer. The block discards
  the stale beats and waits for the next ``pix_tuser`` and ``win_tuser`` beats.
- ``pix_tready`` and ``win_tready`` come straight from registers. The rates at
  which beats are accepted are given in *haapsalu-ofe interface*, sections
  "Raster input" and "Acceptance rate".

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

Views
=====

``make views`` writes the views of each level into ``build/views/ofe_part``
and ``build/views/ofe_top``. They are made from the level's signed-off routed
database (``build/<level>/finish.odb``) and from the GDS and the extracted
parasitics that the finishing stage wrote beside it. A level whose database is
missing or out of date is built first. Every OpenROAD run of the target is
stamped on the content of its inputs, so it is repeated only when they change.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - how it is made
   * - ``<level>.gds``
     - copy of the finishing stage's stream
   * - ``<level>.lef``
     - ``ofe_part``: copy of the abstract stage's LEF, the one that the top
       was built with. ``ofe_top``: ``write_abstract_lef
       -bloat_occupied_layers``, so every layer that the block uses is
       obstructed except at its pins.
   * - ``<level>_<corner>.lib``
     - ``write_timing_model`` in an OpenROAD run that loads that corner alone
       with its parasitics, because with several corners loaded every view
       gets the slow delays. The partition's views are those of the abstract
       stage.
   * - ``<level>.v``
     - ``write_verilog -remove_cells`` with the physical cells, without
       supply connections
   * - ``<level>_physical.v``
     - ``write_verilog -include_pwr_gnd`` with every cell
   * - ``<level>_<corner>.spef``
     - copy of the extracted parasitics
   * - ``<level>_<mode>.sdc``
     - the level's constraints, read in mode ``func`` or ``shift`` as the flow
       reads them and written with ``write_sdc``
   * - ``<level>_<mode>_clocks.txt``
     - early and late clock arrival at the registers that the port budgets of
       the constraints count from, with the mean arrival of all registers

The physical cells are found by their LEF class. In this design they are the
fill cells ``sg13g2_fill_1`` to ``sg13g2_fill_8`` and the antenna diodes
``sg13g2_antennanp`` (2,890 in the top and 513 in each partition in r17). The
kit has no tap or end cells, and the finishing stage places no decap cells.

Note the following when you use the views:

- The constraints are read at the slow corner, so they carry its derates,
  the 6% aging derate included. At the fast corner only the 5% OCV applies.
- The constraints count the port budgets from a register inside the block
  (``-reference_pin``), so they apply to the block's own netlist. To time the
  block from its Liberty view, add the register's arrival from the clocks
  file to each input delay and take it off each output delay.
- The Liberty views are nominal for their corner, because
  ``write_timing_model`` leaves out the derates, port delays and loads of the
  constraints. Your timing applies the derates to the views' delay arcs but
  not to their setup and hold arcs. In r17 ``win_tvalid`` has 0.002 ns of
  slack at the slow corner with the block's netlist and parasitics, and
  0.501 ns from the Liberty view. They also list ``VDD`` and ``VSS`` as input
  pins without timing.
- To time a netlist with the SPEF, read the physical netlist. The SPEF also
  names the antenna diodes, and with the netlist without physical cells 300
  drivers of the r17 top are left partly unannotated.

The last step of ``make views`` checks the top as you would integrate it. A
fresh OpenROAD session reads the kit's technology and cell LEF and slow
Liberty, the top's LEF, slow Liberty view and ``func`` constraints, and links
a wrapper netlist that instantiates ``ofe_top`` (``tests/cases``). It moves
each port budget of the constraints to the wrapper's port by the clock
arrival of its reference register, leaves out the commands on objects inside
the block, and times every port at the slow corner. Each port group of the
top's sign-off limits, which hold the budgets of *haapsalu-ofe interface*,
section "Ports", passes when every port meets the constraints with
non-negative slack, the constraints leave the outside at least the budget, and
every port is timed or held constant. A view that cannot be read, or a group
that fails, fails the target. Setup in mode ``func`` is checked, since the
Liberty views model that mode. Hold and mode ``shift`` are left to the
block's sign-off.

On r17's databases ``make views`` took 1 min 54 s with four threads, and the
check gave:

.. list-table::
   :header-rows: 1
   :widths: 14 8 14 8 10 12 12 22

   * - ports
     - dir
     - clock
     - count
     - budget (ns)
     - slack (ns)
     - outside (ns)
     - worst port
   * - ``win_*``
     - in
     - ``clk``
     - 259
     - 4.20
     - 0.501
     - 4.701
     - ``win_tvalid``
   * - ``win_*``
     - out
     - ``clk``
     - 1
     - 4.20
     - 2.584
     - 6.784
     - ``win_tready``
   * - ``pix_*``
     - in
     - ``clk``
     - 35
     - 3.40
     - 0.524
     - 3.924
     - ``pix_tvalid``
   * - ``pix_*``
     - out
     - ``clk``
     - 1
     - 3.40
     - 3.582
     - 6.982
     - ``pix_tready``
   * - ``vec_*``
     - out
     - ``clk``
     - 35
     - 3.80
     - 3.425
     - 7.225
     - ``vec_first``
   * - ``ring_in_*``
     - in
     - ``ring_clk``
     - 9
     - 20.00
     - 28.297
     - 48.297
     - ``ring_in_data[6]``
   * - ``ring_out_*``
     - out
     - ``ring_clk``
     - 9
     - 20.00
     - 28.345
     - 48.345
     - ``ring_out_data[5]``
   * - other
     - in
     - ``clk``, ``ring_clk``
     - 40
     - 3.40
     - 2.024
     - 5.424
     - ``scan_in[8]``
   * - other
     - out
     - ``clk``
     - 36
     - 3.40
     - 1.817
     - 5.217
     - ``scan_out[15]``

``test_mode`` is held constant in ``func`` and has no timing. To see the
check fail, tighten a group's budget, for example
``make views PORT_BUDGET='win_*=4.8'``, which fails ``win_*`` with 4.701 ns
left outside in r17.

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

==============================
haapsalu-ofe integration notes
==============================

``ofe_top`` is delivered as a hardened block with its four ``ofe_part``
partitions and its four line-buffer strips placed inside. It sits between the
frame-store readers on the west, the tracker on the east, the register ring on
the north and the test and clock distribution on the south. The block has one
supply domain and two clocks.

Both levels give SIGNOFF PASS in run r26, and the project's flat timing
across the hierarchy meets setup, hold, skew and insertion delay in both
modes. Every own check passes, the clock-layer report included. r26's top
GDS, however, breaks the antenna rule when a driver or diode counts only
from the metal that joins it (see `Antenna check`_). With protection diodes
beside the blocks' pins (run r28) the partition gives SIGNOFF PASS and both
levels pass the antenna check, but the top's sign-off fails its clock slew
check at one register clock pin (164.79 ps at typical against 150 ps) and
its clock-layer report fails on 2 of 1,908 trunk nets. Release 1.0 has r20's layouts, on which the clock-layer report
fails (see `What was not checked`_).

The port list, formats and behaviour are given in *haapsalu-ofe interface*,
section "Ports", and the constants such as ``LATENCY`` in section
"Constants".

Outline
=======

The outline is fixed. The floorplan stage lays it as a number of sites and
rows, so it does not follow the cell area of a rebuild. The core is laid on
the kit's 0.48-um sites and 3.78-um rows, and the die adds 16 sites (7.68 um)
and 2 rows (7.56 um) on each side. The origin is the lower-left corner of the
die.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - ``ofe_top``
     - ``ofe_part``
   * - die
     - 5150.40 x 3224.34 um
     - 1637.28 x 1096.20 um
   * - die area, aspect
     - 16.607 mm2, 1.597
     - 1.795 mm2, 1.494
   * - core
     - 5135.04 x 3209.22 um (10698 sites, 849 rows)
     - 1621.92 x 1081.08 um (3379 sites, 286 rows)
   * - the specification's range of the die
     - 16.40 to 16.82 mm2, aspect 1.57 to 1.63
     - 1.770 to 1.820 mm2, aspect 1.47 to 1.53
   * - utilization at the final layout (r20)
     - 50.0%
     - 52.9%

The derivation of both outlines is in *haapsalu-ofe specification*, section
"Floorplan". Sign-off's ``goals`` check holds both dies to their ranges
(r20).

Pins and layers
===============

The pins are placed by edge. Pins on the west and east edges are on Metal3,
pins on the north and south edges on Metal4. The order of the pins within a
span is chosen by the pin placer, so the abstract LEF is the reference for
each pin's place. The spans below, in die coordinates, follow from the
floorplan stage's rules at the fixed outline.

.. list-table::
   :header-rows: 1
   :widths: 10 38 8 10 34

   * - edge
     - pins
     - count
     - layer
     - span
   * - west
     - ``pix_*`` (36), ``win_*`` (260)
     - 296
     - Metal3
     - y = 451 to 2772 um, between the two strip stacks
   * - east
     - ``vec_*``
     - 35
     - Metal3
     - y = 1461 to 1760 um, 150 um either side of the middle of the
       partitions' horizontal channel
   * - north
     - ``ring_in_*``, ``ring_out_*``, ``ring_clk``, ``ring_rst_n``
     - 20
     - Metal4
     - x = 803 to 1668 um, between the strips and the partition cluster
   * - south
     - ``scan_en``, ``test_mode``, ``scan_in[35:0]``, ``scan_out[35:0]``
     - 74
     - Metal4
     - x = 1679 to 3305 um, under ``u_part2``
   * - south
     - ``clk``, ``rst_n``
     - 2
     - Metal4
     - x = 3316 to 3355 um, under the partitions' vertical channel

The floorplan check counts 427 pins, none off its side (r20).

The block routes Metal1 to TopMetal2, the whole stack of the kit. Its abstract
is written with every layer that the block uses obstructed over the whole
block except at the pins, so your routing cannot cross the block on any
layer. Feedthroughs are not provided.

Supplies and IR drop
====================

The supply pins ``VDD`` and ``VSS`` are the horizontal TopMetal2 straps of
the top's grid, 4.0 um wide at a pitch of 75.6 um. Your grid must join them on
TopMetal2. The SRAMs' ``VDD!`` and ``VDDARRAY!`` pins are tied to ``VDD``
inside the block, so there is no separate array supply.

Inside the block the TopMetal2 straps cross upright TopMetal1 straps, which
feed the Metal1 rails of the rows. Over each partition the TopMetal2 straps
reach the partition's own TopMetal1 supply pins through vias. The strips and
the banks have Metal4 supply pins, which Metal5 straps every 16 um cross.

The specification's static IR-drop limit of 3% per rail covers both levels
together, because their drops add. It is shared as 1.5% in the partition,
measured from the partition's TopMetal1 pins, and 1.5% at the top, measured
from the top's TopMetal2 pins. Any drop in your grid up to the block's pins
is outside this limit and must be budgeted by the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - level
     - static IR drop, VDD
     - static IR drop, VSS
     - limit
   * - ``ofe_part``
     - 0.094%
     - 0.094%
     - 1.5%
   * - ``ofe_top``
     - 0.110%
     - 0.108%
     - 1.5%

These figures come from sign-off's ``ir`` check in run r19, with ideal
supplies at each level's pins. Sign-off's ``power`` check gives 194.6 mW for
the top and 43.27 mW for the partition on the typical workload (r19).

Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - clock
     - ``func``
     - ``shift``
     - notes
   * - ``clk``
     - 118.8 MHz (8.417 ns)
     - 25 MHz (40 ns)
     - Enters from the south under the partitions' vertical channel. A
       buffer at the pin drives the tree.
   * - ``ring_clk``
     - 20 MHz (50 ns)
     - not used
     - Asynchronous to ``clk``. While ``test_mode`` is 1 the ring domain runs
       on ``clk`` through the ring clock multiplexer.

The core tree is built through the hierarchy. From the pin, trunks of
``sg13g2_buf_16`` along the south band reach two hubs, one in the middle of
the top's sinks west of the pin and one in the middle of those east of it.
A head buffer where the clock comes up the vertical channel drives one buffer
beside each pair of partition clock pins. The top's tree is balanced to the
partitions' own clock latency. Trunks run on Metal4 and Metal5 at double
width and are routed before every other net.

Your clock tree must allow for the block's insertion delay from the ``clk``
pin. The project's flat timing measures it over every register and SRAM clock
pin of both levels (run r26):

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - mode, corner
     - earliest (ns)
     - latest (ns)
     - spread (ns)
     - clock pins
   * - ``func``, slow
     - 3.912
     - 4.313
     - 0.401
     - 23,673
   * - ``func``, fast
     - 1.632
     - 1.824
     - 0.192
     - 23,673
   * - ``shift``, slow
     - 3.906
     - 4.343
     - 0.437
     - 23,801
   * - ``shift``, fast
     - 1.605
     - 1.824
     - 0.219
     - 23,801

The specification's limits are 5.1 ns of insertion delay and 0.6 ns of skew.
The insertion delay is met at every corner. The skew is met in both modes at
both corners. In ``shift`` the ring registers,
clocked through the ring clock multiplexer, are the earliest. The insertion
delay of ``ring_clk`` in ``func`` is not reported by any run.

Resets
======

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
active low, asserted asynchronously and released through a two-stage
synchronizer in their domain. Keep the domain's clock running while you
release a reset. The domain leaves reset at the second rising edge of its
clock after the pin rises and acts from the third edge on. Hold ``rst_n`` low
for at least 2 cycles of ``ring_clk``, although it resets the core domain
alone, so that a configuration transfer cut by the reset gives the core its
set exactly once after the reset.

.. list-table::
   :header-rows: 1
   :widths: 14 16 40 30

   * - reset
     - minimum length
     - what it does alone
     - ports until the domain leaves reset
   * - ``rst_n``
     - 2 cycles of ``ring_clk``
     - Clears the core domain. A level in progress is dropped, and its
       missing vectors are not sent. The ring keeps the last committed set
       and sends it to the core again, so software need not act.
     - ``pix_tready``, ``win_tready`` and ``vec_valid`` low
   * - ``ring_rst_n``
     - 2 cycles of ``ring_clk``
     - Clears the ring registers. The core keeps its sets, and a level in
       progress carries on.
     - ``ring_out_valid`` low, ``ring_in_`` beats ignored

The full rules, with the requests that can meet a reset, are in
*haapsalu-ofe interface*, section "Resets". In ``func`` each reset pin has a
budget of 3.4 ns on the clock of its own domain, and its paths are bounded to
8.417 ns without clock latency and have no hold check, because the release is
synchronized.

Hold both reset pins high in scan shift. While ``test_mode`` is 1 the
synchronizers are bypassed and each pin drives its domain directly.

Scan
====

Every register of both levels is on a scan chain, and ``scan_en`` is the test
enable of every clock gate. Shift runs at 25 MHz on ``clk`` with
``test_mode`` at 1, which also bypasses the reset synchronizers and clocks
the ring domain from ``clk``, so every chain shifts on one clock. Chain n runs
from ``scan_in[n]`` to ``scan_out[n]``.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - chains
     - level
     - flip-flops per chain (r20)
   * - 0 to 3
     - ``ofe_top``
     - 776, 776, 776 and 777
   * - 4 to 11
     - ``u_part0``
     - 647 on chain 4, 646 on the others
   * - 12 to 19
     - ``u_part1``
     - 647 on chain 12, 646 on the others
   * - 20 to 27
     - ``u_part2``
     - 647 on chain 20, 646 on the others
   * - 28 to 35
     - ``u_part3``
     - 647 on chain 28, 646 on the others

Within each level the chains are balanced to the specification's 10% (spread
0.1% at the top and 0.2% in the partition, r20). The longest chain has 777
flip-flops, so a full load takes 777 shift cycles. The chains are stitched by
location after global placement, and their order is known only from the final
netlists. The RTL ties ``scan_out`` to 0.

Apply test mode as follows:

#. Set ``test_mode`` to 1 and hold it static for the whole test. Hold
   ``rst_n`` and ``ring_rst_n`` at 1.
#. Run ``clk`` at 40 ns. ``ring_clk`` is not used.
#. Change ``scan_en`` only while ``test_mode`` is 1, and only within 16 ns
   after a rising edge of ``clk``, never on the edge itself. This is the
   shift-mode budget of every port, counted from the mean clock arrival at
   the registers. It leaves ``scan_en`` the rest of the 40 ns period to
   reach every scan multiplexer and clock gate before the next edge.

Sign-off times ``scan_en`` in ``shift`` against this budget, and the scan
shift simulation asserts the rule at every change of ``scan_en``. Keep
``scan_en`` at 0 whenever ``test_mode`` is 0. The flow times paths from
``scan_en`` over four core periods in ``func``, which is valid only because
``scan_en`` never changes there.

In ``shift`` only ``test_mode`` is held by case analysis. ``scan_en`` is free,
so shift and capture are both timed on ``clk`` at 40 ns with hold. Capture at
the functional clock rate with ``test_mode`` at 1 is not timed.

The SRAMs are not on the chains, and their BIST ports are tied off (see
`SRAMs`_).

Port budgets
============

The budgets are the input or output delay outside the block, counted from the
mean clock arrival at the block's registers. Minimum input and output delays
are 0 ns. Inputs are driven by ``sg13g2_buf_2`` and outputs drive 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 32 14 18 18 18

   * - ports
     - clock
     - ``func`` in (ns)
     - ``func`` out (ns)
     - ``shift`` in and out (ns)
   * - ``win_tvalid``, ``win_tdata``, ``win_tlast``, ``win_tuser``,
       ``win_tready``
     - ``clk``
     - 4.2
     - 4.2
     - 16.0
   * - ``pix_tvalid``, ``pix_tdata``, ``pix_tlast``, ``pix_tuser``,
       ``pix_tready``
     - ``clk``
     - 3.4
     - 3.4
     - 16.0
   * - ``vec_*``
     - ``clk``
     - \-
     - 3.8
     - 16.0
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 20.0
     - 20.0
     - 16.0 (on ``clk``)
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 3.4
     - 3.4
     - 16.0
   * - ``rst_n``
     - ``clk``
     - 3.4
     - \-
     - held at 1
   * - ``ring_rst_n``
     - ``ring_clk``
     - 3.4
     - \-
     - held at 1

In ``func``, ``scan_en`` and ``test_mode`` are held at 0 by case analysis, so
their budgets are not timed. Paths between ``clk`` and ``ring_clk`` are
bounded to 8.417 ns without clock latency and have no hold check, because the
domains meet only at synchronizers and at held handshake payloads.

Hand-off views
==============

``make views`` writes the views of both levels into ``build/views/ofe_part``
and ``build/views/ofe_top`` and then runs the integrator port check. It reads
each level's final database (``build/<level>/finish.odb``) and the GDS and
parasitics that the finishing stage wrote beside it, and builds a level first
when its database is missing or out of date. Every OpenROAD run of the target
is stamped on the content of its inputs, so it repeats only when they change.
``make`` alone builds the databases but not the views.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - file
     - how it is made
   * - ``<level>.gds``
     - Copy of the finishing stage's stream. The top's GDS holds the
       partitions' and the SRAMs' layout.
   * - ``<level>.lef``
     - ``ofe_top``: ``write_abstract_lef -bloat_occupied_layers`` on the final
       database. ``ofe_part``: copy of the abstract stage's LEF, the one that
       the top was built with, whose TopMetal1 obstruction leaves the supply
       pins open.
   * - ``<level>_<corner>.lib``
     - ``write_timing_model`` in an OpenROAD session that loads that corner
       alone, with its parasitics, because with several corners loaded every
       view gets the slow delays. The partition's views are the abstract
       stage's, written the same way. The constraints are read as the flow
       reads them, with ``scan_en`` free in ``func``, so that the views keep
       the arcs of the scan ports.
   * - ``<level>.v``
     - ``write_verilog -remove_cells`` with the physical cells removed, and
       without supply connections
   * - ``<level>_physical.v``
     - ``write_verilog -include_pwr_gnd`` with every cell and its supplies
   * - ``<level>_<corner>.spef``
     - copy of the parasitics that the finishing stage extracted at each
       corner
   * - ``<level>_func.sdc``, ``<level>_shift.sdc``
     - the level's constraints, read in that mode at the slow corner as
       sign-off reads them, and written with ``write_sdc``. Each file is
       checked for the ports that its mode holds by case analysis.
   * - ``<level>_<mode>_clocks.txt``
     - early and late clock arrival at the registers that the port budgets
       count from, with the mean arrival of all registers

The corners are ``slow_1p08V_125C``, ``typ_1p20V_25C`` and
``fast_1p32V_m40C``. Setup is signed off at the slow corner with the aging
derate, and hold at the fast corner on fresh silicon.

The physical cells are found by their LEF class. In this design they are the
fill cells ``sg13g2_fill_1`` to ``sg13g2_fill_8`` and the antenna diodes
``sg13g2_antennanp``. The kit has no tap or end cells, and the finishing stage
places no decap cells.

Note the following when you use the views:

- The SDC views are read at the slow corner, so they carry its derates, the
  aging derate included. At the fast corner only the 5% OCV applies.
- The SDC views count the port budgets from a register inside the block
  (``-reference_pin``), so they apply to the block's own netlist. To time the
  block from its Liberty view, add the register's arrival from the clocks
  file to each input delay and take it off each output delay.
- The Liberty views are nominal for their corner, because
  ``write_timing_model`` leaves out the derates, port delays and loads of the
  constraints. Your timing applies the derates to the views' delay arcs but
  not to their setup and hold arcs. In r17 ``win_tvalid`` had 0.002 ns of
  slack at the slow corner with the block's netlist and parasitics, and
  0.501 ns from the Liberty view. The views also list ``VDD`` and ``VSS`` as
  input pins without timing.
- To time a netlist with the SPEF, read the physical netlist. The SPEF also
  names the antenna diodes, and with the netlist without physical cells 300
  drivers of the r17 top were left partly unannotated.

Integrator port check
=====================

The last step of ``make views`` checks the top as you would integrate it. A
fresh OpenROAD session reads the kit's technology and cell LEF and slow
Liberty, the top's LEF, slow Liberty view and ``func`` constraints, and links
a wrapper netlist that instantiates ``ofe_top`` (``tests/cases``). It compares
the pins of the layout and timing views, moves each port budget of the
constraints to the wrapper's port by the clock arrival of its reference
register, leaves out the commands on objects inside the block, and times
every port at the slow corner.

Each port group of the top's sign-off limits passes when every port meets the
constraints with non-negative slack, the constraints leave the outside at
least the specification's budget, and every port is timed or held constant. A
view that cannot be read, or a group that fails, fails the target. Only setup
in ``func`` is checked, since the Liberty views model that mode. Hold and
``shift`` are left to the block's sign-off. The report is
``build/views/ofe_top_ports.rpt``.

To see the check fail, tighten a group's budget, for example
``make views PORT_BUDGET='win_*=4.8'``, which fails ``win_*`` with 4.701 ns
left outside in r17.

``make views`` ran on the databases of run r26, where it built every view
of both levels in about five minutes with four threads, and the check gave
(``scan_en`` and ``test_mode`` are held constant by case analysis):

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
     - 0.500
     - 4.700
     - ``win_tvalid``
   * - ``win_*``
     - out
     - ``clk``
     - 1
     - 4.20
     - 2.747
     - 6.947
     - ``win_tready``
   * - ``pix_*``
     - in
     - ``clk``
     - 35
     - 3.40
     - 0.523
     - 3.923
     - ``pix_tvalid``
   * - ``pix_*``
     - out
     - ``clk``
     - 1
     - 3.40
     - 3.605
     - 7.005
     - ``pix_tready``
   * - ``vec_*``
     - out
     - ``clk``
     - 35
     - 3.80
     - 3.343
     - 7.143
     - ``vec_valid``
   * - ``ring_in_*``
     - in
     - ``ring_clk``
     - 9
     - 20.00
     - 27.738
     - 47.738
     - ``ring_in_data[7]``
   * - ``ring_out_*``
     - out
     - ``ring_clk``
     - 9
     - 20.00
     - 28.402
     - 48.402
     - ``ring_out_data[4]``
   * - other
     - in
     - ``clk``, ``ring_clk``
     - 40
     - 3.40
     - 1.914
     - 5.314
     - ``scan_in[8]``
   * - other
     - out
     - ``clk``
     - 36
     - 3.40
     - 1.833
     - 5.233
     - ``scan_out[10]``

``scan_en`` and ``test_mode`` are held constant in ``func`` and have no timing.

Qualification scripts
=====================

The qualified setup is built by ``scripts/qual.tcl`` at build time from the
installed kit in ``$PDK_ROOT``, with the derates and limits of
``constraints/ofe_qual.sdc``. It changes none of the kit's files and may only
tighten them. Run it with::

  make qual

which calls ``tclsh scripts/qual.tcl build/qual constraints/ofe_qual.sdc``
with the two SRAM macros, and reruns when the script, the SDC or any kit file
that it reads changes. Every flow stage reads the result.

The script collects the cell and SRAM Liberty views of each corner, the layer
RC of the kit's placement setup, and the minimum width and spacing of Metal4
and Metal5 from the technology LEF. It reads ``constraints/ofe_qual.sdc`` once
for each corner role and compares every setting with the kit. It writes
``build/qual/setup.tcl`` (the setup that the flow reads),
``build/qual/ndr.tcl`` (the clock trunk rule) and
``build/qual/tightening.txt``, a table of each setting against the kit's
value. A setting that would loosen the kit is marked ``LOOSER THAN THE KIT``
and fails the script.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - setting
     - qualified value
     - what it tightens
   * - OCV, every corner
     - 0.95 early, 1.05 late, on cells and nets
     - the kit's nominal delays (1.0)
   * - aging, slow corner
     - late cell delays 1.05 x 1.06 = 1.113, SRAM access included
     - end-of-life aging on top of OCV. Hold is judged at the fast corner,
       which stays on fresh silicon.
   * - maximum transition, data
     - 1.0 ns
     - must not exceed the cell library's ``default_max_transition``
   * - maximum transition, clock paths
     - 0.5 ns
     - must not exceed the data limit
   * - clock trunk width on Metal4 and Metal5
     - twice the layer's minimum width
     - the technology LEF's minimum
   * - clock trunk spacing on Metal4 and Metal5
     - twice the layer's minimum spacing
     - the technology LEF's minimum

The fast corner pairs the cells' ``fast_1p32V_m40C`` view with the SRAMs'
``fast_1p32V_m55C`` view, the fast view that the kit provides for them. To
apply the same derates and limits in your own timing, source
``constraints/ofe_qual.sdc`` with ``ofe_corner_role`` (or the environment
variable ``SIGNOFF_ROLE``) set to ``slow``, ``typical`` or ``fast``.

Clock-layer report
==================

``make part-clocks`` and ``make top-clocks`` run ``scripts/clock_report.tcl``
on a level's final database and write ``build/<level>/clock_report.txt``. The
report lists every clock net from the ``clk`` port to the nets that drive the
register, latch and SRAM clock pins, in tree order and indented by depth.
Each line gives the net's kind (trunk or leaf), its pin count, its routing
rule, its via count, and its wire length and widths on each layer.

A trunk is a clock net that reaches none of those clock pins. A trunk fails
when it is narrower than twice the minimum width on Metal4 or Metal5, or
when it has wire on another layer outside the routing tiles of its own pins,
where via stacks and pin access are allowed. Leaf nets are listed but not
judged. The report ends with the counts of trunk nets, leaf nets and
failures, and the target fails on any failure. ``TRUNK_LAYERS`` and
``TRUNK_WIDTH_FACTOR`` tighten the rule to show that the check fails.

The same targets run ``scripts/clock_slew.tcl``, which reads the slew at every
pin of the clock network in each mode and corner on the extracted layout and
fails on a pin over the specification's 0.5 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - level
     - clock-layer report
     - clock slew, worst at the slow corner
   * - ``ofe_part``
     - passes, 0 of 876 trunk nets off Metal4 and Metal5 (r26); fails on
       release 1.0's layout, 36 of 876 (r20)
     - 0.179 ns (r26); 0.181 ns (r20)
   * - ``ofe_top``
     - passes, 0 of 1,224 trunk nets (r26); fails on release 1.0's layout,
       30 of 1,035 (r20)
     - 0.376 ns (r26); 0.378 ns (r20)

The flow now routes the trunks alone on Metal4 and Metal5 and fixes their
wiring, so that no later router session routes them again (see *haapsalu-ofe
specification*, section "Clock trunks"). Release 1.0 has r20's layouts, on
which the report fails; no release has been built with the trunk step yet.
The router reads a fixed trunk at the default width, so during each signal
route the fixed trunks also stand as routing obstructions of their drawn
size. At the top, a trunk that the eco stage's clock edits change is routed
again among the signal nets and can leave the clock layers; in r26 the eco
stage sized no clock buffer and the report passes.

Antenna check
=============

The OpenROAD antenna check that the flow repairs against, and sign-off's
antenna check, read the partitions and SRAMs through their LEF views, which
hide the gates and wires inside them. The kit's KLayout antenna deck reads
the whole layout, but it counts a protection diode or a driver's diffusion on
a net at every metal layer once any layer joins it, so a gate whose diode is
joined only through a higher metal passes there. ``make antenna-part`` and
``make antenna-top`` run ``scripts/antenna_strict.py`` on a level's final
GDS, macros included, with a deck in which a driver or diode counts only from
the metal that joins it. The script writes that deck at run time from the
kit's ``antenna.drc`` with three edits, and writes it with its results under
``build/<level>/antenna``; no kit file is changed or copied into the
repository:

- the diode flag of the whole net (``area(d) > 0.16 ? 1 : 0``) becomes 0, so
  the rules for gates without a diode (Ant.b and Ant.d) judge every gate;
- each layer's ratio function also receives the deck's diode layer as ``d``;
- each layer's ratio is taken as 0 where the net, as joined up to that
  layer, holds more than 0.16 um2 of the diode layer.

Each gate is judged once for each rule at its worst layer. A cumulative metal
ratio over 220, the Ant.b limit of 200 with 10% that may stand, or a
cumulative via ratio over 22 (Ant.d's 20, likewise) fails; a ratio over the
limit but within that margin stands and is listed; an item of any other rule
fails. A missing deck, a deck whose lines to edit have changed, a KLayout run
that fails or writes no report, and an item without its ratio fail the check
too. Each target first prints the finishing stage's table of protected pins
(see *haapsalu-ofe specification*, section "Protection diodes"). The top's
run takes over half an hour. ``make antenna-test`` draws four small layouts
and runs the script on them: a gate under a Metal4 plate at a ratio of 251
fails bare and with a diode joined only through Metal5, and passes with the
diode joined on Metal1, and a plate at 205 stands. ``make ci`` runs it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - level
     - result
   * - ``ofe_part``
     - passes (r28): 0 gates failing, 0 standing. Every port and SRAM input
       has its diode, 20 SRAM inputs' within 150 um rather than 20 um.
   * - ``ofe_top``
     - passes (r28): 0 gates failing, 6 standing at 200.3 to 201.7, on the
       top with all four partitions placed. r26's top GDS, built again at commit
       34413b2 without the diodes, fails: 2 gate shapes at 237.6 on Metal4,
       at the gate behind ``u_part2``'s port ``pw_data[108]``.

Partition
=========

``ofe_part`` is built once and placed four times. ``u_part2`` and ``u_part3``
are mirrored about the x axis. Its supply pins are on TopMetal1, it routes
Metal1 to TopMetal1, and it holds four 64x64 banks. You do not connect to it
directly. Its pin edges are given in *haapsalu-ofe specification*, section
"Floorplan".

Each path across the partition boundary has a register of the top at its
other end and must close in one cycle. The partition is signed off with
4.2 ns of each input cycle and 5.0 ns of each output cycle given to the top
in ``func``, and 20 ns each way in ``shift``, counted from the mean clock
arrival. The derivation is in *haapsalu-ofe specification*, section
"Partition port budgets".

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
     - line-buffer strips in ``ofe_top``
   * - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 16
     - window banks, four in each partition

Each macro is used through a wrapper that ties its BIST port inactive
(``A_BIST_EN``, ``A_BIST_CLK`` and the other BIST inputs at 0), its bit mask
to all ones and ``A_DLY`` high. No memory test can reach the SRAMs from the
block's ports. If the chip needs memory BIST, the tie-offs in the two wrappers
are where it connects, and both levels must then be signed off again.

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

What was not checked
====================

The following are open, or were not run, at this release:

- The layout with the protection diodes is not signed off at the top: r28's
  top fails sign-off's clock-slew item at the typical corner (164.79 ps
  against 150 ps at ``cfg_subpix_en``'s clock pin), and its clock-layer
  report fails on 2 of 1,908 trunk nets. Flat timing, the floorplan checks
  and scan shift did not run on it.

- The clock-layer report fails at both levels on release 1.0's layouts
  (r20, r21). It passes at both levels on r26's layouts, which are not
  released, and in r28's partition.
- The integrator port check times setup in ``func`` at the slow corner only
  (r26); hold and ``shift`` at the block's ports rest on the block's
  sign-off.
- At the top, sign-off's DRC runs the kit's main rules only, because with the
  extra rules the deck did not end on the top. The partition's DRC includes
  them.
- The IR-drop figures are static. No dynamic drop or electromigration check
  was run.
- No test patterns were generated and no fault coverage was measured. Only
  the scan shift simulation through every chain was run (r20).
- The insertion delay of ``ring_clk`` in ``func`` is not reported.

r14: both levels from the frozen RTL and the current flow
=========================================================

Inputs: the frozen RTL (f12cd6f) and the flow at the commit that adds this
record. The partition is the one of r13's trial folder: its stage stamps
(the content of every input of its repair, finishing and view stages) equal
those that ``make`` computes on this checkout, so its results were taken
over rather than built again; ``make`` then rebuilt only the partition's
synthesis (whose netlist came out unchanged, so no later partition stage
reran) and the top from its floorplan, at ten threads (``make top
THREADS=10``). Excerpts of the reports are in the folder ``r14`` beside this
file.

Partition
---------

``signoff run signoff/ofe_part.toml -j 4 --record``: SIGNOFF PASS, 28 checks
passed, 6 not applicable (frozen, rebuilt, levels, goals, faults, record),
both modes, all three corners; setup +0.316 ns, hold +0.103 ns, power
43.0 mW, 26,944 timed endpoints. The figures are recorded in
``signoff.csv`` (they moved by under 0.01% from r12's record, as the fix
resized one buffer). Excerpt: ``r14/ofe_part_signoff.txt``.

``make scan-part`` on the partition's final netlist: eight chains of 646 to
647 flops, shifted through with runs of 0 and 1; pass. Excerpt:
``r14/ofe_part_scan_shift.txt``.

Top: placement to global routing
--------------------------------

.. list-table:: Top, stage reports (slow corner setup; hold at both corners)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold slow / fast (ns)
     - clock latency slow (min / mean / max, ns)
     - worst clock-pin slew, slow (ns)
   * - clock tree
     - -0.121 (TNS -0.340)
     - +0.125 / +0.044
     - 1.326 / 3.668 / 4.076
     - 0.487
   * - global route, after its repair
     - +0.024
     - -0.093 / -0.140
     - 1.294 / 3.719 / 4.095
     - 0.494 (at an antenna diode)

Global routing: 0 overflow on Metal1 to TopMetal2 (7.8% of the resources
used). The antenna repair on the global routes now inserts diodes only:
454 violations, 663 + 57 + 7 + 3 + 3 diodes in five passes, 3 violations
left at its end (r13: 464 violations, 554 layer jumpers and 33 diodes).

Top: detailed routing
---------------------

The routing stage ran from 05:08 to 08:37 (r13's had not ended after five
hours). Its router is now capped at 32 iterations for the first route and 20
in each of at most two antenna rounds.

.. list-table:: Top routing stage (r14)
   :header-rows: 1

   * - step
     - time
     - result
   * - first detailed route, 32 iterations
     - 1 h 41 min
     - 121 violations (r13 was at 2 by its 33rd iteration)
   * - antenna round 1
     - about 1 h
     - 231 nets over the limit, 259 diodes; route ended at 165 violations
   * - antenna round 2
     - about 45 min
     - 18 nets, 22 diodes; route ended at 195 violations; 2 nets still
       over the antenna limit (``u_ring.commit_flight``, ``net28647``)
   * - extraction
     -
     - setup -0.858 ns (``pw_credit[2]`` to ``win_tready``, launch clock
       4.107 ns against 3.346 ns at capture), hold -0.076 ns slow, -0.074 ns
       fast, 28 pins over their slew limit

Every router violation of r14 (74 shorts, 39 metal spacing and 8 cut
spacing after the first route) lies within x 100 to 300 um, y 200 to 500
um: over line-buffer strip 2 at the west edge. Strips 2 and 3 are flipped so
that their pins face north, and strip 3's pins (at y 198.6) can only be
reached across strip 2 (y 249.5 to 440.8). Over an SRAM, Metal1 to Metal4
are blocked and Metal5 carries the strips' supply straps, so every data,
mask, address and output net of strip 3 crosses strip 2 on TopMetal1 (3.28
um pitch, shared with the grid's stripes). Global routing showed no
overflow there; the detailed router could not fit the crossing (r13's two
TopMetal1 shorts, ``net27877`` and ``net27897``, were two of these nets:
``A_DIN[21]`` and ``A_DIN[17]`` of strips 2 and 3). The cure is in the
floorplan (strip 3 out of strip 2's shadow, or its drivers in the channel
between them); it needs a new top run of about five hours and was not made
in this session.

Top: eco and finishing
----------------------

The eco stage (first run on the top) read the routing stage's parasitics,
sized up 14 drivers of nets over 0.95 ns (three more at the largest size of
their flop were left: ``u_line_buf.g_capture[0].capture[29]``, ``[30]`` and
``g_capture[1].capture[30]``, 0.98 to 1.15 ns), resized 12 cells and
swapped 7 pins on setup paths (-0.858 to +0.004 ns in the resizer's own
view), and put delay cells on 224 hold endpoints; two endpoints were left
for lack of setup slack (``u_level_ctrl.win_drop`` and ``win_tready``). It
no longer tears up the routing stage's violating nets when there are more
than 20 (195 here). Its router (8 iterations) ended at 300 violations.

Its first run failed at extraction: the router had left the wire of ``clk``
(19 um from the port to the clock input buffer) off the port pin, the
extractor could not order the net (ODB-0395, RCX-0114) and wrote it without
connections, and the timer refused the file (STA-1670). Each delay cell and
its net also had the same name. The stage now names them apart, checks that
each clock net with a port reaches it, and routes such a net again: in the
second run it found ``clk`` off its port and the second route mended it.

After the eco stage, extracted: setup -0.278 ns (TNS -2.413 ns), hold
+0.018 ns slow, -0.033 ns typical, -0.065 ns fast; 12 pins over their slew
limit; clock latency at the slow corner 1.254 / 3.191 / 3.755 ns; worst
clock-pin slew 0.335 ns (slow).

The first stream of the top's GDS put the two flipped partitions one
partition height too low: KLayout reads a relative LEF path from the DEF's
folder, found no LEF for ``ofe_part`` and made it a dummy macro of no size
(a warning only). The finishing stage now gives every path whole and stops
on a dummy macro; the check fires on the first run's log.

Open clock nets after the eco stage
-----------------------------------

A first sign-off run on that layout (stopped before its DRC and LVS, since
the layout was to change) found 85 clock-tree nets open: each is a net
under the trunk rule whose pins lay in separate pieces of wire
(``parasitics``, and ``routing``'s opens). The routing stage's parasitics
have no such net, so the eco stage's router, in a session of its own,
broke nets that it had read in. The eco stage now reads the extracted
network back, tears up each net whose pins are not all joined, and routes
it again, in at most two rounds. Its third run: 85 nets in pieces after
its router, 17 after the first round, 17 after the second (the same nets:
clock trunks of the collector's channels, the line buffer's capture banks
and the steering). The router's violations rose to 588, all over strip 2
again. Setup in the flow's own extraction fell to -0.898 ns (TNS -6.545),
hold rose to +0.121 ns slow and +0.020 ns fast, and 94 pins read over
their slew limit there; sign-off's own extraction reads the same layout
differently (below).

Top: sign-off and own checks on the final layout
------------------------------------------------

``make top-clocks``: clock slew passes in both modes at all corners (0 of
6,294 clock-tree pins over 0.5 ns; worst 0.449 ns at the slow corner, at
``clkbuf_0_u_level_ctrl.active_clk/A``); the clock-layer report fails (24
of 905 trunk nets partly off Metal4 and Metal5). Excerpts:
``r14/ofe_top_clock_slew.txt``, ``r14/ofe_top_clock_report.txt``.

``make scan-top`` on the final netlists of both levels: four top chains of
776 to 777 flops and the partitions' 32 chains of 646 to 647, shifted
through; pass (``r14/ofe_top_scan_shift.txt``).

``make flat-timing`` (both levels' final netlists and extracted
parasitics, linked flat; ``r14/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - skew (ns), limit 0.6
     - insertion (ns), limit 5.1
   * - func, slow
     - -0.204
     - +0.081
     - 0.824
     - 4.466
   * - func, fast
     - +2.446
     - +0.063
     - 0.266
     - 1.786
   * - shift, slow
     - +13.505
     - -0.411
     - 0.824
     - 4.466
   * - shift, fast
     - +20.241
     - -0.107
     - 0.266
     - 1.786

Each case also fails for the 17 open clock nets, which have no
parasitics.

Top: sign-off of the third eco run's layout
-------------------------------------------

``signoff run signoff/ofe_top.toml -j 10`` on the final layout of the
third eco run, both modes, all three corners (excerpt:
``r14/ofe_top_signoff.txt``; several checks also fail there only because
rows of the pending list from r13 no longer had anything failing under
them, and the list was rewritten afterwards). Its DRC had not ended when
this was written, so the run has no verdict yet.

- Pass: lock, size, design, bench, coverage, mutants, grid, corners, sdc,
  constrained, exceptions, and (apart from stale pending rows) equiv,
  structure, crossings, placement, rtl, gatesim, power and ir.
- ``slack``: setup -0.059 ns (func, slow; ``pw_credit[2]`` to
  ``win_tready``, 1 of 7,946 endpoints); hold met in the function mode;
  in shift mode -0.263 ns (slow), -0.053 ns (typical) and -0.074 ns (fast)
  on the ring's input ports (``ring_in_data[5]``, ``ring_in_valid``).
- ``electrical``: 12 pins over 1.0 ns of slew at the slow corner, worst
  1.25 ns at ``u_win_steer.in_data[125]`` D.
- ``clocks``: port skew passes; 8 of 3,105 port registers' clock pins over
  150 ps at the typical corner (worst 173.6 ps).
- ``antenna``: 31 nets over the limit (worst ratio 438 on TopMetal1).
- ``parasitics`` and ``routing``: 17 open clock nets; the router's shorts
  and spacing faults over strip 2; and 9,345 minimum-area faults on Metal2
  to Metal5 across the top (7,053 on Metal2). The first sign-off run, on
  the second eco run's layout, had 139 of them, all on clock nets. The
  third eco run saved its database after its extraction, which drops the
  router's patches (the routing stage's own comment says so); the stage now
  saves after each route and before extraction, and a fourth eco run with
  that order was started in a build folder of its own.
- ``macros``: the partition's LEF as read by the top has no TopMetal1
  obstruction (the top blocks that layer itself).
- ``lvs``: the 17 opens; 2 shorts (one joins VDD, VSS and capture nets of
  the line buffer through the router's shorts over strip 2); 138 places
  where a top wire touches the partition's inner TopMetal1; and the
  partition was not named by its GDS in the top's configuration, which has
  since been added.

Top: fourth eco run and its sign-off
------------------------------------

The eco stage with the save-order fix ran in a build folder of its own
(the routing stage's database copied, ``make top THREADS=8``), so that the
third run's sign-off could go on. Its figures equal the third run's (85
nets in pieces, 17 after two rounds; 588 router violations; flow setup
-0.898 ns, hold +0.121 / +0.020 ns). Its sign-off (``-j 8``; excerpt
``r14/ofe_top_signoff4.txt``): the same misses as on the third run's
layout, except that the minimum-area faults fell from 9,345 to 25 (Metal4
and Metal5, on the open clock nets), and equiv, structure, crossings,
placement, rtl, gatesim, power, ir and mutants pass outright with the
rewritten pending list.

With the partition named by its GDS in the top's configuration, LVS takes
it as a block signed off on its own (its passing run is read) and keeps
three faults: the 17 opens, 2 shorts and the 138 touches of the
partition's inner TopMetal1. ``make top-clocks`` and ``make flat-timing``
on the fourth run's layout give the same figures as on the third's.

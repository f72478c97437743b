r13: frozen RTL, top routed to GDS, partition slew fix
=======================================================

Inputs: commits f12cd6f (RTL freeze) to the one that adds this record; the
top from ``make top`` at eight threads on the partition of r12 (its views
and GDS unchanged); the partition's repair fix tried at four threads in a
folder of its own and signed off there.

Steering decode flags (RTL)
---------------------------

After r12's global route the top missed setup by 0.546 ns on the credit path
from ``pw_credit`` into ``win_tready``. The path's cells stood within 250 um
of each other, so the delay came from 20 levels of small gates over short
wires, not from distance. The steering now holds its credit, beat, window
and tile decodes in registers beside their counts (``ofe_win_steer``), and
``make steer-proof`` shows by induction that outputs and state equal those of
the previous RTL (it fails on a wrong beat flag). Bench, coverage and
mutants pass unchanged. A restructure of the same logic without new
registers kept 21 levels after synthesis (+5.46 ns against +5.39 at ideal
clocks), and a delay target of 2.0 or 1.5 ns given to ABC's mapper left the
netlist unchanged.

.. list-table:: Top, slow corner, setup WNS (ns)
   :header-rows: 1

   * - stage
     - r12 RTL (0439174)
     - frozen RTL (f12cd6f)
   * - synthesis, ideal clocks, no wires: ``win_tready`` slack
     - +5.39 (21 levels)
     - +5.66 (17 levels)
   * - placement
     - -0.552
     - -0.084
   * - clock tree
     - -0.659
     - -0.121
   * - global route, after its repair
     - -0.546
     - -0.051

Far clock leaves
----------------

On the new netlist the tree builder left one leaf net 1.1 mm long, from
(936, 1085) to a slew buffer at (1377, 401) before the south bus stage's
handshake registers. The slew buffer's input read 0.487 ns at the tree stage
and 0.947 ns after global routing, which also made those registers the
latest sinks. ``repair_clock_slew`` now adds a second buffer halfway when a
slew buffer stands over 400 um from its driver (two of three nets in this
run). After global routing the worst clock-pin slew is then 0.514 ns (at an
antenna diode) and the latest sink 4.083 ns.

Hold at global routing
----------------------

After global routing, ``repair_timing -hold`` found 62 endpoints short (worst
-0.148 ns at the fast corner, ``pt_credit[0]`` scan input from
``part_pt_data[122]``) and inserted no cell (RSZ-0064). The capture
registers are among the latest sinks (4.11 ns against a launch at 3.32 ns).
With placement parasitics the same paths meet hold. A new ``eco`` stage
after the repair stage reads the extracted parasitics, sizes up the drivers
of signal nets over 0.95 ns of slew, and puts a delay cell at each endpoint
still under 0.03 ns of hold where setup allows, then routes those nets again
incrementally.

Partition slew fix
------------------

The five clock-gate enables over the slew limit in r12 (1.003 ns) hang on a
fanout buffer that the repair stage's ``repair_design`` created. The stage
times with the routing stage's parasitics, so a net that the resizer creates
has no wire (EST-0027): it saw 0.13 ns and chose sg13g2_buf_1 for a net that
routed to 143 fF. The stage now estimates the nets whose pins it changed from
placement after its repairs, and sizes up a buffer whose net is over 0.9 ns
(one of 273 repaired nets here, buf_1 to buf_2). A larger slew margin could
not have helped, since the resizer still sees no wire on its own nets.

.. list-table:: Partition sign-off, before and after
   :header-rows: 1

   * - check
     - r12
     - with the fix
   * - electrical, slow corner, both modes
     - 5 pins over (1.003 ns)
     - 0 over; the GATE pins at 0.53 ns, worst pin ``A_DIN[32]`` of bank 1
       at 0.5907 ns against 0.5952
   * - setup / hold
     - +0.316 / +0.103 ns
     - +0.316 / +0.103 ns
   * - whole run
     - 27 passed, electrical failed
     - SIGNOFF PASS, 29 passed (DRC 1141 s)

The fix reran the partition's repair, finishing and views in 27 minutes at
four threads. Its LEF is unchanged and its Liberty views differ in the fifth
digit, but the top of this run was built and streamed with the partition of
r12, so the fix joins the flow after this run.

Top routing
-----------

Global routing (route stage, eight threads, Metal1 to TopMetal2 with the
derates of r12) has no overflow, and takes under a minute::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  Metal1          935829         57883            6.19%             0 /  0 /  0
  Metal2          738238        144838           19.62%             0 /  0 /  0
  Metal3         2218799        242997           10.95%             0 /  0 /  0
  TopMetal2       461539          3376            0.73%             0 /  0 /  0
  Total          9697421        755972            7.80%             0 /  0 /  0

The first detailed route took from 23:58 to 02:31. Its violations fell to
263 by the tenth iteration (667 in r12), to 2 by about the thirtieth, and
stayed at 2 to 9 up to the 60th, at about 2 minutes an iteration (the 16th
alone took 18 minutes). The two left are TopMetal1 shorts beside the west
strips::

  violation type: Short
    srcs: net:u_line_buf.g_capture\[3\].capture\[19\] net:net27877
    bbox = (236.9800, 307.0400) - (238.6200, 328.0000) on Layer TopMetal1

The router again laid no wire on Metal1 (total 5,454,191 um: Metal2
1,087,718, Metal3 2,151,965, Metal4 1,029,772, Metal5 1,077,954, TopMetal1
87,564, TopMetal2 19,215). The antenna check then found 409 violations; 502
diodes went in and the router ran again from 1,220 violations and ended its
64 iterations at 8 (02:48 to 04:35). The antenna check then found 38
violations, and a third detailed route was running at the landing (88
violations in its third iteration). The stage runs at most three such
rounds.

Because each of those routes takes over an hour here, the top no longer has a
repair stage of its own (the partition's, which it used to share, reroutes
every clock net with a full global route). The eco stage follows the routing
stage: on the extracted parasitics it sizes drivers of slow nets, sizes
cells on paths that miss setup (sizing and pin swaps only), delays hold
endpoints still short, takes in the nets of the routing stage's last
violations, and routes the touched nets again with at most 16 router
iterations.

Not run in r13
--------------

The top's antenna rounds had not ended at the landing, so the top's eco and
finishing stages, its GDS, the top's sign-off in both modes, flat timing,
the top's clock checks and scan shift on the top's final netlist did not run.
The four-state check passed on the frozen RTL (1,088 core cycles, 182 ring
cycles, 4 vectors, no unknown output). Scan shift passed on the partition's
final netlist of r12 (8 chains of 646 to 647 flops, 3,299 cycles). The
partition's own clock checks on the slew-fixed partition: clock slew passes
(worst 0.175 ns at the slow corner, 0 of 9,162 pins over 0.5 ns); the layer
report fails as in r12 (22 of 727 trunk nets partly off Metal4 and Metal5).

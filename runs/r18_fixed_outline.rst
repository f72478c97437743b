r18: both levels at the fixed outline
=====================================

Inputs: the frozen RTL (f12cd6f) and the flow of commits a765076 to
16095a3, built from an empty build folder. The partition ran as ``make
part-place`` and ``make part-cts`` at eight threads (its clock-tree stage
twice, as the leaf balancing was added), then ``make part`` at twelve
threads, 71 minutes in all. The top ran inside ``make signoff THREADS=12``,
which was stopped after the top's finishing stage (1 h 32 min for the top),
when the partition's own sign-off had already shown the failure below.
Excerpts are in the folder ``r18`` beside this file.

What changed against r16 and r17:

- The outline is fixed at both levels, as the specification's floorplan
  section derives it: the partition's core 1621.92 x 1081.08 um (die
  1637.28 x 1096.20 um, 1.795 mm2, aspect 1.494), the top's core
  5135.04 x 3209.22 um (die 5150.40 x 3224.34 um, 16.61 mm2, aspect 1.597).
- The partition's abstract leaves its TopMetal1 supply straps open in the
  TopMetal1 obstruction, and the top reads that LEF as written.
- A buffer stands beside each clock gate's clock pin at both levels (84 in
  the partition, 36 at the top), and the partition's clock tree also
  delays its early leaf clusters.

Partition
---------

Floorplan 45.2% of the core before repair, placement 47.1%. Clock tree:
29 branch delay buffers and 15 leaf delay buffers, registers and banks
2.161 to 2.395 ns late at the slow corner (spread 0.234 ns; r16 0.296 ns),
setup +0.104 ns. Routing: 0 violations, setup +0.184 ns. Final layout
(flow's extraction): setup +0.161 ns, hold +0.041 ns at the fast corner,
latency 2.205 to 2.492 ns, 6 pins over their slew limit and 1 over its
load limit.

``signoff run signoff/ofe_part.toml -j 3 --out build/j/part_signoff``
(``r18/ofe_part_signoff.txt``): **SIGNOFF FAIL**, 28 checks passed, failed
``electrical`` and ``record``. Six ``A_DIN`` pins of bank 1 reach 1.136 ns
of slew at the slow corner against the pins' 0.595 ns, and ``A_DOUT[38]``
of bank 1 loads 66.2 fF against 64 fF. The six nets are driven over 520 um
by repair_design's wire buffers (``wire16605`` to ``wire16610``,
``sg13g2_buf_1``), which the repair stage's sizing step estimated at
0.845 ns from placement, under its 0.9 ns target; the read data net was
lengthened by the repair stage's own reroute. ``record`` failed because
the figures moved from r16's and ``die_aspect`` was not yet recorded. DRC
with the main and extra rules, LVS, antennas, routing, timing in both
modes, IR drop and power passed. The fix is r19.

Own checks: clock slew passes (0.181 ns worst); the clock-layer report
fails on 33 of 876 trunk nets.

Top
---

Floorplan 48.8% before repair; the cluster (3314.40 x 2230.20 um) stands at
x 1678.08 um with 487.62 um bands and 885.92 um west of it (figures corrected
from the stage's log; this record first gave those of an earlier trial). Placement: setup -0.047 ns,
49.6%. Clock tree: 36 clock gates buffered, the late-branch trim took 2
buffers out (limit 3.996 ns, floor 3.666 ns, latest sink 3.985 ns after
it), setup -0.179 ns.

Global routing: 0 overflow on every layer. The partition's TopMetal1
obstruction closes TopMetal2 over the partitions to the global router as
well (TopMetal2 300,106 tracks; in r17 the top's signal wiring used 709 um
of TopMetal2 over the partitions, on one net). Detailed routing: 3
violations left, setup -0.595 ns on one recovery path.

Eco: 47 drivers sized, 46 nets split, 85 hold endpoints and 36 scan hops
delayed, the late round 15 drivers and 18 splits. 69 trunk-rule clock nets
in pieces after its routes (``nets_in_pieces_before_mending 69``), 0 after
one mending round; 3 router violations, of which the one net was routed
again. Final layout (flow's extraction): setup -0.003 ns (``pw_credit[3]``
to ``win_tready``), hold +0.003 ns at the fast corner, 2 pins over 1.0 ns.

Sign-off of this top with r19's partition views (the LEF is byte for byte
r18's; see ``r19_memory_pins_scan_hop.rst``): ``macros`` passes (11 of 11:
the top reads the partition's LEF unchanged), ``routing``, ``ir``,
``antenna``, ``parasitics`` and ``power`` pass; ``electrical`` fails on two
pins of one net, a hold delay cell (``hold34600``,
``sg13g2_dlygate4sd3_1``) driving 212 um to a split buffer at 1.54 ns, and
``slack`` fails on one hold path in shift, ``u_ring_reset.stage1`` into
``pt_credit[0]`` SCD (-0.090 ns slow, -0.047 ns fast): the eco stage
delays scan hops from ``u_ring.*`` registers only, and the ring's reset
synchronizer is a ring register too.

Own checks: clock slew passes (0.387 ns worst, 0 of 6,570 pins over
0.5 ns). The clock-layer report fails on 30 of 1,048 trunk nets; the
worst, ``clock_input`` (1,071.8 um off Metal4 and Metal5), was among the
nets mended after the eco route. Flat timing with r19's partition
(``r18/flat_timing.txt``): func slow setup -0.003 ns, skew 0.600 ns
(limit 0.6 ns, met), insertion 4.402 ns; shift slow hold -0.131 ns and
skew 0.666 ns (the ring registers, clocked through the ring clock
multiplexer, earliest at 3.737 ns); shift fast hold -0.072 ns.

Clock layers
------------

The clock-layer report after the partition's routing stage (before its
repair stage routes every clock net anew) fails on 17 trunk nets, none of
them a net into a clock gate. Their global guides are on Metal4 and
Metal5 but for each pin's via stack; on those 17 nets the wiring off the
clock layers is 398 um outside the guides and 70 um inside them, so it is
the detailed router's own detours. The buffer beside each gate removed
the failures that the nets into the gates had; the rest stays open
(``signoff/pending``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r16 / r17
     - r18
   * - partition die
     - 1609.44 x 1081.08 um, 1.740 mm2
     - 1637.28 x 1096.20 um, 1.795 mm2
   * - partition clock spread, clock-tree stage
     - 0.296 ns
     - 0.234 ns
   * - partition sign-off
     - PASS (r16)
     - FAIL, electrical (7 memory pins)
   * - top die
     - 5028.48 x 3148.74 um, 15.83 mm2
     - 5150.40 x 3224.34 um, 16.61 mm2
   * - top ``macros``
     - open (r17)
     - pass
   * - top nets in pieces before mending
     - 82
     - 69
   * - flat skew, func, slow
     - 0.826 ns (r17)
     - 0.600 ns
   * - clock-layer failures, partition / top
     - 22 of 727 / 22 of 905
     - 33 of 876 / 30 of 1,048

Not done in this run: ``make signoff`` did not run to its end; the top's
scan shift, four-state and floorplan checks ran on r19's layout instead.

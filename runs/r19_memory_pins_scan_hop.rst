r19: memory-pin repair in the partition, scan-hop and slew fixes in the top's eco
===============================================================================

Inputs: r18's routed databases of both levels and the flow of commit
3a500cf. The partition's repair stage and all after it were rerun on
r18's routed partition (commit 595c677: ``make part THREADS=3`` in a copy
of the build folder, about 55 minutes). The top's eco and finishing stages were
rerun on r18's routed top (commit 3a500cf) by running ``flow/ofe_top/eco.tcl``
and ``flow/ofe_top/finish.tcl`` with the Makefile's environment at six
threads (29 minutes), with r19's partition views, and the result was
copied into the build folder in place of r18's top. Because the top's
earlier stages were built with r18's partition views, ``make`` at this
commit would rebuild the top from its floorplan; the partition's LEF is byte
for byte r18's, so the top's layout stands. Excerpts are in the folder
``r19`` beside this file.

Causes (``r18_fixed_outline.rst``): the partition failed ``electrical`` on
seven memory pins of bank 1, and the top failed ``electrical`` on one hold
delay cell's net and ``slack`` on one scan hop from the ring's reset
synchronizer in shift.

Fixes
-----

- Partition repair: new nets into a memory pin are sized to 0.3 ns at the
  slow corner, estimated from placement (the routed slew of r18's six
  ``A_DIN`` nets was a third above the estimate); memory pins within a
  tenth of their load limit get a buffer at the pin (31 buffers against
  21). The six wire buffers became ``sg13g2_buf_4`` (0.246 ns estimated).
- Top eco: the scan-hop step counts ``u_ring_reset`` as a ring register (37
  hops delayed against 36, ``pt_credit[0]`` SCD added); a slew split on a
  net driven by a hold delay cell stands beside the delay cell.

Partition
---------

Final layout (flow's extraction): setup +0.161 ns, hold +0.043 ns, no pin
over its slew or load limit. ``signoff run signoff/ofe_part.toml -j 12
--record`` (``r19/ofe_part_signoff.txt``): **SIGNOFF PASS**, 29 checks,
both modes, all corners, DRC with the kit's main and extra rules, LVS
clean. Setup +0.355 ns, hold +0.098 ns, power 43.27 mW, die 1.7948 mm2,
aspect 1.494; the figures are written to ``runs/signoff.csv``.

Own checks (``r19/ofe_part_checks.txt``, ``r19/ofe_part_clocks.txt``): scan
shift passes on all 8 chains (646 and 647 flops), with the scan-enable
settling assertion; the four-state check passes; the floorplan check passes
8 of 8 items on the placed layout (47.1%) and on the final one (52.9% of
the fixed core against 52%); clock slew passes (0.181 ns); the clock-layer
report fails on 36 of 876 trunk nets.

Top
---

Eco: 70 trunk-rule clock nets in pieces after its routes, 0 after one
mending round, 0 router violations. Final layout (flow's extraction):
setup -0.026 ns on ``win_tready``, hold +0.000 ns at the fast corner, no
pin over its slew limit.

``signoff run signoff/ofe_top.toml -j 10`` (``r19/ofe_top_signoff_first.txt``):
30 checks passed, failed only ``record``, since the figures had moved with
the outline. Run again with ``--record`` (``r19/ofe_top_signoff.txt``, 17
minutes): **SIGNOFF PASS**, 30 checks, both modes, all three corners. Setup
+0.125 ns (func, slow), hold +0.068 ns, no pin over its slew, load or
fanout limit, port skew 0.269 ns (clk, func, slow; limit 0.5 ns), IR drop
0.110% on VDD and 0.108% on VSS, power 194.6 mW, DRC (the kit's main
rules) and LVS clean with the partition read as the block signed off
above. ``macros`` passes: the top reads the partition's LEF unchanged.
The figures are written to ``runs/signoff.csv``.

Own checks: clock slew passes (0.387 ns, 0 of 6,570 pins over 0.5 ns); the
clock-layer report fails on 30 of 1,048 trunk nets (``clock_input`` 1,071.8 um
off the clock layers after the eco's mending round). Scan shift passes
through all 36 chains. The floorplan check passes 15 of 15 items on the
placed layout (49.6%). On the final one it passes utilization (50.0% of the
fixed core against 50%) and fails its four fence items, since the routing
stage takes the fences down (``r19/ofe_top_floorplan.txt``; this record first
said 15 of 15 there too). Commit f2f8ab9 has the routing stage record its
fences for the check. Flat timing (``r19/flat_timing.txt``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - skew (ns, limit 0.6)
     - insertion (ns, limit 5.1)
   * - func, slow
     - -0.026 (miss)
     - +0.193
     - 0.601 (miss)
     - 4.399
   * - func, fast
     - +2.453
     - +0.042
     - 0.291
     - 1.870
   * - shift, slow
     - +12.414
     - +0.193
     - 0.667 (miss)
     - 4.399
   * - shift, fast
     - +19.812
     - +0.042
     - 0.322
     - 1.870

The setup miss is ``pw_credit[3]`` to ``win_tready`` again, 18 levels of
logic launched later than captured. The func skew runs from
``level_tiles[5]`` at 3.798 ns to a line-buffer capture register at
4.399 ns (the late-branch trim held the top's registers to the partitions'
latest, 3.996 ns, at the clock-tree stage; routing moved them 0.4 ns). In
shift the ring registers, clocked through the ring clock multiplexer, are
the earliest (``u_ring.commit_flight`` at 3.731 ns).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r18
     - r19
   * - partition sign-off
     - FAIL, electrical (7 pins)
     - PASS
   * - top ``electrical``
     - 2 pins over (1.54 ns)
     - pass
   * - top hold, shift, slow / fast (sign-off)
     - -0.090 / -0.047 ns
     - met
   * - flat hold, shift, slow
     - -0.131 ns
     - +0.193 ns
   * - flat setup, func, slow
     - -0.003 ns
     - -0.026 ns
   * - flat skew, func / shift, slow
     - 0.600 / 0.666 ns
     - 0.601 / 0.667 ns

Not done: ``make signoff`` end to end; the top was not rebuilt from its
floorplan on r19's partition views.

r28: the trunk stage's antenna hand-over, the partition's channel buffers and the top's west hub
================================================================================================

Session of 2026-12-28/29. Both levels were built with ``make`` in the build
folder ``/var/cache/ofe-r28`` from an empty folder; no RTL changed (f12cd6f).
r26's layout was built again, at three and then five threads, from a clean
checkout of commit 34413b2 in ``/var/cache/ofe-r26build``, for its top's
antenna check.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - partition
     - Floorplan to clock tree at c1e4c19 (``make part-cts THREADS=12``),
       22:21 to 22:26; then the clock tree stage again with a788569 and
       the trunk stage of 6238ed9, to the abstracts (``make part
       THREADS=12``), 22:27 to 22:59.
   * - partition checks
     - ``signoff run signoff/ofe_part.toml --record -j 2``, 23:01 to 00:13;
       the antenna check from the joining metal at two threads
       (``python3 scripts/antenna_strict.py`` as ``make antenna-part``
       runs it).
   * - first top
     - ``make top-synth`` and ``make all THREADS=10`` (flow of 6238ed9),
       23:01 to 00:36; sign-off with ``--record -j 6`` and the antenna check
       at four threads on its layout.
   * - second top
     - the top's clock tree stage of 2b63c2b and every stage after it,
       ``make all THREADS=8``, 01:58 to 03:27; sign-off with ``--record -j
       8``, the antenna check at six threads, and ``make part-clocks
       top-clocks THREADS=2`` on its layout.
   * - r26 again
     - ``make all`` at commit 34413b2 (three threads, then five from the
       top's trunk stage), 22:21 to 01:51, then the antenna check from the
       joining metal on its top GDS at six threads.

Partition: the clock slew at ``u_part_in.beat_data[14]``
--------------------------------------------------------

r27's sign-off failed its ``clocks`` check at
``u_part_in.beat_data[14]$_DFF_P_/CLK`` (157.94 ps at typical). The
register stands at (701.8, 997.9) um, in the pin channel between bank 0
(y 1024.2 to 1088.6 um) and bank 1 (y 918.6 to 982.8 um). The leaf
balancing put its delay buffer ``clock_delay_buffer14762`` (``sg13g2_buf_2``)
at the register, and the clock-tree stage's channel clearing
(``clear_channels``) then moved it, as a tree cell, to the logic edge
across bank 1 at y 903.4 um, 95 um from its only sink. The rows by the
north ports were not the cause: the register is 90 um from the north edge.
The same buffer stood at the same place in this build before the change
(``cts.odb`` of the first clock-tree run). Since a788569 a
moved tree cell that drives registers in the channel becomes a
``sg13g2_buf_8``: the stage sized one cell (``part_stages.txt``), and the
finishing stage reads 0.123 ns of clock slew at typical at its worst pin.

.. list-table::
   :header-rows: 1

   * - check
     - ``ofe_part``, r28
   * - sign-off (``part_signoff.txt``)
     - SIGNOFF PASS, 29 checks; setup +0.181 ns, hold +0.084 ns
   * - antenna check from the joining metal (``part_antenna.txt``)
     - passes: 0 gates failing, 0 standing
   * - protection diodes
     - 349 of 349 ports beside; SRAM inputs 272 beside, 20 near
   * - finishing stage
     - setup -0.010 ns (``pw_valid`` to ``u_part_in.head_pointer[2]``, a
       port path at the flow's budget; sign-off reads +0.181 ns), hold
       +0.009 ns (fast), 0 slew violations

Top: the trunk stage
--------------------

The trunk stage now hands a trunk that OpenROAD's antenna check still finds
over the rule after its repair to the signal route, as r27's trial x1 did by
hand, and writes for it which gates and diodes the wiring up to Metal4
joins. In both top builds of this run the stage's repair left no trunk over
the rule (first top: 8 trunks over before it, 9 diodes; second top: 7
trunks, 8 diodes, and 1 more diode for the margin), so the hand-over did
not run. The trace, run by hand on the first top's trunk database for the
9 trunks that got diodes (``top_trunk_joins.txt``), shows 5 of the 11
diodes on those trunks in a group of their own up to Metal4: joined only
through Metal5, as the run record of r27 supposed for its two trunks. The
routing stage found no trunk over the rule.

Top: the west hub
-----------------

The first top's sign-off failed ``slack``: recovery at the slow corner,
-0.191 ns from ``rst_n`` to ``u_core_reset.stage1``, whose bound counts from
the port's budget after the reference register's clock arrival. The top's
mean clock latency at the slow corner had risen from 3.766 ns (r26) to
4.331 ns. The register ``u_core_reset.stage2`` was placed 715 um from the
clock pin, past the 600 um within which a sink stays on the clock input,
and joined the west hub; the tree builder moved the hub's buffer
``clock_hub_west`` from (787, 1760) um to the middle of the box around the
hub's sinks, (1621, 1612) um (a probe of the stage printed both places), and
the west register tree's sinks averaged 2,498 um of wire, against 1,908 in
r26. Since 2b63c2b a sink within 1000 um of the pin that stands nearer it
than its side's hub stays on the clock input; with it, the mean latency
after the clock-tree stage is 4.211 ns (first top: 4.333 ns; r26: 3.804 ns).
The rest of the rise, about 0.4 ns, was not traced: the partition's own
latency rose by 0.157 ns (mean 2.473 against 2.316 ns at the slow corner),
and the top's latest sink before balancing by 0.31 ns.

The first top's sign-off also failed ``clocks``: 198.89 ps of slew at
typical at ``part_pw_valid[3]$_DFF_PN0_/CLK`` (4 pins over 150 ps). Its eco
stage found ``clock_delay33422`` at 0.244 ns at the slow corner, already
driven by an ``sg13g2_buf_16``, which its sizing cannot raise. The second
top fails the same way at ``cfg_subpix_en``, on ``clock_delay33918``
(``sg13g2_buf_16``, 0.219 ns at the slow corner in the eco stage): a leaf
net of the clock tree stage's balancing, driven from (1660, 1689) um, whose
6 registers stand from x = 1029 to 2465 um (``cfg_subpix_en`` at the east
end, 805 um from the driver), with 9 antenna diodes of the flow's repairs on
it (read from the finishing database). The flow was not changed for it in this run.

Top results
-----------

.. list-table::
   :header-rows: 1

   * - check
     - first top (flow of 6238ed9)
   * - sign-off (``top1_signoff.txt``, with ``--record``)
     - SIGNOFF FAIL, 28 checks pass; ``slack`` fails (recovery -0.191 ns,
       ``rst_n`` to ``u_core_reset.stage1``, 2 of 544 endpoints) and
       ``clocks`` fails (198.89 ps at typical, ``part_pw_valid[3]``, 4 of
       3,105 pins); setup of the clock group and hold pass (hold +0.098 ns)
   * - antenna check from the joining metal (``top1_antenna.txt``)
     - passes: 0 gates failing, 6 standing at 200.0 to 200.3
   * - protection diodes
     - partition inputs 1,396 of 1,396 beside; partition loads 173 beside,
       25 near; SRAM inputs 292 beside, 12 near
   * - finishing stage (``top1_stages.txt``)
     - setup -0.201 ns (the ``rst_n`` bound), hold -0.001 ns (fast), 0 slew
       violations

.. list-table::
   :header-rows: 1

   * - check
     - second top (flow of 2b63c2b)
   * - sign-off (``top2_signoff.txt``, with ``--record``)
     - SIGNOFF FAIL, 29 checks pass (antenna, routing, DRC and LVS
       among them); setup +0.022 ns, hold +0.089 ns; ``slack`` passes (36 items; the
       ``rst_n`` recovery bound included); ``clocks`` fails: 164.79 ps of
       slew at typical at ``cfg_subpix_en$_DFF_PN1_/CLK``, 1 of 3,105 pins
       over 150 ps, in both modes
   * - antenna check from the joining metal (``top2_antenna.txt``)
     - passes: 0 gates failing, 6 standing at 200.3 to 201.7
   * - protection diodes
     - partition inputs 1,396 of 1,396 beside; partition loads 156 beside,
       42 near; SRAM inputs 292 beside, 12 near
   * - finishing stage (``top2_stages.txt``)
     - setup +0.021 ns, hold +0.004 ns (fast), 0 slew violations; mean
       clock latency 4.220 ns at the slow corner
   * - clock-layer report (``own_checks.txt``)
     - fails: 2 of 1,908 trunk nets partly off Metal4 and Metal5,
       ``clknet_1_0_2_clock_hub_west_net`` (37.3 um; the eco stage's hub
       delays changed it, and it was routed again among the signal nets)
       and ``clknet_leaf_5_clock_hub_west_net`` (9.6 um; the trunk stage
       handed it to the signal route for a router violation)
   * - clock slew, own check (0.5 ns)
     - passes: at most 0.312 ns (slow), 0 of 8,281 pins over 0.5 ns in
       either mode

The partition's own clock checks on its r28 layout pass: clock-layer report
0 of 987 trunk nets off the clock layers; clock slew at most 0.192 ns
(slow), 0 of 9,693 pins over 0.5 ns in either mode (``own_checks.txt``).

r26's top and the antenna check
-------------------------------

The antenna check from the joining metal fails on r26's top built again at
commit 34413b2 (``r26_top_antenna.txt``): 2 gate shapes at 237.6 on Metal4,
at (2700.68, 524.6) um. That point lies in ``u_part2``, at the gate of
``hold15299`` (``sg13g2_dlygate4sd3_1``), whose net is the partition port
``pw_data[108]``: the fault of the issue, there reported at 242 on a build
of commit 580f17c. 16 gates stand at up to 200.4. On both top layouts of
this run the check passes (0 gates failing).

Not run
-------

On this run's layouts: flat timing, the floorplan checks and scan shift at
either level; the clock-layer report and clock slew check of the first top;
``make signoff`` as one command. CI (``.ci/run``) was not run in this
session.

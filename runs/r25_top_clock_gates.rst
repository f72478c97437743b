r25: the top's clock tree on the trunk flow's partition
=======================================================

Session of 2026-12-27 (second). Trials on copies of r24's top placement and
partition (build folders ``ofe-x26`` and ``ofe-x27``), stage by stage by
hand; no one-command build and no release. They follow r24's misses (flat
setup -0.198 ns, flat skew 0.710 and 0.907 ns, the clock-layer report 3 of
1,206) and trial x25's stop inside OpenROAD (``r24_release_build.rst``).

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - eco stop, x25
     - The eco stage of 919033a on x25's routing-stage database, in trial
       x26's folder at eight threads, three times: as committed, with the
       trim moved ahead of ``global_route -start_incremental``, and with
       supply nets left out of the touched nets. Tests in sessions of their
       own on the same database (``r25/eco_global_route_stop.txt``).
   * - trial x26
     - Clock gates out of their fence, and the trim's early-net stage in
       front of the driver's input (x25's patch): the clock-tree stage at
       eight threads on r24's placement; then again with a check that every
       sink below the driver stays under the floor and the limit (commit
       8554683, which also keeps the trim off fixed trunks on a routed
       layout and leaves supply nets out of the touched nets), with its
       global-route stage. Stopped in its trunk stage once x27 was under
       way.
   * - trial x27
     - 42a7a8f (the early-net stage a copy of the driver's cell, beside the
       driver, in front of the net's registers only): clock-tree stage at
       six threads, global route at five, then trunk, routing, eco, reroute
       and finishing stages at ten; own checks, and sign-off ``--only``
       with 21 checks at eight jobs.
   * - trial x28
     - 1b94874 on x27's trunk-stage database: routing, eco, reroute and
       finishing stages at seven threads.

The eco stage's stop inside OpenROAD
------------------------------------

Run as committed, the eco stage on x25's routing stage stopped as in r24's
record: its trim took out ``clock_delay_buffer33967``, whose loads joined
the trunk ``clock_delay33884``; that trunk counted as changed, and the full
global route that gives changed trunks their clock-layer guides stopped
(``vector::_M_range_check``) before any output of its own. The database
saved just before that route passed the same route in a session of its own.
New sessions on the routing stage's database that took the buffer out
inside or ahead of the incremental global route, with and without a split
buffer and legalizing inside it, then ended the incremental route and ran
the full one, all passed, and so did one that destroyed the wiring of VDD
and VSS (which have none). Two changes to the stage did not help: the trim
ahead of ``global_route -start_incremental`` (the stage then stopped at
the same route), and supply nets left out of the touched nets (the stage
listed VDD and VSS as changed by the trim, since a removed cell changes
their pins; this stays in the flow, 8554683). The cause inside OpenROAD was
not found. Since 8554683 the trim on a routed layout keeps each buffer
whose input net is a fixed trunk: taking it out would also route that
trunk again among the signal nets, which is what the clock-layer report
fails on. Excerpts: ``r25/eco_global_route_stop.txt``.

The top's latest registers: the level control's clock gates
-----------------------------------------------------------

On x25's routing-stage parasitics (slow corner, the top's own view) the
latest 30 registers of the top were the level control's configuration
registers (``cfg_bias_x``, ``cfg_bias_y``, ``cfg_lines``, ``level_tiles``,
``status[5]``), 4.23 to 4.34 ns, against the trim's limit of 4.06 ns (the
partitions' latest register); the earliest were ``pw_valid[2]`` and
``u_win_steer.tile_credit[0]`` at 3.65 ns. Those registers hang on the
gated clock of ``u_level_ctrl.u_active_gate`` (and the shadow registers on
``u_shadow_gate``). Both gates are members of the west units' fence and
stood on its east edge (x 883 um), while their registers and the builder's
root buffer of the gated tree lay near x 1,350 to 1,920 um; the buffer that
the tree stage puts beside each gate (``clock_gate_buffer33113``) was
legalized out of the fence, 575 um away beside the tree. The clock ran from
the hub's leaf buffer to that buffer, 575 um west to the gate
(``sg13g2_slgcp_1``) and back east through two slew buffers: 1.24 ns from
the leaf buffer's output to the gated tree's root. The trim cannot take
anything off that branch, which has no balancing buffer.

In x26 and x27 the tree stage takes each clock gate whose gated-clock loads
lie outside its fence out of the fence, at the mean place of those loads
(two gates, both of the level control), before it buffers the gates. The
gate's enable then crosses the distance instead.

Trial x27
---------

The clock-tree stage of x26's first run left four registers of one net
(``pw_open[2]`` and ``[3]``, ``part_pt_valid[2]`` and ``[3]``) at 4.22 ns,
over the limit: the trim's stage in front of a driver's input had delayed
the slew buffers of their net, which hung below that driver. With the check
of every sink below the driver (x26's second run) the top's registers spread
from 3.593 to 3.995 ns at the tree stage, but its global-route stage read
-0.897 ns of setup and 0.809 ns of clock slew. In x27 the early-net stage is
a copy of the driver's cell beside the driver, in front of the net's own
registers (42a7a8f), so that nothing below the driver moves. Figures
(``r25/trial_x27_stages.txt``, ``r25/top_latencies.txt``):

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - stage
     - x25 (r24's record)
     - x27
     - note
   * - tree stage, latest register
     - 4.312 ns
     - 3.981 ns
     - top's own view, placement parasitics
   * - tree stage, top registers' spread
     - not read; 3.646 to 4.339 ns on the routing stage's parasitics
     - 3.657 to 3.981 ns
     - partitions' registers 3.747 to 4.059 ns
   * - global route, setup
     - -0.226 ns
     - -0.224 ns
     - 
   * - routing stage, setup
     - -0.468 ns
     - -0.371 ns
     - ``pw_credit[1]`` to ``win_tready``
   * - eco stage
     - stopped
     - setup +0.069 ns, 0 router violations
     - trim took nothing out; 1 hub leaf delayed, 1 useful-skew buffer,
       2 trunks changed, 0 clock buffers sized
   * - reroute stage
     - \-
     - setup +0.016 ns, hold +0.026 ns (fast)
     - 0 router violations, 0 nets in pieces

Own checks on x27's final layout (``r25/trial_x27_checks.txt``): the
clock-layer report passes with 0 of 1,224 trunk nets off Metal4 and Metal5;
flat timing passes in both modes at both corners, setup +0.099 ns and hold
+0.136 ns (func, slow), hold +0.054 ns (fast), skew 0.401 ns (func) and
0.437 ns (shift) against 0.6 ns, insertion 4.342 ns at most; clock slew at
most 0.373 ns; the floorplan check (15 items), top scan shift and the
four-state check pass.

Sign-off ``--only`` on x27 (21 checks, ``r25/trial_x27_signoff.txt``): 18
pass, among them slack (setup +0.219 ns, hold +0.093 ns), clocks,
electrical, DRC and power (194.94 mW). With r24's partition sign-off
(``--release``) copied into the trial's folder, sign-off checks the
partition as a black box, and its DRC passes: the ``metal1_pin_Offgrid``
markers of r23's trial A and r24's trial x24, which ran without it, lie in
the kit's SRAM cells inside the partition's GDS (shapes of
``RM_IHPSG13_1P_BLDRV``, ``RSC_IHPSG13_CBUFX8`` and
``RSC_IHPSG13_WLDRVX8`` off the 5 nm grid, read from x24's GDS with
klayout). Three checks fail:

- routing and LVS, on one Metal3 short between the trunk
  ``clock_delay33154`` and the signal net ``net32312`` at (402.0,
  2768.6) um. The eco's late round lost the wiring of two trunks
  (``clock_delay33154`` and ``clock_delay33155``) in its incremental global
  route, as in r24, and put it back only after its route, which had wired
  ``net32312`` through the trunk's via stack. Since 6d7e011 the round puts
  the wiring back before its route.
- antenna, on ``clknet_leaf_4_clock_hub_west_net`` (ratio 497.71 on Metal4
  at ``clock_delay_buffer33145/A``, against 200). The trunk stage handed
  that trunk to the routing stage, whose two antenna rounds left it over
  the rule; the stage then fixed it, and each eco round's diode for it was
  taken off again, since no route can wire a diode to a fixed trunk. Since
  1b94874 the routing stage repairs until no trunk that it routed is over
  the rule, up to three more rounds, and stops otherwise.

Trial x28
---------

x27's trunk-stage database, with the flow of 1b94874 (the late round's
put-back before its route, and the routing stage's antenna rounds for the
trunks that it routed), routing to finishing stages at seven threads. The
routing stage came out as x27's (setup -0.371 ns, 16 router violations
left to the eco), and its new step found the handed-on trunk over the
antenna rule before its first extra round and none after it::

    route: 1 trunks over the antenna rule before extra round 1: clknet_leaf_4_clock_hub_west_net
    route: 0 trunks over the antenna rule before extra round 2:

The eco stage (``r25/trial_x28_stages.txt``) made the same clock edits as
x27's (no buffer trimmed, one hub leaf delayed, two trunks changed, no
clock buffer sized). Its late round again found ``clock_delay33154`` and
``clock_delay33155`` unwired after its incremental global route and now
put their wiring back there, before its route; nothing was left to put
back after the route. Eco stage setup +0.063 ns, 0 router violations;
reroute stage +0.076 ns; finishing stage setup +0.014 ns, hold +0.024 ns
(fast).

Own checks (``r25/trial_x28_checks.txt``): clock-layer report 0 of 1,224;
clock slew 0.376 ns at most; floorplan check 15 of 15; flat timing passes
in both modes at both corners (func: setup +0.093 ns, hold +0.136 ns slow
and +0.054 ns fast, skew 0.401 ns; shift: skew 0.437 ns; insertion 4.343
ns at most); top scan shift and the four-state check pass.

Sign-off ``--only`` with the same 21 checks (``r25/trial_x28_signoff.txt``):
all 21 pass, routing, antenna, DRC and LVS among them (setup +0.214 ns,
hold +0.091 ns, 194.94 mW); verdict PARTIAL. A second ``--only`` run
with the checks that the first left out (same file): lock, design, size,
bench, coverage, rtl, gatesim and mutants pass; goals stops with an error,
since the die figures that it bounds come from the layout checks, which
that run left out, so the goals were not judged on x28; record was not
run (a release run records). Picture of x28's final layout:
``ofe_top_r25_trial_routed.png``.

Open after r25
--------------

- Release 1.1 is not made: no one-command build has run with this flow.
  The next step is ``make signoff`` from an empty build folder in a fresh
  clone, then ``signoff run ... --record`` and ``--release`` at both
  levels, and ``make views``. From r21 and r24 that takes about five hours
  from the start, so it must start at the beginning of a session.
- x27 and x28 ran at six to ten threads; the one-command build runs at its
  own pinned count, so its stages will not repeat these figures exactly.
- The eco stage still routes any trunk that it changes among the signal
  nets (two here, which kept to the clock layers); a build whose eco sizes
  clock buffers may put such trunks partly off the clock layers, as r24's
  did.
- The cause of the eco's full global-route stop after a trim (r24's trial
  x25) is not known; the trim no longer takes buffers off fixed trunks.

CI
--

``.ci/run`` in a fresh clone of f27b98d with an empty home and an empty
build folder passed (14:25 to 14:43): bench, coverage and mutants at both
levels, the partition's flow through placement with its floorplan check,
and the early sign-off of both levels. The later commits change records
only.

r22: clock trunks routed alone and fixed, trials at both levels
===============================================================

The flow now routes the clock trunks in a stage of their own, on Metal4 and
Metal5 only, and writes their wiring as FIXED, which every later router
session keeps (see *haapsalu-ofe specification*, section "Clock trunks").
These trial runs built each level with it from r20's inputs, found five
faults in the first versions of the step, and were restarted after each fix.
None of them is a release build.

Inputs
------

- Partition: a clone with r21's build copied in, then the flow from the
  floorplan to the trunk stage by ``make part-trunks THREADS=8`` (the common
  script had changed, so every stage ran again, at eight threads where r20
  ran twelve), and the stages from routing on by the trial chain
  ``exp_part_chain.sh`` at eight threads, which runs the same scripts
  without make.
- Top: r20's clock-tree database and r20's partition (LEF, Liberty, GDS),
  with the stages from the global route on run by ``r22/trials/top_chain.sh``
  at six threads.

Faults found and fixed
----------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - what the trial showed
     - cause
     - fix (commit)
   * - The trunk route inside the routing stage's session left 7 of the
       partition's 876 trunks partly off the clock layers, as r21's run A
       did, though the router was given Metal4 and Metal5.
     - The router keeps the layer range of its first call in a session, and
       the global route's pin access was that call.
     - The global route is a stage of its own, and the trunk stage's first
       call of the router is the trunk route: 0 router violations and 0
       clock-layer failures on the trunk stage's database (a14b3e0 and
       later).
   * - At the top a Metal4 spacing miss between two trunks beside the west
       hub (``clknet_leaf_4_clock_hub_west_net`` and ``clock_slew33828``)
       stayed through 64 iterations and two rounds of routing them again.
     - Their pins stand side by side, and their via stacks need the lower
       layers.
     - Such trunks lose their wiring and go to the signal route, and the
       routing stage fixes them (b5d5414).
   * - With a patch of full size under each double-width trunk segment, the
       partition's signal route kept 65 violations from its fifth iteration
       on, at two minutes an iteration (stopped at the eighth). The router
       runs its rip-up iterations as incremental ones while any net is
       fixed.
     - Not examined further. Without the patches the same route reached 0
       violations at its seventh iteration.
     - No patches (ded01b0). The first route stops at 10 iterations and the
       trunks that its report names are routed again with the signals
       (e23d665); in the last trials no trunk was, since the route reached 0
       at the seventh iteration in the partition and the fourth at the top.
   * - The routing stage stopped on trunks without wiring, 2 in the
       partition (``g_buffer`` tile clock trees) and 5 at the top (gated
       clock trees of the bus stages), also with the trunks' cells locked.
     - The antenna repair took the wiring off trunks that no antenna check
       had found over the rule (cause inside the repair not examined), and
       once gave a trunk a diode.
     - The antenna rounds record every trunk's wiring and pins before the
       repair, put back what it took, and take diodes off trunks (efc314e).
       In the last partition trial the first round put back 2 trunks, at the
       top 6 trunks and 1 diode, then 1 and 1.
   * - The top's eco stage crashed (signal 11 in the antenna repair's diode
       placement, ``RepairAntennas::setDiodeLoc``) twice, with and without
       the full global route for its changed trunks and the trunks' cells
       locked. The repair alone on the routing stage's database crashed the
       same way.
     - Among that database's four nets over the antenna rule was
       ``clknet_leaf_4_clock_hub_west_net``, a trunk handed on by the trunk
       stage: the routing stage's repair had given it a diode, the wiring
       restore took the diode out, and the stage fixed it over the rule.
     - Only the trunks in the trunk record are restored; a trunk that the
       stage routes keeps its diodes and is fixed afterwards (2717fed). The
       lock is out (88808f3), and the full global route for the changed
       trunks, taken out in 54ebe72 while the cause was not known, is back
       (953d5b8).

   * - A second run of the top's routing stage from the same trunk
       database stopped on the two handed-on trunks, recorded as fixed.
     - The first run's routing stage had rewritten the trunk stage's record
       with the trunks that it fixed.
     - Each stage that fixes trunks again writes a record of its own
       (``route_trunks.txt``, ``eco_trunks.txt``), and each later stage
       checks against its input's record (c76fff6). The
       trial's trunk record was cut back to the trunk stage's 997 trunks by
       hand for the last run.

Results
-------

Partition, last trial (flow of efc314e, so with the trunks' cells locked
through the antenna repair; finishing at 18:43, about 1 h 40 min from the
trunk stage at eight threads):

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r22 trial
   * - trunks off the clock layers after the routing stage
     - 17 of 876
     - 0 of 876
   * - trunks off the clock layers on the final layout
     - 36 of 876
     - 0 of 876 (trunk stage, routing stage and final layout alike)
   * - router violations (routing, repair)
     - 0, 0
     - 0, 0 (routing at its seventh iteration)
   * - setup, hold at the fast corner (finishing stage's report)
     - +0.161 ns, +0.043 ns
     - +0.166 ns, +0.040 ns
   * - clock slew, worst clock pin, slow corner
     - 0.181 ns
     - 0.179 ns
   * - sign-off (``signoff run signoff/ofe_part.toml --out
       build/signoff_r22_part``, without ``--record``)
     - SIGNOFF PASS
     - SIGNOFF FAIL, 27 checks passed, ``routing``, ``drc`` and
       ``electrical`` failed, below

Sign-off on the trial's layout::

    FAIL  routing      4 of 6 items passed
            fail rules/Metal_Spacing/Metal4: 21 ...: clknet_1_1_0_u_sad_array.g_capture[2].capture_clk
                 and u_sad_array.bank_pixel[91] at 382.750 284.340 um, ... clknet_3_4_0_u_part_in.g_slot[1].slot_clk
                 and net13344 at 755.327 888.300 um and 18 more
    FAIL  electrical   17 of 19 items passed
            fail slew/func/slow_1p08V_125C: 1 pins over; worst u_win_bank.g_bank[1].u_sram.u_ram/A_DIN[27]
                 0.6008 ns (at most 0.5952)
    FAIL  drc          3 of 7 items passed
            fail rule/M4.b: 13 of '5.17. M4.b: Min. Metal4 space or notch: 0.21 um.' at (382.75, 284.39) ...
            fail rule/M4.e: 1 of '5.17. M4.e Min. space of Metal4 lines if, at least one line is wider than
                 0.195 um and the parallel run is more than 1.0 um is 0.24 um' at (845.09, 1058.82)
            fail rule/M5.b: 4 of '5.17. M5.b: Min. Metal5 space or notch: 0.21 um.' at (801.83, 911.14) ...
            fail rule/M5.e: 1 of '5.17. M5.e ...' at (813.55, 899.06)
    SIGNOFF FAIL ofe_part (not signed off): 27 passed; failed: routing, drc, electrical

The 21 Metal4 spacing misses of the routing check and the 19 Metal4 and
Metal5 spacing misses of the kit's DRC (the first at the same place,
382.75, 284.39 um) are finding C2 (see *haapsalu-ofe design
review*): the router reads a fixed trunk at the layer's default width, so it
put signal wires at the default spacing from half the trunk. The patches
that would show it the full width stalled the signal route, as above. The
slew miss is on a bank data pin, 5 ps over, which the repair stage's
memory-pin buffers cover in r20's layout; this layout was placed at eight
threads and differs from r20's.

Top, last trial (on r20's partition views): the trunk stage fixed 997 of the
999 trunks and handed 2 to the signal route, and the routing stage reached 0
router violations at its fourth iteration with 0 trunks off the clock layers
(1,034 trunks in the report; r20's final layout: 30 of 1,035). In the eco
stage the edits changed 16 trunks.
Its eco stage crashed in the antenna repair in the runs above. The last run,
from the routing stage with the fixes (c76fff6) at twelve threads from
19:21, passed the routing stage with 0 router violations and every trunk
kept (setup -0.850 ns in its report, on ``pw_credit[0]`` to ``win_tready``'s
register, against r20's -0.673 ns there). In the eco stage the edits changed
17 trunks, which got clock-layer guides from the full global route, were
routed and fixed again; the antenna repair ran twice without a crash and
without touching a trunk, and the save found all 999 trunks as recorded.
The stage then stopped at its late round's save (20:09): the check found the
17 trunks fixed again after the eco route written back as ROUTED, with the
same segments, vias and pins. The router had routed them as ordinary nets
earlier in the session and keeps its model of a net for the whole session, so
its late-round route wrote them back. The fix to come is to route the late
round in a session of its own, or to write those trunks as FIXED again,
after checking their geometry, before each later save. The top has no final
layout with the trunk stage.

The trunk check was seen to fail on a bad input
(``r22/trials/trunk_check_bad_input.tcl`` on the partition's trunk stage
database)::

    good: 876 trunk nets checked against the trunk step, 0 changed
    bad: 876 trunk nets checked against the trunk step, 2 changed
    bad: trunk u_min_sub.previous_clk wiring changed: types FIXED to ROUTED, 2 to 2 segments (2 kept), 8 to 8 vias, 2 to 2 pins
    bad: trunk u_min_sub.row_clk wiring changed: types FIXED to unwired, 1 to 0 segments (0 kept), 6 to  vias, 2 to  pins
    check: the trunk check stopped as it must: bad: 2 trunk nets lost the trunk step's wiring

The clock-layer report tails of both trials are in ``r22/clock_reports.txt``,
and the partition's final layout is ``ofe_part_r22_routed.png``.

What was not run
----------------

- No release build: ``make signoff`` from an empty folder was not run on
  this flow, so the flow at this commit has not built both levels in one
  command. Only the partition's trial layout went through sign-off.
- The partition's last trial ran with the trunks' cells locked through the
  antenna repair and with every trunk's wiring restored after it (efc314e);
  the lock and the restore of handed-on trunks were taken out afterwards for
  the top's crash, and the partition was not run again.
- The top trial used r20's partition, not the trial's. The top's last run stopped in the eco
  stage: no clock-layer report, clock slew, flat timing or sign-off of the
  top with the trunk stage.
- Finding C2 is open: the router does not see the fixed trunks' width.

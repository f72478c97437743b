r21: ``make signoff`` as one command from an empty folder, and three trials on the clock layers
===============================================================================================

One command
-----------

Inputs: a fresh clone of commit 963e586 (flow content of commit 9ff3329,
the same as r20's), an empty build folder, and ``make signoff THREADS=12``
started at 06:07 and left alone to its end. Its output is cut in
``r21/make_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - time
     - step
   * - 06:07
     - qualified setup, partition synthesis
   * - 07:16
     - partition abstracts done (placement by 06:09, routing 06:12 to
       06:45, repair to 07:14); top synthesis, floorplan
   * - 07:31 to 08:53
     - top clock tree, routing (to 08:15), eco (to 08:44, 16 router
       violations on two nets, as in r20), reroute (0 left), finishing
   * - 08:53 to 09:05
     - own checks: clock-layer report and clock slew at both levels, flat
       timing in both modes at both corners, scan shift at both levels, the
       four-state check, the floorplan checks on the placed and final
       layouts
   * - 09:05 to 09:43
     - ``signoff run`` of the partition (SIGNOFF PASS, 30 checks with the
       record compared), then of the top (SIGNOFF PASS, 31 checks)

The command ended after 3 h 37 min with make's error status, and the only
targets that failed are the clock-layer reports of both levels (36 of 876
and 30 of 1,035 trunk nets, as in r20). Every other step passed.

Every stage ran at twelve threads, as in r20, and came out the same: the
stage reports of both levels, the partition's netlist, abstract and timing
views, the top's netlist and DEF, and both clock-layer reports are equal to
r20's (``cmp`` and ``diff``; the GDS files differ in their header's date
only). So r20's layouts are what one command makes from a clean checkout,
and the figures of r20 stand (nothing moved, so nothing was recorded).

Own checks (``r21/make_signoff.txt``): clock slew at most 0.181 ns in the
partition and 0.378 ns at the top (slow corner, limit 0.5 ns, 0 pins over);
flat timing passes in both modes at both corners (setup +0.182 ns in func
at the slow corner, hold at least +0.022 ns, skew 0.389 ns func and 0.447
ns shift, insertion 4.342 ns); scan shift passes through all 8 chains of the
partition and all 36 of the top, with the scan-enable settling assertion;
the four-state check passes; the floorplan check passes 8 of 8 and 15 of 15
items on the placed and the final layouts.

Sign-off, as started by the command: ``ofe_part`` SIGNOFF PASS, 30 checks
(the record compared); ``ofe_top`` SIGNOFF PASS, 31 checks (the record
compared). Then ``signoff run --release`` on the same layouts
(``r21/release.txt``, 28 minutes for both side by side at 4 and 10 jobs):
``ofe_part`` SIGNOFF PASS, 30 checks; ``ofe_top`` SIGNOFF PASS, 31 checks.

Routing checks in one file
--------------------------

Commit 46c284a moves the top's routing checks (the clock-port walk, the
search for nets in pieces, the mending rounds and the rounds that route
violating nets again), which the reroute stage held as copies of the eco
stage's, into ``flow/ofe_top/routing_checks.tcl``. In a copy of the build
folder above, ``make top-finish THREADS=12`` at that commit ran the eco and
reroute stages again (34 minutes): their databases, reports and router
reports are equal to the one-command run's byte for byte, the extracted
networks differ in their date line only, and the eco stage's log in
nothing but run times. The finishing stage's inputs were therefore
unchanged and it did not run, and ``make all`` then rebuilt nothing. The
checks and sign-off runs above therefore stand for the flow of commit
46c284a.

Timing views
------------

Sign-off's guide was corrected after this project's last reading of it: a
block's timing view must be written with one corner loaded, and without a
driving cell on its clock port, or the top reads hold from it too well. The
partition's abstract stage already does both: each corner is an OpenROAD run
of its own (the Makefile's ``part_abstract`` rule), and the partition's
constraints leave out the clock port's driving cell when they are read for a
view (``ofe_view``). Nothing was changed for it.

Clock-layer trials
------------------

The clock-layer report is the one open item. Before this run one cure had
been run (a buffer beside each clock gate, r18). Three more were tried on
copies of r20's databases, in a separate clone at three threads beside the
run above. Their scripts are in ``r21/trials`` as they ran, and the lines
quoted here are cut from their logs into ``r21/trials.txt``.

**Top: guides on Metal3 from the repairs' incremental global routes.**
Read against the guides, the top's two worst nets are not detours of the
detailed router: ``clock_input33136`` (994.1 um off the clock layers) and
``partition_clock_head_net`` (626.1 um) have long Metal3 guides in the
routing stage's saved global route (1,022 and 648 um). A probe on r20's
clock-tree database with the routing stage's first global route alone gave
them Metal5 (``top_grt.tcl``). The routing stage with a count of long
Metal1 to Metal3 trunk guides after each step (``make_top_route_t1.py``)
shows where they come from: one net after the first global route and after
``repair_design``, four after the first legalization (the incremental global
route around ``detailed_placement``), the same four through timing repair,
the second legalization and the antenna repair. The incremental global
route, which routes again the nets whose cells moved, does not hold those
clock nets to the clock layers. One more full global route after the
antenna repair left one net (``clknet_0_u_collect.output_clk``, 86 um,
not a failing net) with no overflow.

The routing stage so changed was carried to the final layout by the trial
chain ``top_chain.sh`` (the flow's eco, reroute and finishing stages, three
threads, r20's partition): 0 router violations after routing and after the
eco stage, nothing left for the reroute stage, 0 nets in pieces. The
clock-layer report: **27 of 1,035** trunk nets (r20: 30), the worst
``clock_trunk_west_5_net`` at 235.8 um (r20: 994.1 um). The finishing
stage's own timing report, however, reads setup -0.152 ns at the slow
corner (r20: +0.182 ns) on the known tight path ``pw_credit[2]`` to
``win_tready``, whose data path is 0.46 ns longer in the trial (7.79 against
7.33 ns), and the eco stage's trims and useful skew, set on r20's layout, did
not recover it. The cure is sound for the two long nets but moves the
timing of the top, so it was not taken into the flow in this run; it needs
the eco stage's closure on its own layout, which a build at the pinned
thread count has to show.

**Partition: trunks routed first, held to Metal4 and Metal5.** On r20's
global route of the partition (``part_preroute.tcl``), with every other
net's guides held back:

- run A, the trunk nets alone with the level's layers: 7 trunk failures
  (the router's detours next to clusters of clock buffers, as in the full
  route's 17);
- run B, the trunk nets alone with the routing layers set to Metal4 to
  Metal5: 0 router violations and **0 trunk failures**, every trunk on
  Metal4 and Metal5 with only via stacks below. But the detailed router
  keeps the layer range of its first call for the whole session: routing
  the other nets next in the same session stopped at once with DRT-0155
  (a guide on TopMetal1 outside ``[Metal4, Metal5]``); the router's own
  option for the range (``-bottom_routing_layer``) is refused as
  deprecated (DRT-0509). In a second session (``part_fullroute.tcl``) the
  full route ended with 0 violations, but it routed the trunks again: 170
  nets in pieces in the extracted network and **99 trunk failures**;
- run C, one session, Metal2 and Metal3 closed by obstructions outside the
  routing tiles of the trunks' pins (3,348 obstructions,
  ``part_preroute_c.tcl``): the trunk route's clock report is the same as
  run A's to the letter, since the detours lie within tiles opened for
  neighbouring trunks' pins (seen on ``clknet_leaf_6_clk``); the full route
  after the obstructions were removed had reached 10% of its first
  iteration after 47 minutes and was stopped (r20's whole detailed route of
  the partition took 27 minutes at twelve threads); why it was that slow
  was not examined.

What limits the figure is therefore the detailed router: at a session's
first route its detours next to clusters of clock buffers, and in every
later session (the partition's repair stage, the top's eco and reroute
stages) its routing of the trunk nets again. No layer range of its own
can be given to a group of nets.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r20
     - r21
   * - wall time, empty folder to both sign-off verdicts
     - 4 h 23 min to the top's layout, stopped and resumed
     - 3 h 37 min, one command, to both verdicts and every own check
   * - partition clock-layer failures, routing stage / final
     - 17 / 36 of 876
     - 17 / 36 (trial B's trunk route alone: 0)
   * - top clock-layer failures, final
     - 30 of 1,035 (worst 994.1 um)
     - 30 (trial with one more global route: 27, worst 235.8 um, setup
       -0.152 ns in the finishing stage's report)

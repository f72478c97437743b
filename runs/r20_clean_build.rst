r20: both levels from an empty build folder, with the top's clock trim, useful skew and reroute stage
=====================================================================================================

Inputs: a fresh clone, an empty build folder and ``make signoff
THREADS=12``. The run was stopped and resumed four times to take in flow
commits, each time at a stage boundary, so that every stage of the final
layouts ran from the content of commit 9ff3329 (``make`` at that commit
rebuilds nothing):

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - what ran
   * - 00:28
     - aa4c06c
     - qualified setup, partition synthesis to routing; stopped during the
       partition's repair stage, since a running make does not read a
       changed Makefile (commit 5d16d71 gave the eco stage new inputs)
   * - 01:15
     - 5d16d71, then 41da074 pulled before the top started
     - partition clock tree again (``flow/clock_balance.tcl`` is an input of
       both levels' tree stages; its report was the same) to abstracts, then
       the top from synthesis to its eco stage, which left 16 router
       violations on two nets, and finishing; stopped during the own checks
   * - 03:32
     - caa416f
     - the top's eco stage again, with new guides for those two nets: the
       16 violations stood
   * - 04:03
     - c708a9a, then 0c16efd
     - the new reroute stage (its first run left 63 trunk nets in pieces,
       so it was stopped and given the mending round), finishing, the own
       checks and the sign-off of the partition; the first top sign-off
       found 9,304 minimum-area violations
   * - 04:41
     - 9ff3329
     - the reroute stage again, keeping its database as saved after its
       last route, finishing, and the own checks by ``make -k`` with the
       targets of ``make signoff``; the sign-off runs of the top by hand,
       then ``make views``

Wall time from the empty folder to the top's final layout: 4 h 23 min, of
which the partition took 1 h 45 min with its repeated tree, routing and
repair stages; the top's synthesis to its first eco stage took 1 h 15 min at
twelve threads.

Trials before the run
---------------------

On r18's routed top (r19's eco inputs, partition of r19, eco stage only, 3
threads), with flat timing on the eco stage's own parasitics (which read
about 0.13 ns later clocks than the finishing stage's; r19's own eco
database is the baseline):

.. list-table::
   :header-rows: 1

   * - eco of
     - flat setup, func, slow (ns)
     - skew func / shift (ns)
     - router violations
   * - r19 (baseline)
     - -0.722
     - 0.632 / 0.698
     - 0
   * - trim (commit 5d16d71, without the leaf raise)
     - -0.706
     - 0.554 / 0.620
     - 42, one split net
   * - trim, leaf raise and useful skew (41da074)
     - -0.596
     - 0.463 / 0.488
     - 42, the same net, after one reroute

The trim first took no buffer out: it stopped at the builder's buffers
below a hub, whose names carry the hub's, before reaching the balancing
stages above them. With the stop only at hubs, trunks and the clock input,
it took one stage off strip 2's capture branch (latest sink 4.054 ns in the
top's view against a limit of 4.005 ns).

An RTL change was also tried, in a branch that was not merged: the window
steering worked out ``next_ready`` for each of the 16 values of
``pw_credit`` and selected with the credit at the end, proven equal to the
frozen steering by ``make steer-proof``, with the bench's interval (66.46
cycles) and latency (272 cycles) unchanged. Synthesised alone at the slow
corner without wires, ``pw_credit`` to ``win_tready`` fell from 15 cells to
8, but the worst path into ``win_tready`` from any register grew from 1.88
ns (15 levels) to 2.37 ns (20 levels), and r19's flat timing had the paths
from the steering's own registers at +0.37 to +0.47 ns, so the change would
have moved the miss onto them. Its mutants were not run. The useful skew in
the eco stage took its place.

Partition
---------

The partition's reports equal r19's (setup +0.161 ns after repair, 0
router violations, 0 nets without wiring). ``signoff run
signoff/ofe_part.toml --record -j 3`` (``r20/ofe_part_signoff.txt``):
**SIGNOFF PASS**, 29 checks, with no figure moved from r19's record.

Top
---

Floorplan 48.8% before repair, placement 49.6% (setup -0.047 ns), clock
tree setup +0.075 ns (hold +0.026 ns at the fast corner; the trim took
nothing out, the latest sink 3.992 ns against 3.995 ns), routing setup
-0.673 ns with 0 router violations.

Eco (``r20/ofe_top_eco.txt``): the trim took nothing out (latest sink 3.932
ns against the limit 4.033 ns); ``clkbuf_leaf_4_clock_hub_west_net`` got a
stage in front (its sinks 3.554 to 3.733 ns); 49 drivers and 20 clock
buffers sized up, 48 nets split, two registers' clocks delayed for setup
(``u_win_steer.tiles_ahead[3]``, ``u_win_steer.windows_left[13]``), 69 hold
endpoints and 36 scan hops delayed, 70 trunk-rule nets in pieces mended. It
left 16 violations (shorts and spacing on TopMetal1 and TopMetal2 along
strip 2's north edge) on a split net of its late round and the net into
its buffer, and two rounds of new guides within its session kept all 16.

Reroute (new stage): in a session of its own the two nets routed clean in
four iterations; the route left 63 trunk-rule nets in pieces (and clk off
its port), which one mending round joined: 0 router violations, 0 nets in
pieces. The first run of the stage had no mending round, and its finishing
stage read the partitions' clock pins at 1.03 ns instead of 1.48 ns.

Finishing (flow's extraction): setup +0.182 ns, hold -0.004 ns at the fast
corner, utilization 50.0% of the fixed core.

Own checks
----------

Flat timing (``r20/flat_timing.txt``) passes in both modes at both
corners:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - skew (ns, limit 0.6)
     - insertion (ns, limit 5.1)
   * - func, slow
     - +0.182
     - +0.077
     - 0.389
     - 4.306
   * - func, fast
     - +2.451
     - +0.041
     - 0.240
     - 1.855
   * - shift, slow
     - +12.345
     - +0.084
     - 0.447
     - 4.342
   * - shift, fast
     - +19.735
     - +0.022
     - 0.240
     - 1.855

Clock slew passes at both levels (partition 0.181 ns, top 0.378 ns at the
slow corner, limit 0.5 ns). The clock-layer report fails at both levels: 36
of 876 trunk nets in the partition and 30 of 1,035 at the top
(``clock_input33136`` 994.1 um and ``partition_clock_head_net`` 626.1 um off
Metal4 and Metal5). Scan shift passes through all 8 chains of the partition and all
36 of the top (with the scan-enable settling assertion); the four-state
check passes; the floorplan check passes 8 of 8 items at the partition and
15 of 15 at the top, on the placed (47.1% and 49.6%) and the final layouts
(52.9% and 50.0% of the fixed core). On the final top the fence items read
the fences that the routing stage recorded: 20, 12, 8 and 0 members stand
outside their areas, the farthest 4.0 um (``r20/own_checks.txt``).

The flat timing and the own checks above were run on the final layout by
``make -k`` with the targets that ``make signoff`` runs, which exits with an
error because of the clock-layer report only (``r20/own_checks.txt``).

Sign-off
--------

``signoff run signoff/ofe_top.toml --record -j 8`` on the final layout
(``r20/ofe_top_signoff.txt``, 21 minutes beside other runs): **SIGNOFF
PASS**, 30 checks, both modes, all three corners. Setup +0.262 ns (func,
slow), hold +0.048 ns (shift, fast), port skew 0.232 ns, IR drop 0.110%,
power 194.56 mW, DRC (the kit's main rules) and LVS clean with the
partition read as the block signed off below, mutants all caught. Its
figures are written to ``runs/signoff.csv``.

The partition's sign-off ran three times on the same build: ``--record``
before the top was built (SIGNOFF PASS, 29 checks, nothing moved), a plain
run started by ``make signoff`` (SIGNOFF PASS, 30 checks with the record
compared) and ``--release`` (``r20/ofe_part_release.txt``: SIGNOFF PASS, 30
checks). In the release the mutant check counts the bench through the top
only, where the known survivor (no reset on ``u_part_in.lane_pointer``)
stands; the partition's own bench catches it.

A first top sign-off on the layout whose reroute stage saved its database
after the last extraction failed ``routing`` with 9,304 minimum-area
violations on Metal2 to Metal4 (and two on rule ``NS_Metal``): extraction
drops the router's patches. Commit 9ff3329 keeps the database as saved after
the last route, and that top is the one signed off above.

Release runs: ``signoff run signoff/ofe_top.toml --release -j 12``
(``r20/ofe_top_release.txt``, 23 minutes): **SIGNOFF PASS**, 31 checks, the
record compared; ``signoff run signoff/ofe_part.toml --release -j 3``:
**SIGNOFF PASS**, 30 checks. ``make views`` then built every view of both
levels from these databases in about four minutes at four threads, and the
integrator's port check passed all nine port groups (``r20/views.txt``).
``make all`` at commit 9ff3329 in the same folder rebuilt nothing.

Not done: ``make signoff`` as one command from an empty folder to its end
(the run was stopped and resumed, and it would fail on the clock-layer
report in any case).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r19
     - r20
   * - flat setup, func, slow
     - -0.026 ns
     - +0.182 ns
   * - flat skew, func / shift, slow
     - 0.601 / 0.667 ns
     - 0.389 / 0.447 ns
   * - flat hold, worst
     - +0.042 ns
     - +0.022 ns (shift, fast)
   * - flat insertion, slow
     - 4.399 ns
     - 4.342 ns
   * - top clock-layer failures
     - 30 of 1,048
     - 30 of 1,035
   * - top router violations after the eco stage
     - 0
     - 16, then 0 after the reroute stage

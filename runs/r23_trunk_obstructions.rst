r23: fixed trunks held at drawn size, the flow's first build from empty, and top trials
====================================================================================

Commit 6f86bea made each fixed trunk's Metal4 and Metal5 segments routing
obstructions of their drawn size, grown by the trunk rule's spacing less the
layer's, during every signal route (finding C2), and made every save fix
again a trunk that its own session had fixed and whose router wrote it back
unchanged as ROUTED (the top eco stage's stop in r22). These runs judged
both, and none of them is a release build.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - partition trial
     - The stages from routing on, by the trial chain (``r22/trials/part_chain.sh``) at eight threads, on
       r22's trunk-stage database, at 6f86bea. Stopped in the routing
       stage's fifth iteration (157 violations, falling as in r20), when the
       build below started, since that build runs the same stages.
   * - build
     - ``make signoff THREADS=9`` in a fresh clone of 6f86bea with an empty
       build folder, started at 20:40. The partition ran from synthesis to
       its abstracts by 21:59 (trunk stage 20:48 to 20:54, routing to 21:33,
       repair to 21:57). The make was stopped at 22:26 in the top's trunk
       stage, once top trial A had shown the eco stage's changed trunks off
       the clock layers. The partition's layout was then signed off with
       ``signoff run signoff/ofe_part.toml -j 3 --out
       build/signoff_r23_part`` and its clock checks run with ``make
       part-clocks THREADS=2``.
   * - top trial A
     - r20's clock-tree database and r20's partition with r22's trunk-stage
       database, the routing, eco, reroute and finishing stages by
       ``r22/trials/top_chain.sh`` (with ``STAGES`` set to those four) at six
       threads, at 6f86bea; then the clock-layer report, and ``signoff run
       signoff/ofe_top.toml -j 6 --out build/signoff_r23_top``, in which
       ``size`` and ``equiv`` cannot run since this clone has no top
       netlist from synthesis.
   * - top trial B
     - The eco stage split in two sessions (``r23/trials/eco_split.patch``):
       the edits and a route of the changed trunks alone on Metal4 and
       Metal5, then the signal route in a session of its own. Run on top
       trial A's routing-stage database; dropped (below).
   * - partition trial C
     - The repair stage with a second round of buffers at memory pins on
       its own extracted route (``r23/trials/repair_late_round.tcl``, not
       committed), on the build's routing-stage database, by the trial
       chain at eight threads. Its first try stopped on the resizer's
       EST-0104 (parasitics changed by the route since the last estimate);
       with a placement estimate first, it ran (below).
   * - partition trial D
     - The repair stage as committed after r23: the memory-pin buffers
       before the repair's route, at 0.45 ns instead of the pins' limit;
       on the build's routing-stage database, then the finishing stage
       and sign-off's electrical check.
   * - top trial E
     - Trial C's routing-stage database, the eco (with the scan-hop delays
       from the core into the ring, as committed after r23), reroute and
       finishing stages at twelve threads.
   * - top trial C
     - r20's clock-tree database and partition, the stages from the global
       route on by ``r22/trials/top_chain.sh`` at six threads, with the
       clock-buffer sizing for register clock pins also run at the start of
       the global-route stage, on placement parasitics at 0.15 ns, as
       committed after r23.

Results
-------

Partition (build): 0 router violations in the routing stage (0 reached at
its eighth iteration, counted from 0) and the repair stage; all 876 trunks
kept through both and the finishing stage; clock-layer report 0 of 876
failing; clock slew at most 0.179 ns (slow corner, 0 of 9,431 pins over 0.5
ns) in both modes. The finishing stage's report: setup +0.157 ns, hold
+0.039 ns at the fast corner, and 2 slew violations.

Sign-off on it (``r23/part_signoff.txt``): SIGNOFF FAIL, 29 checks passed;
``routing``, ``drc`` and ``lvs`` pass, where r22's trial failed routing on 21
and DRC on 19 Metal4 and Metal5 spacing misses between trunks and signal
wires; ``electrical`` fails on two of bank 1's data pins, A_DIN[31] at
0.6431 ns and A_DIN[22] at 0.6102 ns against the pins' 0.5952 ns (slow
corner, both modes). On the routing stage's parasitics the same two pins
read 0.46 ns, with the same drivers (``sg13g2_buf_2``) and wires of about
580 um; the repair stage's route raised them, and the repair finds its
memory-pin violators on the routing stage's parasitics only.

Top trial A (``r23/top_trial_stages.txt``, ``r23/clock_reports.txt``): the
routing stage reached 0 violations at its sixth iteration, counted from 0 (setup -0.886 ns
on ``pw_credit`` to ``win_tready``; r22 -0.850 ns); the eco stage's edits
changed 17 trunks, which were routed on clock-layer guides and fixed, and
its three later saves each fixed the same 17 again after its router wrote
them back unchanged; no other trunk changed. The eco stage's report: setup
+0.081 ns, hold +0.005 ns at the fast corner, 36 router violations on two
nets along strip 2's north edge (as in r20), which the reroute stage
cleared. On the final layout the clock-layer report fails on 6 of 1,034
trunks, all among the 17 that the eco changed, 12.0 to 105.2 um off the
clock layers: the eco's router routed them with every layer open.

Top trial B (``r23/top_trial_eco_split.txt``): with the signal wiring in
place the trunk-only route first kept about 850 violations between signal
wires and the eco's new cells, which only a signal route can mend; with the
signal wiring held as FIXED, 6 of the 17 changed trunks kept violations
beside partition pins and bus wiring through two rounds, in which 14 signal
nets beside them lost their wiring, and were handed back to the signal
route; and two held signal nets came back changed, which stopped the stage.
So the split gives no trunk more on the clock layers than trial A and was
dropped.

Partition trial C: the repair stage found the same two pins and three
more near the limit on its own route (bank 1 A_DIN[31], [22], [29], bank 3
A_DIN[44], bank 0 A_DIN[11]), buffered them and routed the 10 nets again
with 0 violations, but that route left the trunk
``clknet_3_2_0_u_part_in.beat_clk`` without wiring, which the trunk check
found at the save and stopped the stage. The cause inside the router was
not examined; the round was dropped.

Partition trial D (``r23/part_trial_d.txt``): the repair stage put 74
buffers at memory pins before its route (29 in the build), its route left 0
violations and 0 unrouted nets, and all 876 trunks kept. The finishing
stage's report: setup +0.181 ns, hold +0.017 ns at the fast corner, 0 slew
and 0 load violations; clock-layer report 0 of 876; clock slew 0.179 ns.
``signoff run signoff/ofe_part.toml -j 8 --only
electrical,slack,routing,drc,lvs,antenna --out build/signoff_r23d_part``:
all six pass (setup +0.367 ns, hold +0.083 ns), ``drc`` and ``lvs``
included. The full sign-off of this layout was not run.

Top trial C (``r23/top_trial_c.txt``, ``r23/top_trial_c_flat.txt``): the
global-route stage sized up 53 clock buffers on placement parasitics at 0.15
ns (the eco stage of trial A had sized 17 at 0.20 ns on the routed ones);
the trunk stage fixed 997 trunks and handed 2 to the routing stage, as in
r22; the routing stage reached 0 violations (setup -0.601 ns); the eco stage
sized no clock buffer, changed 2 trunks (a hub leaf delay and one more),
and ran to 0 router violations and 0 nets in pieces; the reroute and
finishing stages followed. On the final layout the clock-layer report
passes, 0 of 1,035 trunk nets failing, and clock slew is at most 0.361 ns
(slow corner, 0 of 6,542 pins over 0.5 ns). Flat timing (``make
flat-timing``) fails in shift at the fast corner on one hold path, -0.003
ns, from the core register ``u_level_ctrl.shadow_set[0]`` into the scan
input of the ring register ``config_set[8]`` (launch clock 1.467 ns, capture
1.822 ns; trial A had +0.006 ns in that run); the other three runs pass:
setup +0.013 ns (func, slow), hold at least +0.045 ns in func, skew at most
0.486 ns (shift, slow), insertion at most 4.369 ns. ``signoff run signoff/ofe_top.toml -j 4
--only electrical,slack,routing,clocks --out build/signoff_r23c_top``: all
four pass (setup +0.166 ns, hold +0.023 ns; ``r23/top_trial_c_signoff.txt``). DRC, LVS and the rest of
sign-off were not run on this layout, and it uses r20's partition.

The non-release sign-off of top trial A also reports 16,384 metal1_pin
off-grid shapes from 4139.68, 2687.06 um on, inside ``u_part1``, as r18's
did at the same places; the release runs check the kit's main rules only at
the top, where r20 and r21 passed. Not examined further.

Top trial E (``r23/top_trial_e.txt``): the eco stage also delays each
scan hop from a core register into a register behind the ring clock
multiplexer (39 hops, found by their clock path), run with the reroute and
finishing stages on trial C's routing-stage database at twelve threads.
The eco changed the same 2 trunks; the clock-layer report passes (0 of
1,035); flat timing passes in all four runs: setup +0.013 ns (func, slow),
hold at least +0.042 ns (shift and func, fast; the miss of trial C is gone),
skew at most 0.479 ns, insertion at most 4.362 ns. Sign-off's electrical,
slack, routing and clocks checks pass (setup +0.176 ns, hold +0.066 ns;
``r23/top_trial_e_signoff.txt``).

Pictures: ``ofe_part_r23_routed.png`` is the r23 build's partition,
``ofe_top_r23_trial_routed.png`` top trial E's final layout, both drawn from
their GDS by ``flow/picture.py``.

Open after r23
--------------

- No release: ``make signoff`` from an empty folder with the flow of
  2abf391 has not run, so neither level has a final layout of this flow
  that sign-off has judged in full, and the top has not been built on a
  partition of this flow.
- Top trial C missed flat hold by 0.003 ns on a scan hop from the core into
  the ring in shift at the fast corner; the eco now delays those hops too,
  and trial E passes, but only on r20's partition and without DRC, LVS or
  the full sign-off.
- The eco stage's two remaining trunk changes (a hub leaf delay, and one
  more) are routed with every layer open; in trial C they stayed on the
  clock layers, which nothing in the flow ensures.
- The cause of the trunk that partition trial C's second route left
  unwired was not examined.

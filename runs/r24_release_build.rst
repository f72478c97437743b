r24: the first one-command build with the trunk step, and the top's failures
=============================================================================

The release run for 1.1: ``make signoff THREADS=14`` from an empty build
folder, in a fresh clone of 28cf507 (the flow of 385869e), started at 03:11.
The partition came out signed off; the top did not, and the release was not
made. This record gives what ran, what failed and why, and the fixes and
trials that followed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - build, first run
     - 28cf507, ``make signoff THREADS=14``, 03:11 to 05:45. Qualified
       setup and partition synthesis to abstracts by 04:20 (1 h 08 min);
       the top's synthesis to its routing stage by 05:39. Stopped in the
       top's eco stage: the trunk check found five line-buffer capture
       trunks unwired (below).
   * - partition sign-off
     - In a second clone of 28cf507 on the same build folder:
       ``signoff run signoff/ofe_part.toml --record -j 2`` (04:52 to
       06:14), then ``--release -j 2`` (06:14 to 06:44). A first try with
       ``--release --record`` together was refused by the command ("write
       it in a run of your own").
   * - build, second run
     - 4dbb0db (each route after the trunk step records the fixed trunks'
       wiring first and puts back the wiring of a trunk that it leaves
       unwired), the same command in the same folder, 05:51 to 06:12: only
       the eco stage ran, and it stopped the same way; the put-back found
       nothing to put back after any route.
   * - build, third run
     - a9bcecb (the eco stage's late round records the trunks' wiring
       before its edits and reports unwired trunks after each step), from
       06:26: eco, reroute and finishing stages, the own checks of both
       levels, stopped at 07:28 during the partition's plain sign-off run,
       once the top's results below were known, to free the cores for the
       trials.
   * - trial x24
     - 489550b (the eco stage swaps resizer hold delay cells on setup-short
       paths for ``sg13g2_buf_1`` where the hold slack through them keeps
       0.10 ns), on a copy of the build folder: ``make top-finish
       THREADS=8`` from the routing stage.
   * - trial x25
     - The clock-tree stage with the trim's delay buffer put in front of the
       net's own driver (``r24/trials/trim_at_driver.patch``, not in the
       flow), on a copy of the build's placement, then the later top
       stages at the flow of 489550b, stage by stage by hand at six and
       eight threads.

Partition: signed off
---------------------

From the one command (``r24/make_signoff.txt``): the finishing stage reads
setup +0.181 ns (slow), hold +0.017 ns (fast); the clock-layer report passes
with 0 of 876 trunk nets failing; clock slew at most 0.179 ns (slow, 0 of
9,431 pins over 0.5 ns in either mode); scan shift passes through all 8
chains; the floorplan check passes 8 of 8 items on the placed and the final
layout.

Sign-off (``r24/part_signoff.txt``): SIGNOFF PASS, 29 checks, with
``--record`` (setup +0.367 ns, hold +0.083 ns, 43.26 mW, cell area
725,352 um2; the record file's ``ofe_part`` rows now come from this run);
then SIGNOFF PASS, 30 checks, with ``--release``, the record compared. DRC,
LVS, antenna and routing pass, so the fixed trunks held at drawn size
(finding C2) stand on a layout that the one command built.

Top: the eco stage's lost trunks
--------------------------------

The routing stage read setup -0.944 ns on the path from
``u_win_steer.in_part[0]`` to ``win_tready``'s register and left 24 router
violations. In the eco stage, the late round's check before its save found
five trunks with no wiring (``clknet_0``, ``clknet_2_0_0`` and
``clknet_3_3_0`` of ``u_line_buf.g_capture[2].capture_clk``, ``clknet_2_1_0``
and ``clknet_3_3_0`` of ``g_capture[1]``), and stopped the stage. The put-back
of 4dbb0db, which records the wiring just before each route, found nothing:
the trunks had lost their wiring before the route. The reports of a9bcecb
(``r24/eco_trunks.txt``) place the loss: none unwired after the late round's
legalization, all five unwired after its incremental global route
(``global_route -end_incremental``). The round's new cells are split buffers
for the line-buffer capture registers' data nets, beside those trunks; the
trunks' own cells and pins did not move. With the wiring recorded before the
round's edits, the five got their recorded wiring back after the round's
routes, and every later save found all 1,171 trunks as recorded. The
put-back's message in these runs says "torn up by the router"; here the
global route took the wiring off, and the message and comment say so since
67b69a9.

Top: the final layout misses
----------------------------

On the third run's final layout (``r24/make_signoff.txt``):

- Clock-layer report: 3 of 1,206 trunk nets partly off Metal4 and Metal5
  (``clknet_5_19__leaf_clock_hub_west_net_regs`` 245.1 um,
  ``clknet_leaf_31_u_win_steer.u_window_north_gate.gated_clk`` 156.5 um,
  ``clknet_leaf_1_u_win_steer.u_window_south_gate.gated_clk`` 8.2 um). They
  are among the five trunks that the eco stage changed: its clock-buffer
  sizing took five ``clock_delay_buffer`` cells from ``sg13g2_buf_4`` to
  ``sg13g2_buf_8``, since their register clock pins still read over 0.20 ns
  on the routed parasitics after the global-route stage had sized them from
  ``sg13g2_buf_2``; the eco routes a changed trunk among the signal nets.
- Flat timing: setup -0.198 ns (func, slow) on the same path; skew 0.710 ns
  (func, slow) and 0.907 ns (shift, slow) over the 0.6 ns limit; hold at
  least +0.001 ns (shift, slow); insertion 4.675 ns. The fast-corner runs
  pass.
- The finishing stage: setup -0.198 ns, hold -0.001 ns at the fast corner
  (flat timing, which reads both levels' networks, has +0.040 ns there).
- Clock slew 0.492 ns at most (slow), 0 of 6,879 pins over 0.5 ns.
- The floorplan check failed one item, ``fence_west_units``, on two
  members that the global-route stage's repair had taken out after the
  fences were recorded (``fanout28542``, ``fanout27402``); 066d399 counts
  such cells as gone and fails only above a twentieth of the members, and
  the item then passes (still failing with the slack set to 5 um).
- Scan shift (36 chains of the top with the partitions' 8 each) and the
  four-state check pass. The top's sign-off was not run on this layout.

All three timing misses come from the top's clock tree, built here for the
first time on the partition of the trunk flow. In its trim of late branches
(``trim_late_branches``), after three passes that took 17 balancing buffers
out, a fourth pass put an ``sg13g2_buf_2`` in front of the sinks of each of
107 nets whose sinks all arrived under the floor, placed at the net's first
sink. Some of those nets' sinks lay far apart (whether the tree builder or
the trim's joins of removed buffers' sinks made them so was not traced):
``clock_delay33964`` drove
``u_win_steer.tile_credit[0]`` and ``pw_valid[2]`` near (874, 1,400) um and
the south port registers near (1,270, 400) um from a buffer at (1,387, 464)
um, and read 1.14 ns of clock slew on placement parasitics. The stage's hold
repair, on those estimates, added 829 delay cells, three of them
(``hold34386``, ``hold35062``, ``hold34387``, 2.4 ns together at the slow
corner) on the branches from ``in_part[0]`` into those registers, which the
path to ``win_tready`` also takes. Once the buffers were sized and routed
those clocks came back (0.22 ns of slew at the fast corner), and even as
``sg13g2_buf_1`` the hold slack through each of the three reads 0.42 ns or
more (trial x24), but no stage took a delay cell out. The flat skew is set
by the latest sink, ``cfg_bias_y[3]`` at 4.675 ns, against the earliest at
3.965 ns; the trim had ended with 52 sinks over its limit of 4.059 ns.

Trials
------

x24, hold cells on setup-short paths (489550b): on the build's routing
stage, the eco's new step swapped 6 of 6 candidate cells (the three above
and ``hold35066``, ``hold34356``, ``hold35067`` on the paths from
``pt_credit[3]``), with 0.42 to 0.68 ns of hold slack through each
afterwards (``r24/trial_x24.txt``). The eco stage then read setup -0.010
ns and the reroute stage -0.012 ns, on an input port's path into a
line-buffer clock gate (``pix_tvalid`` to ``u_pix_in.g_entry[1]``'s gate).
Flat timing on the final layout: setup +0.062 ns (func, slow), hold at
least +0.002 ns (shift, slow) and +0.046 ns at the fast corner; skew
unchanged at 0.709 ns (func) and 0.907 ns (shift), since the tree is r24's.
The clock-layer report still fails on the same 3 trunks (249.5 um at
worst), which the eco's clock-buffer sizing changed as before.

x25, the trim's delay in front of the net's driver: the clock-tree stage's
latest sink falls from 4.572 to 4.312 ns on placement parasitics, its worst
clock slew from 1.143 ns (``tile_credit[0]``) to 0.502 ns, its setup from
-0.350 to -0.247 ns, and its hold repair inserts 791 cells instead of 829;
the trim's passes no longer undo each other (pass 5 takes nothing out).
The global-route stage then read a worst clock slew of 0.518 ns (1.332 ns
in r24) and setup -0.226 ns; the routing stage setup -0.468 ns (-0.944 ns in
r24) with 0 router violations (24 in r24) and a worst clock slew of 0.494
ns. Its eco stage took one balancing buffer out in its trim, whose loads
joined the trunk above it (``clock_delay33884``) with that trunk's pin count
unchanged; the eco found no changed trunk, its route wrote the trunk back as
ROUTED on new segments, and the trunk check stopped the stage. Commit
919033a counts a net whose pins changed at the same count as touched, so
that such a trunk is routed again as a changed trunk and fixed again. Run
again with it, x25's eco stage named the trunk as changed, and the full
global route that gives changed trunks their clock-layer guides then
stopped inside OpenROAD (``vector::_M_range_check``, eco.tcl line 499;
``r24/trial_x25_eco_stop.txt``). That route had run on changed trunks in
r22, r23 and r24, but never after the trim had taken a buffer out, whose
net the trim destroys while the incremental global route is open. The
cause was not looked into further in this session, and x25 has no final
layout. The same run's legalization of the eco's new cells moved one cell
423.4 um, which was not looked into either.

x24's layout in sign-off (``signoff run signoff/ofe_top.toml -j 6 --only
routing,lvs,drc,electrical,slack,parasitics``, ``r24/trial_x24_signoff.txt``):
parasitics, electrical, slack (setup +0.127 ns, hold +0.050 ns) and routing
pass. LVS stops on the partition, which that trial folder's copy had not
signed off (sign-off asks for the partition's own sign-off first). DRC
fails only on ``metal1_pin_Offgrid`` (16,384 markers), as on r23's trial A,
which was run the same way; the kit's other main rules pass, so the five
capture trunks whose wiring the eco put back broke none of them.

Open after r24
--------------

- Release 1.1 is not made: the top fails the clock-layer report (3 of
  1,206), flat setup (-0.198 ns) and flat skew (0.710 and 0.907 ns).
- The next steps: find why the eco's full global route stops after a
  trim (x25), then judge x25's tree through flat timing and the
  clock-layer report; if it holds, put the trim fix in the flow and run
  ``make signoff`` from an empty folder, then the release runs. The 3
  off-layer trunks of r24 came from the eco's clock-buffer sizing above
  buffers that the global-route stage had sized once; x25's eco sized
  none.

==========================
haapsalu-ofe design review
==========================

Findings R1 to R7 come from a review of the architecture against the owner's
requirements, made before the design work by working concrete cases through
the plan and recomputing its budgets. Findings S1 to S5 come from a second
review of the level start, configuration and reset rules. The design was
fixed for each finding, and no requirement was eased.

The tests named below are runs of the testbench (``workload``, ``level_start``,
``frames``, ``config``, ``resets``, ``window_resets``), of the project's own
scripts, or of the flow and the sign-off. Sign-off's bench check runs every
testbench run, nine in runs r19 and r20 and ten since ``window_resets`` was
added. On the frozen RTL (commit f12cd6f) it passes at both levels, in runs
r19 and r20 and with the ten runs, with a tile interval of 66.46 cycles and a
latency of 272 cycles. Each
status names the run whose record shows the result. Run r20 is the layout
at the fixed outline built from an empty build folder (see *haapsalu-ofe specification*, sections "Floorplan" and "Flow").

.. list-table::
   :header-rows: 1
   :widths: 4 23 7 22 20 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - R1
     - With two beats of staging, the credit for a window beat is back at the
       steering about nine cycles after the beat was sent. A partition in
       mid-search then takes one or two words in a free cycle instead of four,
       and a window needs 75 to 107 cycles at ``win_`` against a slot of 68.
       In the worst case the block gives 1.11 M tiles/s, below the 1.22 M
       needed.
     - high
     - Search order v, i, p with word 2 reused, so pass 1 reads two banks and a
       search writes 1.5 words a cycle (two accumulators in each column). Four
       beats of staging. The interval model gives 65.3 cycles (estimate).
     - ``workload`` run with both streams at full rate across band boundaries
       (figure ``tile_interval_cycles``, limit 68). RTL assertion that the
       staging buffer never overflows.
     - Passed in r20 (sign-off's bench check, ``workload`` at 66.46 cycles)
   * - R2
     - With a fixed slot for each line, line 8b+8 can overwrite line 8b only
       behind the cutter, so that line completes with tile 239. Tile 0 of band
       b+1 still needs lines 8b+9 to 8b+14, 6 x 480 + 2 = 2,882 cycles with
       nothing to cut, and level 0 averages 79 cycles a tile.
     - high
     - In-place band addressing with stride s(b+1) = W s(b) mod (8W - 1).
       Band b+1 fills the places that band b's cuts free, and tile 0 of band
       b+1 is complete when tile 210 of band b is cut. A tile read takes up to
       eight cycles.
     - ``workload`` run over three full-width bands, with no interval above
       68 from the second band on, band boundaries included. Model test in
       the ``frames`` run of the address sequence over all bands of a level
       at W = 240 and W = 120.
     - Passed in r20 (sign-off's bench check, ``workload`` and ``frames``)
   * - R3
     - At a level start, windows 0 to 3 fill idle partitions. Window 4 trickles
       into ``u_part0`` during search 0, and its last beat is accepted at
       about cycle 195 to 223, while search 4 can start only at about 262 to
       290. Vector 4 then leaves 333 to 343 cycles after its last beat, beyond
       280, and the vectors no longer follow a fixed count.
     - high
     - The steering accepts the last beat of window j only while partition
       j mod 4 announces (``pw_open``) that search j-4 will have ended when the
       beat arrives. Search j then starts a fixed time after that beat, and the
       steady-state interval is unchanged.
     - ``level_start`` run with the window source always valid from a level
       start, each vector at ``LATENCY`` (figure ``latency_cycles``, limit
       280).
     - Passed in r20 (sign-off's bench check, ``level_start``, latency 272
       cycles)
   * - R4
     - Over a bank only TopMetal1 runs vertically, 239 tracks over 784 um, and
       the clock may use only Metal4 and Metal5. Four banks stacked on one
       edge put 3 x (64 + 64 + 6 + 4) = 414 wires over the lowest bank. At the
       top, the outer strip faces the back of the inner one with 141 wires to
       cross, and a 326-wire bus copy cannot cross a strip stack.
     - high
     - Partition banks in two pairs at the north and south edges, pins toward
       the middle, with a channel of at least 40 um inside each pair fed from
       the east on Metal3 and Metal5, so only 64 read-data wires cross a bank.
       At the top, a pin channel inside each strip stack, and the bus copies
       turn north and south between the strips and the cluster.
     - Global routing of each level without overflow, kept as a run record.
       Floorplan check in CI (macro orientation, channels, pin sides).
     - Passed in r20. Global routing of both levels at the fixed outline
       has no overflow on any layer. Sign-off's routing, DRC and LVS checks
       are clean at both levels (r20). The floorplan check passes every item
       of the partition, placed and final (8 of 8), and of the top, placed
       and final (15 of 15); on the final top the fence items read the
       fences that the routing stage records before it takes them down.
   * - R5
     - At the change from level 0 to level 1, the ``pix_tuser`` beat is
       accepted while 120 tiles of band 134 are still uncut. Switching the
       width to 120 there drops level-0 tiles 32,280 to 32,399 and pairs their
       windows with level-1 tiles. If the 4-line tail of level 1 is dropped
       without releasing its places, the next frame's raster stalls for good.
     - high
     - The ``pix_tuser`` beat is accepted only after the previous level is
       complete, and the pending set is copied then (tightened by S1). The
       tail lines are taken and discarded without being written, so they hold
       no place in the line buffer, and no windows are sent for them.
     - ``frames`` run of two frames, each level 0 then level 1 at reduced
       width and height with a partial band, with a ring write and commit
       during the first frame and all vectors checked against the model.
     - Passed in r20 (sign-off's bench check, ``frames``)
   * - R6
     - The release flip-flops of ``rst_n`` and ``ring_rst_n`` sit on the
       chains. When a 0 reaches a synchronizer's last stage during shift, it
       clears all registers of that domain for a cycle, and the chains in
       the domain lose their contents.
     - medium
     - While ``test_mode`` is 1, each reset synchronizer passes its pin
       straight through, and both reset pins are held inactive in shift.
     - Scan shift simulation through all chains of both levels on the final
       netlists, with runs of 0 and 1 long enough to pass each synchronizer.
     - Passed in r20. ``make scan-part`` on the final partition netlist (8
       chains of 646 to 647 flops, runs of 663 zeros and 663 ones) and
       ``make scan-top`` on the final netlists of both levels (36 chains,
       longest 777 flops, runs of 793 zeros and 793 ones) pass.
   * - R7
     - An SRAM clock pin clocked 1 ns early is already 1 ns of skew against
       its registers, beyond the 0.6 ns limit. The read paths close without
       it. A strip read of 7.23 ns with 0.30 ns of setup leaves about 0.55 ns,
       and a bank read about 2 ns.
     - medium
     - SRAM clock pins balanced with the registers. Hold on the SRAM inputs at
       the fast corner met with hold buffers.
     - Flat timing run, with skew over all registers and SRAM clock pins and
       setup on the SRAM read paths at the slow aged corner.
     - Passed in r20. In the flat timing the spread over every register and
       SRAM clock pin at the slow corner is 0.389 ns in func and 0.447 ns in
       shift, the insertion delay 4.342 ns, setup +0.182 ns and hold at
       least +0.022 ns in both modes at both corners. In r19 the spread was
       0.601 and 0.667 ns and setup -0.026 ns; the eco stage's clock trim,
       leaf raise and useful skew closed them (see the r20 record).
   * - S1
     - A level start copied the new set while up to eight tiles of the old
       level were still in the partitions, so the last tiles of the old level
       were searched with the new level's bias.
     - high
     - The level-start beat is accepted only after the previous level's last
       vector has left ``vec_``.
     - ``config`` run with BIAS_X = +8 at level 0 and 0 at level 1, the
       level-1 ``pix_tuser`` beat waiting from the moment level 0's last tile
       is cut, and each vector checked against the model with the bias of
       its level.
     - Passed in r20 (sign-off's bench check, ``config``)
   * - S2
     - Mode ``shift`` held ``scan_en`` at 1 by case analysis, so the capture
       paths between ring and core registers were timed in no mode.
     - medium
     - In ``shift`` only ``test_mode`` is set by case analysis. ``scan_en``
       stays free, so shift and capture are both timed on ``clk`` with hold,
       ring registers included. The asynchronous exception between the clocks
       applies only in ``func``.
     - Sign-off timing in mode ``shift`` at the fast corner.
     - Passed in r20. Sign-off's slack check meets setup and hold in both
       modes at all three corners at both levels. Flat timing meets hold in
       ``shift`` (+0.022 ns fast, +0.084 ns slow).
   * - S3
     - A level could start while software was halfway through writing its
       configuration, and run with a mix of old and new values.
     - high
     - A COMMIT write sends the whole set in one handshake, a level starts only
       with a committed set pending, and STATUS shows SET_PENDING.
     - ``config`` run that writes the next level's WIDTH without LINES or
       COMMIT while a level runs. The next level must wait for COMMIT and then
       run with the whole set.
     - Passed in r20 (sign-off's bench check, ``config``)
   * - S4
     - A core reset alone returned the core's sets to their reset values while
       the ring still held and reported the configuration that software had
       written, so the next level ran with the reset values.
     - high
     - After a core reset the ring resends the last committed set, and the
       level start waits for it.
     - ``resets`` run with a core reset alone, after which the next level
       runs with the committed set.
     - Passed in r20 (sign-off's bench check, ``resets``)
   * - S5
     - After a core reset in mid-window, the window source went on offering
       the rest of the old window. Those beats were taken as the new level's
       first window, so each window was matched to the wrong tile.
     - high
     - While the steering waits for a level's first window, beats without
       ``win_tuser`` are accepted and discarded (DROP), and the ``win_tuser``
       beat waits until tile 0 of the level has been sent.
     - ``resets`` run with a core reset in mid-window and the old window's
       rest offered afterwards, then all vectors of the next level checked
       against the model. ``window_resets`` repeats this at six points of a
       window's delivery, once in each partition's window.
     - Passed in r20 (sign-off's bench check, ``resets``). ``window_resets``
       passes in sign-off's bench check of both levels.

Findings C1 to C5 come from reading the detailed router's and the
extractor's source before the clock trunks were routed in a step of their own
and their wiring fixed (see *haapsalu-ofe specification*, section "Clock
trunks"). Each names a way in which fixed trunk wiring could still be lost or
misread, and each fix is a step of the flow or a check in it.

.. list-table::
   :header-rows: 1
   :widths: 4 23 7 22 20 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - C1
     - The router's near-violation rip-up clears every net beside a violation
       marker without asking whether the net is fixed, so a fixed trunk can be
       torn up in the late iterations, for example in the top's eco and
       reroute rounds.
     - high
     - The router writes no fixed net back to the database, so such a rip-up
       stays in its memory. Every save after the trunk stage compares each
       trunk with the trunk stage's record (wire type, segments, vias, pin
       count) and stops the stage on a difference.
     - The trunk check at every save of both levels' later stages; the check
       fails on a trunk written back as ROUTED.
     - Held in r22's and r23's runs: every save of the partition's
       routing, repair and finishing stages and of the top's routing, eco
       and reroute stages found all trunks as recorded, once the antenna
       repair's loss of trunk wiring (C5) was put right. The check stopped
       the routing stage on that loss, the eco stage on trunks written back
       as ROUTED (r22), and a bad input (r22 record). In r24 it stopped the
       top's eco stage twice on five capture trunks left unwired; the loss
       came from the late round's incremental global route, not from the
       router. The eco stage now records the trunks' wiring before that
       round and puts it back on a trunk left unwired whose pins and cells
       stayed in place (a9bcecb); the stage then kept all 1,171 trunks.
       On r24's trial x24, whose top layout has the five put-back trunks,
       sign-off's DRC found only the ``metal1_pin_Offgrid`` markers that
       r23's trial A also had; those lie in the kit's SRAM cells inside the
       partition, which sign-off checks as a black box once the
       partition's own sign-off is in the folder (r25 trial x27, where DRC
       passed). On x27 the late round put two trunks back after its route,
       which had wired a signal net through one trunk's via stack: sign-off
       found a Metal3 short there (routing and LVS). The round now puts the
       wiring back before its route (6d7e011); on trial x28 it put the
       same two trunks back there, and sign-off's routing, DRC and LVS
       checks passed.
   * - C2
     - The router reads a fixed net's paths at the layer's default width,
       ignoring the trunk rule, so it checks other nets' wires against half
       the trunk's width, and only sign-off's DRC would show a wire too close.
     - high
     - During every signal route, each fixed trunk's Metal4 and Metal5
       segments also stand as routing obstructions of their drawn size,
       grown by the rule's spacing less the layer's, and each save takes
       them out. A patch of full size under each trunk segment was tried
       first and dropped: the signal route stalled at 65 violations (r22).
     - Sign-off's DRC and routing checks on the final layouts.
     - Held on the partition: r22's trial failed sign-off's routing check on
       21 Metal4 spacing misses between fixed trunks and signal wires, and
       DRC on 19; with the obstructions, the partition of r23 (the flow's
       first build from an empty folder, stopped at the top) passes both
       and LVS. At the top, sign-off's routing check passes on r23's
       trials A and C, and its DRC on trial A fails only on the
       metal1_pin off-grid rule inside a partition, as in r18, with the
       kit's other rules passing (r20's partition in both).
   * - C3
     - Extraction orders every wire again and writes it as ROUTED at the
       layer's default width without patches. After an extraction inside a
       session, the next route treats the trunks as ordinary nets, or a save
       writes them so.
     - high
     - Each routed stage saves first and extracts in a separate OpenROAD
       process on the saved database, then reads the parasitics. The trunk
       check runs before every save.
     - The top's eco and reroute stages, which save and extract several times
       in one session.
     - Used at every save of r22's trials, the top's eco stage included,
       whose saves found every trunk as recorded (r22).
   * - C4
     - The flow's own rerouting tears trunks up: the partition's repair stage
       removed every clock wire and every port net, the eco stage rerouted
       every net that the router named, the third mending round dropped the
       trunk rule, and the clock-port mending destroyed wires.
     - high
     - The repair stage keeps the trunks and stops on a changed trunk cell.
       The violating-net rounds pass trunks over. A trunk in pieces or off its
       clock port stops the stage instead of being torn up. The trunks that
       the eco stage's own clock edits change lose their wiring, get
       clock-layer guides from a full global route in which every other net
       keeps its guides, and are fixed again after the eco route.
     - The trunk check at every save; the eco stage's count of changed
       trunks.
     - Partition: the repair stage kept all 876 trunks (r22, r23). Top: the
       eco edits changed 17 trunks, which got clock-layer guides from the
       full global route and were routed and fixed again. The eco's
       late-round route wrote them back as ROUTED with the same segments
       and the check stopped the stage (r22); each save now fixes such a
       trunk again, and r23's trial A ran to its final layout. But 6 of the
       17, routed by the eco's router with every layer open, run 12 to 105 um
       off the clock layers there. All 17 fed clock buffers that the eco
       sized up for register clock-pin slew; with that sizing run before the
       trunk route (r23 trial C) the eco changed 2 trunks and the final
       layout has 0 of 1,035 off the clock layers. Routed
       alone on the clock layers in a session of their own, with the
       signal wiring held fixed (r23 trial B, dropped), 6 of the 17, four
       of them among those 6, kept violations beside partition pins and bus
       wiring and were handed back to the signal route. In r24, the first
       top built on the trunk flow's partition, the eco's sizing again
       changed 5 trunks, above delay buffers that the global-route stage
       had already sized once, and 3 of them came out partly off the clock
       layers (3 of 1,206). On r24's trial x25 the eco's trim took a
       balancing buffer out and the trunk above it gained its loads at the
       same pin count, so the eco did not count it as changed and its route
       wrote it back as ROUTED; the stage now also counts nets whose pins
       changed at the same count (919033a). The full global route for that
       trunk then stopped inside OpenROAD; the same route passed on the
       saved database in a session of its own, and the cause was not found
       (r25). On a routed layout the trim now keeps every buffer whose
       input net is a fixed trunk (8554683). On r25's trial x27 the eco
       changed 2 trunks (a hub leaf's delay), took none out and sized no
       clock buffer, and the final layout has 0 of 1,224 trunks off the
       clock layers.
   * - C5
     - An antenna repair after the trunk step adds a diode that no route can
       wire to a fixed trunk, and a layer jumper changes only the guides.
     - medium
     - The trunk stage checks and repairs the trunks' antennas, and repairs
       once more with the flow's 20% ratio margin, before it fixes them. The
       trunk check counts each trunk's pins, so a later diode on a trunk stops
       the stage.
     - The trunk stage's antenna report and the trunk check at every save.
     - Partly held. The repair later took the wiring off trunks that no check
       found over the rule (2 in the partition, 5 at the top), which the
       antenna rounds now put back (r22). A handed-on trunk whose diode was
       taken out and which was then fixed over the rule crashed the eco
       stage's repair; such trunks now keep their diodes (r22). On r25's
       trial x27 the top's routing stage fixed a handed-on trunk
       (``clknet_leaf_4_clock_hub_west_net``) that its two antenna rounds
       had left at a ratio of 497.71, every later diode for it was taken
       off, and sign-off's antenna check failed on it. The top's routing
       stage now repairs until no trunk that it routed is over the rule,
       up to three more rounds, and stops otherwise (1b94874). On trial
       x28 the step found that trunk before its first extra round and none
       after it, and sign-off's antenna check passed.

The other way, in which every stage that edits the clock tree runs before one
trunk session and one signal session, was not taken. The top's eco stage
trims branches, delays hub leaves and resizes clock buffers on the routed
parasitics, for which its limits were set, and moving those edits ahead of
the trunk route would base them on global-route estimates. A signal session
that follows a trunk session also routes the trunks again unless they are
fixed (99 failures in r21), so that way needs the fixed wiring as well. The
part of it that removes a cause stands: the top locks its clock-tree cells
through the global-route stage's repairs, and so does its one clock edit
that changed trunks in r23: the sizing of register-clock buffers now runs in
the global-route stage, on placement parasitics, before the trunk stage
(r23 trial C). The eco's trims, hub delays and useful skew stay after the
routing stage; in trial C they changed 2 trunks, which kept to the clock
layers.

The clock-layer report, which must show every clock trunk on Metal4 or
Metal5 at double width, failed on 36 of 876 trunk nets in the partition and
30 of 1,035 at the top in r20 and r21. With the trunk stage it passes on the
partition's layouts of r22 and r23 (0 of 876), and at the top on r23's trial
C (0 of 1,035), once the eco's clock-buffer sizing runs before the trunk
route (see C4). The one-command build of r24 passes it in the partition (0
of 876, signed off) and fails it at the top (3 of 1,206, see C4), where
flat setup and skew fail too. On r25's trial x27, a top built by hand from
r24's placement with the level control's clock gates beside their trees,
the report passes (0 of 1,224) and so does flat timing (skew 0.401 and
0.437 ns). The build of r26, from an empty folder, repeats both trials stage
for stage and passes the report at both levels (0 of 876 and 0 of 1,224);
no release has been built with the trunk step.

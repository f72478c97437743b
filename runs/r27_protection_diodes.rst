r27: protection diodes beside the blocks' pins, and the antenna check counted from the joining metal
=====================================================================================================

Session of 2026-12-28. The top's GDS of commit 580f17c breaks the antenna
rule once a driver or diode counts only from the metal that joins it:
``u_part2/pw_data[108]`` (net ``net30998``) was reported at 242 on Metal4
against 200. That GDS was not at hand on this machine, so the figure was
not measured here. The flow now lays an ``sg13g2_antennanp`` beside each
signal input of a partition, each gate that a partition output drives,
each input port of the partition and each SRAM input, and keeps it beside
its pin through every repair (see *haapsalu-ofe specification*, section
"Protection diodes"). ``scripts/antenna_strict.py`` runs the kit's antenna
deck with the three edits that count a driver or diode only from the joining
metal, on each level's GDS with the macros (see *haapsalu-ofe integration
notes*, section "Antenna check").

Both levels were built with ``make`` at twelve threads in the build folder
``/var/cache/ofe-r27``. The partition's stages before its repair stage ran
at commit 9aef0b2; the commits after it up to 5943c37 change the repair
stage and documents only, and each stage reruns when its inputs' content
changes, so the build is that of 5943c37. No RTL changed.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - partition, first tries
     - At commit 9bfe67e the partition's repair stage stopped twice in the
       detailed router with DRT-0206 (checkConnectivity, nets ``_25297_``
       and ``net14768``), at fourteen threads and again at twelve. The
       setup repair had swapped the inputs of ``_28591_`` and ``_28590_``.
       Those nets kept their pin counts, and their cells kept place and
       master, so the stage did not count them as touched and left their
       old wiring to the old pins. A net whose cell pins changed is now
       routed again (9aef0b2).
   * - partition, second try
     - Floorplan to abstracts at 9aef0b2, 15:05 to 15:51. The repair
       stage routed clean, but the finishing stage read setup -0.079 ns,
       from ``pw_valid`` to ``u_part_in.head_pointer[2]`` through the two
       swapped cells: -0.053 ns after the routing stage, +0.060 ns in the
       repair's own estimate, -0.079 ns once its nets were routed again.
       Six pins stood over the 1.0 ns slew limit at up to 1.05 ns, on the
       scan hop from ``u_sad_array.bank_pixel[227]``.
   * - partition repair, three more tries
     - The repair now takes setup to 0.2 ns without pin swaps (c3d5677),
       gives the driver of each routed net over 0.9 ns the next larger drive
       (9290d3c), and buffers a net whose driver has none (cd846cb,
       5943c37). Setup came to +0.064 ns with one pin still at 1.00 ns
       (``place12989/A`` on ``u_part_in.write_slot[6]``, driven by the
       largest scan flop), then +0.066 ns with none over. The repair stage
       and what follows it ran from 16:47 to 17:01.
   * - partition antenna check
     - ``scripts/antenna_strict.py`` on the partition's GDS at two threads,
       by the recipe of ``make antenna-part`` (17:14 to 17:24). The target
       itself had stopped at once: its make and the top's make, started
       together on one build folder, both wrote the qualified setup's stamp
       (``build/qual/qual.md5``), and the second failed.
   * - partition sign-off
     - ``signoff run signoff/ofe_part.toml --record -j 2``, 17:02 to 18:04,
       beside the top's build: SIGNOFF FAIL, 28 checks passed and the
       ``clocks`` check failed (``r27/part_signoff.txt``).
   * - top
     - ``make all THREADS=12`` from 17:02 after ``make top-synth``:
       floorplan, placement, clock tree, global route (17:17), trunk stage
       (17:29), then the routing stage stopped at 17:57 (see below). The
       script that ran the own checks after it went on to ``make
       top-clocks``, which started the routing stage again; that run was
       stopped at 18:07 and overwrote the stage's log, so the first run's
       log survives only in the lines that make printed
       (``r27/top_stages.txt``).
   * - own checks
     - The partition's clock checks (17:57), floorplan check and scan shift
       (after 18:10). No check of the top ran.

Partition
---------

Every protected pin of the partition has a diode: the 349 input ports'
diodes are all within 20 um of their spots, and 272 of the 292 SRAM inputs'
diodes; the other 20, all at bank 1 and bank 2 (write data, address and
enables), stand within 150 um, where the legalizer found room
(``r27/part_antenna.txt``). The guard joined 349 diodes back after the port
buffers, 32 after the clock tree's repairs and 41 after the repair stage.

.. list-table::
   :header-rows: 1

   * - check
     - ``ofe_part``, r27
   * - antenna check, counted from the joining metal
     - passes: 0 gates failing; 2 gates stand at 211.6 on Metal5 (limit 200,
       at most 220 may stand), both inside bank 3's SRAM
       (``u_win_bank.g_bank[3].u_sram.u_ram``) at (394.8, 56.1) and
       (394.8, 57.9) um; which of its pins they sit behind was not found
   * - sign-off's antenna, DRC, LVS and routing checks
     - pass
   * - setup, slow corner
     - +0.249 ns at sign-off; +0.066 ns at the finishing stage
   * - hold
     - +0.086 ns at sign-off; +0.010 ns at the finishing stage (fast)
   * - max transition
     - none over 1.0 ns at sign-off or at the finishing stage; the stage
       counts 2 nets over the Liberty fanout limit of 8, which sign-off does
       not judge
   * - clock-layer report
     - passes, 0 of 987 trunk nets off Metal4 and Metal5
   * - clock slew, own check (0.5 ns)
     - passes; 0.267 ns at the slow corner, 0.158 ns at typical
   * - floorplan check (placed), scan shift
     - pass (8 items; 8 chains of 646 and 647 flops)
   * - sign-off ``clocks``
     - fails: 157.94 ps against 150 ps at typical, in both modes, at
       ``u_part_in.beat_data[14]$_DFF_P_/CLK``, 1 of 5,169 pins
   * - sign-off
     - SIGNOFF FAIL, 28 checks passed, ``clocks`` failed

The register ``u_part_in.beat_data[14]`` stands in the rows by the north
ports, where the ports' diodes now take sites first. It is the only sink of
the clock net ``clock_delay14754``, driven by ``clock_delay_buffer14762``
(``sg13g2_buf_2``), a balancing delay of the clock tree stage, which stands
98 um south of it; r26's partition had 0.179 ns at the slow corner at its
worst clock pin. A larger buffer for that net cannot be put in at the repair
stage, since the buffer's input is a fixed trunk. The flow was not changed
for it in this run.

Top
---

The diodes were laid: 1,396 beside the partitions' inputs before global
placement, 500 added after legalization for the SRAM inputs and the gates
that the partitions drive, and 2 joined back after the global-route stage's
repairs.

The routing stage stopped, as it does when a fixed trunk is over OpenROAD's
antenna rule after its extra rounds: two trunks of the west hub,
``clknet_leaf_2_clock_hub_west_net`` (334.12 on Metal4 at
``clock_delay_buffer32543/A``) and ``clknet_leaf_5_clock_hub_west_net``
(758.03 on Metal4 at ``clock_delay_buffer32528/A``), against 200. The trunk
stage had left the same two over the rule and fixed them: its antenna report
and the routing stage's are the same file. In the trunk
stage's database both nets carry antenna diodes (``ANTENNA_836`` and
``ANTENNA_838`` 13 to 15 um from the first gate; ``ANTENNA_837`` and
``ANTENNA_839`` 75 to 95 um from the second), and the check still counts
both over the rule. Its required ratio at Metal4 stays 200 for both
gates, while the diode's diffusion (2.0154 um2 in the cell's LEF) would
raise it to thousands under the technology LEF's ``ANTENNACUMDIFFAREARATIO``.
So the check finds no diffusion on the gate's part of the net up to
Metal4: by this reading the diodes join those gates only through Metal5,
the fault of the antenna check counted from the joining metal, here among
the trunks, which are routed on Metal4 and Metal5 alone. The wiring was not
traced to confirm it. In r26 the routing stage needed one extra antenna round for a trunk
and then found none over the rule. So the top has no routed
layout and no GDS in r27, and neither the antenna check of the top nor any
of the top's own checks or its sign-off ran.

Trial x1, outside the flow
--------------------------

To see whether the top gets past its routing stage when those two trunks
are routed with the signals, the trunk stage was run again from r27's
global-route database with one uncommitted edit of ``flow/trunks.tcl``
(5943c37 otherwise): after its antenna repair it hands each trunk still over
the antenna rule to the signal route, as it already does with a trunk left
in router violations. The stages ran by their scripts at twelve threads in a
separate folder, trunk stage to finishing, 18:28 to 19:31
(``r27/trial_x1.txt``).

- The trunk stage handed on four trunks: the two that it hands on in r26
  and r27 for router violations, and the two over the antenna rule.
- The routing stage found no trunk over the rule, routed with 0 router
  violations, and its checks found all 1,084 trunks as recorded.
- The eco stage left setup at -0.653 ns on the path from
  ``u_win_steer.credit_full[1]`` to ``win_tready`` (r26: +0.014 ns at the
  finishing stage), hold +0.001 ns at the fast corner, no slew or load
  violation; the reroute stage left 0 router violations.
- Every protected pin has a diode: all 1,396 partition inputs' within 20
  um; 15 of the 198 gates that the partitions drive and 9 of the 304 SRAM
  inputs have theirs 20 to 150 um away.
- Antenna check counted from the joining metal on the trial's GDS, at
  fourteen threads: 0 gates failing, 12 standing
  between 200.1 and 211.6 (the highest the two inside bank 3's SRAM, as in
  the partition's own check), 19:37 to 20:05. With no gate over 220,
  the fault on ``u_part2/pw_data[108]`` is not there in this layout.

The edit is not in the flow: it changes the partition's trunk stage too,
and neither level was rebuilt with it, nor was the setup miss at
``win_tready`` examined.

What was not run or is open
---------------------------

- In the flow as committed, the top's routing stage and every stage after
  it, the top's antenna check (``make antenna-top``), flat timing, the top's
  clock, scan, four-state and floorplan checks, and the top's sign-off. The
  antenna check passes only on trial x1's top, which misses setup by
  0.653 ns and had none of the other checks.
- The partition's sign-off fails its clock-slew item at typical (157.94 ps
  against 150 ps, one pin).
- ``make antenna-test`` and the rest of ``make ci`` ran through ``.ci/run``
  in a fresh clone of 5943c37 with an empty home folder (see the README for
  the result).
- No release; ``make signoff`` did not run as one command.

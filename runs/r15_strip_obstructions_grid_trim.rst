r15: the top routed over blocked strips, with the partition grid trimmed
=======================================================================

Inputs: the frozen RTL (f12cd6f); the top's placement and clock tree of
r14 (their stamps unchanged); the routing stage with ``block_strips``
(``flow/ofe_top/strips.tcl``) and nine ``ring_delay_cell`` cells on the
ring's input ports; the finishing stage with
``trim_grid_over_partitions`` (``flow/ofe_top/grid_trim.tcl``); the eco
stage as it stood before commit fe8584d for the first eco run. Routing and the first eco run at twelve
threads.

The machine that held r15's build folders was replaced before the run was
landed: its databases, its logs and the excerpts of its reports are lost.
The figures below are those written down from the stage reports and the
sign-off output while the run went on; nothing of r15 can be read again.
No layout picture of r15 exists.

Changes and why
---------------

- Routing: obstructions on Metal4 and Metal5 over the four line-buffer
  strips (but for a band of 2 um at the pin edge) and on TopMetal1 over
  the two inner strips, so that the global router no longer plans the
  crossing of strip 2 that the detailed router could not fit (r14: every
  router violation lay over strip 2). Global-route trials on r14's clock
  tree: no overflow, wirelength 6.04 m against 5.79 m.
- Finishing: the core grid's TopMetal1 straps are cut over the four
  partitions (with 2 um to spare) and its TopVia2 vias there are dropped
  except those on the partition's supply pins (294 a net and partition
  kept); in the trial on r14, 86 straps were cut and 4,932 vias dropped.
  Cause: r14's 138 LVS touches of the partition's inner TopMetal1 came
  from straps running the full height over the partitions.
- Shift-mode hold on the ring's inputs: one delay cell on each of the nine
  ``ring_in_*`` ports (r14: -0.263 ns at sign-off).
- Eco: clock buffers sized up where register clock pins reach 0.20 ns of
  slew at the slow corner (r14: 8 port registers over 150 ps at typical).

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - routing stage (55 minutes; r14's took 3.5 hours)
     - 0 router violations (r14: 195), no global-route overflow, wirelength
       6.05 m, 6 nets over the antenna limit after two rounds; flow's
       extraction setup -1.175 ns (``win_tready``, 1 endpoint); no net in
       pieces in its parasitics
   * - first eco run
     - 82 nets in pieces after its router, 14 left after the reroute
       rounds; 5 router violations (``net27798``, a Metal5 / TopMetal1
       short with a strip obstruction and VDD at strip 2's pin edge near
       (267, 438) um); flow's setup -0.579 ns

Sign-off of the first eco run's layout (``signoff run
signoff/ofe_top.toml``, both modes, all corners) was under way when the
machine was replaced; its DRC, LVS, IR drop and mutants had not reported.

- Pass: lock, size, design, structure, equiv, bench, coverage, crossings,
  placement, corners, grid, gatesim, power, rtl, constrained, exceptions,
  sdc.
- ``slack``: setup met in both modes at all corners; the one miss was
  shift-mode hold at the slow corner, -0.028 ns on
  ``u_ring.u_status_sync.stage1[3]`` to ``u_level_ctrl.shadow_set[13]``
  (SCD pin: a scan hop from the ring into the core).
- ``clocks``: failed only because the pending row of r14's clock-pin slew
  no longer had anything under it; the row was removed.
- ``antenna``: 2 nets (ratios 233 and 209), both nets of buffers that the
  eco stage had added for slew.
- ``parasitics`` and ``routing``: the 14 open clock nets, and minimum-area
  faults on them.
- ``electrical``: 34 pins over their slew limit at the slow corner, most
  of them SRAM ``A_DIN`` pins (limit 0.595 ns; worst 0.958 ns) and the
  input of one slew buffer (1.342 ns).
- ``macros``: the difference from the partition's LEF (TopMetal1
  obstruction) that the pending list explains.

Own checks: ``make top-clocks`` clock slew passed (worst 0.449 ns); the
clock-layer report failed as in r14. Scan shift and flat timing were not
run on r15.

What followed in the flow (commit fe8584d): nets in pieces are found by
their escaped names (the 14 left all had brackets in their names and were
never found, so never routed again); a third reroute round drops the trunk
rule on a net still in pieces; the eco router's violating nets are routed
once more when they are 20 or fewer; a slew target of 0.50 ns on nets into
SRAM pins, and a buffer halfway to the loads where the largest driver is
not enough; two antenna rounds after the eco router; a delay cell on each
scan hop from a ring register into the core. A second eco run with these
was started and lost with the machine; the rebuild from an empty build
folder (r16) is the first to run them.

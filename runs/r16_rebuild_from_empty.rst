r16: both levels rebuilt from an empty build folder
===================================================

Inputs: the frozen RTL (f12cd6f) and the flow of commit fe8584d (the
commits up to a37fa3c change no stage's input). The machine that held
r15 was replaced, so the build folder started empty: ``make all
THREADS=12 STAGE_TIMEOUT=5h`` rebuilt the kit's qualified setup, the
partition from synthesis to its views, and the top from synthesis to GDS,
from 14:12 to 16:49 (2 h 37 min: the partition 42 minutes to its
views, the top 1 h 54 min from synthesis). The checks were then run by hand, each
once: ``signoff run`` on both levels (the partition's at ``-j 3`` while the
top was being built, the top's at ``-j 10``), ``make part-clocks``, ``make
top-clocks``, ``make flat-timing``, ``make scan-part``, ``make scan-top``
and ``make xcheck``. ``make signoff``, which runs the same parts one after
the other, was not itself run. Excerpts are in the folder ``r16`` beside
this file.

Partition
---------

The partition came out with the figures of r14 (each stage's report; at
sign-off setup +0.31559 ns, hold +0.10268 ns, power 42.999 mW, 26,944
timed endpoints), so ``runs/signoff.csv`` was not written again: its
``record`` check passes against r14's row.

- ``signoff run signoff/ofe_part.toml -j 3``: SIGNOFF PASS, 29 checks
  passed, both modes, all three corners; DRC (main and extra rules) and
  LVS clean (``r16/ofe_part_signoff.txt``).
- ``make part-clocks``: clock slew passes (0 of 9,162 clock-tree pins over
  0.5 ns, worst 0.175 ns at the slow corner); the clock-layer report fails
  (22 of 727 trunk nets partly off Metal4 and Metal5), as in r14
  (``r16/ofe_part_clocks.txt``).
- ``make scan-part``: eight chains of 646 to 647 flops shifted through;
  pass (``r16/ofe_part_scan_shift.txt``).

Top: stages
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - result (flow's own figures)
   * - placement and clock tree
     - the figures of r14: setup -0.121 ns after the tree; clock latency
       1.326 / 3.668 / 4.076 ns at the slow corner
   * - routing (15:06 to 16:26, with the clock-tree trials below running
       beside it at three to four threads)
     - 0 router violations, no global-route overflow; 875 trunk nets; the
       strips blocked as in r15; setup -1.175 ns in the flow's extraction
       (one endpoint)
   * - eco (20 minutes)
     - 46 drivers sized for slew, 11 clock buffers sized, 50 nets split,
       113 hold delay cells, 42 delay cells on scan hops from the ring into
       the core; 82 clock nets in pieces after its router, 0 after one
       reroute round (the escaped-name fix); 0 router violations; 1 net
       over the antenna rule after its second antenna round; flow's
       extraction setup -0.682 ns, hold +0.083 / +0.028 ns
       (``r16/ofe_top_eco.txt``)
   * - finishing
     - grid trimmed over the partitions, GDS streamed; picture
       ``ofe_top_r16_routed.png``

Top: sign-off
-------------

``signoff run signoff/ofe_top.toml -j 10`` on the final layout, both modes,
all three corners, 24 minutes (``r16/ofe_top_signoff.txt``). The DRC runs
the kit's main rules only (``extra_rules = false``, as at a release of a
design over 10,000 cells; r14's runs with the extra rules never ended).
Verdict SIGNOFF FAIL, in which every check marked FAIL failed only on a
pending row from r14 that no longer had anything under it (antenna,
parasitics, slack, routing, drc, lvs):

- ``slack``: met in both modes at all corners: setup +0.149 ns (func,
  slow; ``pw_credit[3]`` to ``win_tready``), hold +0.042 ns (shift, fast).
  r14: setup -0.059 ns, shift-mode hold -0.263 ns.
- ``drc``: 0 markers (main rules). ``lvs``: clean, the partition read as
  the signed-off block it is (r14: 17 opens, 2 shorts, 138 touches of the
  partition's inner TopMetal1, now gone with the trimmed grid).
- ``routing``, ``parasitics``, ``antenna``: clean (r14: router shorts over
  strip 2, 17 open clock nets, 31 antenna nets).
- ``electrical`` (open): 4 pins over 1.0 ns of slew at the slow corner:
  ``hold_eco_cell34206/A`` 1.191 ns and ``input26262/X`` 1.188 ns (an
  input buffer, ``sg13g2_buf_1``, driving a hold delay cell across the
  die), ``slew_eco_cell34062/A`` 1.075 ns (a split buffer's input) and
  ``u_line_buf.g_capture[0].capture[12]`` Q 1.029 ns (a flop at its
  largest size). All four are nets that the eco stage changed after its
  own slew sizing.
- ``macros`` (open): the TopMetal1 obstruction that the top's copy of the
  partition's LEF leaves out (pending row, unchanged).
- ``record`` (open): no row for the top in ``runs/signoff.csv``.
- Passed: lock, size, design, structure, crossings, equiv, coverage,
  bench, rtl, placement, gatesim, grid, corners, power (193.1 mW, of which
  172.4 mW the SRAMs and partitions), constrained, clocks (port skew
  0.507 ns), exceptions, sdc, ir (0.157% on VSS, 0.102% on VDD), mutants,
  levels, goals.

Top: own checks on the final layout
-----------------------------------

- ``make top-clocks``: clock slew passes (0 of 6,292 clock-tree pins over
  0.5 ns; worst 0.449 ns slow, at ``clkbuf_0_u_level_ctrl.active_clk/A``);
  the clock-layer report fails (22 of 905 trunk nets partly off Metal4 and
  Metal5; the longest, ``partition_clock_head_net``, 347.9 um)
  (``r16/ofe_top_clocks.txt``).
- ``make scan-top``: four top chains and the partitions' 32, shifted
  through; pass (``r16/ofe_top_scan_shift.txt``).
- ``make xcheck``: no control output unknown after reset; pass.
- ``make flat-timing`` (``r16/flat_timing.txt``): every driven net now
  has parasitics (r14: 17 open clock nets had none).

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ns)
     - hold (ns)
     - skew (ns), limit 0.6
     - insertion (ns), limit 5.1
   * - func, slow
     - -0.002
     - +0.040
     - 0.826
     - 4.468
   * - func, fast
     - +2.502
     - +0.050
     - 0.268
     - 1.789
   * - shift, slow
     - +13.596
     - +0.040
     - 0.826
     - 4.468
   * - shift, fast
     - +20.266
     - +0.012
     - 0.268
     - 1.789

The setup miss is sign-off's worst path, ``pw_credit[3]`` to
``win_tready``, read with the flow's extraction of the top: its capture
clock arrives 0.74 ns before its launch clock (``r16/flat_setup_path.txt``;
sign-off, with its own extraction and the partition by its Liberty views,
gives +0.149 ns). The skew spans from a partition register (3.641 ns) to
the level control's gated registers (4.468 ns); see the clock-tree trial
below.

Clock-tree trial for the core skew (no full run)
------------------------------------------------

Read on r16's clock-tree database (placement parasitics, slow corner): the
top's registers sat at 3.68 to 4.43 ns (late arrival with derates; the
5th to 95th percentile at 3.86 to 4.12 ns), the partitions' clock pins at
1.436 ns (``u_part0``, ``u_part2``) and 1.533 ns (``u_part1``, ``u_part3``),
and the partitions' own registers 2.100 to 2.432 ns behind their pins
(midway latency, their finishing report). The latest top registers, about
60 of the level control (shadow and configuration, behind two clock gates),
carried balancing buffers that later steps had made surplus. Two steps were
written into the clock-tree stage (``trim_late_branches`` in
``flow/clock_balance.tcl``, and the partition pair balance in
``flow/ofe_top/cts.tcl``) and tried on r16's placement in a build folder
of its own (``make top-cts THREADS=3``):

.. list-table::
   :header-rows: 1

   * - clock-tree stage
     - top registers, late (ns)
     - partition pins, late (ns)
     - setup / hold slow / hold fast (ns)
   * - r16
     - 3.679 to 4.427
     - 1.436 / 1.533
     - -0.121 / +0.125 / +0.044
   * - trial: 13 buffers taken out, 1 early net delayed, 1 stage before
       the earlier partition pair
     - 3.847 to 4.273
     - 1.582 / 1.531
     - -0.113 / +0.125 / +0.044

Taking each partition's registers at its pin's late arrival plus their
own latency scaled from midway to late (1.113 against 1.03 of derate), the
spread over all registers at this stage falls from about 0.75 ns to about
0.48 ns; r16's flat timing read 0.826 ns on the
final layout where this stage read about 0.75 ns. Whether the final
layout then meets 0.6 ns is not known: the trial was not routed, and no
run of this session carries it. The steps are committed after r16's
checks, so the next ``make`` rebuilds the top from its clock tree.

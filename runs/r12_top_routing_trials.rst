r12: top clock hubs and global routing trials, partition clock rewiring
=======================================================================

Inputs: commits cda8a1e to the one that adds this record; ``make top-cts``
at eight threads; global routing trials at six threads on copies of the
top's clock-tree database (the scripts are the route stage cut after its
global route, with the derates named below); partition repair trials at six
threads in a folder of their own, checked by ``signoff run --only
routing,lvs``.

TopMetal2 over the partitions
-----------------------------

The global router gave TopMetal2 no tracks over the partitions (254,567 of
the layer's resources, about half the die's). On a small test die with one
partition and one net from a cell west of it to a TopMetal2 pin east of it,
the net went round the partition, and the layer had 35,498 resources; with
the partition's TopMetal1 obstruction taken out of its LEF and a TopMetal1
obstruction of the same box made at the top level, the net crossed on
TopMetal2 and the layer had 96,600. The router extends a macro's obstruction
on the layer below the top routing layer to the top layer. The top now reads
such a routing copy of the abstract (``flow/ofe_top/views.tcl``) and blocks
TopMetal1 over each partition after its grid (``flow/ofe_top/pdn.tcl``).
With that alone, on the clock-tree database below, TopMetal2 had 461,539
resources and the overflow fell from 9,179 (r09) to 476.

Placement
---------

- Soft placement blockages over the channels made the placer count the
  channels as fixed cells in every fence, which left the bus stages' fences
  at -16% free area, and it diverged (GPL-0305). Empty fences over the
  channels stopped it at the start (GPL-0304). Both were withdrawn.
- The bus stages now stand at the west ends of their bands, with the
  handshake registers of each partition (valid out, credit and open flags
  in). The credit counters ``pw_credit`` were first fenced there too and
  then left free, since their path to ``win_tready`` missed setup by
  1.176 ns from there.
- With those registers fenced, the placer's trial buffering stopped on the
  core reset net (RSZ-2008, no wire step options); the net is now held out
  of it during global placement and buffered by repair_design after.

Clock tree
----------

Two hubs, west (214 sinks) and east (45 sinks), fed by sg13g2_buf_16 trunks
along the south band, the builder's trees below the hubs and behind every
gate, fanout split to 8 where the builder's first buffer drove 16, balancing
within hubs, between hubs and at the leaves (the first leaf balancing
followed the latest sink and climbed 0.4 ns a pass; the target is now fixed),
alignment of the partitions' branch, and a buffer before clock pins left
over 0.4 ns by legalizing. Stage report of the last trial, slow corner,
placement parasitics (partition views of the partition trial below)::

  clock_latency_ns_slow_1p08V_125C 1.180 3.607 3.769   (earliest is a partition clock pin)
  clock_latency_ns_fast_1p32V_m40C 0.570 1.602 1.670
  cts: align pass 2, top middle 3.481 ns, partition pins 1.224 ns, partition middle 3.433 ns
  setup -0.553 ns (pw_credit[0] to win_tready, 20 logic levels), hold +0.058 / +0.046 ns

The first tree (r10) reached 5.238 ns at its latest sink.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - layers and derates
     - iterations
     - overflow
   * - Metal2 to TopMetal2; 0.65, 0.3, 0.15, 0.15, 0, 0
     - 30
     - 476 (377 on TopMetal1, at the partitions' edges beside the channel's
       east mouth)
   * - the same with 0.15 on Metal3 and none above
     - 30
     - 34, all vertical, in tiles over part1 and part3 beside the mouth
   * - Metal1 to TopMetal2; 0.5 on Metal1, then as above
     - 13
     - 0, in 2.5 minutes

The last is the route stage's setting (``flow/ofe_top/derates.tcl``); the
plan routes the top on Metal1 to TopMetal2. The route stage first stopped in
the antenna repair, whose own legalizing found no site for a diode on a
clock net inside the west units' fence (DPL-0036), also with the fences made
inclusive; the route stage now takes the fences down.

Partition repair stage
----------------------

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - untouched clock nets marked special for the detailed router
     - the router crashed writing access points (signal 11 in
       ``updateDbAccessPoints``)
   * - non-default rule kept on the clock nets, their wiring kept
     - stage reports 0 router violations and 0 unwired nets, but sign-off
       found 87 clock nets in pieces and 146 minimum-area misses on Metal4
       and Metal5 (routing and LVS), as in r08
   * - rule kept on, every clock net's wiring removed before the router
     - sign-off ``routing`` and ``lvs`` pass; trunks at double width, 22 of
       727 trunk nets partly off Metal4 and Metal5 (own clock-layer report)

The third is the repair stage now. The stage's count of unwired nets does
not see nets in pieces, which let the second variant through to sign-off.

The partition's sign-off run on the adopted repair stage (``signoff run
signoff/ofe_part.toml --record``, 27 checks passed) failed ``electrical`` on
five clock-gate enables at 1.003 ns against the 1.0 ns limit at the slow
corner (r11 had none over). A repair trial with a slew margin of 20% in place
of 5% left 14 bank data-input pins over their limit instead (1.057 ns against
0.595 ns), so it was not adopted.

Detailed routing
----------------

The first route stage with the Metal1 global routes (the flow of commit
5eceb04, ``make top-route``, eight threads) ran the detailed router with
Metal1 as the lowest routing layer in the database, yet the router laid no
wire on Metal1 (its wire-length summary: 0 um on Metal1), so the guides that
the global router had put on Metal1 beside the channel's east mouth were
routed on the layers above. Its violations fell 4,497, 3,701, ..., 1,004,
731 to 667 by the ninth iteration (shorts 59 on Metal2, 125 on Metal3, 169 on
Metal4, 193 on Metal5, 24 on TopMetal1; spacing 92), and the run was stopped.
A small test die routed on Metal1 with the same setting, so the cause at the
top is not known. Passing ``-bottom_routing_layer`` to the router stops it
(DRT-0509, deprecated in favour of set_routing_layers); that change of
commit 33ad5fc was taken out again.

The route stage was then run again as committed (``make top-route`` at
commit 0439174, eight threads), with the same global routes and the same
first nine iterations, and was let run on. Violations by iteration of its
first detailed route::

  102766 4497 3701 1219 1004 900 731 674 667 550 139 129 67 37 25 25 8 ... 8
  6 15 15 5 5 5 5 3 3 16 16 3 3 3 1 1 1 2 2 2 2 1 1 1 4 4
  (iteration 59 of 64 at the landing)

At the landing of this session the router was still in its first detailed
route; the stage's antenna rounds, its extraction and the repair and
finishing stages had not run, so the top has no routed database on record.
A trial of the same stage with Metal2 as the lowest layer in global routing
too stopped in the incremental global route after repair (GRT-0232).

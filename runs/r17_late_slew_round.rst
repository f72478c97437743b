r17: the top's eco stage again, with a late slew round
======================================================

Inputs: r16's routed top and partition (the build folder copied), and the
eco stage of commit cce0eaf: after its route and extraction the stage now
measures every signal net once more with its own parasitics, sizes up the
drivers of nets still over their slew target, puts another buffer halfway
on a net whose driver is at its largest, legalizes the changed cells alone
and routes their nets again, with the antenna rounds. Run by ``make
top-finish THREADS=12`` in a worktree of its own (only the eco and
finishing stages ran: 26 minutes), then ``signoff run``, ``make
top-clocks``, ``make flat-timing`` and ``make scan-top`` on its layout.
Excerpts are in the folder ``r17`` beside this file.

Cause: r16's sign-off found four pins over 1.0 ns of slew, all on nets that
the eco stage changed after its first sizing (``r16_rebuild_from_empty.rst``).

Eco stage
---------

``r17/ofe_top_eco.txt``: the first part repeats r16 exactly; the late round
sized up 4 drivers (``input26262`` from ``sg13g2_buf_1`` to ``_2``, its net
from 1.191 to 0.609 ns in the stage's own extraction, and three more),
split 2 nets (``tile_data[24]``, driven by an ``sg13g2_o21ai_1`` that has
no larger size, and the capture flop ``u_line_buf.g_capture[0].capture[12]``
again), legalized 6 cells and routed 12 nets again; 0 nets over the antenna
rule after it. The reroute round then mended the 82 trunk-rule clock nets
that the stage's router had left in pieces (0 left), and the router ended
with 0 violations. Flow's extraction: setup -0.675 ns (r16: -0.682), hold
+0.083 ns slow.

Sign-off
--------

``signoff run signoff/ofe_top.toml -j 12 --record`` on the final layout,
both modes, all three corners, 17 minutes (``r17/ofe_top_signoff.txt``):
**SIGNOFF OPEN**, 29 checks passed, open only on ``macros`` (the pending
row: the top's copy of the partition's LEF leaves out its TopMetal1
obstruction); its figures are written to ``runs/signoff.csv``.

- ``slack``: setup +0.156 ns (func, slow; ``pw_credit[3]`` to
  ``win_tready``), hold +0.042 ns (shift, fast; ``status[5]`` to
  ``config_set[0]`` SCD).
- ``electrical``: 0 pins over their limits; worst slew at the slow corner
  0.940 ns at ``u_part3/scan_in[3]`` (limit 1.0 ns). r16: 4 pins over,
  worst 1.191 ns.
- ``drc`` (the kit's main rules) and ``lvs``: clean, the partition read as
  the block signed off in r16's partition run (that run's folder was
  copied beside this one; a first sign-off of this layout without it
  stopped LVS with an error, since nothing then showed the partition
  clean, and was not used).
- ``routing``, ``parasitics``, ``antenna``: clean. ``ir``: 0.157% on VSS,
  0.102% on VDD. ``power``: 193.1 mW. ``clocks``: port skew 0.507 ns.
- Cell area 458,858 um2 and macro area 7,560,143 um2; utilization 51.0%;
  wire 5.684 m.

Own checks on the final layout
------------------------------

- ``make top-clocks``: clock slew passes (0 of 6,292 pins over 0.5 ns,
  worst 0.449 ns); the clock-layer report fails on 22 of 905 trunk nets,
  as in r16 (``r17/ofe_top_clocks.txt``).
- ``make scan-top``: pass (``r17/ofe_top_scan_shift.txt``).
- ``make flat-timing`` (``r17/flat_timing.txt``): setup +0.004 ns (func,
  slow; r16 -0.002 ns), hold met in both modes at both corners (worst
  +0.012 ns, shift, fast), core skew 0.826 ns at the slow corner (miss,
  limit 0.6 ns; unchanged, since the clock tree is r16's), 0.268 ns at the
  fast corner, insertion delay 4.468 ns (limit 5.1 ns).

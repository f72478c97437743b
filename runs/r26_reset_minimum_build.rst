r26: both levels from an empty folder, the core reset's minimum, and the hand-off constraints
=============================================================================================

Session of 2026-12-27 (third). The machine was new, so no build folder
survived. Both levels were built with ``make`` from an empty build folder
(``/var/cache/ofe-r26``) in a fresh clone of 34413b2, the flow of r25's trial
x28, at twelve threads. Sign-off ran with ``--record`` at both levels in a
second clone on the same folder, at the commit that added the core reset's
minimum and its bench run (e994980). No RTL and no flow file changed between
the two commits, so the stages did not rerun. No release was made.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - what ran
   * - partition
     - ``make part THREADS=12``, 20:35 to 22:56: synthesis to the abstracts
       of the three corners. The routing stage took 71 minutes (20:59 to
       22:10), with three antenna rounds; r24's whole partition took 1 h 08
       min at fourteen threads. Why this run was slower was not examined.
   * - top
     - ``make top-synth`` beside the partition's repair stage (22:52), then
       ``make all THREADS=12`` from 22:56: floorplan at 22:56, placement 23:19, clock tree 23:23, global route
       23:35, trunk stage 00:05, routing stage 01:01 (16 router violations,
       one extra antenna round for a trunk), eco stage 01:30, reroute and
       finishing stages 01:33. The selected figures of every stage report equal r25's trial
       x27 up to the trunk stage and trial x28 after it
       (``r26/top_stages.txt``).
   * - own checks
     - The partition's clock checks, scan shift and floorplan check at two
       threads beside the top's build (23:01 to 23:08); then the top's
       clock checks, flat timing, scan shift at the top, the four-state
       check and the floorplan checks at four threads after ``make all``.
   * - partition sign-off
     - ``signoff run signoff/ofe_part.toml --record -j 2`` from 22:56,
       beside the top's build: SIGNOFF PASS, 29 checks, 22:56 to 00:58, the
       partition's DRC with the extra rules 7,308 s of it
       (``r26/part_signoff.txt``).
   * - top sign-off
     - ``signoff run signoff/ofe_top.toml --record -j 10`` beside the top's own checks,
       01:34 to 02:06: SIGNOFF PASS, 30 checks, DRC 1,919 s of it
       (``r26/top_signoff.txt``).

Both levels
-----------

The partition came out as in r24: its finishing report and its routed
picture are the same, and sign-off gives SIGNOFF PASS with setup +0.367 ns
and hold +0.083 ns. The top followed r25's trials stage for stage, so the
fixes of r25 hold in a build from an empty folder: the level control's clock
gates beside their trees, the trim's stage beside each early net's driver,
the eco's late put-back ahead of its route and the routing stage's antenna
rounds for trunks.

.. list-table::
   :header-rows: 1

   * - check
     - ``ofe_part``
     - ``ofe_top``
   * - clock-layer report
     - 0 of 876 trunk nets off Metal4 and Metal5
     - 0 of 1,224
   * - clock slew, worst (slow)
     - 0.179 ns
     - 0.376 ns
   * - flat timing, both levels
     - \-
     - setup +0.093 ns (func, slow), hold +0.054 ns (fast), skew 0.401 ns
       (func) and 0.437 ns (shift), insertion 4.343 ns
   * - scan shift
     - 8 chains, 5,169 flops, pass
     - pass
   * - four-state check
     - \-
     - pass
   * - floorplan check, placed and final
     - pass
     - pass
   * - sign-off ``--record``
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks (setup +0.214 ns, hold +0.091 ns)

The own checks' lines are in ``r26/own_checks.txt``. With every own check
passing and both levels signed off, the two ``signoff/pending`` rows
(``clock_layers`` and ``flat_timing``) are removed.

The core reset's minimum length
-------------------------------

A core reset of 2 ``clk`` cycles, the interface's minimum until this run,
inside a configuration transfer could give the core its set twice. The ring
acts on the core's acknowledge through a two-stage synchronizer, so it could
still see an acknowledge from before the reset, count the set as committed,
and then read the reset's dropout of the acknowledge and of CORE_READY as a
lost set and resend it. The core, already out of reset, had taken the
request still in flight a second time. A level took the set, the
resend made it pending again, and the next ``pix_tuser`` beat started one
more level with nothing committed.

The ring drops its request at the latest at the second ``ring_clk`` edge
after the reset starts, so a core reset of 2 ``ring_clk`` cycles ends after
the request has dropped. The interface and the integration notes now give
that as ``rst_n``'s minimum. No RTL changed. The bench's new run
``reset_transfer`` sweeps a reset of the minimum length over 64 eighths of a
ring cycle of a transfer and of a resend, with the next level waiting:

.. list-table::
   :header-rows: 1

   * - core reset
     - seeds
     - result
   * - 2 ``clk`` cycles (the old minimum)
     - 1, 2, 3
     - fails on 8 to 10 of 64 placements in each sweep: STATUS d0 against
       c0 while the level runs, a level started without a committed set,
       2 levels started against 1
   * - 7 ``clk`` cycles (and 6)
     - 1 to 3
     - fails
   * - 8 to 11 ``clk`` cycles
     - 1 to 3
     - passes
   * - 12 ``clk`` cycles (2 ``ring_clk`` cycles, the minimum)
     - 1 to 4
     - passes; the whole bench passes its 11 runs (sign-off ``--only
       design,bench`` on e994980, 85 s)

The minimum therefore has about four ``clk`` cycles of margin in this
testbench. One gap of the resend sweep stays: a second reset between the
end of the first and the ring edge at which the resend's request rises is
not placed.

The hand-off constraints
------------------------

The views script that writes ``<level>_<mode>.sdc`` sourced the flow's
setup, which leaves ``scan_en`` free for the hold repair, and read the mode's
constraints without clearing that switch, so ``ofe_top_func.sdc`` carried
the flow's multicycle paths from ``scan_en`` and a false path from
``scan_en`` to ``ring_clk`` in place of ``set_case_analysis 0`` on
``scan_en``. The script now clears it (8d1afab), and ``check_modes.tcl``
checks each written file for the ports that its mode holds. On an SDC with
the old lines it fails::

  check_modes: ofe_part func: scan_en not held at 0, an exception from scan_en: FAIL

``make views`` then wrote every view of both levels from r26's databases
(``r26/views.txt``). Each SDC passes the check (``func``: ``scan_en`` at 0
in the partition, ``scan_en`` and ``test_mode`` at 0 at the top; ``shift``:
``rst_n`` at 1 in the partition, ``test_mode``, ``rst_n`` and ``ring_rst_n``
at 1 at the top), and the integrator port check passes all nine port
groups, now with both ``scan_en`` and ``test_mode`` held constant in the
group of the other inputs (r20: ``test_mode`` alone). ``win_tvalid`` is the
tightest input, 0.500 ns of slack with 4.700 ns left outside against the
4.2 ns budget.

What was not run
----------------

- No ``--release`` run at either level and no release: the release 1.1 job
  is deferred, so release 1.0 stays the released design.
- ``make signoff`` did not run as one command here. The partition, the top
  and the own checks ran as ``make`` targets of the same makefile, and
  sign-off ran with ``--record`` in a second clone, so that the partition's
  sign-off could run beside the top's build.
- The test-control check was seen to fail on the partition's ``func`` SDC
  written the old way, not on the top's.
- The proof of the window steering (``make steer-proof``) and the
  partition's own bench (``ofe_part_tb``) were not run; no RTL changed.

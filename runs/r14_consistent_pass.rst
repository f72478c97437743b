r14: both levels from the frozen RTL and the current flow
=========================================================

Inputs: the frozen RTL (f12cd6f) and the flow at the commit that adds this
record. The partition is the one of r13's trial folder: its stage stamps
(the content of every input of its repair, finishing and view stages) equal
those that ``make`` computes on this checkout, so its results were taken
over rather than built again; ``make`` then rebuilt only the partition's
synthesis (whose netlist came out unchanged, so no later partition stage
reran) and the top from its floorplan, at ten threads (``make top
THREADS=10``). Excerpts of the reports are in the folder ``r14`` beside this
file.

Partition
---------

``signoff run signoff/ofe_part.toml -j 4 --record``: SIGNOFF PASS, 28 checks
passed, 6 not applicable (frozen, rebuilt, levels, goals, faults, record),
both modes, all three corners; setup +0.316 ns, hold +0.103 ns, power
43.0 mW, 26,944 timed endpoints. The figures are recorded in
``signoff.csv`` (they moved by under 0.01% from r12's record, as the fix
resized one buffer). Excerpt: ``r14/ofe_part_signoff.txt``.

``make scan-part`` on the partition's final netlist: eight chains of 646 to
647 flops, shifted through with runs of 0 and 1; pass. Excerpt:
``r14/ofe_part_scan_shift.txt``.

Top: placement to global routing
--------------------------------

.. list-table:: Top, stage reports (slow corner setup; hold at both corners)
   :header-rows: 1

   * - stage
     - setup WNS (ns)
     - hold slow / fast (ns)
     - clock latency slow (min / mean / max, ns)
     - worst clock-pin slew, slow (ns)
   * - clock tree
     - -0.121 (TNS -0.340)
     - +0.125 / +0.044
     - 1.326 / 3.668 / 4.076
     - 0.487
   * - global route, after its repair
     - +0.024
     - -0.093 / -0.140
     - 1.294 / 3.719 / 4.095
     - 0.494 (at an antenna diode)

Global routing: 0 overflow on Metal1 to TopMetal2 (7.8% of the resources
used). The antenna repair on the global routes now inserts diodes only:
454 violations, 663 + 57 + 7 + 3 + 3 diodes in five passes, 3 violations
left at its end (r13: 464 violations, 554 layer jumpers and 33 diodes).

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

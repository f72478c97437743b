include = "signoff/ofe_top.limits.toml"
design = "design.json"
patience = 4

[vars]
# where the partition's views are read from
part_views = "build/ofe_part"

[files]
synth = "build/ofe_top/synth.v"
odb = "build/ofe_top/finish.odb"
gds = "build/ofe_top/ofe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_top.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "ofe_part"
lef = "$part_views/ofe_part.lef"
gds = "$part_views/ofe_part.gds"
lib = { slow = "$part_views/ofe_part_slow_1p08V_125C.lib", typical = "$part_views/ofe_part_typ_1p20V_25C.lib", fast = "$part_views/ofe_part_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after global placement"

# Clock-domain crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["config_req", "config_ack", "status", "u_level_ctrl.busy", "u_level_ctrl.core_ready", "u_level_ctrl.set_pending"]
reason = "four-phase request and acknowledge between the ring and the level control, and the level control's status flags, each bit through a two-stage ofe_sync; the status flags are polled by the ring's reader, so a bit may lag its neighbours by a ring cycle"

[[crossing]]
scheme = "qualified"
from = ["config_commit", "config_clear", "config_set"]
reason = "the ring holds the commit and clear flags and the set while its request is up; the level control captures them under clock gates enabled by the synchronized request (flags) and by the apply that follows it (set)"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset: asserted asynchronously, released through the two-stage synchronizer u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
modes = ["func"]
reason = "ring reset: asserted asynchronously, released through the two-stage synchronizer u_ring_reset"

# The kit's main rules only, as at a release of a design over 10,000 cells:
# with the extra rules the deck had not ended after more than 90 minutes on
# the top's 15.8 mm2 in two runs of r14. The partition's own run keeps them.
[decks]
extra_rules = false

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
lib = { slow = "$part_views/ofe_part_slow_1p08V_125C.lib", typical = "$part_views/ofe_part_typ_1p20V_25C.lib", fast = "$part_views/ofe_part_fast_1p32V_m40C.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after global placement"

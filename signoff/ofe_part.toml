include = "signoff/ofe_part.limits.toml"
design = "designs/ofe_part.json"
patience = 2

[files]
synth = "build/ofe_part/synth.v"
odb = "build/ofe_part/finish.odb"
gds = "build/ofe_part/ofe_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/ofe_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ofe_part.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the line buffer's strips, for the top's RTL around the partition in the bench
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# Port budgets: every partition port meets a register of the top within one
# cycle, so the top takes 4.2 ns of each input cycle and 5.0 ns of each output
# cycle, and the partition keeps the rest.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "test_mode is a port of every level for the scan interface; the reset bypass it drives sits in the top, so nothing reads it inside the partition"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched by the flow after global placement"

# partition at its own pins, from the first cycle after each reset
[[extra_bench]]
top = "ofe_part_tb"
files = ["tb/ofe_model.sv", "tb/ofe_stimulus.sv", "tests/ofe_part_tb.sv"]
plusargs = ["+test=start", "+test=stalls +seed=1", "+test=stalls +seed=2"]
defines = ["FUNCTIONAL"]
timescale = "1ns/1ps"

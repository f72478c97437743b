"""Steering miter for the proof of the decode flags"""

import re
import sys

reference, revised, miter = sys.argv[1:4]

# Strip the steering rules
# They hold only in reachable states, so induction cannot use them.
rule = re.compile(r'\n\s*assert \(!\([^;]*?\)\)\s*\n\s*else \$error\("[^"]*"\);')
for path, name in ((reference, "steer_reference"), (revised, "steer_revised")):
    text = open(path).read()
    text = rule.sub("", text).replace("module ofe_win_steer", "module " + name)
    open(path, "w").write(text)

# Read the ports
header = open(reference).read()
header = header[header.index("("):header.index(");")]
ports = re.findall(r"(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header)
inputs = [(width, name) for kind, width, name in ports if kind == "input"]
outputs = [(width, name) for kind, width, name in ports if kind == "output"]

# Registers compared besides the outputs
state = ["hunt", "level_open", "beat", "window_part", "windows_left", "tiles_ahead",
         "win_tready", "in_valid", "in_part", "in_last", "in_user_error", "in_tlast",
         "in_data", "tile_part", "in_tile"]
unreset = ["pt_last_n", "pt_data_n", "pt_last_s", "pt_data_s", "in_part", "in_last",
           "in_user_error", "in_tlast", "in_data", "pw_last_n", "pw_data_n", "pw_last_s",
           "pw_data_s"]

lines = ["module steer_miter ("]
lines.append(",\n".join(f"  input logic {width} {name}" for width, name in inputs))
lines.append(");")
for width, name in outputs:
    lines.append(f"  logic {width} reference_{name}, revised_{name};")
for copy in ("reference", "revised"):
    connections = [f".{name}({name})" for _, name in inputs]
    connections += [f".{name}({copy}_{name})" for _, name in outputs]
    lines.append(f"  steer_{copy} u_{copy} ({', '.join(connections)});")

# Start both copies in reset, with their unreset registers alike
same = " && ".join(f"(u_reference.{name} == u_revised.{name})" for name in unreset)
lines.append("  reg first = 1'b1;")
lines.append("  always @(posedge clk) first <= 1'b0;")
lines.append(f"  always @(*) if (first) assume (!rst_n && {same});")

# Compare outputs and state, and check each flag against its count
lines.append("  always @(posedge clk) if (!first) begin")
for _, name in outputs:
    lines.append(f"    assert (reference_{name} == revised_{name});")
for name in state:
    lines.append(f"    assert (u_reference.{name} == u_revised.{name});")
lines.append("    assert ({u_revised.beat_first, u_revised.beat_penult, u_revised.beat_final} =="
             " {u_revised.beat == 5'd0, u_revised.beat == 5'd27, u_revised.beat == 5'd28});")
lines.append("    assert ((u_revised.windows_one == (u_revised.windows_left == 16'd1)) &"
             " (u_revised.tiles_some == (u_revised.tiles_ahead != 4'd0)));")
for part in range(4):
    lines.append(f"    assert (u_reference.window_credit[{part}] == u_revised.window_credit[{part}]);")
    lines.append(f"    assert (u_reference.tile_credit[{part}] == u_revised.tile_credit[{part}]);")
    flags = ", ".join(f"u_revised.credit_{flag}[{part}]" for flag in ("one", "two", "three", "full"))
    count = f"u_revised.window_credit[{part}]"
    lines.append(f"    assert ({{{flags}}} == {{{count} != 3'd0, {count} >= 3'd2, {count} >= 3'd3, {count} == 3'd7}});")
lines.append("  end")
lines.append("endmodule")
open(miter, "w").write("\n".join(lines) + "\n")
print(f"steer proof: miter with {len(inputs)} inputs and {len(outputs)} outputs")

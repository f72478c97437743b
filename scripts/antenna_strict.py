#!/usr/bin/env python3
"""Antenna check of a GDS in which a driver or diode counts only from the
metal that joins it.

The kit's antenna deck counts a protection diode or a driver's diffusion on a
net at every metal layer once any layer joins it. This script writes a copy
of that deck, at run time and outside the repository, in which each layer's
ratio is taken as zero only where the net as joined up to that layer holds
diffusion over 0.16 um2, and runs it on the whole layout, macros included:
the three edits of the deck are described in *haapsalu-ofe integration
notes*, section "Antenna check".

Each reported gate is judged once for each rule: a cumulative metal ratio
over 220 (the Ant.b limit of 200 with the 10% that may stand) or a
cumulative via ratio over 22 (Ant.d's 20, likewise) fails, a ratio above the
limit but within that margin stands and is listed, and any item of another
rule fails. A missing deck, a deck whose lines to edit have changed, a
KLayout run that fails or writes no report, and an item that cannot be read
all fail the check.

Usage: antenna_strict.py GDS TOPCELL OUTDIR [THREADS]
Writes OUTDIR/strict.drc, OUTDIR/antenna.lyrdb, OUTDIR/antenna.log and
OUTDIR/antenna.txt. Exit status 0 passes, 1 fails, 2 could not run.
"""
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

METAL_LIMIT, METAL_STANDS = 200.0, 220.0
VIA_LIMIT, VIA_STANDS = 20.0, 22.0
# The property that holds each rule's cumulative ratio, as the deck names it
RATIO_OF = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
    "Via1": "sum_v1", "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4",
    "TopVia1": "sum_v1_tv1", "TopVia2": "sum_v1_tv2",
}
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0", 1),
    ("{ var =>", '{ "d" => diode, var =>', 1),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})", 1),
]


def fail(message, status=2):
    print(f"antenna: {message}")
    sys.exit(status)


def write_deck(out_dir):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                            "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    source = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(source):
        fail(f"the kit's antenna deck {source} is missing")
    text = open(source).read()
    for old, new, count in EDITS:
        found = text.count(old)
        if found != count:
            fail(f"the kit's deck holds '{old}' {found} times, expected {count}")
        text = text.replace(old, new)
    text, found = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{deck_dir}'", text)
    if found != 1:
        fail(f"the kit's deck sets script_dir {found} times, expected 1")
    path = os.path.join(out_dir, "strict.drc")
    with open(path, "w") as channel:
        channel.write(text)
    return path


def read_items(report):
    root = ET.parse(report).getroot()
    items = root.find("items")
    if items is None:
        fail(f"{report} has no items section")
    for item in items:
        category = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.find("values")]
        shape = next((v for v in values if not v.startswith("[#")), "")
        ratios = {}
        for value in values:
            match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
            if match:
                ratios[match.group(1)] = float(match.group(2))
        yield category, shape, ratios


def main():
    if len(sys.argv) not in (4, 5):
        fail(__doc__.strip().splitlines()[-5])
    gds, topcell, out_dir = (os.path.abspath(sys.argv[1]), sys.argv[2], os.path.abspath(sys.argv[3]))
    threads = sys.argv[4] if len(sys.argv) == 5 else "4"
    if not os.path.isfile(gds):
        fail(f"no layout {gds}")
    os.makedirs(out_dir, exist_ok=True)
    deck = write_deck(out_dir)
    report = os.path.join(out_dir, "antenna.lyrdb")
    log = os.path.join(out_dir, "antenna.log")
    if os.path.exists(report):
        os.remove(report)
    with open(log, "w") as channel:
        run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={topcell}",
                              "-rd", f"report={report}", "-rd", f"threads={threads}"],
                             stdout=channel, stderr=subprocess.STDOUT)
    log_text = open(log).read()
    if run.returncode != 0 or "ERROR" in log_text or not os.path.isfile(report):
        fail(f"KLayout's run failed (status {run.returncode}); see {log}")

    # One entry per gate and rule: its worst layer and ratio
    judged = {}
    for category, shape, ratios in read_items(report):
        match = re.match(r"Ant\.([bd])_(\w+)$", category)
        if not match:
            judged[(category, shape)] = ("fails", category, None)
            continue
        rule, layer = match.groups()
        name = RATIO_OF.get(layer)
        if name is None or name not in ratios:
            fail(f"an item of {category} at {shape} carries no cumulative ratio")
        ratio = ratios[name]
        limit, stands = (METAL_LIMIT, METAL_STANDS) if rule == "b" else (VIA_LIMIT, VIA_STANDS)
        key = (f"Ant.{rule}", shape)
        verdict = "fails" if ratio > stands else "stands"
        if key not in judged or judged[key][2] is None or ratio > judged[key][2]:
            judged[key] = (verdict, layer, ratio)

    failing = [(k, v) for k, v in judged.items() if v[0] == "fails"]
    standing = [(k, v) for k, v in judged.items() if v[0] == "stands"]
    lines = [f"# Antenna check with drivers and diodes counted from the metal that joins them (written by scripts/antenna_strict.py)",
             f"# layout {gds}, cell {topcell}",
             f"# a metal ratio over {METAL_STANDS:g} or a via ratio over {VIA_STANDS:g} fails; within those it stands",
             f"gates_failing {len(failing)}", f"gates_standing {len(standing)}"]
    for (rule, shape), (verdict, layer, ratio) in sorted(failing + standing, key=lambda e: -(e[1][2] or 1e9)):
        figure = "" if ratio is None else f" {ratio:.1f}"
        lines.append(f"{verdict} {rule} {layer}{figure} {shape}")
    with open(os.path.join(out_dir, "antenna.txt"), "w") as channel:
        channel.write("\n".join(lines) + "\n")
    print("\n".join(lines[:5 + min(len(failing) + len(standing), 20)]))
    sys.exit(1 if failing else 0)


if __name__ == "__main__":
    main()

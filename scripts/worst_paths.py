"""Short excerpts of sign-off's worst paths and pins, from the reports of one sign-off run.

Usage: worst_paths.py SIGNOFF_OUT ODB OUT.txt

SIGNOFF_OUT is a sign-off output folder, with timing/MODE/CORNER/setup.rpt and hold.rpt and report.json, whose
clocks and electrical items name the worst clock slew and signal slew pins. The database gives the location of
each named pin's cell. Sign-off reports its paths in ns. Every path and pin asked for must be found.
"""

import json
import os
import re
import subprocess
import sys
import tempfile

PATHS = [
    ("setup", "func", "SS"),
    ("setup", "capture", "SS"),
    ("setup", "shift", "SS"),
    ("hold", "func", "FF"),
    ("hold", "capture", "FF"),
    ("hold", "shift", "FF"),
    ("hold", "func", "SS"),
]
KEPT_STAGES = 3


def fail(message):
    sys.exit(f"worst_paths: {message}")


def first_path(path):
    """The first path of an OpenSTA report_checks report, as its lines."""
    if not os.path.exists(path):
        fail(f"no report {path}")
    lines = open(path).read().splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint:")]
    if not starts:
        fail(f"no path in {path}")
    end = starts[1] if len(starts) > 1 else len(lines)
    block = lines[starts[0]:end]
    if not any("slack" in line for line in block):
        fail(f"the first path of {path} has no slack line")
    return block


def excerpt(block):
    """Header, the data path cut to its first and last stages, and the slack lines."""
    header = [line for line in block if re.match(r"(Startpoint|Endpoint|Path Type|Corner):", line)]
    start = re.match(r"Startpoint: (\S+)", block[0]).group(1)
    arrival = next(index for index, line in enumerate(block) if line.strip().endswith("data arrival time"))
    at_start = re.compile(rf" {re.escape(start)}(/\S+)? \(")
    launch = next((index for index, line in enumerate(block[1:arrival], 1) if at_start.search(line)), None)
    if launch is None:
        fail(f"the startpoint {start} is not on its path")
    data = [line for line in block[launch:arrival] if re.search(r"\(\S+\)\s*$", line)]
    cells = []
    for line in data:
        pin = line.split()[-2]
        cell = pin.rpartition("/")[0] or pin
        if cell not in cells:
            cells.append(cell)
    shown = data if len(data) <= 2 * KEPT_STAGES else (
        data[:KEPT_STAGES] + [f"    ... {len(data) - 2 * KEPT_STAGES} lines left out"] + data[-KEPT_STAGES:])
    required = [line for line in block[arrival:] if line.strip().endswith("data required time")]
    slacks = [line for line in block[arrival:] if re.search(r"slack \(", line)]
    if not required or not slacks:
        fail(f"no required time or slack on the path from {start}")
    tail = [block[arrival], required[-1], slacks[-1]]
    slack = float(re.search(r"(-?\d+\.\d+)\s+slack", tail[-1]).group(1))
    return header, shown, tail, len(cells), slack


def locations(odb, names):
    """{instance: (x, y)} in um, from the database."""
    script = tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False)
    # The database keeps a bus bit's brackets escaped in a cell name.
    script.write(f"read_db {{{odb}}}\nset block [ord::get_db_block]\n")
    for name in names:
        script.write(f"set name {{{name}}}\n"
                     "set inst [$block findInst $name]\n"
                     "if {$inst eq \"NULL\"} { set inst [$block findInst [string map {\\[ \\\\\\[ \\] \\\\\\]} $name]] }\n"
                     "if {$inst ne \"NULL\"} { lassign [$inst getLocation] x y; "
                     "puts \"LOCATION {$name} [expr {$x / 1000.0}] [expr {$y / 1000.0}]\" }\n")
    script.close()
    result = subprocess.run(["openroad", "-exit", "-no_init", "-no_splash", "-threads", "1", script.name],
                            capture_output=True, text=True)
    os.unlink(script.name)
    found = {}
    for name, x, y in re.findall(r"^LOCATION \{(.+)\} (\S+) (\S+)$", result.stdout, re.M):
        found[name] = (float(x), float(y))
    missing = [name for name in names if name not in found]
    if missing:
        fail(f"cells not in {odb}: {missing}")
    return found


def main():
    if len(sys.argv) != 4:
        fail("usage: worst_paths.py SIGNOFF_OUT ODB OUT.txt")
    folder, odb, out = sys.argv[1:]
    sections = []
    for side, mode, corner in PATHS:
        report = os.path.join(folder, "timing", mode, corner, f"{side}.rpt")
        header, shown, tail, cells, slack = excerpt(first_path(report))
        sections.append((f"Worst {side} path, {mode} at {corner}: slack {1000 * slack:.1f} ps, {cells} cells from "
                         f"start to end, times in ns", header + [""] + shown + [""] + tail))

    verdict = json.load(open(os.path.join(folder, "report.json")))
    pins = []
    for check, item in (("clocks", "slew/func/TT"), ("electrical", "slew/func/SS"), ("electrical", "slew/func/FF")):
        texts = [entry["text"] for entry in verdict["checks"].get(check, {}).get("items", []) if entry["name"] == item]
        if not texts:
            fail(f"no item {item} of check {check} in report.json")
        pin = re.search(r"(\S+/\S+?)[;\s]", texts[0] + " ")
        if not pin:
            fail(f"no pin in {check} {item}: {texts[0]}")
        pins.append((f"{check} {item}", texts[0], pin.group(1)))

    names = [pin.rpartition("/")[0] for _, _, pin in pins]
    where = locations(odb, names)
    lines = [f"Cut by scripts/worst_paths.py from the sign-off reports in {folder} and the cells of {odb}.", ""]
    for title, body in sections:
        lines += [title, "-" * len(title)] + body + [""]
    title = "Worst clock slew and signal slew pins"
    lines += [title, "-" * len(title)]
    for (item, text, _), cell in zip(pins, names):
        lines.append(f"{item}: {text}; cell at x {where[cell][0]:.1f} um, y {where[cell][1]:.1f} um")
    open(out, "w").write("\n".join(lines) + "\n")
    print(f"worst_paths: {len(sections)} paths and {len(pins)} pins into {out}")


if __name__ == "__main__":
    main()

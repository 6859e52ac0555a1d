"""Adds to each port's arcs of the model what the derated block's port figures exceed it by.

Usage: views_margin.py RAW.lib BLOCK_FIGURES MODEL_FIGURES LATE.lib EARLY.lib MARGINS.txt

The figure files hold one line per port and figure, as flow/views_compare.tcl writes them, in ps. An input's
setup and hold tables grow by the margin, in both views. An output's clock-to-output arc grows by the margin of
its latest change in the late view, and is lowered to below the block's earliest change in the early view. A
timer reads the late view for maximum delays and the early one for minimum delays. OpenSTA keeps only the last
of two timing groups between the same pins, so the two arcs cannot share one view.
"""

import re
import sys

GUARD_PS = 1.0


def fail(message):
    sys.exit(f"views_margin: {message}")


def read_figures(path):
    figures = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            fields = line.split()
            if len(fields) != 3:
                fail(f"{path}:{number}: expected port, figure and value, got {line.strip()!r}")
            port, figure, value = fields
            figures[(port, figure)] = float(value)
    if not figures:
        fail(f"{path} holds no port figure")
    return figures


# LIBERTY GROUPS
def groups(text, start=0, end=None):
    """(name, argument, body_start, body_end) of each group directly inside text[start:end]."""
    end = len(text) if end is None else end
    found = []
    header = re.compile(r'(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
    position = start
    while True:
        match = header.search(text, position, end)
        if not match:
            return found
        depth = 1
        index = match.end()
        while depth:
            if index >= end:
                fail(f"unbalanced braces in group {match.group(1)} ({match.group(2)})")
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
        found.append((match.group(1), match.group(2), match.start(), match.end(), index))
        position = index


def shift_values(body, tables, shift):
    """The body with every number of the values of the named tables moved by shift."""
    def move_table(match):
        if match.group(1) not in tables:
            return match.group(0)
        values = re.sub(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?",
                        lambda number: f"{float(number.group(0)) + shift:.5f}", match.group(3))
        return match.group(1) + match.group(2) + values
    return re.sub(r"(\w+)(\s*\([^)]*\)\s*\{[^{}]*?values\s*)(\([^)]*\))", move_table, body)


def timing_type(text, start, end):
    match = re.search(r"timing_type\s*:\s*\"?(\w+)\"?\s*;", text[start:end])
    return match.group(1) if match else "combinational"


def main():
    if len(sys.argv) != 7:
        fail("usage: views_margin.py RAW.lib BLOCK_FIGURES MODEL_FIGURES LATE.lib EARLY.lib MARGINS.txt")
    raw_path, block_path, model_path, late_path, early_path, margins_path = sys.argv[1:]
    text = open(raw_path).read()
    block = read_figures(block_path)
    model = read_figures(model_path)

    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)"\s*;', text)
    if not unit:
        fail(f"no time_unit of 1ps or 1ns in {raw_path}")
    scale = 1.0 if unit.group(1) == "ps" else 1e-3

    # Margin of each port and figure, in ps: where the model is short of the block, by how much, and a guard for
    # the digits that the Liberty keeps.
    margins = {}
    for (port, figure), block_value in block.items():
        if (port, figure) not in model:
            fail(f"{port} has a {figure} of {block_value} ps in the block and none in the model")
        model_value = model[(port, figure)]
        short = model_value - block_value if figure == "earliest" else block_value - model_value
        margins[(port, figure)] = max(short, 0.0) + GUARD_PS

    libraries = groups(text)
    if len(libraries) != 1 or libraries[0][0] != "library":
        fail(f"{raw_path} does not hold one library group")
    cells = [group for group in groups(text, libraries[0][3], libraries[0][4]) if group[0] == "cell"]
    if len(cells) != 1:
        fail(f"{raw_path} holds {len(cells)} cells, expected one")

    pins = []
    for kind, name, _, body_start, body_end in groups(text, cells[0][3], cells[0][4]):
        if kind == "pin":
            pins.append((name, body_start, body_end))
        elif kind == "bus":
            pins += [(member, start, end) for member_kind, member, _, start, end
                     in groups(text, body_start, body_end) if member_kind == "pin"]

    # Edits from the end of the file backwards, so that earlier offsets stay valid.
    edits = []
    early_edits = []
    changed = {"setup": 0, "hold": 0, "latest": 0, "earliest": 0}
    for name, pin_start, pin_end in pins:
        for kind, _, group_start, body_start, body_end in groups(text, pin_start, pin_end):
            if kind != "timing":
                continue
            arc = timing_type(text, body_start, body_end)
            whole = text[group_start:body_end]
            if arc.startswith(("setup_", "hold_")):
                figure = arc.split("_")[0]
                if (name, figure) not in margins:
                    continue
                shift = margins[(name, figure)] * scale
                edit = (group_start, body_end, shift_values(whole, {"rise_constraint", "fall_constraint"}, shift))
                edits.append(edit)
                early_edits.append(edit)
                changed[figure] += 1
            elif arc in ("rising_edge", "falling_edge"):
                if (name, "latest") not in margins or (name, "earliest") not in margins:
                    continue
                late = shift_values(whole, {"cell_rise", "cell_fall"}, margins[(name, "latest")] * scale)
                early = shift_values(whole, {"cell_rise", "cell_fall"}, -margins[(name, "earliest")] * scale)
                edits.append((group_start, body_end, late))
                early_edits.append((group_start, body_end, early))
                changed["latest"] += 1
                changed["earliest"] += 1

    late_text = early_text = text
    for start, end, replacement in sorted(edits, reverse=True):
        late_text = late_text[:start] + replacement + late_text[end:]
    for start, end, replacement in sorted(early_edits, reverse=True):
        early_text = early_text[:start] + replacement + early_text[end:]
    name = re.search(r"library\s*\(\s*\"?(\w+)", early_text)
    early_text = early_text[:name.start(1)] + name.group(1) + "_early" + early_text[name.end(1):]

    for figure in changed:
        wanted = sum(1 for (_, other) in margins if other == figure)
        if changed[figure] < wanted:
            fail(f"{wanted} ports have a {figure} margin, and only {changed[figure]} arcs took one")

    with open(late_path, "w") as output:
        output.write(late_text)
    with open(early_path, "w") as output:
        output.write(early_text)
    with open(margins_path, "w") as output:
        output.write("port figure block_ps model_ps margin_ps\n")
        for (port, figure), margin in sorted(margins.items()):
            output.write(f"{port} {figure} {block[(port, figure)]:.2f} {model[(port, figure)]:.2f} {margin:.2f}\n")
    largest = {figure: max(margin for (_, other), margin in margins.items() if other == figure)
               for figure in changed if any(other == figure for (_, other) in margins)}
    print("views_margin: " + ", ".join(f"{figure} {changed[figure]} arcs, largest {largest[figure]:.1f} ps"
                                       for figure in largest) + f", {late_path.rsplit('/', 1)[-1]} and {early_path.rsplit('/', 1)[-1]}")


if __name__ == "__main__":
    main()

import os
import re
import subprocess
import sys
from pathlib import Path

PROJECT = Path(__file__).resolve().parent.parent
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
LIBERTY_DIR = FLOW_HOME / "platforms/asap7/lib/NLDM"
LIBERTY_FAMILIES = {"AO": "211120", "INVBUF": "220122", "OA": "211120", "SEQ": "220123", "SIMPLE": "211120"}
MACRO_MODELS = sorted((PROJECT / "tb/models").glob("fake*.sv"))
CLOCK_GATE_MODEL = PROJECT / "tb/models/ICGx1_ASAP7_75t_R.sv"


class NetlistError(Exception):
    pass


def fail(tool, message):
    print(f"{tool}: ERROR {message}")
    sys.exit(1)


def bits(expression, widths):
    """The single-bit net names of a connection: a net, a bit of a bus, a constant or a concatenation."""
    expression = expression.strip()
    if expression.startswith("{"):
        result = []
        for part in split_top(expression[1:-1]):
            result.extend(bits(part, widths))
        return result
    constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ_]+)", expression)
    if constant:
        width, base, digits = int(constant.group(1)), constant.group(2), constant.group(3).replace("_", "")
        if base == "h":
            digits = "".join(digit * 4 if digit in "xXzZ" else f"{int(digit, 16):04b}" for digit in digits)
        return [f"1'b{bit}" for bit in digits.zfill(width)[-width:]]
    if expression.startswith("\\"):
        return [expression.split()[0][1:]]
    selected = re.fullmatch(r"([A-Za-z_][\w$]*)\s*\[(\d+)(?::(\d+))?\]", expression)
    if selected:
        name, high = selected.group(1), int(selected.group(2))
        low = int(selected.group(3)) if selected.group(3) is not None else high
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    if expression in widths and widths[expression] is not None:
        high, low = widths[expression]
        step = -1 if high >= low else 1
        return [f"{expression}[{index}]" for index in range(high, low + step, step)]
    return [expression]


def split_top(text):
    parts, depth, current = [], 0, []
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            current.append(text[index:end])
            index = end
            continue
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        if char == "," and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
        index += 1
    if "".join(current).strip():
        parts.append("".join(current))
    return parts


class Netlist:
    """Top module of a flat netlist: ports, cell instances with their pin connections, and aliases."""

    def __init__(self, path, top):
        self.path = Path(path)
        self.top = top
        self.ports = {}
        self.instances = {}
        self.aliases = {}
        text = self.path.read_text()
        self.cells = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", text, re.M))
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        match = re.search(r"\bmodule\s+" + re.escape(top) + r"\b(.*?)\bendmodule\b", text, re.S)
        if not match:
            raise NetlistError(f"{path} has no module {top}")
        self.parse(match.group(1))
        if not self.ports:
            raise NetlistError(f"{path}: module {top} has no ports")

    def parse(self, body):
        widths = {}
        statements = split_statements(body)
        for statement in statements:
            declaration = re.match(r"(input|output|inout|wire)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                                   statement, re.S)
            if declaration:
                kind = declaration.group(1)
                width = (int(declaration.group(3)), int(declaration.group(4))) if declaration.group(2) else None
                for name in split_top(declaration.group(5)):
                    name = name.strip()
                    name = name[1:].split()[0] if name.startswith("\\") else name
                    widths[name] = width
                    if kind != "wire":
                        self.ports[name] = (kind, width)
                continue
            if statement.startswith("assign"):
                target, source = statement[len("assign"):].split("=", 1)
                for left, right in zip(bits(target, widths), bits(source, widths)):
                    self.aliases[left] = right
                continue
            instance = re.match(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if instance:
                cell, name, connections = instance.groups()
                cell = cell[1:] if cell.startswith("\\") else cell
                name = name[1:] if name.startswith("\\") else name
                pins = {}
                for connection in split_top(connections):
                    pin = re.match(r"\s*\.(\w+)\s*\((.*)\)\s*$", connection, re.S)
                    if pin and pin.group(2).strip():
                        pins[pin.group(1)] = bits(pin.group(2), widths)
                self.instances[name] = (cell, pins)
                continue
            if statement.strip() and not statement.startswith(("module", "(", "reg", "supply", "tri")):
                raise NetlistError(f"{self.path}: statement not understood: {statement[:80]}")

    def port_bits(self, name):
        """The bits of a port, lowest index first."""
        kind, width = self.ports[name]
        if width is None:
            return [name]
        return [f"{name}[{index}]" for index in range(min(width), max(width) + 1)]


def split_statements(body):
    statements, current = [], []
    index = 0
    while index < len(body):
        char = body[index]
        if char == "\\":
            end = index
            while end < len(body) and not body[end].isspace():
                end += 1
            current.append(body[index:end])
            index = end
            continue
        if char == ";":
            statements.append("".join(current).strip())
            current = []
        else:
            current.append(char)
        index += 1
    return [statement for statement in statements if statement]


def cell_models(netlist, work):
    """Models of every cell that the netlist uses: standard cells from Liberty by Yosys, clock gates
    from the project's model under each gate's name, and the SRAM models of the testbench."""
    work.mkdir(parents=True, exist_ok=True)
    liberty = work / "cells_liberty.v"
    if not liberty.exists():
        files = []
        for vt in ("LVT", "RVT", "SLVT"):
            for family, date in LIBERTY_FAMILIES.items():
                found = sorted(LIBERTY_DIR.glob(f"asap7sc7p5t_{family}_{vt}_SS_nldm_{date}.lib*"))
                if not found:
                    raise NetlistError(f"no {family} {vt} Liberty in {LIBERTY_DIR}")
                files.append(found[0])
        script = "".join(f"read_liberty -ignore_miss_func {path}; " for path in files)
        run = subprocess.run(["yosys", "-q", "-p", script + f"write_verilog -noattr {liberty}.tmp"],
                             capture_output=True, text=True)
        if run.returncode != 0:
            raise NetlistError("yosys could not write the cell models: " + run.stderr[-400:])
        os.replace(f"{liberty}.tmp", liberty)
    gate_text = CLOCK_GATE_MODEL.read_text()
    gates = work / "cells_clock_gate.sv"
    gates.write_text("".join(gate_text.replace("ICGx1_ASAP7_75t_R", cell) for cell in sorted(netlist.cells)
                             if cell.startswith("ICG")))
    return [liberty, gates] + MACRO_MODELS


def write_dut(netlist, path, special):
    """Declarations of every port and the DUT instance; inputs not in special are tied low."""
    lines = []
    for name, (kind, width) in netlist.ports.items():
        range_text = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"{'logic' if kind == 'input' else 'wire'} {range_text}{name};")
    for name, (kind, width) in netlist.ports.items():
        if kind == "input" and name not in special:
            lines.append(f"assign {name} = '0;")
    connections = ",\n  ".join(f".{name}({name})" for name in netlist.ports)
    lines.append(f"{netlist.top} dut (\n  {connections}\n);")
    Path(path).write_text("\n".join(lines) + "\n")


def icarus(tool, sources, work, top, defines, timeout):
    """Compiles and runs a bench. Returns its output; any compile error or a time-out fails the tool."""
    binary = work / f"{top}.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", top, "-I", str(work)]
    command += [f"-D{name}={value}" for name, value in defines.items()]
    command += [str(source) for source in sources]
    run = subprocess.run(command, capture_output=True, text=True)
    if run.returncode != 0:
        fail(tool, "iverilog: " + (run.stderr or run.stdout)[-2000:])
    try:
        run = subprocess.run(["vvp", "-n", str(binary)], capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(tool, f"simulation ran past {timeout} s")
    if run.returncode != 0:
        fail(tool, "vvp: " + (run.stderr or run.stdout)[-2000:])
    return run.stdout

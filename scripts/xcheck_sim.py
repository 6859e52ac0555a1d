#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

TOOL = "xcheck_sim"
BENCH = nl.PROJECT / "tb/xcheck_tb.sv"
CONTROL = re.compile(r"(^|_)(ready|valid|active|done)$")


def main():
    parser = argparse.ArgumentParser(description="Four-state run of a netlist: no control output unknown after reset.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dataout_engine")
    parser.add_argument("--work", default="build/xcheck_sim")
    parser.add_argument("--period-ns", type=float, default=1.111)
    parser.add_argument("--reset-cycles", type=int, default=1, help="the specification's minimum reset length")
    parser.add_argument("--cycles", type=int, default=400, help="cycles checked after reset is released")
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    work = Path(options.work).resolve()

    try:
        netlist = nl.Netlist(options.netlist, options.top)
        for port in ("clk", "rst_n"):
            if port not in netlist.ports:
                raise nl.NetlistError(f"{options.top} has no port {port}")
        controls = [name for name, (kind, _) in netlist.ports.items() if kind == "output" and CONTROL.search(name)]
        if not controls:
            raise nl.NetlistError(f"{options.top} has no ready, valid, active or done output")
        models = nl.cell_models(netlist, work)
    except (nl.NetlistError, OSError) as error:
        nl.fail(TOOL, str(error))

    nl.write_dut(netlist, work / "dut.svh", special={"clk", "rst_n"})
    checks = "".join(
        f"  if ($isunknown({name})) begin\n"
        f"    unknown++;\n"
        f"    if (unknown <= 20) $display(\"XCHECK UNKNOWN {name} = %b in cycle %0d\", {name}, cycle);\n"
        f"  end\n" for name in controls)
    (work / "xcheck_setup.svh").write_text(
        f"localparam real PERIOD_NS = {options.period_ns};\n"
        f"localparam int RESET_CYCLES = {options.reset_cycles};\n"
        f"localparam int CYCLES = {options.cycles};\n"
        f"localparam int CONTROL_COUNT = {len(controls)};\n"
        "task automatic check_controls(input int cycle, inout int unknown);\n"
        f"{checks}"
        "endtask\n")

    output = nl.icarus(TOOL, models + [Path(options.netlist).resolve(), BENCH], work, "xcheck_tb", {},
                       options.timeout)
    for line in output.splitlines():
        if line.startswith("XCHECK"):
            print(f"{TOOL}: {line}")
    failed = "XCHECK PASS" not in output or "XCHECK FAIL" in output
    print(f"{TOOL}: {len(controls)} control outputs: {' '.join(controls)}")
    print(f"{TOOL}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

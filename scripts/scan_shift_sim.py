#!/usr/bin/env python3
import argparse
import itertools
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist as nl

TOOL = "scan_shift_sim"
BENCH = nl.PROJECT / "tb/scan_shift_tb.sv"

# Cells that a chain may pass between two scan flops: buffers and delay cells keep the bit, inverters
# flip it. A scan flop takes SI while SE is high and drives its inverse on QN.
PASSING = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTING = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_\w+$")
PLAIN_FLOP = re.compile(r"^(ASYNC_)?DFF\w*_ASAP7_75t_\w+$|^D[HL]Lx\d_ASAP7_75t_\w+$")


def trace_chains(netlist, scan_in, scan_out):
    loads = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, nets in pins.items():
            for net in nets:
                loads.setdefault(net, []).append((name, cell, pin))
    for left, right in netlist.aliases.items():
        loads.setdefault(right, []).append((None, "assign", left))
    outputs = set(netlist.port_bits(scan_out))

    def next_stage(net):
        """The scan flop or scan output that the net reaches through buffers and inverters, with the
        inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, flips = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs:
                found.append((None, current, flips))
            for inst, cell, pin in loads.get(current, []):
                if cell == "assign":
                    pending.append((pin, flips))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append((inst, current, flips))
                elif PASSING.match(cell) and pin == "A":
                    pending.append((netlist.instances[inst][1]["Y"][0], flips))
                elif INVERTING.match(cell) and pin == "A":
                    pending.append((netlist.instances[inst][1]["Y"][0], flips + 1))
        return found

    chains = []
    for index, start in enumerate(netlist.port_bits(scan_in)):
        flops, parity, net = [], 0, start
        while True:
            found = next_stage(net)
            if len(found) != 1:
                targets = ", ".join(inst or port for inst, port, _ in found) or "nothing"
                raise nl.NetlistError(f"chain {index} after {len(flops)} flops: {net} reaches {targets}")
            inst, end, flips = found[0]
            parity += flips
            if inst is None:
                break
            if inst in flops:
                raise nl.NetlistError(f"chain {index} loops at {inst}")
            flops.append(inst)
            parity += 1
            net = netlist.instances[inst][1]["QN"][0]
        chains.append({"scan_in": start, "scan_out": end, "flops": flops, "parity": parity % 2})
    return chains


def read_chain_report(path):
    chains, current = [], None
    for line in Path(path).read_text().splitlines():
        header = re.match(r"chain (\d+) (\S+) (\S+) (\d+)$", line)
        if header:
            current = {"scan_in": header.group(2), "scan_out": header.group(3), "length": int(header.group(4)),
                       "flops": []}
            chains.append(current)
        elif line.startswith("  ") and current is not None:
            current["flops"].append(line.strip().replace("\\", ""))
        elif line.strip():
            raise nl.NetlistError(f"{path}: line not understood: {line}")
    return chains


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dataout_engine")
    parser.add_argument("--chains", help="chain report written by the scan stitch step, checked against the netlist")
    parser.add_argument("--work", default="build/scan_shift_sim")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--pattern", type=int, default=64, help="bits shifted out of each chain and checked")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    work = Path(options.work).resolve()

    try:
        netlist = nl.Netlist(options.netlist, options.top)
        for port in ("clk", "scan_en", "scan_in", "scan_out"):
            if port not in netlist.ports:
                raise nl.NetlistError(f"{options.top} has no port {port}")
        chains = trace_chains(netlist, "scan_in", "scan_out")
        for index, (chain, scan_out) in enumerate(zip(chains, netlist.port_bits("scan_out"))):
            if chain["scan_out"] != scan_out:
                raise nl.NetlistError(f"chain {index} from {chain['scan_in']} ends at {chain['scan_out']},"
                                      f" not {scan_out}")
        if options.chains:
            reported = read_chain_report(options.chains)
            if len(reported) != len(chains):
                raise nl.NetlistError(f"{options.chains} lists {len(reported)} chains, the netlist has {len(chains)}")
            for index, (found, listed) in enumerate(zip(chains, reported)):
                if listed["length"] != len(listed["flops"]):
                    raise nl.NetlistError(f"{options.chains}: chain {index} lists {len(listed['flops'])} flops,"
                                          f" its header {listed['length']}")
                if (found["scan_in"], found["scan_out"]) != (listed["scan_in"], listed["scan_out"]):
                    raise nl.NetlistError(f"chain {index} runs from {found['scan_in']} to {found['scan_out']},"
                                          f" {options.chains} from {listed['scan_in']} to {listed['scan_out']}")
                for position, (flop, expected) in enumerate(itertools.zip_longest(found["flops"], listed["flops"])):
                    if flop != expected:
                        raise nl.NetlistError(f"chain {index} differs from {options.chains} at flop {position}:"
                                              f" netlist {flop or 'end of chain'}, report {expected or 'end of chain'}")
        models = nl.cell_models(netlist, work)
    except (nl.NetlistError, OSError) as error:
        nl.fail(TOOL, str(error))

    scan_flops = {name for name, (cell, _) in netlist.instances.items() if SCAN_FLOP.match(cell)}
    plain_flops = sorted(name for name, (cell, _) in netlist.instances.items() if PLAIN_FLOP.match(cell))
    chained = {flop for chain in chains for flop in chain["flops"]}
    failed = False
    for index, chain in enumerate(chains):
        print(f"{TOOL}: chain {index:2d} {chain['scan_in']} to {chain['scan_out']}: {len(chain['flops'])} flops,"
              f" {'inverting' if chain['parity'] else 'not inverting'}")
    off_chains = sorted(scan_flops - chained) + plain_flops
    print(f"{TOOL}: {len(chained)} flops on {len(chains)} chains, {len(off_chains)} flops off the chains"
          f" (limit 0) {'PASS' if not off_chains else 'FAIL'}")
    for name in off_chains[:20]:
        print(f"{TOOL}: off the chains: {name}")
    failed |= bool(off_chains)
    if any(not chain["flops"] for chain in chains):
        nl.fail(TOOL, "a chain holds no flops")

    nl.write_dut(netlist, work / "dut.svh", special={"clk", "scan_en", "scan_in"})
    cases = "".join(f"    {index}: return '{{{len(chain['flops'])}, 1'b{chain['parity']}}};\n"
                    for index, chain in enumerate(chains))
    (work / "scan_shift_setup.svh").write_text(
        f"localparam int CHAIN_COUNT = {len(chains)};\n"
        f"localparam int LONGEST = {max(len(chain['flops']) for chain in chains)};\n"
        f"localparam int PATTERN = {options.pattern};\n"
        f"localparam real PERIOD_NS = {options.period_ns};\n"
        "typedef struct packed {int length; bit parity;} chain_t;\n"
        "function automatic chain_t chain_of(int chain);\n"
        f"  case (chain)\n{cases}    default: return '0;\n  endcase\n"
        "endfunction\n")

    output = nl.icarus(TOOL, models + [Path(options.netlist).resolve(), BENCH], work, "scan_shift_tb",
                       {"SEED": options.seed}, options.timeout)
    for line in output.splitlines():
        if line.startswith("SCAN"):
            print(f"{TOOL}: {line}")
    if "SCAN PASS" not in output or "SCAN FAIL" in output:
        failed = True
    print(f"{TOOL}: {'FAIL' if failed else 'PASS'}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()

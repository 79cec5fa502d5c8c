#!/usr/bin/env python3
"""Prepare a flat Trough-CPC netlist for gate-level simulation.

`cells` writes a model for each LVT and SLVT cell that the netlist uses,
as a shell around the kit's RVT model of the same cell, since the kit
models only RVT. `chains` traces every scan chain from scan_in to scan_out
and writes its length and polarity for the shift bench.
"""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

MODEL_FILES = "asap7sc7p5t_*_RVT_*.v"
CELL_NAME = re.compile(r"^(\w+_ASAP7_75t_)(L|SL|R)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
SCAN_FLOP = re.compile(r"^SDFH\w*_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_")
CHAIN_LIMIT = 1100

INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+(?:\s*\[\d+\])?|\{[^}]*\}|[^(){}\s,]*)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+)$", re.S)


class NetlistError(Exception):
    pass


def net_name(text):
    return re.sub(r"\s+", "", text)


def kit_ports(kit):
    """Ports of every kit cell model, in order, with their directions."""
    ports = {}
    files = sorted(Path(kit).glob(MODEL_FILES))
    if not files:
        raise NetlistError(f"no cell models {MODEL_FILES} in {kit}")
    for path in files:
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", text, re.M | re.S):
            name, names, body = match.groups()
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output|inout)\s+([^;]+);", body, re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            ports[name] = [(port.strip(), directions[port.strip()]) for port in names.split(",")]
    return ports


def read_netlist(path):
    """Top ports, and each instance's master and pin connections."""
    path = Path(path)
    if not path.is_file():
        raise NetlistError(f"{path} is missing")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", path.read_text(), flags=re.S)
    top = re.search(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule\b", text, re.S)
    if not top:
        raise NetlistError(f"{path.name}: no module")
    design = {"top": top.group(1), "ports": {}, "instances": {}}
    for statement in top.group(2).split(";"):
        if not statement.strip():
            continue
        port = PORT.match(statement)
        if port:
            direction, msb, lsb, names = port.groups()
            for name in names.split(","):
                name = name.strip()
                if msb is None:
                    design["ports"][name] = direction
                else:
                    for bit in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                        design["ports"][f"{name}[{bit}]"] = direction
            continue
        words = statement.split()
        if words[0] in ("wire", "assign", "supply0", "supply1"):
            if words[0] == "assign":
                raise NetlistError(f"{path.name}: assign statements are not read: '{statement.strip()[:80]}'")
            continue
        instance = INSTANCE.match(statement)
        if not instance:
            raise NetlistError(f"{path.name}: statement not understood: '{statement.strip()[:80]}'")
        master, name, body = instance.groups()
        pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
        if body.count(".") and not pins:
            raise NetlistError(f"{path.name}: connections of {name} not understood")
        design["instances"][name] = (master, pins)
    return design


def rvt_twin(master):
    match = CELL_NAME.match(master)
    return match.group(1) + "R" if match else None


def write_cells(design, ports, skip, out):
    """A shell module for each LVT or SLVT master around its RVT model."""
    masters = sorted({master for master, _ in design["instances"].values()})
    lines = ["// Written by flow/netlist_sim.py: LVT and SLVT cells on the kit's RVT models",
             "`timescale 1ns/1ps", ""]
    written = 0
    for master in masters:
        match = CELL_NAME.match(master)
        if master in skip or not match or match.group(2) == "R":
            continue
        twin = rvt_twin(master)
        if twin not in ports:
            raise NetlistError(f"no kit model {twin} for {master}")
        pins = ports[twin]
        lines.append(f"module {master} ({', '.join(pin for pin, _ in pins)});")
        lines += [f"  {direction} {pin};" for pin, direction in pins]
        # Flop and latch outputs change 1 ps after the clock, so that no flop
        # can take its neighbour's new value, whatever order the simulator
        # gives the zero-delay buffers of the clock tree.
        delayed = bool(SEQUENTIAL.match(master))
        connections = []
        for pin, direction in pins:
            if delayed and direction == "output":
                lines.append(f"  wire {pin}_model;")
                lines.append(f"  assign #1ps {pin} = {pin}_model;")
                connections.append(f".{pin}({pin}_model)")
            else:
                connections.append(f".{pin}({pin})")
        lines.append(f"  {twin} kit ({', '.join(connections)});")
        lines.append("endmodule")
        lines.append("")
        written += 1
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines))
    return written


def connectivity(design, ports):
    """Drivers and loads of every net."""
    drivers = {}
    loads = defaultdict(list)
    for name, (master, pins) in design["instances"].items():
        twin = rvt_twin(master)
        if twin in ports:
            directions = dict(ports[twin])
        elif master.startswith("fakeram"):
            directions = {pin: "output" if pin == "rd_out" else "input" for pin in pins}
        else:
            raise NetlistError(f"no pin directions for {master} ({name})")
        for pin, net in pins.items():
            if pin not in directions:
                raise NetlistError(f"{name} ({master}) has no pin {pin}")
            if directions[pin] == "output":
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    return drivers, loads


def trace_chains(design, ports, count=None, limit=CHAIN_LIMIT):
    """(length, inverted) of each chain, or NetlistError at the first fault."""
    instances = design["instances"]
    _, loads = connectivity(design, ports)
    outputs = {net for net, direction in design["ports"].items() if direction == "output"}
    if count is None:
        count = sum(1 for port in design["ports"] if port.startswith("scan_in["))
    if count == 0:
        raise NetlistError("no scan_in port")

    def next_hops(net):
        """Scan inputs and scan_out ports that a net reaches through
        repeaters, each with the inversions on the way."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs and net.startswith("scan_out["):
                found.append(("port", net, parity))
            for name, pin in loads.get(net, []):
                master, pins = instances[name]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append(("flop", name, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)) and "Y" in pins:
                    pending.append((pins["Y"], parity ^ bool(INVERTER.match(master))))
        return found

    chains = []
    visited = set()
    faults = []
    for index in range(count):
        net = f"scan_in[{index}]"
        if design["ports"].get(net) != "input":
            raise NetlistError(f"no input port {net}")
        length = 0
        parity = 0
        last = net
        while True:
            hops = next_hops(net)
            flops = [hop for hop in hops if hop[0] == "flop"]
            ends = [hop for hop in hops if hop[0] == "port"]
            if len(flops) > 1:
                raise NetlistError(f"chain {index} forks after {last} to {flops[0][1]} and {flops[1][1]}")
            if flops:
                _, name, inversions = flops[0]
                if name in visited:
                    raise NetlistError(f"chain {index} meets {name} a second time")
                visited.add(name)
                length += 1
                parity ^= inversions ^ 1
                last = name
                net = instances[name][1].get("QN")
                if net is None:
                    raise NetlistError(f"chain {index} stops at {name}, whose QN is open")
                continue
            if len(ends) != 1 or ends[0][1] != f"scan_out[{index}]":
                reached = ", ".join(end[1] for end in ends) or "nothing"
                raise NetlistError(f"chain {index} ends at {reached} after {last} ({length} flops)")
            parity ^= ends[0][2]
            break
        if length == 0:
            faults.append(f"chain {index} holds no flop")
        if length > limit:
            faults.append(f"chain {index} holds {length} flops, over {limit}")
        chains.append((length, parity))
    orphans = [name for name, (master, _) in instances.items() if SCAN_FLOP.match(master) and name not in visited]
    if orphans:
        faults.append(f"{len(orphans)} scan flops in no chain, such as {orphans[0]}")
    if faults:
        raise NetlistError("; ".join(faults[:5]))
    return chains


def write_chains(chains, out):
    lines = ["// length * 2 + inverted, chain 0 first"]
    lines += [f"{length * 2 + parity:08x}" for length, parity in chains]
    Path(out).parent.mkdir(parents=True, exist_ok=True)
    Path(out).write_text("\n".join(lines) + "\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("cells", help="cell models for the netlist's LVT and SLVT cells")
    command.add_argument("--netlist", required=True)
    command.add_argument("--kit", required=True, help="the kit's folder of RVT cell models")
    command.add_argument("--skip", nargs="*", default=[], help="masters that have a model of their own")
    command.add_argument("--out", required=True)
    command = commands.add_parser("chains", help="length and polarity of every scan chain")
    command.add_argument("--netlist", required=True)
    command.add_argument("--kit", required=True)
    command.add_argument("--limit", type=int, default=CHAIN_LIMIT)
    command.add_argument("--out", required=True)
    args = parser.parse_args(argv)

    try:
        ports = kit_ports(args.kit)
        design = read_netlist(args.netlist)
        if args.command == "cells":
            written = write_cells(design, ports, set(args.skip), args.out)
            print(f"{written} cell models for {len(design['instances'])} instances in {args.out}")
            return 0
        chains = trace_chains(design, ports, limit=args.limit)
        write_chains(chains, args.out)
        lengths = [length for length, _ in chains]
        inverted = sum(parity for _, parity in chains)
        print(f"PASS scan_trace: {len(chains)} chains of {min(lengths)} to {max(lengths)} flops, "
              f"{sum(lengths)} flops, {inverted} chains inverting; chain 0 holds {lengths[0]}")
        return 0
    except (NetlistError, OSError) as error:
        print(f"FAIL {'scan_trace' if args.command == 'chains' else 'cell_models'}: could not run: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())

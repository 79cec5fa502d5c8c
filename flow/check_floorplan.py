#!/usr/bin/env python3
"""Hold a placed or final Trough-CPC layout to its floorplan and scan targets."""

import argparse
import importlib.util
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import numpy as np

HERE = Path(__file__).resolve().parent

# flow/platform.py shares its name with the standard module, so load it by path
_spec = importlib.util.spec_from_file_location("seven_metal", HERE / "platform.py")
seven_metal = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(seven_metal)

# placed utilization may sit this far above the start, for taps and repair
UTILIZATION_GROWTH = 0.10
# The outline is frozen, so the netlist's area at the floorplan must keep
# the starting utilization within this much of its target.
START_TOLERANCE = 0.005
ASPECT_TOLERANCE = 0.01
CENTRE_TOLERANCE = 0.05
SOUTH_PORTS = re.compile(r"^(tap_.*|clk|rst_n)$")
WEST_PORTS = re.compile(r"^(fault_pulse|link_.*|scan_.*)$")
FLIPPED = {"N": False, "FN": True}
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "IQ", "L", "H", "CON", "SN"}
# Fill goes in after routing and covers every free site, so a final layout
# is measured without it, as the placed one is.
FILL = re.compile(r"^(FILLER|DECAP)")
# K, the scan chain count that Trough-CPC interface, Ports, and Trough-CPC
# design specification, Modes and scan, give. It is typed in rather than
# read from the design, so that the layout is held to the specification.
SCAN_CHAINS = 56


class Results:
    def __init__(self):
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        self.failed += not ok


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def platform_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^(\w+)\s*:?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip()
    return settings


def read_def(path):
    layout = {"units": 1000, "die": None, "components": {}, "pins": {}, "nets": {}, "tracks": set(), "fill": 0}
    place = re.compile(r"\+\s*(?:PLACED|FIXED|FIRM)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
    for section, statement in seven_metal.def_statements(path):
        words = statement.split()
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                layout["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", statement)]
                layout["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "TRACKS":
                layout["tracks"].update(words[words.index("LAYER") + 1:-1])
        elif section == "COMPONENTS" and words[0] == "-":
            if FILL.match(words[2]):
                layout["fill"] += 1
                continue
            match = place.search(statement)
            where = (int(match.group(1)), int(match.group(2)), match.group(3)) if match else None
            layout["components"][words[1]] = (words[2], where)
        elif section == "PINS" and words[0] == "-":
            match = place.search(statement)
            layer = re.search(r"\+\s*LAYER\s+(\S+)", statement)
            layout["pins"][words[1]] = {
                "net": words[words.index("NET") + 1] if "NET" in words else words[1],
                "where": (int(match.group(1)), int(match.group(2))) if match else None,
                "layer": layer.group(1) if layer else None,
            }
        elif section == "NETS" and words[0] == "-":
            head = statement.split("+ ROUTED")[0]
            pairs = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            layout["nets"][words[1]] = pairs
    return layout


def check_outline(layout, settings, sizes, results):
    units = layout["units"]
    x0, y0, x1, y1 = settings["core_um"]
    core_area = (x1 - x0) * (y1 - y0)
    aspect = (x1 - x0) / (y1 - y0)
    results.item("aspect", abs(aspect - settings["aspect_target"]) <= ASPECT_TOLERANCE,
                 f"core {x1 - x0:.2f} x {y1 - y0:.2f} um, {aspect:.3f}:1 against {settings['aspect_target']}:1")
    used = 0.0
    missing = set()
    for master, _ in layout["components"].values():
        if master not in sizes:
            missing.add(master)
            continue
        width, height = sizes[master]
        used += width * height
    fill = f", {layout['fill']} fill cells left out" if layout["fill"] else ""
    results.item("cell views", not missing, f"{len(missing)} masters without a LEF size" if missing
                 else f"{len(layout['components'])} instances sized{fill}")
    target = settings["utilization_target"]
    start = settings["utilization_start"]
    results.item("starting utilization", abs(start - target) <= START_TOLERANCE,
                 f"{100 * start:.2f}% of the frozen core at the floorplan, against"
                 f" {100 * target:.0f}% +- {100 * START_TOLERANCE:.1f} points")
    utilization = used / core_area
    low = target - START_TOLERANCE
    results.item("utilization", low <= utilization <= target + UTILIZATION_GROWTH,
                 f"{100 * utilization:.1f}% placed, from a start of {100 * target:.0f}%"
                 f" (window {100 * low:.0f} to {100 * (target + UTILIZATION_GROWTH):.0f}%)")
    return units


def macros_of(layout, sizes):
    units = layout["units"]
    found = []
    for name, (master, where) in layout["components"].items():
        if master.startswith("fakeram"):
            width, height = sizes[master]
            found.append({"name": name, "master": master, "where": where,
                          "box": (where[0], where[1], where[0] + round(width * units), where[1] + round(height * units))})
    return found


def check_macros(layout, settings, sizes, results):
    units = layout["units"]
    macros = macros_of(layout, sizes)
    expected = 2 * settings["banks"] + 2
    results.item("macro count", len(macros) == expected, f"{len(macros)} placed, {expected} expected")
    keepout = round(settings["keepout_um"] * units)

    # orientation: pins on the left edge as drawn, so MY (FN) puts them east
    wrong = []
    for macro in macros:
        orient = macro["where"][2]
        if orient not in FLIPPED:
            wrong.append(f"{macro['name']} {orient}")
            continue
        left, bottom, right, top = macro["box"]
        pin_x = right if FLIPPED[orient] else left
        for other in macros:
            if other is macro:
                continue
            o_left, o_bottom, o_right, o_top = other["box"]
            facing = o_left <= pin_x + keepout and o_right >= pin_x - keepout
            if facing and o_bottom < top and o_top > bottom:
                wrong.append(f"{macro['name']} faces {other['name']}")
                break
    # Table columns alternate west and east of their pair's channel: the west
    # column is flipped (pins east), the east one is as drawn (pins west).
    columns = sorted({macro["box"][0] for macro in macros if macro["master"] == "fakeram_256x64"})
    for macro in macros:
        if macro["master"] == "fakeram_256x64":
            west = columns.index(macro["box"][0]) % 2 == 0
        else:
            west = True
        if macro["where"][2] in FLIPPED and FLIPPED[macro["where"][2]] != west:
            wrong.append(f"{macro['name']} is {macro['where'][2]}, its column wants {'FN' if west else 'N'}")
    results.item("macro orientation", not wrong,
                 "every pin edge faces a logic channel or the strip" if not wrong else "; ".join(wrong[:5]))

    # keep-outs: no standard cell within the keep-out of any macro edge
    cells = [(name, master, where) for name, (master, where) in layout["components"].items()
             if not master.startswith("fakeram") and where is not None]
    boxes = np.array([(where[0], where[1], where[0] + round(sizes[master][0] * units),
                       where[1] + round(sizes[master][1] * units)) for _, master, where in cells], dtype=np.int64)
    intruders = []
    for macro in macros:
        left, bottom, right, top = macro["box"]
        inside = ((boxes[:, 0] < right + keepout) & (boxes[:, 2] > left - keepout)
                  & (boxes[:, 1] < top + keepout) & (boxes[:, 3] > bottom - keepout))
        for index in np.nonzero(inside)[0][:3]:
            intruders.append(f"{cells[index][0]} at {macro['name']}")
    results.item("keep-outs", not intruders,
                 f"no cell within {settings['keepout_um']} um of a macro" if not intruders
                 else f"{len(intruders)} or more cells inside: " + "; ".join(intruders[:5]))

    # channel density, reported for the record
    x0, y0, x1, y1 = [round(v * units) for v in settings["core_um"]]
    for index, (left_um, right_um) in enumerate(settings["channels_um"]):
        left, right = round(left_um * units), round(right_um * units)
        inside = (boxes[:, 0] >= left) & (boxes[:, 2] <= right)
        area = float(np.sum((boxes[inside, 2] - boxes[inside, 0]) * (boxes[inside, 3] - boxes[inside, 1])))
        print(f"NOTE channel {index}: {100 * area / ((right - left) * (y1 - y0)):.1f}% of its area in cells")


def check_pins(layout, results):
    die_x0, die_y0, die_x1, die_y1 = layout["die"]
    misplaced = []
    centre = (die_x0 + die_x1) / 2
    for name, pin in layout["pins"].items():
        if name in ("VDD", "VSS"):
            continue
        if pin["where"] is None:
            misplaced.append(f"{name} unplaced")
            continue
        x, y = pin["where"]
        gaps = {"west": x - die_x0, "east": die_x1 - x, "south": y - die_y0, "north": die_y1 - y}
        side = min(gaps, key=gaps.get)
        plain = name.replace("\\", "")
        want = "south" if SOUTH_PORTS.match(plain) else "west" if WEST_PORTS.match(plain) else None
        if want is None or side != want:
            misplaced.append(f"{plain} on the {side} edge")
        if plain in ("clk", "rst_n") and abs(x - centre) > CENTRE_TOLERANCE * (die_x1 - die_x0):
            misplaced.append(f"{plain} {abs(x - centre) / layout['units']:.1f} um off the centre")
    results.item("pin sides", not misplaced,
                 f"{len(layout['pins'])} pins on their edges" if not misplaced else "; ".join(misplaced[:8]))


def check_layers(layout, platform, results):
    faults = seven_metal.check_files(lef=platform["TECH_LEF"])
    upper = sorted(layer for layer in layout["tracks"] if layer not in seven_metal.ROUTING_LAYERS)
    pin_layers = sorted({pin["layer"] for pin in layout["pins"].values() if pin["layer"]} - set(seven_metal.ROUTING_LAYERS))
    if platform.get("MAX_ROUTING_LAYER") != seven_metal.TOP_LAYER:
        faults.append(f"the flow routes up to {platform.get('MAX_ROUTING_LAYER')}")
    if upper:
        faults.append(f"tracks on {' '.join(upper)}")
    if pin_layers:
        faults.append(f"pins on {' '.join(pin_layers)}")
    results.item("routing layers", not faults,
                 f"M1 to {seven_metal.TOP_LAYER} only, in the LEF, the tracks, the pins and the flow" if not faults
                 else "; ".join(faults))


def check_scan_ports(layout, settings, chains, results):
    """The layout's scan ports and the chain count that the flow stitched
    against the specification's K."""
    names = [name.replace("\\", "") for name in layout["pins"]]
    inputs = sum(1 for name in names if re.match(r"^scan_in\[\d+\]$", name))
    outputs = sum(1 for name in names if re.match(r"^scan_out\[\d+\]$", name))
    stitched = settings["chains"]
    ok = inputs == outputs == stitched == chains
    results.item("scan ports", ok,
                 f"{inputs} scan_in and {outputs} scan_out ports and {stitched} chains stitched, "
                 f"{'as' if ok else 'where'} the specification's K is {chains}")


def check_chains(layout, settings, results):
    masters = {name: master for name, (master, _) in layout["components"].items()}
    pins_of = defaultdict(dict)
    loads = defaultdict(list)
    drivers = {}
    port_nets = {}
    for net, pairs in layout["nets"].items():
        for inst, pin in pairs:
            if inst == "PIN":
                port_nets[pin] = net
                continue
            pins_of[inst][pin] = net
            if pin in OUTPUT_PINS:
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    for name, pin in layout["pins"].items():
        port_nets.setdefault(name, pin["net"])

    def is_scan(inst):
        return masters.get(inst, "").startswith("SDFH")

    def is_flop(inst):
        return bool(re.match(r"^(DFF|SDF)", masters.get(inst, "")))

    def is_repeater(inst):
        return bool(re.match(r"^(BUF|INV|CKINV|HB)", masters.get(inst, "")))

    port_of_net = {net: port for port, net in port_nets.items()}

    def domain(inst):
        net = pins_of[inst].get("CLK")
        for _ in range(64):
            if net is None:
                return None
            if port_of_net.get(net) in ("clk", "link_clk"):
                return port_of_net[net]
            driver = drivers.get(net)
            if driver is None:
                return None
            cell = driver[0]
            if masters[cell].startswith("ICG"):
                net = pins_of[cell].get("CLK")
            elif is_repeater(cell):
                net = pins_of[cell].get("A")
            else:
                return None
        return None

    domain_cache = {}

    def clock_of(inst):
        if inst not in domain_cache:
            domain_cache[inst] = domain(inst)
        return domain_cache[inst]

    def next_hops(net):
        """Scan inputs and ports that a net reaches through repeaters, which
        repair may string in long rows or share with functional loads."""
        found = []
        pending = [net]
        visited = set()
        while pending:
            net = pending.pop()
            if net is None or net in visited:
                continue
            visited.add(net)
            for inst, pin in loads.get(net, []):
                if pin == "SI" and is_scan(inst):
                    found.append(("flop", inst))
                elif is_repeater(inst) and pin == "A":
                    pending.append(pins_of[inst].get("Y"))
            if net in port_of_net and port_of_net[net].replace("\\", "").startswith("scan_out"):
                found.append(("port", port_of_net[net]))
        return found

    def source_flop(net, depth=0):
        driver = drivers.get(net)
        if driver is None:
            return None
        inst = driver[0]
        if is_flop(inst):
            return inst
        if is_repeater(inst) and depth < 2:
            return source_flop(pins_of[inst].get("A"), depth + 1)
        return None

    chain_count = settings["chains"]
    limit = settings["chain_limit"]
    seen = set()
    faults = []
    lengths = []
    over = []
    for index in range(chain_count):
        port = f"scan_in\\[{index}\\]" if f"scan_in\\[{index}\\]" in port_nets else f"scan_in[{index}]"
        net = port_nets.get(port)
        if net is None:
            faults.append(f"no port scan_in[{index}]")
            continue
        chain = []
        ending = None
        while True:
            hops = next_hops(net)
            flops = [inst for kind, inst in hops if kind == "flop"]
            ports = [name for kind, name in hops if kind == "port"]
            if len(flops) > 1:
                faults.append(f"chain {index} forks after {chain[-1] if chain else port}")
                break
            if flops:
                inst = flops[0]
                if inst in seen:
                    faults.append(f"chain {index} meets {inst} twice")
                    break
                seen.add(inst)
                chain.append(inst)
                net = pins_of[inst].get("QN")
                continue
            ending = ports[0] if ports else None
            break
        lengths.append(len(chain))
        want = f"scan_out[{index}]"
        if ending is None or ending.replace("\\", "") != want:
            faults.append(f"chain {index} ends at {ending or 'nothing'}, not {want}")
        if len(chain) > limit:
            over.append(index)
        domains = {clock_of(inst) for inst in chain}
        if len(domains) != 1 or None in domains:
            faults.append(f"chain {index} spans clocks {sorted(str(d) for d in domains)}")
        if chain:
            last = chain[-1]
            source = source_flop(pins_of[last].get("D"))
            if source is not None and clock_of(source) != clock_of(last):
                faults.append(f"chain {index} ends on synchronizer first stage {last}")
    if over:
        faults.insert(0, f"{len(over)} chains hold over {limit} flops (longest {max(lengths)}), such as chain {over[0]}")
    if chain_count and lengths:
        first_domains = {clock_of(inst) for inst in layout["components"] if is_scan(inst) and inst in seen}
        if not first_domains <= {"clk", "link_clk"}:
            faults.append(f"scan flops on clocks {sorted(str(d) for d in first_domains)}")
    left_out = [inst for inst in masters if is_scan(inst) and inst not in seen]
    if left_out:
        faults.append(f"{len(left_out)} scan flops in no chain, such as {left_out[0]}")
    detail = (f"{chain_count} chains of {min(lengths)} to {max(lengths)} flops, {len(seen)} flops"
              if lengths and not faults else "; ".join(faults[:8]))
    results.item("scan chains", not faults and bool(lengths), detail)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--settings", required=True, help="floorplan.json from the floorplan stage")
    parser.add_argument("--platform", required=True, help="platform.mk from flow/platform.py")
    parser.add_argument("--macro-lefs", nargs="+", required=True)
    parser.add_argument("--chains", type=int, default=SCAN_CHAINS,
                        help=f"the scan chain count K (default {SCAN_CHAINS}, the specification's)")
    args = parser.parse_args(argv)

    results = Results()
    try:
        settings = json.loads(Path(args.settings).read_text())
        platform = platform_settings(args.platform)
        lefs = [platform[key] for key in ("SC_LEF_LVT", "SC_LEF_SLVT", "SC_LEF_RVT") if key in platform]
        sizes = lef_sizes(lefs + args.macro_lefs)
        layout = read_def(args.def_path)
        if layout["die"] is None or not layout["components"] or not layout["nets"]:
            raise ValueError(f"{args.def_path} lacks its die, components or nets")
        check_outline(layout, settings, sizes, results)
        check_macros(layout, settings, sizes, results)
        check_pins(layout, results)
        check_layers(layout, platform, results)
        check_scan_ports(layout, settings, args.chains, results)
        check_chains(layout, settings, results)
    except (OSError, KeyError, ValueError, seven_metal.PlatformError) as error:
        print(f"FAIL check could not run: {error!r}")
        return 1
    print(f"{results.failed} failed" if results.failed else "floorplan and scan targets met")
    return 1 if results.failed else 0


if __name__ == "__main__":
    sys.exit(main())

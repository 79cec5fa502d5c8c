#!/usr/bin/env python3
"""Seven-metal ASAP7 platform for Trough-CPC, and its track-usage report."""

import argparse
import gzip
import hashlib
import json
import os
import re
import shutil
import sys
from pathlib import Path

TOP_LAYER = "M7"
ROUTING_LAYERS = [f"M{n}" for n in range(1, 8)]

# share of a layer's tracks that the power grid may take (percent)
GRID_BUDGET = {"M6": 20.0, "M7": 30.0}

TECH_LEF = "lef/asap7_tech_1x_201209.lef"
CELL_LEFS = {
    "L": "lef/asap7sc7p5t_28_L_1x_220121a.lef",
    "SL": "lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    "R": "lef/asap7sc7p5t_28_R_1x_220121a.lef",
}
CELL_GDS = {vt: f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in CELL_LEFS}
MACROS = ["fakeram_256x64", "fakeram7_128x64"]
LIB_GROUPS = {
    "AO": "211120", "INVBUF": "220122", "OA": "211120",
    "SEQ": "220123", "SIMPLE": "211120",
}
VT_NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT"}
CORNERS = ["SS", "TT", "FF"]


class PlatformError(Exception):
    pass


# LEF parsing

BLOCK_START = re.compile(r"^\s*(LAYER|VIA|VIARULE)\s+(\S+)")
LAYER_REF = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def lef_blocks(text):
    """Split a technology LEF into (kind, name, lines) blocks and loose lines."""
    lines = text.splitlines(keepends=True)
    items = []
    index = 0
    while index < len(lines):
        match = BLOCK_START.match(lines[index])
        if not match or lines[index].rstrip().endswith(";"):
            items.append(("text", None, [lines[index]]))
            index += 1
            continue
        kind, name = match.groups()
        end = re.compile(rf"^\s*END\s+{re.escape(name)}\s*$")
        block = [lines[index]]
        index += 1
        while index < len(lines):
            block.append(lines[index])
            index += 1
            if end.match(block[-1]):
                break
        else:
            raise PlatformError(f"LEF block {kind} {name} has no END")
        items.append((kind, name, block))
    return items


def lef_layers(text):
    """Layers in stack order, each with its type and routing rules."""
    layers = []
    for kind, name, block in lef_blocks(text):
        if kind != "LAYER":
            continue
        body = "".join(block)
        layer = {"name": name, "type": None, "direction": None,
                 "pitch": None, "width": None, "spacing": []}
        match = re.search(r"^\s*TYPE\s+(\w+)", body, re.M)
        if match:
            layer["type"] = match.group(1)
        match = re.search(r"^\s*DIRECTION\s+(\w+)", body, re.M)
        if match:
            layer["direction"] = match.group(1)
        match = re.search(r"^\s*PITCH\s+([\d.]+)", body, re.M)
        if match:
            layer["pitch"] = float(match.group(1))
        match = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
        if match:
            layer["width"] = float(match.group(1))
        match = re.search(r"^\s*SPACING\s+([\d.]+)\s*;", body, re.M)
        if match:
            layer["spacing"].append((0.0, float(match.group(1))))
        # spacing table rows: WIDTH w s0 s1 .. (take the largest run length)
        table = re.search(r"SPACINGTABLE(.*?);", body, re.S)
        if table:
            for row in re.finditer(r"WIDTH\s+([\d.]+)((?:\s+[\d.]+)+)", table.group(1)):
                values = [float(v) for v in row.group(2).split()]
                layer["spacing"].append((float(row.group(1)), max(values)))
        layers.append(layer)
    return layers


def routing_layers(text):
    return [layer for layer in lef_layers(text) if layer["type"] == "ROUTING"]


def layers_above(text, top):
    """Every LAYER that the LEF lists after the top routing layer."""
    names = [layer["name"] for layer in lef_layers(text)]
    if top not in names:
        raise PlatformError(f"technology LEF has no layer {top}")
    return names[names.index(top) + 1:]


def strip_tech_lef(text, top=TOP_LAYER):
    removed = set(layers_above(text, top))
    kept = []
    dropped = []
    for kind, name, block in lef_blocks(text):
        if kind == "LAYER" and name in removed:
            dropped.append(f"LAYER {name}")
            continue
        if kind in ("VIA", "VIARULE"):
            used = {m.group(1) for m in map(LAYER_REF.match, block) if m}
            if used & removed:
                dropped.append(f"{kind} {name}")
                continue
        kept.extend(block)
    return "".join(kept), sorted(removed), dropped


# RC data

def strip_set_rc(text, removed):
    pattern = re.compile(r"-(?:layer|via)\s+(\S+)")
    kept = []
    for line in text.splitlines(keepends=True):
        match = pattern.search(line)
        if match and match.group(1) in removed:
            continue
        kept.append(line)
    return "".join(kept)


def strip_tracks(text, removed):
    kept = []
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) > 1 and words[0] == "make_tracks" and words[1] in removed:
            continue
        kept.append(line)
    return "".join(kept)


RULES_HEADER = re.compile(r"^Metal\s+(\d+)\s+(RESOVER|OVERUNDER|DIAGUNDER|OVER|UNDER)\b\s*((?:\S+\s*)*)$")


def strip_rcx_rules(text, top_level):
    """Drop every pattern of a metal above top_level, and every pattern that
    names one as its neighbour. The rule file numbers its layers from M1."""
    lines = text.splitlines()
    out = []
    index = 0
    group = None
    group_kept = 0
    group_at = None

    def close_group():
        # a group whose patterns all went keeps its header with an empty table
        if group is not None and group_kept == 0 and group_at is not None:
            out[group_at + 1] = "WIDTH Table 0 entries: "

    while index < len(lines):
        line = lines[index]
        if line.startswith("LayerCount"):
            out.append(f"LayerCount {top_level}")
            index += 1
            continue
        if line.startswith("END DensityModel"):
            close_group()
            group = None
            out.append(line)
            index += 1
            continue
        match = RULES_HEADER.match(line.strip())
        if not match:
            out.append(line)
            index += 1
            continue
        metal = int(match.group(1))
        rest = match.group(3).split()
        if not rest:
            close_group()
            group = (metal, match.group(2))
            group_kept = 0
            if metal > top_level:
                group_at = None
                index += 1
                while index < len(lines) and not lines[index].startswith("Metal"):
                    if lines[index].startswith("END DensityModel"):
                        break
                    index += 1
                continue
            group_at = len(out)
            out.append(line)
            index += 1
            continue
        # one pattern: header, then its DIST table up to END DIST
        block = [line]
        index += 1
        while index < len(lines):
            block.append(lines[index])
            index += 1
            if lines[index - 1].startswith("END DIST"):
                break
        while index < len(lines) and lines[index].strip() == "":
            block.append(lines[index])
            index += 1
        neighbours = [int(word) for word in rest if word.isdigit()]
        if match.group(2) == "RESOVER":
            neighbours = []
        if metal > top_level or any(n > top_level for n in neighbours):
            continue
        group_kept += 1
        out.extend(block)
    close_group()
    return "\n".join(out) + "\n"


def rcx_levels(text):
    levels = set()
    for line in text.splitlines():
        match = RULES_HEADER.match(line.strip())
        if match:
            levels.add(int(match.group(1)))
            if match.group(2) != "RESOVER":
                levels.update(int(w) for w in match.group(3).split() if w.isdigit())
    count = re.search(r"^LayerCount\s+(\d+)", text, re.M)
    return levels, int(count.group(1)) if count else None


# checks

def check_files(lef=None, set_rc=None, rules=None, tracks=None, top=TOP_LAYER):
    """Faults of a seven-metal platform; an empty list passes."""
    faults = []
    if lef is not None:
        text = Path(lef).read_text()
        routing = [layer["name"] for layer in routing_layers(text)]
        if not routing:
            faults.append(f"{lef}: no routing layer")
        elif routing[-1] != top:
            faults.append(f"{lef}: top routing layer is {routing[-1]}, not {top}")
        above = layers_above(text, top) if top in routing else []
        if above:
            faults.append(f"{lef}: layers above {top}: {' '.join(above)}")
        for kind, name, block in lef_blocks(text):
            if kind in ("VIA", "VIARULE"):
                used = {m.group(1) for m in map(LAYER_REF.match, block) if m}
                stray = used - {layer["name"] for layer in lef_layers(text)}
                if stray:
                    faults.append(f"{lef}: {kind} {name} names missing layers {' '.join(sorted(stray))}")
        body = re.sub(r"#[^\n]*", "", text)
        upper = re.findall(r"\b(M8|M9|V7|V8|V9)\b", body)
        if upper:
            faults.append(f"{lef}: still names {' '.join(sorted(set(upper)))}")
    if set_rc is not None:
        text = Path(set_rc).read_text()
        upper = re.findall(r"-(?:layer|via)\s+(M8|M9|V7|V8|V9|Pad)\b", text)
        if upper:
            faults.append(f"{set_rc}: RC for {' '.join(sorted(set(upper)))}")
        missing = [name for name in ROUTING_LAYERS if not re.search(rf"-layer\s+{name}\b", text)]
        if missing:
            faults.append(f"{set_rc}: no RC for {' '.join(missing)}")
    if rules is not None:
        levels, count = rcx_levels(Path(rules).read_text())
        top_level = int(top[1:])
        if count != top_level:
            faults.append(f"{rules}: LayerCount {count}, not {top_level}")
        if not levels or max(levels) > top_level:
            faults.append(f"{rules}: patterns name metal {max(levels) if levels else 'none'}")
    if tracks is not None:
        text = Path(tracks).read_text()
        named = re.findall(r"^\s*make_tracks\s+(\S+)", text, re.M)
        stray = sorted(set(named) - set(ROUTING_LAYERS))
        if stray:
            faults.append(f"{tracks}: tracks on {' '.join(stray)}")
        missing = [name for name in ROUTING_LAYERS if name not in named]
        if missing:
            faults.append(f"{tracks}: no tracks on {' '.join(missing)}")
    return faults


# build

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def liberty_name(group, vt, corner):
    stamp = LIB_GROUPS[group]
    return f"asap7sc7p5t_{group}_{VT_NAMES[vt]}_{corner}_nldm_{stamp}.lib"


def build(kit, out):
    kit = Path(kit)
    out = Path(out)
    if not (kit / TECH_LEF).is_file():
        raise PlatformError(f"no ASAP7 kit at {kit}")
    out.mkdir(parents=True, exist_ok=True)
    sources = {}

    tech_text = (kit / TECH_LEF).read_text()
    sources[TECH_LEF] = sha256(kit / TECH_LEF)
    stripped, removed, dropped = strip_tech_lef(tech_text)
    header = (f"# Written by flow/platform.py from the kit's {Path(TECH_LEF).name}:\n"
              f"# {', '.join(dropped)} removed.\n")
    (out / "tech_m7.lef").write_text(header + stripped)

    set_rc = (kit / "setRC.tcl").read_text()
    sources["setRC.tcl"] = sha256(kit / "setRC.tcl")
    (out / "setRC.tcl").write_text("# Written by flow/platform.py from the kit's setRC.tcl\n"
                                   + strip_set_rc(set_rc, set(removed)))

    rules = (kit / "rcx_patterns.rules").read_text()
    sources["rcx_patterns.rules"] = sha256(kit / "rcx_patterns.rules")
    (out / "rcx_patterns.rules").write_text(strip_rcx_rules(rules, int(TOP_LAYER[1:])))

    tracks = (kit / "openRoad/make_tracks.tcl").read_text()
    sources["openRoad/make_tracks.tcl"] = sha256(kit / "openRoad/make_tracks.tcl")
    (out / "make_tracks.tcl").write_text("# Written by flow/platform.py from the kit's make_tracks.tcl\n"
                                         + strip_tracks(tracks, set(removed)))

    # Liberty stays in the kit; every reader here takes the packed files
    libs = {corner: {vt: [] for vt in VT_NAMES} for corner in CORNERS}
    for corner in CORNERS:
        for vt in VT_NAMES:
            for group in LIB_GROUPS:
                name = liberty_name(group, vt, corner)
                source = kit / "lib/NLDM" / name
                if not source.is_file():
                    source = source.with_name(name + ".gz")
                if not source.is_file():
                    raise PlatformError(f"kit lacks {name}")
                libs[corner][vt].append(str(source.resolve()))

    # KLayout technology that reads the seven-metal LEF
    lyt = (kit / "KLayout/asap7.lyt").read_text()
    lef_files = [str((out / "tech_m7.lef").resolve())]
    lef_files += [str((kit / path).resolve()) for path in CELL_LEFS.values()]
    lef_files += [str((kit / "lef" / f"{macro}.lef").resolve()) for macro in MACROS]
    lyt = re.sub(r"\s*<lef-files>.*?</lef-files>", "", lyt)
    lyt = lyt.replace("</lefdef>", "".join(f"<lef-files>{f}</lef-files>" for f in lef_files) + "</lefdef>", 1)
    (out / "asap7_m7.lyt").write_text(lyt)
    shutil.copyfile(kit / "KLayout/asap7.lyp", out / "asap7.lyp")

    faults = check_files(out / "tech_m7.lef", out / "setRC.tcl",
                         out / "rcx_patterns.rules", out / "make_tracks.tcl")
    if faults:
        raise PlatformError("\n".join(faults))

    variables = {
        "PLATFORM_DIR": out.resolve(),
        "KIT_DIR": kit.resolve(),
        "TECH_LEF": (out / "tech_m7.lef").resolve(),
        "SC_LEF_LVT": (kit / CELL_LEFS["L"]).resolve(),
        "SC_LEF_SLVT": (kit / CELL_LEFS["SL"]).resolve(),
        "SC_LEF_RVT": (kit / CELL_LEFS["R"]).resolve(),
        "SC_GDS": " ".join(str((kit / path).resolve()) for path in CELL_GDS.values()),
        "MACRO_LEFS": " ".join(str((kit / "lef" / f"{m}.lef").resolve()) for m in MACROS),
        "MACRO_LIB_fakeram_256x64": (kit / "lib/NLDM/fakeram_256x64.lib").resolve(),
        "SET_RC_TCL": (out / "setRC.tcl").resolve(),
        "RCX_RULES": (out / "rcx_patterns.rules").resolve(),
        "MAKE_TRACKS": (out / "make_tracks.tcl").resolve(),
        "KLAYOUT_TECH_FILE": (out / "asap7_m7.lyt").resolve(),
        "PLACE_SITE": "asap7sc7p5t",
        "MIN_ROUTING_LAYER": "M2",
        "MAX_ROUTING_LAYER": TOP_LAYER,
        "MIN_CLK_ROUTING_LAYER": "M4",
        "IO_PLACER_H": "M4",
        "IO_PLACER_V": "M5",
    }
    for corner in CORNERS:
        for vt, vt_name in VT_NAMES.items():
            variables[f"LIB_{corner}_{vt_name}"] = " ".join(libs[corner][vt])
    lines = ["# Written by flow/platform.py; seven-metal ASAP7 (M8, M9 removed)"]
    lines += [f"{name} := {value}" for name, value in variables.items()]
    (out / "platform.mk").write_text("\n".join(lines) + "\n")

    manifest = {
        "generator": "flow/platform.py",
        "kit": str(kit.resolve()),
        "top_layer": TOP_LAYER,
        "removed_layers": removed,
        "removed_blocks": dropped,
        "sources_sha256": sources,
    }
    (out / "platform.json").write_text(json.dumps(manifest, indent=2) + "\n")
    return manifest


# DEF reading for the track report

def def_statements(path):
    """Yield the DEF as ';'-terminated statements, section by section."""
    opener = gzip.open if str(path).endswith(".gz") else open
    section = None
    buffer = []
    with opener(path, "rt") as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped or stripped.startswith("#"):
                continue
            words = stripped.split()
            if not buffer and words[0] == "END" and len(words) == 2:
                if words[1] == section:
                    section = None
                continue
            if not buffer and section is None and words[0] in ("SPECIALNETS", "NETS", "COMPONENTS", "PINS", "VIAS",
                                                                   "BLOCKAGES", "REGIONS", "GROUPS", "NONDEFAULTRULES"):
                section = words[0]
                continue
            buffer.append(stripped)
            if stripped.endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


def parse_def(path):
    design = {"units": 1000, "die": None, "tracks": {}, "special": [], "wires": {},
              "upper_shapes": 0}
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    for section, statement in def_statements(path):
        words = statement.split()
        if section is None:
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design["units"] = int(words[3])
            elif words[0] == "DIEAREA":
                coords = [(float(x), float(y)) for x, y in point.findall(statement)]
                xs = [c[0] for c in coords]
                ys = [c[1] for c in coords]
                design["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif words[0] == "TRACKS":
                axis, start, count, step = words[1], float(words[2]), int(words[4]), float(words[6])
                for layer in words[words.index("LAYER") + 1:]:
                    if layer == ";":
                        break
                    design["tracks"].setdefault(layer, []).append((axis, start, count, step))
        elif section in ("SPECIALNETS", "NETS"):
            special = section == "SPECIALNETS"
            for part in re.split(r"\+\s*(?:ROUTED|FIXED|COVER|NOSHIELD|SHIELD\s+\S+)\s+|\bNEW\s+", statement)[1:]:
                read_wiring(part.split(), special, design)
    return design


def read_wiring(tokens, special, design):
    """Add one routed path (layer, width, points and vias) to the design."""
    if not tokens:
        return
    layer = tokens[0]
    if layer in ("M8", "M9", "V7", "V8", "V9", "Pad"):
        design["upper_shapes"] += 1
    index = 1
    width = None
    if special and len(tokens) > 1 and re.fullmatch(r"\d+", tokens[1]):
        width = float(tokens[1])
        index = 2
    previous = None
    skip = None
    while index < len(tokens):
        token = tokens[index]
        if token in ("RECT", "VIRTUAL"):
            skip = token
            index += 1
            continue
        if token != "(":
            index += 1
            continue
        close = tokens.index(")", index)
        values = tokens[index + 1:close]
        index = close + 1
        if skip == "RECT":
            skip = None
            continue
        if len(values) < 2:
            continue
        x = previous[0] if values[0] == "*" else float(values[0])
        y = previous[1] if values[1] == "*" else float(values[1])
        if skip == "VIRTUAL" or previous is None:
            skip = None
            previous = (x, y)
            continue
        if (x, y) != previous:
            if special:
                design["special"].append((layer, width, (previous[0], previous[1], x, y)))
            else:
                length = abs(x - previous[0]) + abs(y - previous[1])
                design["wires"][layer] = design["wires"].get(layer, 0.0) + length
        previous = (x, y)


def track_usage(def_path, lef_path):
    """Signal and supply use of every routing track, by layer."""
    lef = {layer["name"]: layer for layer in routing_layers(Path(lef_path).read_text())}
    design = parse_def(def_path)
    if design["die"] is None:
        raise PlatformError(f"{def_path}: no DIEAREA")
    if not design["tracks"]:
        raise PlatformError(f"{def_path}: no TRACKS")
    if not design["special"]:
        raise PlatformError(f"{def_path}: no supply wiring in SPECIALNETS")
    units = design["units"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    rows = []
    for name in ROUTING_LAYERS:
        if name not in lef:
            raise PlatformError(f"{lef_path}: no layer {name}")
        layer = lef[name]
        vertical = layer["direction"] == "VERTICAL"
        axis = "X" if vertical else "Y"
        grids = [t for t in design["tracks"].get(name, []) if t[0] == axis]
        if not grids:
            raise PlatformError(f"{def_path}: no {axis} tracks on {name}")
        positions = sorted({start + i * step for _, start, count, step in grids for i in range(count)})
        span = (die_y0, die_y1) if vertical else (die_x0, die_x1)
        track_length = len(positions) * (span[1] - span[0])

        # a track is taken where a minimum wire on it would break spacing to a strap
        min_width = layer["width"] * units
        blocked = {}
        crossing = 0.0
        for shape_layer, width, (x0, y0, x1, y1) in design["special"]:
            if shape_layer != name:
                continue
            spacing = max([s for w, s in layer["spacing"] if w * units <= width] or [0.0]) * units
            reach = spacing + min_width / 2
            half = width / 2
            box = (min(x0, x1) - half - reach, min(y0, y1) - half - reach,
                   max(x0, x1) + half + reach, max(y0, y1) + half + reach)
            across = (box[0], box[2]) if vertical else (box[1], box[3])
            along = (box[1], box[3]) if vertical else (box[0], box[2])
            lo = max(along[0], span[0])
            hi = min(along[1], span[1])
            if hi <= lo:
                continue
            first = bisect_right(positions, across[0])
            last = bisect_left(positions, across[1])
            if last - first > 64:
                # Rails across the tracks (M1 and M2 followpins) never overlap
                # each other, so their share is summed rather than merged.
                crossing += (last - first) * (hi - lo)
                continue
            for index in range(first, last):
                blocked.setdefault(index, []).append((lo, hi))
        supply_length = crossing + sum(union_length(intervals) for intervals in blocked.values())
        signal_length = design["wires"].get(name, 0.0)
        rows.append({
            "layer": name,
            "direction": layer["direction"].lower(),
            "pitch_um": layer["pitch"],
            "tracks": len(positions),
            "track_length_um": track_length / units,
            "signal_um": signal_length / units,
            "signal_pct": 100.0 * signal_length / track_length,
            "supply_pct": 100.0 * supply_length / track_length,
            "supply_budget_pct": GRID_BUDGET.get(name),
        })
    return {"def": str(def_path), "routed": bool(design["wires"]),
            "upper_shapes": design["upper_shapes"], "layers": rows}


def bisect_left(values, x):
    lo, hi = 0, len(values)
    while lo < hi:
        mid = (lo + hi) // 2
        if values[mid] < x:
            lo = mid + 1
        else:
            hi = mid
    return lo


def bisect_right(values, x):
    lo, hi = 0, len(values)
    while lo < hi:
        mid = (lo + hi) // 2
        if x < values[mid]:
            hi = mid
        else:
            lo = mid + 1
    return lo


def union_length(intervals):
    total = 0.0
    end = None
    start = None
    for lo, hi in sorted(intervals):
        if end is None or lo > end:
            if end is not None:
                total += end - start
            start, end = lo, hi
        else:
            end = max(end, hi)
    if end is not None:
        total += end - start
    return total


def usage_faults(report):
    faults = []
    if report["upper_shapes"]:
        faults.append(f"{report['upper_shapes']} wires above {TOP_LAYER}")
    for row in report["layers"]:
        budget = row["supply_budget_pct"]
        if budget is not None and row["supply_pct"] > budget:
            faults.append(f"grid takes {row['supply_pct']:.1f}% of {row['layer']} tracks, over {budget:.0f}%")
    return faults


def format_usage(report):
    lines = [f"Track use of {report['def']}"]
    if not report["routed"]:
        lines.append("No signal routing in this DEF; signal columns are empty.")
    lines.append(f"{'layer':6}{'dir':11}{'pitch um':>9}{'tracks':>8}{'signal %':>10}{'grid %':>8}{'budget %':>10}")
    for row in report["layers"]:
        signal = f"{row['signal_pct']:.1f}" if report["routed"] else "-"
        budget = f"{row['supply_budget_pct']:.0f}" if row["supply_budget_pct"] is not None else ""
        lines.append(f"{row['layer']:6}{row['direction']:11}{row['pitch_um']:>9.3f}{row['tracks']:>8}"
                     f"{signal:>10}{row['supply_pct']:>8.1f}{budget:>10}")
    faults = usage_faults(report)
    lines.append("FAIL: " + "; ".join(faults) if faults else "PASS: grid within its M6 and M7 budgets")
    return "\n".join(lines) + "\n"


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    command = commands.add_parser("build", help="write the seven-metal platform")
    command.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7"))
    command.add_argument("--out", default="build/platform")

    command = commands.add_parser("check", help="check platform files for layers above M7")
    command.add_argument("--lef")
    command.add_argument("--set-rc")
    command.add_argument("--rules")
    command.add_argument("--tracks")

    command = commands.add_parser("tracks", help="per-layer track use of a placed or routed DEF")
    command.add_argument("--def", dest="def_path", required=True)
    command.add_argument("--lef", default="build/platform/tech_m7.lef")
    command.add_argument("--out", help="report file; a .json beside it holds the figures")

    args = parser.parse_args(argv)
    try:
        if args.command == "build":
            manifest = build(args.kit, args.out)
            print(f"platform written to {args.out}: removed {', '.join(manifest['removed_blocks'])}")
            return 0
        if args.command == "check":
            if not any([args.lef, args.set_rc, args.rules, args.tracks]):
                raise PlatformError("nothing to check")
            faults = check_files(args.lef, args.set_rc, args.rules, args.tracks)
            for fault in faults:
                print(f"FAIL: {fault}")
            if not faults:
                print("PASS: no layer above M7")
            return 1 if faults else 0
        if args.command == "tracks":
            report = track_usage(args.def_path, args.lef)
            text = format_usage(report)
            print(text, end="")
            if args.out:
                Path(args.out).parent.mkdir(parents=True, exist_ok=True)
                Path(args.out).write_text(text)
                report["faults"] = usage_faults(report)
                Path(args.out).with_suffix(".json").write_text(json.dumps(report, indent=2) + "\n")
            return 1 if usage_faults(report) else 0
    except (PlatformError, OSError) as error:
        print(f"FAIL: {error}", file=sys.stderr)
        return 1
    return 1


if __name__ == "__main__":
    sys.exit(main())

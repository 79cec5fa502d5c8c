"""The scan ports of trough_cpc at the width K that Trough-CPC interface,
Ports, gives.

The top's ports are read from the RTL as Verilator elaborates it, so that a
design package whose scan chain count differs from the specification's shows
at the ports before any layout is made.
"""

import json
import shutil
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
# K, the scan chain count of Trough-CPC interface, Ports, typed in
SCAN_CHAINS = 56
FEWER_CHAINS = ROOT / "tests" / "faults" / "scan_chains_55.patch"


def walk(node):
    if isinstance(node, dict):
        yield node
        for value in node.values():
            if isinstance(value, (dict, list)):
                yield from walk(value)
    elif isinstance(node, list):
        for value in node:
            yield from walk(value)


def top_ports(root, work):
    """Direction and width of each port of the elaborated top."""
    design = json.loads((root / "design.json").read_text())
    files = [root / name for name in design["files"]]
    files += sorted((root / "models").glob("*.sv")) + sorted((root / "tb" / "models").glob("*.sv"))
    out = work / "elaborated"
    result = subprocess.run(["verilator", "--json-only", "-Wno-fatal", "--top-module", design["top"],
                             "--Mdir", str(out), *map(str, files)],
                            capture_output=True, text=True, timeout=300)
    assert result.returncode == 0, f"the RTL did not elaborate:\n{result.stderr[-2000:]}"
    tree = json.loads((out / f"V{design['top']}.tree.json").read_text())
    nodes = list(walk(tree))
    by_address = {node["addr"]: node for node in nodes if "addr" in node}
    tops = [node for node in nodes if node.get("type") == "MODULE" and node.get("name") == design["top"]]
    assert len(tops) == 1, f"{len(tops)} modules named {design['top']}"
    ports = {}
    for var in tops[0].get("stmtsp", []):
        if var.get("type") != "VAR" or not var.get("isPrimaryIO"):
            continue
        dtype = by_address[var["dtypep"]]
        bounds = dtype.get("range")
        if bounds is None:
            width = 1
        else:
            high, low = (int(bound) for bound in bounds.split(":"))
            width = abs(high - low) + 1
        ports[var["name"]] = (var["direction"], width)
    assert ports, "the top has no ports"
    return ports


def scan_port_faults(ports):
    want = {"scan_in": ("INPUT", SCAN_CHAINS), "scan_out": ("OUTPUT", SCAN_CHAINS)}
    return [f"{name} is {ports.get(name)}, the interface gives {expected}"
            for name, expected in want.items() if ports.get(name) != expected]


def test_scan_ports_are_k_wide(tmp_path):
    assert scan_port_faults(top_ports(ROOT, tmp_path)) == []


def test_a_package_of_55_chains_fails(tmp_path):
    copy = tmp_path / "copy"
    for folder in ("rtl", "models", "tb/models"):
        shutil.copytree(ROOT / folder, copy / folder)
    shutil.copy(ROOT / "design.json", copy / "design.json")
    subprocess.run(["patch", "-s", "-p1", "-i", str(FEWER_CHAINS)], cwd=copy, check=True)
    faults = scan_port_faults(top_ports(copy, tmp_path))
    assert faults == ["scan_in is ('INPUT', 55), the interface gives ('INPUT', 56)",
                      "scan_out is ('OUTPUT', 55), the interface gives ('OUTPUT', 56)"]

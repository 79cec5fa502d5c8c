"""Tests of the floorplan and scan check on a small layout of one bank.

One bank has two table macros, in a column pair that faces a channel, and
the strip holds the two record macros. Two chains of three flops run on clk.
"""

import importlib.util
import json
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
_spec = importlib.util.spec_from_file_location("check_floorplan", ROOT / "flow" / "check_floorplan.py")
check_floorplan = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(check_floorplan)

SETTINGS = {"utilization_target": 0.62, "utilization_start": 0.6213, "aspect_target": 1.6, "keepout_um": 1.0,
            "core_um": [0.0, 0.0, 80.0, 50.0], "banks": 1, "channels_um": [[18.72, 29.0]],
            "chains": 2, "chain_limit": 1100}

CELL_LEF = """VERSION 5.8 ;
MACRO SDFHx1_ASAP7_75t_L
  SIZE 4 BY 4 ;
END SDFHx1_ASAP7_75t_L
MACRO AND2x2_ASAP7_75t_L
  SIZE 8 BY 12 ;
END AND2x2_ASAP7_75t_L
MACRO FILLER_ASAP7_75t_L
  SIZE 10 BY 10 ;
END FILLER_ASAP7_75t_L
END LIBRARY
"""

MACRO_LEF = """VERSION 5.8 ;
MACRO fakeram_256x64
  SIZE 16.72 BY 42.0 ;
END fakeram_256x64
MACRO fakeram7_128x64
  SIZE 16.72 BY 21.6 ;
END fakeram7_128x64
END LIBRARY
"""

MACROS = [("table_a", "fakeram_256x64", 1.0, 1.0, "FN"), ("table_b", "fakeram_256x64", 30.0, 1.0, "N"),
          ("record_lo", "fakeram7_128x64", 55.0, 1.0, "FN"), ("record_hi", "fakeram7_128x64", 55.0, 25.0, "FN")]


def layout(tmp_path, macros=MACROS, pins=None, fill=10, logic=4, settings=None, chains=["--chains", "2"]):
    um = 1000
    components = [(name, master, x, y, orient) for name, master, x, y, orient in macros]
    components += [(f"logic_{n}", "AND2x2_ASAP7_75t_L", 20.0, 1.0 + 12 * n, "N") for n in range(logic)]
    components += [(f"fill_{n}", "FILLER_ASAP7_75t_L", 55.0 + (n % 2) * 10, 0.0, "N") for n in range(fill)]
    nets = {"clk": [("PIN", "clk")], "scan_en": [("PIN", "scan_en")]}
    for chain in range(2):
        previous = f"scan_in[{chain}]"
        nets[previous] = [("PIN", previous)]
        for position in range(3):
            name = f"flop_{chain}_{position}"
            components.append((name, "SDFHx1_ASAP7_75t_L", 48.0, 2.0 + 16 * chain + 5 * position, "N"))
            nets["clk"].append((name, "CLK"))
            nets["scan_en"].append((name, "SE"))
            nets[previous].append((name, "SI"))
            previous = f"{name}_qn"
            nets[previous] = [(name, "QN")]
        nets[previous].append(("PIN", f"scan_out[{chain}]"))
    if pins is None:
        pins = {"clk": (40.0, 0.0), "scan_en": (0.0, 30.0)}
        for chain in range(2):
            pins[f"scan_in[{chain}]"] = (0.0, 10.0 + chain)
            pins[f"scan_out[{chain}]"] = (0.0, 20.0 + chain)

    lines = ["VERSION 5.8 ;", "DESIGN trough_cpc ;", f"UNITS DISTANCE MICRONS {um} ;",
             f"DIEAREA ( 0 0 ) ( {80 * um} {50 * um} ) ;", f"COMPONENTS {len(components)} ;"]
    lines += [f"- {name} {master} + PLACED ( {round(x * um)} {round(y * um)} ) {orient} ;"
              for name, master, x, y, orient in components]
    lines += ["END COMPONENTS", f"PINS {len(pins)} ;"]
    lines += [f"- {name} + NET {name} + LAYER M4 ( -10 -10 ) ( 10 10 ) + PLACED ( {round(x * um)} {round(y * um)} ) N ;"
              for name, (x, y) in pins.items()]
    lines += ["END PINS", f"NETS {len(nets)} ;"]
    lines += [f"- {net} " + " ".join(f"( {inst} {pin} )" for inst, pin in ends) + " ;" for net, ends in nets.items()]
    lines += ["END NETS", "END DESIGN"]
    (tmp_path / "final.def").write_text("\n".join(lines) + "\n")

    (tmp_path / "cells.lef").write_text(CELL_LEF)
    (tmp_path / "macros.lef").write_text(MACRO_LEF)
    (tmp_path / "floorplan.json").write_text(json.dumps({**SETTINGS, **(settings or {})}))
    (tmp_path / "platform.mk").write_text(f"TECH_LEF := {CASES / 'tech_seven_metal.lef'}\n"
                                          f"SC_LEF_LVT := {tmp_path / 'cells.lef'}\nMAX_ROUTING_LAYER := M7\n")
    return ["--def", str(tmp_path / "final.def"), "--settings", str(tmp_path / "floorplan.json"),
            "--platform", str(tmp_path / "platform.mk"), "--macro-lefs", str(tmp_path / "macros.lef"), *chains]


def test_final_layout_passes_with_fill_left_out(tmp_path, capsys):
    assert check_floorplan.main(layout(tmp_path)) == 0
    output = capsys.readouterr().out
    assert "10 fill cells left out" in output
    assert "PASS starting utilization: 62.13% of the frozen core" in output
    assert "PASS utilization: 65.2% placed" in output
    assert "PASS scan chains: 2 chains of 3 to 3 flops, 6 flops" in output
    assert "PASS scan ports: 2 scan_in and 2 scan_out ports and 2 chains stitched, as the specification's K is 2" in output


@pytest.mark.parametrize("change, message", [
    ({"macros": MACROS[:1] + [("table_b", "fakeram_256x64", 30.0, 1.0, "FN")] + MACROS[2:]},
     "FAIL macro orientation: table_b is FN, its column wants N"),
    ({"pins": {"clk": (40.0, 0.0), "scan_en": (0.0, 30.0), "scan_in[0]": (0.0, 10.0), "scan_in[1]": (0.0, 11.0),
               "scan_out[0]": (0.0, 20.0), "scan_out[1]": (70.0, 50.0)}},
     "FAIL pin sides: scan_out[1] on the north edge"),
    ({"logic": 1}, "FAIL utilization: 58.0% placed"),
    ({"settings": {"utilization_start": 0.6258}}, "FAIL starting utilization: 62.58% of the frozen core"),
    ({"settings": {"utilization_start": 0.6144}}, "FAIL starting utilization: 61.44% of the frozen core"),
    ({"chains": ["--chains", "3"]},
     "FAIL scan ports: 2 scan_in and 2 scan_out ports and 2 chains stitched, where the specification's K is 3"),
    ({"chains": []},
     "FAIL scan ports: 2 scan_in and 2 scan_out ports and 2 chains stitched, where the specification's K is 56"),
])
def test_each_fault_fails(tmp_path, capsys, change, message):
    assert check_floorplan.main(layout(tmp_path, **change)) == 1
    assert message in capsys.readouterr().out


def test_settings_without_starting_utilization_cannot_run(tmp_path, capsys):
    args = layout(tmp_path)
    settings = dict(SETTINGS)
    del settings["utilization_start"]
    (tmp_path / "floorplan.json").write_text(json.dumps(settings))
    assert check_floorplan.main(args) == 1
    assert "FAIL check could not run: KeyError('utilization_start')" in capsys.readouterr().out


def test_layout_without_nets_cannot_run(tmp_path, capsys):
    args = layout(tmp_path)
    path = tmp_path / "final.def"
    text = path.read_text()
    path.write_text(text[:text.index("NETS ")] + "END DESIGN\n")
    assert check_floorplan.main(args) == 1
    assert "FAIL check could not run" in capsys.readouterr().out

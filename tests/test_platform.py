"""Tests of the seven-metal platform script and its track report."""

import importlib.util
import os
import re
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
# flow/platform.py shares its name with the standard module, so load it by path
_spec = importlib.util.spec_from_file_location("seven_metal", ROOT / "flow" / "platform.py")
seven_metal = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(seven_metal)

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"


@pytest.fixture(scope="module")
def built(tmp_path_factory):
    out = tmp_path_factory.mktemp("platform")
    seven_metal.build(KIT, out)
    return out


def test_build_leaves_seven_metals(built):
    text = (built / "tech_m7.lef").read_text()
    routing = [layer["name"] for layer in seven_metal.routing_layers(text)]
    assert routing == [f"M{n}" for n in range(1, 8)]
    assert not re.search(r"^\s*LAYER\s+(M8|M9|V7|V8|V9|Pad)\b", text, re.M)
    assert not re.search(r"^(VIARULE M8_M7|VIA VIA78)\b", text, re.M)
    assert seven_metal.check_files(built / "tech_m7.lef", built / "setRC.tcl",
                                   built / "rcx_patterns.rules", built / "make_tracks.tcl") == []


def test_build_keeps_lower_stack(built):
    kit_layers = seven_metal.lef_layers((KIT / seven_metal.TECH_LEF).read_text())
    new_layers = seven_metal.lef_layers((built / "tech_m7.lef").read_text())
    assert new_layers == kit_layers[:len(new_layers)]
    assert len(kit_layers) - len(new_layers) == 6


def test_rc_and_tracks_drop_upper_layers(built):
    set_rc = (built / "setRC.tcl").read_text()
    assert "-via V6" in set_rc and "-via V7" not in set_rc and "-via V8" not in set_rc
    tracks = (built / "make_tracks.tcl").read_text()
    assert re.findall(r"make_tracks (\S+)", tracks).count("M2") == 7
    assert not re.search(r"make_tracks (M8|M9|Pad)", tracks)
    levels, count = seven_metal.rcx_levels((built / "rcx_patterns.rules").read_text())
    assert count == 7 and max(levels) == 7


def test_check_fails_on_lef_with_m8(capsys):
    assert seven_metal.main(["check", "--lef", str(CASES / "tech_with_m8.lef")]) == 1
    assert "top routing layer is M8" in capsys.readouterr().out
    assert seven_metal.main(["check", "--lef", str(CASES / "tech_seven_metal.lef")]) == 0


def test_check_fails_on_kit_files():
    faults = seven_metal.check_files(rules=KIT / "rcx_patterns.rules", tracks=KIT / "openRoad/make_tracks.tcl",
                                     set_rc=KIT / "setRC.tcl")
    assert len(faults) == 4


def test_check_with_nothing_to_check_fails():
    assert seven_metal.main(["check"]) == 1


def test_track_usage_within_budget():
    report = seven_metal.track_usage(CASES / "grid_within_budget.def", CASES / "tech_seven_metal.lef")
    layers = {row["layer"]: row for row in report["layers"]}
    # Two 0.544 um M7 straps each take 11 tracks of 312, and two 0.288 um M6
    # straps 7 tracks each of 156 (0.072 um spacing to a 0.032 um wire).
    assert layers["M7"]["supply_pct"] == pytest.approx(100 * 22 / 312)
    assert layers["M6"]["supply_pct"] == pytest.approx(100 * 14 / 156)
    assert layers["M2"]["signal_um"] == pytest.approx(4.0)
    assert layers["M3"]["signal_um"] == pytest.approx(3.0)
    assert seven_metal.usage_faults(report) == []


def test_track_usage_fails_over_budget(tmp_path):
    out = tmp_path / "tracks.rpt"
    code = seven_metal.main(["tracks", "--def", str(CASES / "grid_over_budget.def"),
                             "--lef", str(CASES / "tech_seven_metal.lef"), "--out", str(out)])
    assert code == 1
    assert "over 30%" in out.read_text()


def test_track_usage_fails_without_grid():
    code = seven_metal.main(["tracks", "--def", str(CASES / "grid_missing.def"),
                             "--lef", str(CASES / "tech_seven_metal.lef")])
    assert code == 1


# GDS and LEF views: flow/check_views.py

_views_spec = importlib.util.spec_from_file_location("check_views", ROOT / "flow" / "check_views.py")
check_views = importlib.util.module_from_spec(_views_spec)
_views_spec.loader.exec_module(check_views)

ABSTRACT = """VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER {layer} ;
        RECT 0 1 0.024 1.024 ;
    END
  END a
  OBS
    LAYER M1 ;
      RECT 0 0 10 10 ;
  END
END block
END LIBRARY
"""


def small_gds(path, layers):
    db = pytest.importorskip("klayout.db")
    layout = db.Layout()
    layout.dbu = 0.00025
    top = layout.create_cell("block")
    for layer in layers:
        top.shapes(layout.layer(layer, 0)).insert(db.Box(0, 0, 400, 400))
    layout.write(str(path))


def test_views_within_seven_metals_pass(tmp_path, capsys):
    small_gds(tmp_path / "block.gds", [19, 20, 70])
    (tmp_path / "block.lef").write_text(ABSTRACT.format(layer="M4"))
    assert check_views.main(["--gds", str(tmp_path / "block.gds"), "--lef", str(tmp_path / "block.lef")]) == 0


def test_views_with_m8_or_m9_fail(tmp_path, capsys):
    small_gds(tmp_path / "block.gds", [19, 80, 85])
    (tmp_path / "block.lef").write_text(ABSTRACT.format(layer="M9"))
    assert check_views.main(["--gds", str(tmp_path / "block.gds"), "--lef", str(tmp_path / "block.lef")]) == 1
    out = capsys.readouterr().out
    assert "FAIL gds: shapes above M7: 1 on M8, 1 on V8" in out
    assert "FAIL lef: shapes on M9" in out


def test_views_check_without_files_fails(tmp_path, capsys):
    assert check_views.main(["--gds", str(tmp_path / "none.gds"), "--lef", str(tmp_path / "none.lef")]) == 1
    assert capsys.readouterr().out.count("could not run") == 2

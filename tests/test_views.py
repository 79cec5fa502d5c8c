"""Tests of the views' checks and manifest on small hand-written files."""

import importlib.util
import json
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent


def load(name):
    spec = importlib.util.spec_from_file_location(name, ROOT / "flow" / f"{name}.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


abstract = load("abstract")
check_views = load("check_views")
check_liberty = load("check_liberty")
manifest = load("manifest")


# a 20 x 10 um block: two signal pins, and VDD and VSS straps on M7

def strap_lef(x):
    return f"""        RECT  {x:.3f} 0 {x + 0.544:.3f} 10 ;
"""


LEF = """VERSION 5.8 ;
MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END a
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 0 10.012 0.084 ;
    END
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
{vdd}    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
{vss}    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 10 ;
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  0 0 20 10 ;
    LAYER M6 ;
     RECT  0 0 20 10 ;
    LAYER LVTN ;
     RECT  0 0 20 10 ;
    LAYER M7 ;
     RECT  1 0 2 10 ;
  END
END blk
END LIBRARY
"""

VDD_X = [2.0, 12.0]
VSS_X = [7.0, 17.0]


def strap_def(x):
    return f"        + LAYER M7 ( {round(x * 1000)} 0 ) ( {round((x + 0.544) * 1000)} 10000 )\n"


DEF = """VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
{vdd}        + FIXED ( 0 0 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
{vss}        + FIXED ( 0 0 ) N ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 5000 ) N ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 0 0 ) ( 20000 0 )
      NEW M7 544 + SHAPE STRIPE ( 2272 0 ) ( 2272 10000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M7 544 + SHAPE STRIPE ( 7272 0 ) ( 7272 10000 ) ;
END SPECIALNETS
NETS 1 ;
    - n1 ( u1 A ) ( u2 Y )
      + ROUTED M2 ( 100 200 ) ( 900 * )
      NEW M3 ( 900 200 ) ( * 900 )
      NEW M4 ( 900 900 ) ( 1900 * )
      NEW M5 ( 1900 900 ) ( * 1900 )
      NEW M6 ( 1900 1900 ) ( 2900 * ) ;
END NETS
END DESIGN
"""


def write_views(folder, lef=None, definition=None):
    lef = lef or LEF.format(vdd="".join(strap_lef(x) for x in VDD_X), vss="".join(strap_lef(x) for x in VSS_X))
    definition = definition or DEF.format(vdd="".join(strap_def(x) for x in VDD_X),
                                          vss="".join(strap_def(x) for x in VSS_X))
    (folder / "blk.lef").write_text(lef)
    (folder / "blk.def").write_text(definition)
    return folder / "blk.lef", folder / "blk.def"


TECH = "LAYER LVTN\n  TYPE IMPLANT ;\nEND LVTN\n" + "".join(
    f"LAYER M{n}\n  TYPE ROUTING ;\nEND M{n}\nLAYER V{n}\n  TYPE CUT ;\nEND V{n}\n" for n in range(1, 8))


@pytest.fixture
def trimmed(tmp_path):
    lef, definition = write_views(tmp_path)
    (tmp_path / "tech.lef").write_text(TECH)
    assert abstract.main(["trim", "--lef", str(lef), "--tech-lef", str(tmp_path / "tech.lef"),
                          "--out", str(tmp_path / "trimmed.lef")]) == 0
    return tmp_path / "trimmed.lef", definition


def test_trim_drops_marker_layers(trimmed):
    text = trimmed[0].read_text()
    assert "LVTN" not in text
    assert "LAYER M1" in text and "RECT  1 0 2 10" in text


def test_abstract_matches_def(trimmed):
    faults, notes = abstract.check(*trimmed)
    assert faults == []
    assert any("VDD 2 straps" in note for note in notes)


def test_untrimmed_abstract_fails(tmp_path):
    lef, definition = write_views(tmp_path)
    faults, _ = abstract.check(lef, definition)
    assert any("LVTN" in fault for fault in faults)


@pytest.mark.parametrize("old, new, expected", [
    ("RECT  0 4.988 0.084 5.012", "RECT  0 5.988 0.084 6.012", "a at"),
    ("LAYER M5 ;\n        RECT  9.988", "LAYER M8 ;\n        RECT  9.988", "outside M1 to M7"),
    ("RECT  9.988 0 10.012 0.084", "RECT  9.988 9.916 10.012 10", "edge"),
    ("SIZE 20 BY 10", "SIZE 21 BY 10", "outline"),
    ("USE GROUND", "USE SIGNAL", "VSS has USE"),
])
def test_abstract_fault_is_found(trimmed, old, new, expected):
    lef, definition = trimmed
    text = lef.read_text()
    assert old in text
    lef.write_text(text.replace(old, new, 1))
    faults, _ = abstract.check(lef, definition)
    assert any(expected in fault for fault in faults), faults


def test_supply_strap_short_of_the_outline_fails(trimmed):
    lef, definition = trimmed
    lef.write_text(lef.read_text().replace("12.000 0 12.544 10", "12.000 0 12.544 9"))
    faults, _ = abstract.check(lef, definition)
    assert any("VDD" in fault for fault in faults)


def test_unknown_lef_statement_fails(trimmed):
    lef, definition = trimmed
    lef.write_text(lef.read_text().replace("  CLASS BLOCK ;", "  CLASS BLOCK ;\n  DENSITY 3 ;"))
    with pytest.raises(abstract.AbstractError):
        abstract.check(lef, definition)
    assert abstract.main(["check", "--lef", str(lef), "--def", str(definition)]) == 1


# SDC view against its mode's record and its read-back

SOURCE = "\n".join([
    "create_clock\t-name\tclk\t-period\t869.5\tclk",
    "set_propagated_clock\tclk",
    "set_input_delay\t-clock\tclk\t-reference_pin\t{r[1]/CLK}\t-max\t350\t{tap[0]} {tap[1]}",
    "set_input_delay\t-clock\tclk\t-reference_pin\t{r[1]/CLK}\t-min\t0\t{tap[0]} {tap[1]}",
    "set_output_delay\t-clock\tclk\t-max\t390\tfault_pulse",
]) + "\n"

VIEW = """# header
create_clock -name clk -period 869.5000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r[1]/CLK}] [get_ports {tap[0]}]
set_input_delay 350.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r[1]/CLK}] [get_ports {tap[0]}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {r[1]/CLK}] [get_ports {tap[1]}]
set_input_delay 350.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r[1]/CLK}] [get_ports {tap[1]}]
set_output_delay 390.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {fault_pulse}]
set_max_delay -ignore_clock_latency\\
    -from [list [get_ports {a}]\\
           [get_ports {b}]] 869.5000
"""


def write_sdc_views(folder, view=VIEW, readback=None, log=""):
    logs = folder / "logs"
    logs.mkdir(exist_ok=True)
    (folder / "trough_cpc_func.sdc").write_text(view)
    (logs / "sdc_func.source.tsv").write_text(SOURCE)
    (logs / "sdc_func.readback.sdc").write_text(readback if readback is not None else view)
    (logs / "sdc_func.readback.log").write_text(log)
    (logs / "sdc_readback_func.log").write_text("[INFO XYZ-0001] session\n")


def test_sdc_view_passes(tmp_path):
    write_sdc_views(tmp_path)
    faults, summary = check_views.check_sdc(tmp_path, "func")
    assert faults == []
    assert "10 port delays on 3 ports" in summary


@pytest.mark.parametrize("old, new, expected", [
    ("set_input_delay 350.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r[1]/CLK}] [get_ports {tap[1]}]",
     "set_input_delay 362.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {r[1]/CLK}] [get_ports {tap[1]}]",
     "port delays differ"),
    ("-reference_pin [get_pins {r[1]/CLK}] [get_ports {tap[0]}]", "[get_ports {tap[0]}]", "port delays"),
    ("-period 869.5000", "-period 870.0000", "period"),
    ("set_propagated_clock [get_clocks {clk}]\n", "", "propagated"),
])
def test_sdc_view_fault_is_found(tmp_path, old, new, expected):
    assert old in VIEW
    write_sdc_views(tmp_path, view=VIEW.replace(old, new, 1))
    faults, _ = check_views.check_sdc(tmp_path, "func")
    assert any(expected in fault for fault in faults), faults


def test_sdc_read_back_with_warning_fails(tmp_path):
    write_sdc_views(tmp_path, log="[WARNING STA-0366] port 'x' not found.\n")
    faults, _ = check_views.check_sdc(tmp_path, "func")
    assert any("warnings or errors" in fault for fault in faults)


def test_sdc_read_back_that_differs_fails(tmp_path):
    write_sdc_views(tmp_path, readback=VIEW.replace("869.5000 [get_ports", "869.6000 [get_ports"))
    faults, _ = check_views.check_sdc(tmp_path, "func")
    assert any("read back" in fault for fault in faults)


def test_sdc_missing_record_fails(tmp_path):
    write_sdc_views(tmp_path)
    (tmp_path / "logs" / "sdc_func.source.tsv").unlink()
    with pytest.raises(OSError):
        check_views.check_sdc(tmp_path, "func")


# Liberty model against the block

LIB = """library (blk_SS) {
  type ("d") {
    base_type : array;
    bit_width : 4;
    bit_from : 3;
    bit_to : 0;
  }
  cell ("blk") {
    pg_pin("VDD") {
      pg_type : primary_power;
    }
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("q") {
      direction : output;
      timing() {
        related_pin : "clk";
      }
    }
    bus("d") {
      bus_type : d;
      direction : input;
      pin("d[3]") {
        direction : input;
      }
    }
  }
}
"""


def test_wrapper_has_every_port(tmp_path):
    (tmp_path / "blk.lib").write_text(LIB)
    text, count = check_liberty.wrapper(tmp_path / "blk.lib", "blk")
    assert count == 3
    assert "input [3:0] d;" in text and "output q;" in text and ".d(d)" in text
    assert "VDD" not in text


PATH = """Startpoint: {start} (input port clocked by clk)
Endpoint: {end} (rising edge-triggered flip-flop clocked by clk)

   Delay     Time   Description
-----------------------------------------------------------
   0.000    0.000   clock clk (rise edge)
 {launch:7.3f} {launch:8.3f}   clock network delay (propagated)
 350.000  673.476 v input external delay
          {arrival:.3f}   data arrival time

 869.500  869.500   clock clk (rise edge)
 {capture:7.3f} 1150.908   clock network delay (propagated)
 {credit:7.3f} 1124.908   clock reconvergence pessimism
         1107.193   data required time
-----------------------------------------------------------
          {slack:.3f}   slack (MET)
"""


def side_report(path, launch, capture, credit, slack_shift=0.0):
    """Paths whose slack counts as the timer counts it; the credit adds to setup and hold slack alike."""
    sections = []
    for group in check_liberty.GROUPS:
        for kind in ("max", "min"):
            slack = 100.0 + slack_shift + credit
            if group.endswith("inputs"):
                slack += -launch if kind == "max" else launch
            else:
                slack += capture if kind == "max" else -capture
            printed = credit if kind == "max" else -credit
            sections.append(f"== {group} {kind}\n" + PATH.format(start="p", end="e", launch=launch, capture=capture,
                                                                   credit=printed, arrival=400.0, slack=slack))
    path.write_text("\n".join(sections))


def test_model_within_tolerance_passes(tmp_path):
    side_report(tmp_path / "liberty_block_SS.rpt", launch=323.5, capture=275.0, credit=7.6)
    side_report(tmp_path / "liberty_model_SS.rpt", launch=0.0, capture=0.0, credit=0.0, slack_shift=2.0)
    lines, over = check_liberty.compare(tmp_path, ["SS"], 5.0)
    assert over == 0
    assert check_liberty.main(["compare", "--dir", str(tmp_path), "--corners", "SS", "--tolerance", "5"]) == 0


def test_model_over_tolerance_fails(tmp_path):
    side_report(tmp_path / "liberty_block_SS.rpt", launch=323.5, capture=275.0, credit=7.6)
    side_report(tmp_path / "liberty_model_SS.rpt", launch=0.0, capture=0.0, credit=0.0, slack_shift=6.0)
    _, over = check_liberty.compare(tmp_path, ["SS"], 5.0)
    assert over == 8
    assert check_liberty.main(["compare", "--dir", str(tmp_path), "--corners", "SS", "--tolerance", "5"]) == 1


def test_missing_path_fails(tmp_path):
    side_report(tmp_path / "liberty_block_SS.rpt", launch=323.5, capture=275.0, credit=7.6)
    (tmp_path / "liberty_model_SS.rpt").write_text("== tap_inputs max\nNo paths found.\n")
    assert check_liberty.main(["compare", "--dir", str(tmp_path), "--corners", "SS", "--tolerance", "5"]) == 1


# manifest

def git_repo(folder):
    subprocess.run(["git", "init", "-q", str(folder)], check=True)
    (folder / "a.txt").write_text("a\n")
    for args in (["add", "a.txt"], ["-c", "user.name=t", "-c", "user.email=t@t", "commit", "-q", "-m", "a"]):
        subprocess.run(["git", "-C", str(folder), *args], check=True)


def view_files(folder):
    names = ["blk.gds", "blk.lef", "blk.v", "blk_SS.lib", "blk_TT.lib", "blk_FF.lib", "blk_SS.spef",
             "blk_TT.spef", "blk_FF.spef", "blk_func.sdc", "blk_shift.sdc", "track_usage.rpt"]
    for name in names:
        (folder / name).write_text(name)
    return [str(folder / name) for name in names]


def test_manifest_names_commit_and_views(tmp_path):
    git_repo(tmp_path / "repo")
    views = view_files(tmp_path)
    out = tmp_path / "manifest.json"
    assert manifest.main(["--root", str(tmp_path / "repo"), "--run", "R1", "--views", *views, "--out", str(out)]) == 0
    record = json.loads(out.read_text())
    assert record["run"] == "R1" and record["dirty"] is False and len(record["commit"]) == 40
    assert {entry["view"] for entry in record["views"]} >= {"gds", "sdc_shift", "spef_FF", "track_usage"}
    (tmp_path / "repo" / "a.txt").write_text("b\n")
    assert manifest.main(["--root", str(tmp_path / "repo"), "--run", "R1", "--views", *views, "--out", str(out)]) == 0
    assert json.loads(out.read_text())["dirty"] is True


def test_manifest_fails_on_missing_or_empty_view(tmp_path):
    git_repo(tmp_path / "repo")
    views = view_files(tmp_path)
    out = tmp_path / "manifest.json"
    assert manifest.main(["--root", str(tmp_path), "--run", "R1", "--views", *views, "--out", str(out)]) == 1
    assert manifest.main(["--root", str(tmp_path / "repo"), "--run", "R1", "--views", *views[1:], "--out", str(out)]) == 1
    Path(views[0]).write_text("")
    assert manifest.main(["--root", str(tmp_path / "repo"), "--run", "R1", "--views", *views, "--out", str(out)]) == 1

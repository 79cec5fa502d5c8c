"""Tests of the threshold-voltage share on small DEF files."""

import importlib.util
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
_spec = importlib.util.spec_from_file_location("check_cells", ROOT / "flow" / "check_cells.py")
check_cells = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(check_cells)


def write_def(path, masters, declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN trough_cpc ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"COMPONENTS {len(masters) if declared is None else declared} ;"]
    lines += [f"- cell_{index} {master} + PLACED ( {index * 540} 0 ) N ;" for index, master in enumerate(masters)]
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")
    return path


def mix(slvt, lvt, fill=0):
    return (["BUFx2_ASAP7_75t_SL"] * slvt + ["NAND2xp5_ASAP7_75t_L"] * lvt
            + ["FILLER_ASAP7_75t_L"] * fill + ["TAPCELL_ASAP7_75t_L", "fakeram_256x64"])


def test_share_within_limit_passes(tmp_path, capsys):
    path = write_def(tmp_path / "final.def", mix(28, 72))
    assert check_cells.main(["--def", str(path)]) == 0
    assert "PASS cells_slvt: SLVT 28.0% of 100 logic cells" in capsys.readouterr().out


def test_share_over_limit_fails(tmp_path, capsys):
    path = write_def(tmp_path / "final.def", mix(29, 71))
    assert check_cells.main(["--def", str(path)]) == 1
    assert "FAIL cells_slvt: SLVT 29.0%" in capsys.readouterr().out


def test_fill_does_not_dilute_the_share(tmp_path, capsys):
    path = write_def(tmp_path / "final.def", mix(29, 71, fill=200))
    assert check_cells.main(["--def", str(path)]) == 1
    output = capsys.readouterr().out
    assert "with fill and tap the SLVT share would be 9.6%" in output
    assert "FAIL cells_slvt: SLVT 29.0% of 100 logic cells" in output


def test_unknown_cell_name_fails(tmp_path, capsys):
    path = write_def(tmp_path / "final.def", mix(10, 90) + ["NAND2xp5_other_kit"])
    assert check_cells.main(["--def", str(path)]) == 1
    assert "could not run: no threshold in the cell name NAND2xp5_other_kit" in capsys.readouterr().out


def test_short_or_missing_def_fails(tmp_path, capsys):
    path = write_def(tmp_path / "final.def", mix(10, 90), declared=500)
    assert check_cells.main(["--def", str(path)]) == 1
    assert "102 components read, 500 declared" in capsys.readouterr().out
    assert check_cells.main(["--def", str(tmp_path / "none.def")]) == 1
    assert "could not run" in capsys.readouterr().out

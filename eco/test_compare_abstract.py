"""Tests of the ECO's abstract comparison on small hand-written abstracts."""

import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent

spec = importlib.util.spec_from_file_location("compare_abstract", ROOT / "eco" / "compare_abstract.py")
compare_abstract = importlib.util.module_from_spec(spec)
spec.loader.exec_module(compare_abstract)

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
  OBS
    LAYER M2 ;
     RECT  0 0 20 10 ;
    LAYER M3 ;
     RECT  1 1 5 5 ;
  END
END blk
END LIBRARY
"""


def write(folder, name, text):
    path = folder / name
    path.write_text(text)
    return path


def test_equal_abstracts_pass(tmp_path):
    old = write(tmp_path, "old.lef", LEF)
    new = write(tmp_path, "new.lef", LEF)
    assert compare_abstract.main(["--old", str(old), "--new", str(new)]) == 0


def test_obstruction_change_is_listed_not_failed(tmp_path, capsys):
    old = write(tmp_path, "old.lef", LEF)
    new = write(tmp_path, "new.lef", LEF.replace("RECT  1 1 5 5 ;", "RECT  1 1 6 5 ;"))
    assert compare_abstract.main(["--old", str(old), "--new", str(new)]) == 0
    assert "change OBS M3: 1 rectangles in 1.0, 1 now (1 gone, 1 new)" in capsys.readouterr().out


@pytest.mark.parametrize("old_text, new_text, expected", [
    ("RECT  0 4.988 0.084 5.012 ;", "RECT  0 5.988 0.084 6.012 ;", "pin a: direction, use or shapes differ"),
    ("DIRECTION OUTPUT ;", "DIRECTION INOUT ;", "pin y: direction, use or shapes differ"),
    ("SIZE 20 BY 10 ;", "SIZE 20 BY 11 ;", "macro size"),
    ("  PIN y\n", "  PIN z\n", "pin y: missing"),
])
def test_pin_or_outline_change_fails(tmp_path, capsys, old_text, new_text, expected):
    old = write(tmp_path, "old.lef", LEF)
    new = write(tmp_path, "new.lef", LEF.replace(old_text, new_text).replace("END y\n", "END z\n") if "PIN z" in new_text
                else LEF.replace(old_text, new_text))
    assert compare_abstract.main(["--old", str(old), "--new", str(new)]) == 1
    assert expected in capsys.readouterr().out


def test_unreadable_abstract_fails(tmp_path):
    old = write(tmp_path, "old.lef", LEF)
    new = write(tmp_path, "new.lef", LEF.replace("END blk", "END other"))
    assert compare_abstract.main(["--old", str(old), "--new", str(new)]) == 1

"""Tests of the flow's CI checks on small report files."""

import importlib.util
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
_spec = importlib.util.spec_from_file_location("check_flow", ROOT / "flow" / "check_flow.py")
check_flow = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(check_flow)

TIMING = """== timing {corner}
setup_wns_ps {setup}
setup_tns_ps 0.0
setup_failing 0
hold_wns_ps {hold}
hold_tns_ps 0.0
hold_failing 0
"""

CHECKS = """== constraints
unmatched 0
unconstrained 0
== macros
macros 34
illegal 0
== supply
unconnected 0
grid_VDD joined
grid_VSS joined
== wiring
unrouted 0
wiring_faults 0
"""

CLOCK = """== clock {corner}
registers 54000 250.0 300.0
macros 34 260.0 290.0
gates 1600 150.0 240.0
insertion_ps 300.0
skew_ps 50.0
verdict PASS (insertion limit 380 ps, skew limit 60 ps)
"""


@pytest.fixture
def reports(tmp_path):
    (tmp_path / "final_SS.rpt").write_text(TIMING.format(corner="SS", setup=12.5, hold=30.1) + CHECKS)
    (tmp_path / "final_FF.rpt").write_text(TIMING.format(corner="FF", setup=200.0, hold=1.2))
    (tmp_path / "final_clock.rpt").write_text("".join(CLOCK.format(corner=c) for c in ("SS", "TT", "FF")))
    (tmp_path / "5_1_grt.rpt").write_text("== global_route\noverflow 0\n")
    (tmp_path / "6_eco_route.rpt").write_text("== route\nrouter_violations 0\n")
    return tmp_path


def run(folder, pending=None):
    args = ["--reports", str(folder)]
    if pending is not None:
        args += ["--pending", str(pending)]
    return check_flow.main(args)


def test_clean_reports_pass(reports):
    assert run(reports) == 0


def test_negative_hold_fails_and_pending_covers_it(reports, tmp_path, capsys):
    text = (reports / "final_FF.rpt").read_text().replace("hold_wns_ps 1.2", "hold_wns_ps -3.4")
    (reports / "final_FF.rpt").write_text(text + "path_min u_a/D (SDFHx1) 10.0 6.6 -3.4 (VIOLATED)\n")
    assert run(reports) == 1
    assert "FAIL flow_hold_FF: WNS -3.4 ps" in capsys.readouterr().out
    pending = tmp_path / "pending"
    pending.write_text("flow_hold_FF  three SRAM inputs short of hold\n")
    assert run(reports, pending) == 0
    assert "PENDING flow_hold_FF" in capsys.readouterr().out


def test_pending_row_that_passes_fails(reports, tmp_path, capsys):
    pending = tmp_path / "pending"
    pending.write_text("flow_drc  routing is not clean yet\n")
    assert run(reports, pending) == 1
    assert "FAIL flow_drc: passes, so its pending row must go" in capsys.readouterr().out


@pytest.mark.parametrize("name, old, new, key", [
    ("final_SS.rpt", "unconstrained 0", "unconstrained 2\nunconstrained_item fault_pulse", "flow_unconstrained"),
    ("final_SS.rpt", "unmatched 0", "unmatched 1", "flow_unmatched"),
    ("final_SS.rpt", "illegal 0", "illegal 1\nillegal_item u_ram: outside the core", "flow_macros"),
    ("final_SS.rpt", "grid_VSS joined", "grid_VSS broken", "flow_supply"),
    ("final_SS.rpt", "unrouted 0", "unrouted 4", "flow_unrouted"),
    ("5_1_grt.rpt", "overflow 0", "overflow 1\noverflow_item Horizontal congestion at (1, 2) - (3, 4)", "flow_overflow"),
    ("6_eco_route.rpt", "router_violations 0", "router_violations 7", "flow_drc"),
    ("final_SS.rpt", "setup_wns_ps 12.5", "setup_wns_ps -0.1", "flow_setup_SS"),
    ("final_clock.rpt", "verdict PASS", "verdict FAIL", "flow_clock_tree"),
])
def test_each_fault_fails(reports, capsys, name, old, new, key):
    path = reports / name
    path.write_text(path.read_text().replace(old, new, 1))
    assert run(reports) == 1
    assert f"FAIL {key}:" in capsys.readouterr().out


@pytest.mark.parametrize("name, old, new", [
    ("final_SS.rpt", "== wiring\n", ""),
    ("final_SS.rpt", "macros 34\n", "macros 34\nmacro_count 34\n"),
    ("final_FF.rpt", "hold_wns_ps 1.2", "hold_wns_ps n/a"),
])
def test_check_that_cannot_run_fails(reports, capsys, name, old, new):
    path = reports / name
    path.write_text(path.read_text().replace(old, new, 1))
    assert run(reports) == 1
    assert "could not run" in capsys.readouterr().out


def test_missing_report_fails(reports, capsys):
    (reports / "final_clock.rpt").unlink()
    assert run(reports) == 1
    assert "FAIL flow_clock_tree: could not run: final_clock.rpt is missing" in capsys.readouterr().out


@pytest.mark.parametrize("old, new, message", [
    ("macros 34 260.0 290.0", "macros 33 260.0 290.0", "33 of 34 SRAM clock pins on clk at SS"),
    ("gates 1600 150.0 240.0", "gates 0", "no gates on clk at SS"),
    ("registers 54000 250.0 300.0\nmacros 34 260.0 290.0\ngates 1600 150.0 240.0\ninsertion_ps 300.0\nskew_ps 50.0\n"
     "verdict PASS", "registers 54000 250.0 300.0\nmacros 34 230.0 290.0\ngates 1600 150.0 240.0\ninsertion_ps 300.0\n"
     "skew_ps 70.0\nverdict FAIL", "skew 70.0 ps at SS"),
    ("registers 54000 250.0 300.0\nmacros 34 260.0 290.0\ngates 1600 150.0 240.0\ninsertion_ps 300.0\nskew_ps 50.0\n"
     "verdict PASS", "registers 54000 340.0 385.0\nmacros 34 340.0 381.0\ngates 1600 150.0 240.0\ninsertion_ps 385.0\n"
     "skew_ps 45.0\nverdict FAIL", "insertion 385.0 ps at SS"),
])
def test_clock_tree_faults_fail(reports, capsys, old, new, message):
    path = reports / "final_clock.rpt"
    path.write_text(path.read_text().replace(old, new, 1))
    assert run(reports) == 1
    output = capsys.readouterr().out
    assert "FAIL flow_clock_tree:" in output
    assert message in output


def test_clock_tree_counts_gates_in_insertion(reports, capsys):
    # a gate later than every flop, as where a gate drives nothing
    path = reports / "final_clock.rpt"
    path.write_text(path.read_text().replace("gates 1600 150.0 240.0\ninsertion_ps 300.0",
                                             "gates 1600 150.0 390.0\ninsertion_ps 390.0", 1)
                    .replace("verdict PASS", "verdict FAIL", 1))
    assert run(reports) == 1
    assert "insertion 390.0 ps at SS" in capsys.readouterr().out


def test_clock_figures_that_disagree_with_arrivals_fail(reports, capsys):
    path = reports / "final_clock.rpt"
    path.write_text(path.read_text().replace("skew_ps 50.0", "skew_ps 20.0", 1))
    assert run(reports) == 1
    assert "could not run: clock SS states 300.0/20.0 ps, its arrivals give 300.0/50.0 ps" in capsys.readouterr().out


def test_only_runs_the_named_check(reports, capsys):
    path = reports / "final_FF.rpt"
    path.write_text(path.read_text().replace("hold_wns_ps 1.2", "hold_wns_ps -3.4"))
    assert check_flow.main(["--reports", str(reports), "--only", "flow_clock_tree"]) == 0
    output = capsys.readouterr().out
    assert "PASS flow_clock_tree" in output and "flow_hold_FF" not in output
    assert check_flow.main(["--reports", str(reports), "--only", "flow_clock"]) == 1
    assert "FAIL no such check: flow_clock" in capsys.readouterr().out

#!/usr/bin/env python3
"""Hold the routed Trough-CPC layout to what CI asks of the flow.

The checks read the reports of the flow's last stage (build/flow/reports):
final_SS.rpt and final_FF.rpt from flow/report.tcl, final_clock.rpt from
flow/clock_report.tcl, 5_1_grt.rpt from flow/global_route.tcl and
6_eco_route.rpt from flow/hold.tcl. A check fails
unless signoff/pending lists its key as a row `KEY  reason` (a key
without a colon, since these are the project's own checks).

keys:
  flow_unconstrained   an endpoint or port without a timing constraint
  flow_unmatched       a constraint whose object list matches nothing
  flow_macros          a macro that is unplaced, loose, outside the core,
                       off the grid or on another macro
  flow_supply          a supply pin off its net, or a grid that is not joined
  flow_unrouted        a signal net without wires, or a wiring fault
  flow_overflow        a gcell over capacity after global routing
  flow_drc             a violation left by the router
  flow_setup_SS, flow_setup_FF, flow_hold_SS, flow_hold_FF
                       negative slack at that corner
  flow_clock_tree      clk insertion over 380 ps or skew over 60 ps at a corner,
                       or a placed SRAM or a clock gate that the tree misses

A report, section or figure that is missing, or a line that is not
understood, fails the check that needs it. A pending row whose check
passes fails too, so that the list stays current. --only runs some of the
checks, as `make own_checks` does with the clock tree.
"""

import argparse
import re
import sys
from pathlib import Path

DESIGN = "trough_cpc"
CORNERS = ("SS", "FF")
CLOCK_CORNERS = ("SS", "TT", "FF")
INSERTION_LIMIT_PS = 380.0
SKEW_LIMIT_PS = 60.0

# the figures that each section may hold; *_item lines carry a name
SECTION_KEYS = {
    "timing": {"setup_wns_ps", "setup_tns_ps", "setup_failing", "hold_wns_ps", "hold_tns_ps",
               "hold_failing", "path_max", "path_min"},
    "constraints": {"unmatched", "unmatched_item", "unconstrained", "unconstrained_item"},
    "macros": {"macros", "illegal", "illegal_item"},
    "supply": {"unconnected", "unconnected_item", "grid_VDD", "grid_VSS"},
    "wiring": {"unrouted", "unrouted_item", "wiring_faults"},
    "global_route": {"overflow", "overflow_item"},
    "route": {"router_violations", "router_item"},
    "clock": {"registers", "macros", "gates", "insertion_ps", "skew_ps", "verdict"},
}


class ReportError(Exception):
    pass


def read_report(path):
    """Sections of a report: {(name, qualifier): {key: [values]}}."""
    path = Path(path)
    if not path.is_file():
        raise ReportError(f"{path.name} is missing")
    sections = {}
    name = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        if line.startswith("== "):
            words = line[3:].split()
            if not words or words[0] not in SECTION_KEYS:
                raise ReportError(f"{path.name}:{number}: unknown section '{line}'")
            name = words[0]
            current = sections.setdefault((name, " ".join(words[1:])), {})
            continue
        key, _, value = line.partition(" ")
        if name is None or key not in SECTION_KEYS[name]:
            raise ReportError(f"{path.name}:{number}: line not understood: '{line}'")
        current.setdefault(key, []).append(value.strip())
    return sections


def section(reports, name, qualifier=""):
    for report in reports:
        if (name, qualifier) in report:
            return report[(name, qualifier)]
    title = f"{name} {qualifier}".strip()
    raise ReportError(f"no section '{title}'")


def number(values, key):
    if key not in values:
        raise ReportError(f"no figure {key}")
    text = values[key][0].split()[0]
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"figure {key} is '{values[key][0]}', not a number") from None


def count_check(values, key, items, what):
    count = int(number(values, key))
    examples = [item for item in values.get(items, [])][:3]
    detail = f"{count} {what}" + (": " + "; ".join(examples) if examples else "")
    return count == 0, detail


def read_pending(path):
    rows = {}
    if path is None:
        return rows
    path = Path(path)
    if not path.is_file():
        return rows
    for line in path.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        key, _, reason = line.strip().partition(" ")
        if ":" not in key and key.startswith("flow_"):
            rows[key] = reason.strip()
    return rows


def run_checks(folder):
    """(key, passed, detail) for each check; a check that can't run fails."""
    folder = Path(folder)
    results = []

    def attempt(key, function):
        try:
            passed, detail = function()
        except ReportError as error:
            passed, detail = False, f"could not run: {error}"
        results.append((key, passed, detail))

    loaded = {}

    def report(name):
        if name not in loaded:
            loaded[name] = read_report(folder / name)
        return loaded[name]

    def slow():
        return [report("final_SS.rpt")]

    attempt("flow_unconstrained", lambda: count_check(
        section(slow(), "constraints"), "unconstrained", "unconstrained_item", "unconstrained endpoints or ports"))
    attempt("flow_unmatched", lambda: count_check(
        section(slow(), "constraints"), "unmatched", "unmatched_item", "constraints that match nothing"))

    def macros():
        values = section(slow(), "macros")
        if number(values, "macros") < 1:
            raise ReportError("no macro in the layout")
        passed, detail = count_check(values, "illegal", "illegal_item", "illegal macros")
        return passed, f"{int(number(values, 'macros'))} macros, {detail}"
    attempt("flow_macros", macros)

    def supply():
        values = section(slow(), "supply")
        passed, detail = count_check(values, "unconnected", "unconnected_item", "supply pins off their net")
        for net in ("VDD", "VSS"):
            state = values.get(f"grid_{net}", [None])[0]
            if state not in ("joined", "broken"):
                raise ReportError(f"no state of the {net} grid")
            if state == "broken":
                passed = False
                detail += f"; the {net} grid is not joined"
        return passed, detail
    attempt("flow_supply", supply)

    def wiring():
        values = section(slow(), "wiring")
        passed, detail = count_check(values, "unrouted", "unrouted_item", "unrouted nets")
        if "wiring_faults" in values:
            faults = int(number(values, "wiring_faults"))
            passed = passed and faults == 0
            detail += f", {faults} wiring faults"
        return passed, detail
    attempt("flow_unrouted", wiring)

    attempt("flow_overflow", lambda: count_check(
        section([report("5_1_grt.rpt")], "global_route"), "overflow", "overflow_item", "gcells over capacity"))
    attempt("flow_drc", lambda: count_check(
        section([report("6_eco_route.rpt")], "route"), "router_violations", "router_item", "router violations"))

    for side in ("setup", "hold"):
        for corner in CORNERS:
            def slack(side=side, corner=corner):
                values = section([report(f"final_{corner}.rpt")], "timing", corner)
                worst = number(values, f"{side}_wns_ps")
                total = number(values, f"{side}_tns_ps")
                failing = int(number(values, f"{side}_failing"))
                paths = values.get("path_max" if side == "setup" else "path_min", [])[:2]
                detail = f"WNS {worst:.1f} ps, TNS {total:.1f} ps, {failing} failing endpoints"
                if paths:
                    detail += ": " + "; ".join(" ".join(path.split()[:1] + path.split()[-2:]) for path in paths)
                return worst >= 0.0, detail
            attempt(f"flow_{side}_{corner}", slack)

    # Insertion is the latest arrival at a register, an SRAM or a clock gate,
    # and skew the spread over registers and SRAMs. A gate's own clock pin
    # sits inside the tree, well ahead of the flops behind it, so it counts
    # in insertion only; those flops count in both as registers.
    def clock_tree():
        placed = int(number(section(slow(), "macros"), "macros"))
        details = []
        faults = []
        for corner in CLOCK_CORNERS:
            values = section([report("final_clock.rpt")], "clock", corner)
            spans = {kind: sink_span(values, kind) for kind in ("registers", "macros", "gates")}
            if spans["macros"][0] != placed:
                faults.append(f"{spans['macros'][0]} of {placed} SRAM clock pins on clk at {corner}")
            for kind in ("registers", "gates"):
                if spans[kind][0] == 0:
                    faults.append(f"no {kind} on clk at {corner}")
            counted = [spans[kind] for kind in spans if spans[kind][0]]
            insertion = max(span[2] for span in counted)
            sinks = [spans[kind] for kind in ("registers", "macros") if spans[kind][0]]
            skew = max(span[2] for span in sinks) - min(span[1] for span in sinks) if sinks else 0.0
            stated = (number(values, "insertion_ps"), number(values, "skew_ps"))
            if abs(stated[0] - insertion) > 0.15 or abs(stated[1] - skew) > 0.15:
                raise ReportError(f"clock {corner} states {stated[0]:.1f}/{stated[1]:.1f} ps, "
                                  f"its arrivals give {insertion:.1f}/{skew:.1f} ps")
            verdict = values.get("verdict", [""])[0].split()[:1]
            within = insertion <= INSERTION_LIMIT_PS and skew <= SKEW_LIMIT_PS
            if verdict != ["PASS" if within else "FAIL"]:
                raise ReportError(f"clock {corner} verdict '{' '.join(verdict)}' disagrees with its figures")
            if insertion > INSERTION_LIMIT_PS:
                faults.append(f"insertion {insertion:.1f} ps at {corner}")
            if skew > SKEW_LIMIT_PS:
                faults.append(f"skew {skew:.1f} ps at {corner}")
            details.append(f"{corner} {insertion:.1f}/{skew:.1f} ps")
        detail = (f"insertion/skew {', '.join(details)} over {spans['registers'][0]} registers, "
                  f"{spans['macros'][0]} SRAMs and {spans['gates'][0]} gates")
        if faults:
            detail += "; " + "; ".join(faults)
        return not faults, detail
    attempt("flow_clock_tree", clock_tree)
    return results


def sink_span(values, kind):
    """(count, earliest, latest) of one kind of clock pin, in ps."""
    if kind not in values:
        raise ReportError(f"no {kind} line")
    words = values[kind][0].split()
    try:
        count = int(words[0])
        if count == 0 and len(words) == 1:
            return 0, 0.0, 0.0
        if len(words) != 3:
            raise ValueError
        return count, float(words[1]), float(words[2])
    except ValueError:
        raise ReportError(f"{kind} line '{values[kind][0]}' not understood") from None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--reports", required=True, help="the flow's report folder")
    parser.add_argument("--pending", help="signoff/pending")
    parser.add_argument("--only", nargs="+", metavar="KEY", help="run these checks alone")
    args = parser.parse_args(argv)

    pending = read_pending(args.pending)
    results = run_checks(args.reports)
    if args.only:
        unknown = set(args.only) - {key for key, _, _ in results}
        if unknown:
            print(f"FAIL no such check: {' '.join(sorted(unknown))}")
            return 1
        results = [result for result in results if result[0] in args.only]
        pending = {key: reason for key, reason in pending.items() if key in args.only}
    failed = 0
    for key, passed, detail in results:
        if passed and key in pending:
            print(f"FAIL {key}: passes, so its pending row must go ({detail})")
            failed += 1
        elif passed:
            print(f"PASS {key}: {detail}")
        elif key in pending and not detail.startswith("could not run"):
            print(f"PENDING {key}: {detail} ({pending[key]})")
        else:
            print(f"FAIL {key}: {detail}")
            failed += 1
    known = {key for key, _, _ in results}
    for key in sorted(set(pending) - known):
        print(f"FAIL {key}: pending row with no such check")
        failed += 1
    print(f"{failed} checks failed" if failed else "flow checks passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Prove a netlist of the flow equal to the RTL with eqcheck, by way of the synthesized netlist."""

import argparse
import re
import subprocess
import sys
from pathlib import Path

SCAN_OUTPUT = "scan_out"


def without_port(text, port):
    """The netlist with an output port turned into an inner wire."""
    head = re.search(r"\bmodule\s+\S+\s*\((.*?)\)\s*;", text, re.S)
    if not head:
        raise ValueError("no module header in the netlist")
    ports = [name.strip() for name in head.group(1).split(",")]
    if port not in ports:
        raise ValueError(f"the netlist has no port {port}")
    kept = ", ".join(name for name in ports if name != port)
    text = text[:head.start(1)] + kept + text[head.end(1):]
    declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
    text, count = declaration.subn(lambda m: f"{m.group(1)}wire{m.group(2) or ''} {port};", text, count=1)
    if count != 1:
        raise ValueError(f"no output declaration of {port}")
    return text


def quoted(paths):
    return "[" + ", ".join(f"'{path}'" for path in paths) + "]"


def copy_without_scan_outputs(source, target):
    target.write_text(without_port(Path(source).read_text(), SCAN_OUTPUT))


def run_job(folder, name, lines):
    """Run one job in its folder; the verdict line and whether it proved."""
    (folder / "job.yaml").write_text("\n".join(lines) + "\n")
    result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=folder, capture_output=True, text=True)
    (folder / "run.log").write_text(result.stdout + result.stderr)
    verdict = [line for line in (result.stdout + result.stderr).splitlines() if "Verdict:" in line]
    print(f"{name}: " + (verdict[-1].split("[eqcheck] ", 1)[-1] if verdict else "no verdict line from eqcheck"))

    # Only exit 0 is a proof; 2 is no answer, which a fault can end in too.
    if result.returncode != 0:
        print(f"FAIL eqcheck {name}: exit {result.returncode}, see {folder / 'run.log'}")
        return False
    return True


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True, help="the layout's netlist")
    parser.add_argument("--synth-netlist", required=True, help="the netlist that the layout was built from")
    parser.add_argument("--rtl", nargs="+", required=True)
    parser.add_argument("--hints", help="hints.lec from synthesis")
    parser.add_argument("--cell-libs", nargs="+", required=True)
    parser.add_argument("--macro-libs", nargs="+", required=True)
    parser.add_argument("--threads", type=int, default=8)
    parser.add_argument("--wall", type=int, default=1800, help="budget_wall_s of each job")
    parser.add_argument("--reset-cycles", type=int, default=8,
                        help="clocks of reset, enough for the reset synchronizers")
    args = parser.parse_args(argv)

    # eqcheck refuses paths through a symbolic link and inputs in its own
    # folder, so each job runs in a real folder with its inputs one below.
    out = Path(args.out).resolve()
    rtl_job = out / "rtl"
    layout_job = out / "layout"
    for folder in (rtl_job, layout_job):
        (folder / "in").mkdir(parents=True, exist_ok=True)
    libraries = f"liberty_files: {quoted(args.cell_libs + args.macro_libs)}"

    # reference: the RTL without the scan outputs, which the RTL ties low
    reference = [
        "gatesyn", "ref", "--top", args.top, "--remove-port", SCAN_OUTPUT,
        *[word for lib in args.cell_libs + args.macro_libs for word in ("--lib", lib)],
        "-o", str(rtl_job / "in" / "ref.v"), "--findings", str(rtl_job / "in" / "ref.findings"), *args.rtl,
    ]
    result = subprocess.run(reference, cwd=rtl_job, capture_output=True, text=True)
    (rtl_job / "ref.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print(result.stdout + result.stderr, end="")
        print(f"FAIL eqcheck: the reference could not be written (exit {result.returncode})")
        return 1

    # both netlists without the scan outputs
    try:
        copy_without_scan_outputs(args.synth_netlist, rtl_job / "in" / "net.v")
        copy_without_scan_outputs(args.synth_netlist, layout_job / "in" / "synth.v")
        copy_without_scan_outputs(args.netlist, layout_job / "in" / "net.v")
    except (OSError, ValueError) as error:
        print(f"FAIL eqcheck: {error}")
        return 1
    hints = []
    if args.hints:
        (rtl_job / "in" / "hints.lec").write_text(Path(args.hints).read_text())
        hints = ["in/hints.lec"]

    # The proof is split at the synthesized netlist. Against the RTL eqcheck
    # pairs registers by behaviour, and with the layout's scan flops it found
    # no relation in 22 minutes. The layout keeps every register's name, so
    # the second job pairs them strictly by name, and the two jobs together
    # prove the layout's netlist equal to the RTL after the reset.

    # the synthesized netlist against the RTL, after eight clocks of both
    # resets, which pass the two-flop reset synchronizers
    proved = run_job(rtl_job, "RTL against synthesis", [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        libraries,
        "mode: reset",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [clk, link_clk]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "reset: {rst_n: 0, link_rst_n: 0}",
        f"reset_cycles: {args.reset_cycles}",
        "clock_gates: as_enables",
        f"hints: {quoted(hints)}",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ])

    # the layout against synthesis, register by register and gate for gate
    # at the clock gates
    proved &= run_job(layout_job, "synthesis against layout", [
        "input_paths:",
        "  - ['in/synth.v']",
        "  - ['in/net.v']",
        f"verilog_design1_top: {args.top}",
        f"verilog_design2_top: {args.top}",
        libraries,
        "registers: paired",
        "clock: [clk, link_clk]",
        "control_rule: off",
        "constants: {scan_en: 0}",
        "clock_gates: as_cells",
        "ignored_cells: ['FILLER*', 'TAPCELL*']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ])

    if not proved:
        return 1
    print("PASS eqcheck: the netlist equals the RTL with scan_en at 0")
    return 0


if __name__ == "__main__":
    sys.exit(main())

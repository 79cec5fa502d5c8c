"""Tests of the gate-level checks on small netlists with trough_cpc's ports.

The chain trace runs in Python alone. The two benches run through
`make -f tools/checks.mk`, on the simulator and the kit's cell models, in a
few seconds each.
"""

import importlib.util
import os
import subprocess
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parent.parent
_spec = importlib.util.spec_from_file_location("netlist_sim", ROOT / "flow" / "netlist_sim.py")
netlist_sim = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(netlist_sim)

KIT = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/verilog/stdcell"
CHAINS = 56

PORTS = """ input clk;
 input rst_n;
 input tap_req_valid;
 input [127:0] tap_req_flit;
 input tap_snp_valid;
 input [95:0] tap_snp_flit;
 input tap_rsp_valid;
 input [63:0] tap_rsp_flit;
 input tap_dat_valid;
 input [63:0] tap_dat_hdr;
 output fault_pulse;
 input link_clk;
 input link_rst_n;
 input link_rx_valid;
 input [31:0] link_rx_data;
 output link_rx_ready;
 output link_tx_valid;
 output [31:0] link_tx_data;
 input link_tx_ready;
 input scan_en;
 input [55:0] scan_in;
 output [55:0] scan_out;
"""


def make_netlist(fault_reset=True, fault_driver=True, se_low=None, cut=None, swap=None):
    """A trough_cpc of 56 short chains. Chain 0 holds the two link flops on
    link_clk, chain 1 the fault_pulse flop, and chain 2 sits behind a clock
    gate that only scan_en opens."""
    names = ["clk", "rst_n", "tap_req_valid", "tap_req_flit", "tap_snp_valid", "tap_snp_flit",
             "tap_rsp_valid", "tap_rsp_flit", "tap_dat_valid", "tap_dat_hdr", "fault_pulse",
             "link_clk", "link_rst_n", "link_rx_valid", "link_rx_data", "link_rx_ready",
             "link_tx_valid", "link_tx_data", "link_tx_ready", "scan_en", "scan_in", "scan_out"]
    cells = [" TIELOx1_ASAP7_75t_L tie_low (.L(zero));",
             " ICGx1_ASAP7_75t_L gate (.CLK(clk), .ENA(zero), .SE(scan_en), .GCLK(gated_clk));"]
    for bit in range(32):
        cells.append(f" TIELOx1_ASAP7_75t_L tie_data_{bit} (.L(link_tx_data[{bit}]));")

    # functional inputs of the named flops
    cells.append(" AND2x2_ASAP7_75t_L rx_and (.A(link_rst_n), .B(link_rx_valid), .Y(rx_d));")
    cells.append(" AND2x2_ASAP7_75t_L tx_and (.A(link_rst_n), .B(link_tx_ready), .Y(tx_d));")
    if fault_reset:
        cells.append(" AND2x2_ASAP7_75t_L fault_and (.A(rst_n), .B(tap_req_valid), .Y(fault_d));")
    else:
        cells.append(" INVx1_ASAP7_75t_L fault_toggle (.A(fault_qn), .Y(fault_d));")
    cells.append(" INVx1_ASAP7_75t_L rx_out (.A(rx_qn), .Y(link_rx_ready));")
    cells.append(" INVx1_ASAP7_75t_L tx_out (.A(tx_qn), .Y(link_tx_valid));")
    if fault_driver:
        cells.append(" INVx1_ASAP7_75t_L fault_out (.A(fault_qn), .Y(fault_pulse));")

    flops = 0
    for chain in range(CHAINS):
        length = 2 if chain in (0, 1) else 1 + chain % 4
        net = f"scan_in[{chain}]"
        for position in range(length):
            name = f"chain{chain}_flop{position}"
            clock = "link_clk" if chain == 0 else "gated_clk" if chain == 2 else "clk"
            data = f"tap_snp_flit[{flops % 96}]"
            qn = f"{name}_qn"
            if chain == 0:
                data, qn = (("rx_d", "rx_qn"), ("tx_d", "tx_qn"))[position]
            elif chain == 1 and position == 0:
                data, qn = "fault_d", "fault_qn"
            enable = "zero" if se_low == (chain, position) else "scan_en"
            scan = "zero" if cut == (chain, position) else net
            cells.append(f" SDFHx1_ASAP7_75t_L {name} (.CLK({clock}), .D({data}), .SE({enable}), "
                         f".SI({scan}), .QN({qn}));")
            flops += 1
            if position % 2:
                cells.append(f" INVx1_ASAP7_75t_SL {name}_link (.A({qn}), .Y({name}_si));")
            else:
                cells.append(f" BUFx2_ASAP7_75t_L {name}_link (.A({qn}), .Y({name}_si));")
            net = f"{name}_si"
        cells.append(f" BUFx2_ASAP7_75t_L scan_out_buffer_{chain} (.A({net}), .Y(scan_out[{chain}]));")
    text = "module trough_cpc (" + ",\n    ".join(names) + ");\n" + PORTS + "\n" + "\n".join(cells) + "\nendmodule\n"
    if swap:
        first, second = swap
        text = text.replace(f".SI({first})", ".SI(SWAP)").replace(f".SI({second})", f".SI({first})")
        text = text.replace(".SI(SWAP)", f".SI({second})")
    return text


def trace(tmp_path, text):
    path = tmp_path / "final.v"
    path.write_text(text)
    design = netlist_sim.read_netlist(path)
    return netlist_sim.trace_chains(design, netlist_sim.kit_ports(KIT))


def test_trace_gives_lengths_and_polarity(tmp_path):
    chains = trace(tmp_path, make_netlist())
    assert len(chains) == CHAINS
    assert chains[0] == (2, 1)
    assert chains[3] == (4, 0)
    assert chains[4] == (1, 1)


@pytest.mark.parametrize("change, message", [
    ({"cut": (7, 2)}, "chain 7 ends at nothing"),
    ({"swap": ("chain5_flop0_si", "chain5_flop1_si")}, "chain 5"),
    ({"swap": ("scan_in[9]", "scan_in[10]")}, "chain 9 ends at scan_out[10]"),
])
def test_trace_fails_on_a_broken_chain(tmp_path, change, message):
    with pytest.raises(netlist_sim.NetlistError, match=message.replace("[", r"\[").replace("]", r"\]")):
        trace(tmp_path, make_netlist(**change))


def test_trace_fails_on_a_flop_in_no_chain(tmp_path):
    text = make_netlist().replace("endmodule", " SDFHx1_ASAP7_75t_L stray (.CLK(clk), .D(zero), .SE(scan_en), "
                                               ".SI(zero), .QN(stray_qn));\nendmodule")
    with pytest.raises(netlist_sim.NetlistError, match="1 scan flops in no chain, such as stray"):
        trace(tmp_path, text)


def test_unreadable_statement_fails(tmp_path):
    text = make_netlist().replace("endmodule", " assign scan_out[3] = scan_in[3];\nendmodule")
    with pytest.raises(netlist_sim.NetlistError, match="assign statements are not read"):
        trace(tmp_path, text)


def test_cell_models_wrap_rvt_and_delay_flops(tmp_path):
    (tmp_path / "final.v").write_text(make_netlist())
    out = tmp_path / "cells.v"
    assert netlist_sim.main(["cells", "--netlist", str(tmp_path / "final.v"), "--kit", str(KIT),
                             "--skip", "ICGx1_ASAP7_75t_L", "--out", str(out)]) == 0
    text = out.read_text()
    assert "module INVx1_ASAP7_75t_SL (Y, A);" in text
    assert "module ICGx1_ASAP7_75t_L" not in text
    assert "assign #1ps QN = QN_model;" in text


def run_make(tmp_path, target, text, *settings):
    netlist = tmp_path / "final.v"
    netlist.write_text(text)
    result = subprocess.run(
        ["make", "--no-print-directory", "-f", str(ROOT / "tools" / "checks.mk"), target,
         f"FINAL_NETLIST={netlist}", f"CHECKS_OUT={tmp_path / 'checks'}", "SIM_THREADS=2", "SIM_WALL=300", *settings],
        cwd=ROOT, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def test_x_after_reset_passes_when_every_control_flop_is_reset(tmp_path):
    code, output = run_make(tmp_path, "sim_x_after_reset", make_netlist())
    assert code == 0, output
    assert "PASS x_after_reset:" in output


@pytest.mark.parametrize("change", [{"fault_reset": False}, {"fault_driver": False}])
def test_x_after_reset_fails_on_an_unknown_control_output(tmp_path, change):
    code, output = run_make(tmp_path, "sim_x_after_reset", make_netlist(**change))
    assert code != 0
    assert "fault_pulse is" in output
    assert "FAIL sim_x_after_reset" in output


def test_scan_shift_passes_through_every_chain(tmp_path):
    code, output = run_make(tmp_path, "sim_scan_shift", make_netlist())
    assert code == 0, output
    assert "PASS scan_shift: 56 chains" in output


def test_scan_shift_fails_where_a_flop_does_not_shift(tmp_path):
    # the trace still finds the chain, but the flop takes D in shift
    code, output = run_make(tmp_path, "sim_scan_shift", make_netlist(se_low=(11, 1)))
    assert code != 0
    assert "PASS scan_trace" in output
    assert "chain 11: scan_out is" in output
    assert "FAIL sim_scan_shift" in output


def test_scan_shift_fails_on_a_cut_chain(tmp_path):
    code, output = run_make(tmp_path, "sim_scan_shift", make_netlist(cut=(20, 0)))
    assert code != 0
    assert "FAIL scan_trace: could not run: chain 20" in output


def test_bench_that_cannot_run_fails(tmp_path):
    code, output = run_make(tmp_path, "sim_x_after_reset", make_netlist(), "SIM=no_such_simulator")
    assert code != 0
    assert "FAIL sim_x_after_reset: the simulator ended with status 127" in output
    text = make_netlist().replace("scan_out_buffer_0 (.A(", "scan_out_buffer_0 (.FOO(zero), .A(")
    code, output = run_make(tmp_path, "sim_x_after_reset", text)
    assert code != 0
    assert "FAIL sim_x_after_reset" in output

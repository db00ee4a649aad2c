#!/usr/bin/env python3
"""Runs the plain SDC writer and scripts/check_handoff_sdc.py on a small made-up block with two clock
branches, a clock gate, case analysis, derates and exceptions. The check must pass on the written files
and fail on each bad one: a plain SDC that sources a file, calls a procedure or sets a variable, one that
names a missing pin or port, one with a budget or a reference pin changed, one without propagated clocks,
a hand-off SPEF scaled twice and one in the flow's scaled unit. scripts/scale_spef.py must fail on a line
that it cannot read.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
TOP = "handoff_toy"
SCALE = 1.12

INPUTS = ["clk", "rst_n", "test_mode", "scan_en", "en", "d[0]", "d[1]"]
OUTPUTS = ["q[0]", "q[1]", "flag"]

# instance, cell, pins; the output pin comes first
CELLS = [
    ("u_root", "sg13g2_buf_4", {"X": "clk_root", "A": "clk"}),
    ("u_clock_a", "sg13g2_buf_2", {"X": "clk_a", "A": "clk_root"}),
    ("u_clock_b", "sg13g2_buf_2", {"X": "clk_b", "A": "clk_root"}),
    ("u_clock_c", "sg13g2_buf_2", {"X": "clk_c", "A": "clk_b"}),
    ("u_gate", "sg13g2_lgcp_1", {"GCLK": "gclk", "CLK": "clk_root", "GATE": "en_q"}),
    ("u_reset", "sg13g2_buf_2", {"X": "rst_b", "A": "rst_n"}),
    ("u_enable", "sg13g2_dfrbpq_1", {"Q": "en_q", "CLK": "clk_a", "D": "en", "RESET_B": "rst_b"}),
    ("u_ff0", "sg13g2_dfrbpq_1", {"Q": "ff0_q", "CLK": "clk_a", "D": "d[0]", "RESET_B": "rst_b"}),
    ("u_in1", "sg13g2_buf_1", {"X": "d1_b", "A": "d[1]"}),
    ("u_ff1", "sg13g2_dfrbpq_1", {"Q": "ff1_q", "CLK": "clk_a", "D": "d1_b", "RESET_B": "rst_b"}),
    ("u_mux", "sg13g2_mux2_1", {"X": "mux_x", "A0": "ff1_q", "A1": "ff0_q", "S": "scan_en"}),
    ("u_ff2", "sg13g2_dfrbpq_1", {"Q": "ff2_q", "CLK": "clk_c", "D": "mux_x", "RESET_B": "rst_b"}),
    ("u_ff3", "sg13g2_dfrbpq_1", {"Q": "ff3_q", "CLK": "clk_c", "D": "ff2_q", "RESET_B": "rst_b"}),
    ("u_ff4", "sg13g2_dfrbpq_1", {"Q": "ff4_q", "CLK": "gclk", "D": "ff1_q", "RESET_B": "rst_b"}),
    ("u_q0", "sg13g2_buf_2", {"X": "q[0]", "A": "ff3_q"}),
    ("u_q1", "sg13g2_buf_1", {"X": "q[1]", "A": "ff1_q"}),
    ("u_flag", "sg13g2_and2_1", {"X": "flag", "A": "ff4_q", "B": "test_mode"}),
]
# wire length of a net in units of 4 fF and 150 ohm a node; the second clock branch is the longest
LENGTH = {"clk_b": 6, "clk_c": 8, "clk_root": 3, "mux_x": 4, "q[0]": 5, "ff1_q": 4}
COUPLED = [("ff1_q", "ff2_q", 0.002), ("mux_x", "ff0_q", 0.0015)]

CONSTRAINTS = """\
create_clock -name clk -period 5.0 [get_ports clk]
create_generated_clock -name gated -source [get_ports clk] -divide_by 1 [get_pins u_gate/GCLK]
set_clock_uncertainty -setup 0.2 [get_clocks {clk gated}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk gated}]

set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_pins u_mux/S]

set_driving_cell -lib_cell sg13g2_buf_4 [all_inputs]
set_load 0.020 [all_outputs]
set_max_fanout 8 [current_design]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk]
set_input_delay {*}$core -max 1.5 [get_ports {d[*] en}]
set_input_delay {*}$core -min 0.0 [get_ports {d[*] en}]
set_output_delay {*}$core -max 2.0 [get_ports {q[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {q[*]}]
set gated [at_mean_arrival gated]
set_output_delay {*}$gated -max 2.0 [get_ports flag]
set_output_delay {*}$gated -min 0.0 [get_ports flag]

set_max_delay 3.0 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4.0 -from [get_ports en] -to [get_cells u_enable]
set_false_path -hold -from [get_ports rst_n]
set_multicycle_path -setup 2 -end -from [get_cells u_ff1] -to [get_cells u_ff4]
set_multicycle_path -hold 1 -end -from [get_cells u_ff1] -to [get_cells u_ff4]
"""
# what the written file must hold for the constraints above
EXPECTED = ["create_generated_clock", "set_propagated_clock", "set_case_analysis", "set_timing_derate", "set_max_delay",
            "set_false_path", "set_multicycle_path", "set_load", "set_driving_cell", "set_max_fanout", "-reference_pin",
            "-ignore_clock_latency"]


def netlist():
    lines = [f"module {TOP} (clk, rst_n, test_mode, scan_en, en, d, q, flag);"]
    lines += ["  input clk;", "  input rst_n;", "  input test_mode;", "  input scan_en;", "  input en;", "  input [1:0] d;",
              "  output [1:0] q;", "  output flag;"]
    ports = set(INPUTS + OUTPUTS)
    wires = sorted({net for _, _, pins in CELLS for net in pins.values()} - ports)
    lines += [f"  wire {wire};" for wire in wires]
    for name, cell, pins in CELLS:
        lines.append(f"  {cell} {name} (" + ", ".join(f".{pin}({net})" for pin, net in pins.items()) + ");")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def spef():
    nets = {}
    for name, cell, pins in CELLS:
        for index, (pin, net) in enumerate(pins.items()):
            entry = nets.setdefault(net, {"driver": None, "loads": []})
            node = (f"{name}:{pin}", "O" if index == 0 else "I", cell)
            if index == 0:
                entry["driver"] = node
            else:
                entry["loads"].append(node)
    for port in INPUTS:
        nets[port]["driver"] = (port, "I", None)
    for port in OUTPUTS:
        nets[port]["loads"].append((port, "O", None))
    coupling = {}
    for first, second, value in COUPLED:
        coupling.setdefault(first, []).append((second, value))
        coupling.setdefault(second, []).append((first, value))
    lines = ['*SPEF "ieee 1481-1999"', f'*DESIGN "{TOP}"', '*DATE ""', '*VENDOR ""', '*PROGRAM "test_handoff_sdc.py"',
             '*VERSION "1"', '*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"', "*DIVIDER /", "*DELIMITER :",
             "*BUS_DELIMITER []", "*T_UNIT 1 NS", "*C_UNIT 1 PF", "*R_UNIT 1 OHM", "*L_UNIT 1 HENRY", "", "*PORTS"]
    lines += [f"{port} I" for port in INPUTS] + [f"{port} O" for port in OUTPUTS] + [""]
    for net, entry in sorted(nets.items()):
        length = LENGTH.get(net, 1)
        nodes = [entry["driver"], *entry["loads"]]
        ground = [(node[0], 0.004 * length / len(nodes)) for node in nodes] + [(f"{net}:1", 0.004 * length)]
        couples = [(f"{net}:1", f"{other}:1", value) for other, value in coupling.get(net, [])]
        total = sum(value for _, value in ground) + sum(value for *_, value in couples)
        lines += [f"*D_NET {net} {total:.6g}", "*CONN"]
        for node, direction, cell in nodes:
            lines.append(f"*P {node} {direction}" if cell is None else f"*I {node} {direction} *D {cell}")
        lines.append("*CAP")
        count = 0
        for node, value in ground:
            count += 1
            lines.append(f"{count} {node} {value:.6g}")
        for first, second, value in couples:
            count += 1
            lines.append(f"{count} {first} {second} {value:.6g}")
        lines.append("*RES")
        lines.append(f"1 {entry['driver'][0]} {net}:1 {150.0 * length:.6g}")
        for index, (node, _, _) in enumerate(entry["loads"], 2):
            lines.append(f"{index} {net}:1 {node} {150.0 * length:.6g}")
        lines += ["*END", ""]
    return "\n".join(lines)


def scaled_twice(text):
    # every capacitance of the hand-off SPEF once more by the corner's scale
    lines = []
    section = None
    for line in text.splitlines():
        if line.startswith("*"):
            section = line.split()[0]
        elif section == "*CAP" and line.strip():
            words = line.split()
            line = " ".join(words[:-1] + [f"{float(words[-1]) * SCALE:.9g}"])
        lines.append(line)
    return "\n".join(lines) + "\n"


def run(command, log, env=None):
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT)
    return result.returncode, Path(log).read_text()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--lib", required=True, help="the kit's slow cell Liberty")
    parser.add_argument("--lef", action="append", required=True, help="the kit's technology and cell LEF")
    parser.add_argument("--openroad", default="openroad")
    options = parser.parse_args()
    out = options.out.resolve()
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    failures = []

    # the block, its constraints and its parasitics
    design = out / f"{TOP}.v"
    design.write_text(netlist())
    constraints = out / f"{TOP}.func.sdc"
    constraints.write_text(CONSTRAINTS)
    nominal = out / "nominal.spef"
    nominal.write_text(spef())
    flow_spef = out / "flow_slow.spef"
    flow_spef.write_text(nominal.read_text().replace("*C_UNIT 1 PF", f"*C_UNIT {SCALE} PF"))
    settings = out / "settings.tcl"
    settings.write_text(f"set wire_scales {{slow {SCALE} fast 0.88}}\n")

    # the hand-off SPEF and the plain SDC
    handoff_spef = out / f"{TOP}_slow.spef"
    code, text = run([sys.executable, "scripts/scale_spef.py", "--spef", str(nominal), "--corner", "slow",
                      "--settings", str(settings), "--out", str(handoff_spef)], out / "scale.log")
    if code:
        print(text)
        sys.exit("test_handoff_sdc: FAIL scale_spef.py fails on the block's SPEF")
    plain = out / "good" / f"{TOP}.func.slow.sdc"
    plain.parent.mkdir()
    env = dict(os.environ, HANDOFF_TOP=TOP, HANDOFF_MODE="func", HANDOFF_CORNER="slow", HANDOFF_NETLIST=str(design),
               HANDOFF_LEFS=" ".join(options.lef), HANDOFF_LIBS=options.lib, HANDOFF_SPEF=str(handoff_spef),
               HANDOFF_SDC=str(constraints), HANDOFF_OUT=str(plain))
    code, text = run(options.openroad.split() + ["-no_init", "-no_splash", "-exit", "scripts/plain_sdc.tcl"],
                     out / "plain_sdc.log", env)
    if code or not plain.is_file():
        print(text)
        sys.exit("test_handoff_sdc: FAIL the writer gives no plain SDC for the block")
    written = plain.read_text()
    missing = [word for word in EXPECTED if word not in written]
    if missing:
        failures.append(f"the plain SDC leaves out {', '.join(missing)}")
    if "at_mean_arrival" in written or re.search(r"^\s*source\b", written, re.M):
        failures.append("the plain SDC still calls the helper")

    # made-up sign-off figures, named after the library corner as sign-off names them, for the gap line
    report = out / "report.json"
    report.write_text('{"figures": {"setup_slack_func_slow_1p08V_125C_ns": 1.0, "hold_slack_func_slow_1p08V_125C_ns": 0.0}}\n')

    def check(name, sdc_text, spef_text=None):
        folder = out / name
        folder.mkdir(exist_ok=True)
        (folder / plain.name).write_text(sdc_text)
        (folder / handoff_spef.name).write_text(spef_text if spef_text is not None else handoff_spef.read_text())
        return run([sys.executable, "scripts/check_handoff_sdc.py", "--level", TOP, "--netlist", str(design),
                    *sum((["--lef", lef] for lef in options.lef), []), "--lib", f"slow={options.lib}",
                    "--constraints", f"func={constraints}", "--plain", str(folder / f"{TOP}.MODE.CORNER.sdc"),
                    "--handoff-spef", str(folder / f"{TOP}_CORNER.spef"), "--flow-spef", str(out / "flow_CORNER.spef"),
                    "--corner", "slow", "--signoff-report", str(report), "--openroad", options.openroad,
                    "--jobs", "2", "--timeout", "300", "--out", str(folder / "check")], folder / "check.log")

    code, text = check("good", written)
    if code or "handoff_sdc: PASS" not in text:
        failures.append(f"the check fails on the written files:\n{text}")
    if not re.search(r"setup \S+ here, 1\.0000 at sign-off, gap [-+]\d", text):
        failures.append(f"the check gives no gap to the made-up sign-off figure:\n{text}")

    # planted faults, each with the words that its failure must give
    # a register of the other clock branch in place of the one that the helper chose for clk
    reference = re.search(r"-clock \[get_clocks \{clk\}\] .*-reference_pin \[get_pins \{(\w+)/CLK\}\]", written)
    if not reference:
        sys.exit("test_handoff_sdc: FAIL the plain SDC has no reference pin for clk")
    other = "u_ff2" if reference.group(1) in ("u_enable", "u_ff0", "u_ff1") else "u_ff0"
    budget = re.search(r"^(set_input_delay )1\.5000( .* -max .*\[get_ports \{d\[0\]\}\])$", written, re.M)
    if not budget:
        sys.exit("test_handoff_sdc: FAIL the plain SDC has no -max input delay of 1.5 on d[0]")
    nominal_values = nominal.read_text()
    faults = [
        ("sources", written + "source /opt/signoff/sdc.tcl\n", None, "source is not an SDC command"),
        ("procedure", written.replace("-clock [get_clocks {clk}]", "{*}[at_mean_arrival clk]", 1), None,
         "at_mean_arrival is not an object query"),
        ("variable", "set period 5.0\n" + written.replace("-period 5.0000", "-period $period"), None,
         "set is not an SDC command"),
        ("missing_pin", written.replace(f"{reference.group(1)}/CLK", "u_nothing/CLK", 1), None, "not found"),
        ("missing_port", written + "set_load -pin_load 0.0200 [get_ports {q_spare}]\n", None, "not found"),
        ("budget", written[:budget.start()] + budget.group(1) + "1.5100" + budget.group(2) + written[budget.end():], None,
         "port d[0] setup slack"),
        ("reference_pin", written.replace(f"{{{reference.group(1)}/CLK}}", f"{{{other}/CLK}}"), None, "port d[0] setup slack"),
        ("ideal_clock", re.sub(r"^set_propagated_clock .*\n", "", written, flags=re.M), None,
         "plain SDC against the constraints: port"),
        ("spef_scaled_twice", None, scaled_twice(handoff_spef.read_text()), "hand-off SPEF against the flow's corner SPEF"),
        ("spef_unit", None, nominal_values.replace("*C_UNIT 1 PF", f"*C_UNIT {SCALE} PF"), "not a plain unit of 1"),
    ]
    for name, sdc_text, spef_text, words in faults:
        code, text = check(name, written if sdc_text is None else sdc_text, spef_text)
        if not code or words not in text:
            failures.append(f"{name}: the check {'passes' if not code else 'fails without the words ' + repr(words)}:\n{text}")
        else:
            print(f"test_handoff_sdc: {name}: fails as it must")

    # a SPEF line that scale_spef.py cannot read
    bad = out / "unreadable.spef"
    bad.write_text(nominal_values.replace("*RES\n", "*RES\n1 u_root:X\n", 1))
    code, text = run([sys.executable, "scripts/scale_spef.py", "--spef", str(bad), "--corner", "slow", "--settings",
                      str(settings), "--out", str(out / "unreadable_slow.spef")], out / "unreadable.log")
    if not code or "FAIL" not in text or (out / "unreadable_slow.spef").exists():
        failures.append(f"scale_spef.py does not fail on an unreadable line:\n{text}")
    else:
        print("test_handoff_sdc: unreadable SPEF line: fails as it must")

    for failure in failures:
        print(f"test_handoff_sdc: FAIL {failure}")
    print(f"test_handoff_sdc: {'FAIL' if failures else 'PASS'}: {len(faults) + 1} planted faults; logs in {out}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()

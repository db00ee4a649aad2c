#!/usr/bin/env python3
"""Checks a level's plain hand-off SDC and corner SPEF against the constraints they come from.

For each mode and corner two single-corner sessions of the open timer read the same netlist, Liberty
models and hand-off SPEF. The first reads the constraints with the clock arrival helper after the tree,
and then the flow's own corner SPEF. The second reads the plain SDC. The worst setup and hold slack of
every port and every endpoint, and the worst and total negative slack, must agree within 1 ps between
the two sessions and between the two SPEF files. A plain SDC may hold only SDC commands and object
queries, and any warning of a session fails it. The gap to sign-off's own worst slack is written apart
and never fails the check.
"""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SESSION = ROOT / "scripts" / "handoff_sdc.tcl"
TOLERANCE_PS = 1.0

SDC_COMMANDS = {
    "current_design", "set_units", "create_clock", "create_generated_clock", "set_clock_groups", "set_clock_latency",
    "set_clock_uncertainty", "set_clock_transition", "set_propagated_clock", "set_clock_sense", "set_sense",
    "set_clock_gating_check", "set_input_delay", "set_output_delay", "set_driving_cell", "set_drive",
    "set_input_transition", "set_load", "set_fanout_load", "set_port_fanout_number", "set_case_analysis",
    "set_logic_zero", "set_logic_one", "set_logic_dc", "set_timing_derate", "set_max_fanout", "set_max_transition",
    "set_max_capacitance", "set_min_capacitance", "set_max_delay", "set_min_delay", "set_false_path",
    "set_multicycle_path", "set_disable_timing", "set_data_check", "set_max_time_borrow", "set_min_pulse_width",
    "set_ideal_network", "set_ideal_latency", "set_ideal_transition", "group_path", "set_operating_conditions",
    "set_wire_load_model", "set_wire_load_mode", "set_resistance", "set_max_area", "set_hierarchy_separator",
    "set_voltage",
}
QUERY_COMMANDS = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells", "get_lib_pins", "get_libs",
    "all_inputs", "all_outputs", "all_clocks", "all_registers", "current_design", "list",
}
WARNING = re.compile(r"\[(WARNING|ERROR)\b|^(Warning|Error)\b", re.I)


class Failed(Exception):
    pass


def plain_sdc_faults(path):
    """Each command that is not plain SDC: a Tcl command, a procedure, a variable or a file sourced."""
    text = Path(path).read_text()
    faults = []
    line = 1

    def fault(message):
        faults.append(f"{path} line {line}: {message}")

    def braced(pos):
        nonlocal line
        depth = 0
        while pos < len(text):
            char = text[pos]
            if char == "\\":
                line += text[pos + 1:pos + 2] == "\n"
                pos += 2
                continue
            if char == "\n":
                line += 1
            if char == "{":
                depth += 1
            elif char == "}":
                depth -= 1
                if depth == 0:
                    return pos + 1
            pos += 1
        raise Failed(f"{path}: unbalanced braces")

    def script(pos, nested, allowed):
        # commands up to the end of the text, or to the bracket that closes a substitution
        nonlocal line
        words = []
        first = line
        while pos < len(text):
            char = text[pos]
            if char == "\\" and text[pos + 1:pos + 2] == "\n":
                line += 1
                pos += 2
            elif char in " \t":
                pos += 1
            elif char in "\n;":
                check(words, allowed, first)
                words = []
                line += char == "\n"
                pos += 1
            elif char == "]" and nested:
                check(words, allowed, first)
                return pos + 1
            elif char == "#" and not words:
                while pos < len(text) and text[pos] != "\n":
                    pos += 1
            else:
                if not words:
                    first = line
                if char == "{":
                    end = braced(pos)
                    words.append(text[pos + 1:end - 1])
                    pos = end
                else:
                    pos = word(pos, words)
        if nested:
            raise Failed(f"{path}: unbalanced brackets")
        check(words, allowed, first)
        return pos

    def word(pos, words):
        # a bare or quoted word, with any command substitution in it checked as an object query
        nonlocal line
        quoted = text[pos] == '"'
        start = pos
        pos += quoted
        while pos < len(text):
            char = text[pos]
            if char == "\\" and text[pos + 1:pos + 2] == "\n" and not quoted:
                break
            if char == "\\":
                line += text[pos + 1:pos + 2] == "\n"
                pos += 2
                continue
            if char == "[":
                pos = script(pos + 1, True, QUERY_COMMANDS)
                continue
            if char == "$":
                fault("a variable substitution is not plain SDC")
            if quoted and char == '"':
                pos += 1
                break
            if not quoted and (char in " \t\n;" or char == "]"):
                break
            if char == "\n":
                line += 1
            pos += 1
        words.append(text[start:pos])
        return pos

    def check(words, allowed, first):
        if words and words[0] not in allowed:
            kind = "an SDC command" if allowed is SDC_COMMANDS else "an object query"
            faults.append(f"{path} line {first}: {words[0]} is not {kind} of plain SDC")

    script(0, False, SDC_COMMANDS)
    return faults


def read_table(path):
    rows = {"port": {}, "endpoint": {}, "total": {}}
    scale = None
    lines = Path(path).read_text().splitlines() if Path(path).is_file() else []
    if not lines or lines[-1] != "end":
        raise Failed(f"{path}: missing or cut short")

    def value(text):
        if text == "-":
            return None
        try:
            number = float(text)
        except ValueError:
            raise Failed(f"{path}: {text} is not a slack") from None
        return None if abs(number) > 1e20 else number

    for line in lines[:-1]:
        fields = line.split("\t")
        if fields[0] == "session" and len(fields) == 5:
            scale = value(fields[4])
        elif fields[0] == "port" and len(fields) == 5:
            rows["port"][fields[1]] = (value(fields[3]), value(fields[4]))
        elif fields[0] == "endpoint" and len(fields) == 4:
            rows["endpoint"][fields[1]] = (value(fields[2]), value(fields[3]))
        elif fields[0] == "total" and len(fields) == 4 and fields[1] in ("setup", "hold"):
            rows["total"][fields[1]] = (value(fields[2]), value(fields[3]))
        else:
            raise Failed(f"{path}: unread line: {line[:120]}")
    if scale is None or not rows["port"] or not rows["endpoint"] or set(rows["total"]) != {"setup", "hold"}:
        raise Failed(f"{path}: no session line, ports, endpoints or totals")
    return rows, scale


def compare(first, second, scale, label):
    """The failures between two tables, the largest difference of each kind in ps, and the number of failures."""
    tolerance = TOLERANCE_PS * 1e-12 / scale
    failures = []
    largest = {}
    for kind in ("port", "endpoint"):
        names_first, names_second = set(first[kind]), set(second[kind])
        if names_first != names_second:
            only = sorted(names_first ^ names_second)
            failures.append(f"{label}: {len(only)} {kind}s are timed in one session only, such as {only[0]}")
        for name in sorted(names_first & names_second):
            for index, check in enumerate(("setup", "hold")):
                a, b = first[kind][name][index], second[kind][name][index]
                if (a is None) != (b is None):
                    failures.append(f"{label}: {kind} {name} {check} slack is {a} in one session and {b} in the other")
                    continue
                if a is None:
                    continue
                gap = abs(a - b)
                key = f"{kind} {check}"
                if gap > largest.get(key, (-1,))[0]:
                    largest[key] = (gap, name)
                if gap > tolerance:
                    failures.append(f"{label}: {kind} {name} {check} slack {a:.6f} against {b:.6f}")
        timed = [sum(row[index] is not None for row in first[kind].values()) for index in (0, 1)]
        largest[f"{kind}s timed"] = (timed, "")
    for check in ("setup", "hold"):
        for index, figure in enumerate(("worst", "total negative")):
            a, b = first["total"][check][index], second["total"][check][index]
            if (a is None) != (b is None) or (a is not None and abs(a - b) > tolerance):
                failures.append(f"{label}: {figure} {check} slack {a} against {b}")
    in_ps = {key: (gap * scale * 1e12, name) if key.endswith(("setup", "hold")) else (gap, name)
             for key, (gap, name) in largest.items()}
    count = len(failures)
    if count > 20:
        failures = failures[:20] + [f"{label}: and {count - 20} more disagreements"]
    return failures, in_ps, count


def session(job, options):
    """One timer session; its table, or Failed with the reason."""
    log = job["out"].with_suffix(".log")
    env = dict(os.environ, HANDOFF_TOP=options.level, HANDOFF_NETLIST=str(options.netlist),
               HANDOFF_LEFS=" ".join(map(str, options.lef)), HANDOFF_LIBS=" ".join(map(str, job["libs"])),
               HANDOFF_SPEF=str(job["spef"]), HANDOFF_SDC=str(job["sdc"]), HANDOFF_HELPER=job["helper"],
               HANDOFF_SECOND_SPEF=str(job.get("second", "")), HANDOFF_OUT=str(job["out"]))
    start = time.monotonic()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(options.openroad.split() + ["-no_init", "-no_splash", "-exit", str(SESSION)], env=env,
                                    cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, timeout=options.timeout)
    except subprocess.TimeoutExpired:
        raise Failed(f"{job['label']}: timed out after {options.timeout} s; log {log}") from None
    except OSError as error:
        raise Failed(f"{job['label']}: the timer does not start: {error}") from None
    seconds = time.monotonic() - start
    lines = log.read_text(errors="replace").splitlines()
    warnings = [line for line in lines if WARNING.search(line)]
    if result.returncode or warnings:
        ended = f"the session ended with {result.returncode}" if result.returncode else "the session"
        said = f"{len(warnings)} warnings or errors, the first: {warnings[0][:200]}" if warnings else (lines or [""])[-1][:200]
        raise Failed(f"{job['label']}: {ended}: {said}; log {log}")
    tables = [read_table(job["out"].with_suffix(".tsv"))]
    if job.get("second"):
        tables.append(read_table(Path(f"{job['out']}.second.tsv")))
    return tables, seconds


def corner_files(entries, option):
    found = {}
    for entry in entries:
        corner, sep, path = entry.partition("=")
        if not sep:
            raise Failed(f"{option} {entry}: not CORNER=FILE")
        found.setdefault(corner, []).append(Path(path))
    return found


def spef_unit(path):
    with open(path) as spef:
        for count, line in enumerate(spef):
            if line.startswith("*C_UNIT"):
                return line.split()[1:]
            if count > 200 or line.startswith("*D_NET"):
                break
    raise Failed(f"{path}: no *C_UNIT line in its header")


def shown(value):
    return "none" if value is None else f"{value:.4f}"


def signoff_figures(path):
    if path is None:
        return None, "no sign-off report was given"
    if not Path(path).is_file():
        return None, f"no sign-off report at {path}"
    try:
        figures = json.loads(Path(path).read_text())["figures"]
    except (ValueError, KeyError):
        return None, f"{path} holds no figures"
    return figures, ""


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lef", action="append", default=[], type=Path)
    parser.add_argument("--lib", action="append", required=True, metavar="CORNER=FILE")
    parser.add_argument("--constraints", action="append", required=True, metavar="MODE=SDC",
                        help="the mode's constraints, which use the clock arrival helper")
    parser.add_argument("--plain", required=True, help="the plain SDC, with MODE and CORNER in the path")
    parser.add_argument("--handoff-spef", required=True, help="the hand-off SPEF, with CORNER in the path")
    parser.add_argument("--flow-spef", required=True, help="the flow's corner SPEF, with CORNER in the path")
    parser.add_argument("--corner", action="append", default=[], help="slow and fast unless given")
    parser.add_argument("--signoff-report", help="the level's report.json, for the gap to sign-off")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for one session")
    parser.add_argument("--out", required=True, type=Path)
    options = parser.parse_args()
    started = time.monotonic()
    try:
        failures = run(options)
    except Failed as error:
        failures = [str(error)]
    minutes = (time.monotonic() - started) / 60
    for failure in failures[:40]:
        print(f"handoff_sdc: {failure}")
    if len(failures) > 40:
        print(f"handoff_sdc: and {len(failures) - 40} more")
    verdict = "FAIL" if failures else "PASS"
    print(f"handoff_sdc: {verdict} {options.level} in {minutes:.1f} minutes; report {options.out / 'report.txt'}")
    sys.exit(1 if failures else 0)


def run(options):
    options.out.mkdir(parents=True, exist_ok=True)
    for stale in options.out.glob("*.tsv"):
        stale.unlink()
    libs = corner_files(options.lib, "--lib")
    modes = dict(entry.split("=", 1) for entry in options.constraints if "=" in entry)
    if len(modes) != len(options.constraints):
        raise Failed("--constraints takes MODE=SDC")
    corners = options.corner or ["slow", "fast"]
    failures = []
    jobs = []
    for corner in corners:
        if corner not in libs:
            raise Failed(f"no Liberty model for the {corner} corner")
        handoff = Path(options.handoff_spef.replace("CORNER", corner))
        flow = Path(options.flow_spef.replace("CORNER", corner))
        for path in [options.netlist, handoff, flow, *options.lef, *libs[corner]]:
            if not path.is_file():
                raise Failed(f"{path} is missing")
        unit = spef_unit(handoff)
        if len(unit) != 2 or unit[0] not in ("1", "1.0"):
            failures.append(f"{handoff}: its capacitance unit is {' '.join(unit)}, not a plain unit of 1")
        for mode, constraints in modes.items():
            plain = Path(options.plain.replace("MODE", mode).replace("CORNER", corner))
            if not plain.is_file():
                failures.append(f"{plain} is missing")
                continue
            failures += plain_sdc_faults(plain)
            stem = options.out / f"{mode}_{corner}"
            common = {"libs": libs[corner], "spef": handoff, "mode": mode, "corner": corner}
            jobs.append(dict(common, label=f"{mode} {corner} constraints", sdc=ROOT / constraints, helper="1",
                             second=flow, out=Path(f"{stem}_constraints"), role="constraints"))
            jobs.append(dict(common, label=f"{mode} {corner} plain", sdc=plain, helper="0",
                             out=Path(f"{stem}_plain"), role="plain"))

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(options.jobs, 4))) as pool:
        running = {pool.submit(session, job, options): job for job in jobs}
        for future in concurrent.futures.as_completed(running):
            job = running[future]
            try:
                results[(job["mode"], job["corner"], job["role"])] = future.result()
            except Failed as error:
                failures.append(str(error))

    figures, missing = signoff_figures(options.signoff_report)
    lines = [f"Hand-off SDC and SPEF of {options.level}, timed in two sessions of the open timer a mode and corner",
             "(largest difference in ps, and the number of ports or endpoints with a setup and a hold slack)", ""]
    gap_lines = ["", "Gap of the open timer on the plain SDC to sign-off's worst slack (ns)"
                 + ("" if figures else f": not measured, {missing}"), ""]
    for mode in modes:
        for corner in corners:
            constraints = results.get((mode, corner, "constraints"))
            plain = results.get((mode, corner, "plain"))
            if not constraints or not plain:
                lines.append(f"{mode} {corner}: not compared, a session failed")
                continue
            (handoff_table, scale), (flow_table, _) = constraints[0]
            plain_table, _ = plain[0][0]
            for label, first, second in ((f"{mode} {corner}: plain SDC against the constraints", handoff_table, plain_table),
                                         (f"{mode} {corner}: hand-off SPEF against the flow's corner SPEF", handoff_table, flow_table)):
                found, largest, count = compare(first, second, scale, label)
                failures += found
                lines.append(f"{label}: {'agree' if not count else f'{count} disagreements'}; "
                             + ", ".join(f"{key} {value[0]:.3f}" if key.endswith(("setup", "hold"))
                                         else f"{key} {value[0][0]} and {value[0][1]}" for key, value in sorted(largest.items())))
            setup, hold = (plain_table["total"][check][0] for check in ("setup", "hold"))
            lines.append(f"{mode} {corner}: worst setup {shown(setup)} ns, worst hold {shown(hold)} ns; sessions took "
                         f"{constraints[1]:.0f} s and {plain[1]:.0f} s")
            if figures:
                own = {check: sign_off_figure(figures, check, mode, corner) for check in ("setup", "hold")}
                gap_lines.append(f"{mode} {corner}: " + ", ".join(
                    f"{check} {value:.4f} here, {own[check]:.4f} at sign-off, gap {value - own[check]:+.4f}"
                    if own[check] is not None and value is not None else f"{check} {shown(value)} here, no sign-off figure"
                    for check, value in (("setup", setup), ("hold", hold))))
    report = lines + gap_lines + [""] + [f"failure: {failure}" for failure in failures]
    (options.out / "report.txt").write_text("\n".join(report) + "\n")
    print("\n".join(lines + gap_lines))
    return failures


# sign-off names each corner after its library, as in setup_slack_func_slow_1p08V_125C_ns
def sign_off_figure(figures, check, mode, corner):
    names = [name for name in figures
             if name == f"{check}_slack_{mode}_{corner}_ns"
             or (name.startswith(f"{check}_slack_{mode}_{corner}_") and name.endswith("_ns"))]
    if len(names) != 1:
        return None
    value = figures[names[0]]
    return value.get("value") if isinstance(value, dict) else value


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent / "scan_shift.py"


def chain_entries(path):
    entries = []
    for line in Path(path).read_text().splitlines():
        if line and not line.startswith("#"):
            entries.append(line.split("\t"))
    return entries


# two neighbours of the second chain swapped in the chain file
def swap_entries(source, target):
    lines = Path(source).read_text().splitlines()
    numbers = sorted({int(entry[0]) for entry in chain_entries(source)})
    chain = str(numbers[1] if len(numbers) > 1 else numbers[0])
    index = [i for i, line in enumerate(lines) if line.startswith(chain + "\t")][100]
    first = lines[index].split("\t")
    second = lines[index + 1].split("\t")
    lines[index] = "\t".join(first[:2] + [second[2]])
    lines[index + 1] = "\t".join(second[:2] + [first[2]])
    Path(target).write_text("\n".join(lines) + "\n")
    return f"chain {chain} positions {first[1]} and {second[1]} swapped"


# the scan input of one flop in the middle of the first chain tied low, in the level's netlist
# or, for a block's chain, in the block's
def cut_scan_input(netlists, target, chains):
    entries = chain_entries(chains)
    first = entries[0][0]
    flops = [entry for entry in entries if entry[0] == first]
    chain, position, instance = flops[len(flops) // 2]
    index = 1 if "/" in instance else 0
    name = "\\" + instance.split("/")[-1].replace("\\", "") + " "
    text = Path(netlists[index]).read_text()
    start = text.find(name + " (")
    if start < 0:
        start = text.find(name + "(")
    if start < 0:
        raise SystemExit(f"{instance} is not in {netlists[index]}")
    end = text.index(");", start)
    cut, count = re.subn(r"\.SCD\([^()]*\)", ".SCD(1'b0)", text[start:end])
    if count != 1:
        raise SystemExit(f"{instance} has no single SCD connection")
    Path(target).write_text(text[:start] + cut + text[end:])
    copies = list(netlists)
    copies[index] = str(target)
    return f"chain {chain} position {position} ({instance}) has its scan input tied low", copies, chain


# one pin of an instance connected elsewhere in a copy of the netlist
def instance_block(text, instance):
    name = "\\" + instance + " " if "." in instance or "[" in instance else instance + " "
    match = re.search(r"\b[A-Za-z0-9_]+ " + re.escape(name) + r"\s*\(", text)
    if not match:
        raise SystemExit(f"{instance} is not in the netlist")
    return match.start(), text.index(");", match.start())


def pin_net(text, instance, pin):
    start, end = instance_block(text, instance)
    found = re.search(r"\." + pin + r"\(([^()]*)\)", text[start:end])
    if not found:
        raise SystemExit(f"{instance} has no pin {pin}")
    return found.group(1)


def set_pin(text, instance, pin, net):
    start, end = instance_block(text, instance)
    block = re.sub(r"\." + pin + r"\([^()]*\)", lambda m: f".{pin}({net})", text[start:end], count=1)
    return text[:start] + block + text[end:]


def swap_slice_clocks(source, target):
    text = Path(source).read_text()
    first = pin_net(text, "u_slice0", "clk")
    second = pin_net(text, "u_slice1", "clk")
    text = set_pin(text, "u_slice0", "clk", second)
    text = set_pin(text, "u_slice1", "clk", first)
    Path(target).write_text(text)
    return "slice0 and slice1 take each other's root gate"


def register_clock_from_port(source, target):
    text = set_pin(Path(source).read_text(), "u_clock_control.u_reg_clock.u_mux", "S", "1'b0")
    Path(target).write_text(text)
    return "the register-port clock mux selects reg_clk in test mode"


# the top group's scan-out gate opens on slice0's scan-enable copy, which falls before the top's last read
def early_copy(source, target):
    text = Path(source).read_text()
    text = set_pin(text, "scan_out_open_4", "B", pin_net(text, "scan_out_open_0", "B"))
    Path(target).write_text(text)
    return "the top group's scan-out gate opens on slice0's scan-enable copy"


# the scan enable held high inside the slice, so a capture edge shifts instead
def stick_scan_enable(netlists, target):
    index = len(netlists) - 1
    text, count = re.subn(r"\(scan_en\)", "(1'b1)", Path(netlists[index]).read_text())
    if count == 0:
        raise SystemExit(f"nothing reads scan_en in {netlists[index]}")
    Path(target).write_text(text)
    copies = list(netlists)
    copies[index] = str(target)
    return f"scan_en held high at its {count} loads in the slice", copies


def run(arguments, netlists, chains, out):
    command = [sys.executable, str(SCRIPT)] + arguments + ["--out", out]
    command += [item for netlist in netlists for item in ("--netlist", netlist)]
    command += ["--chains", chains] if chains else []
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser(description="the scan shift simulation must fail on a bad chain file, a cut chain and a bad clock or scan-out gate")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True, action="append", help="the level's netlist, then any block netlists")
    parser.add_argument("--chains", help="chain file; without it only the top's clock cases run")
    parser.add_argument("--out", required=True)
    known, rest = parser.parse_known_args()
    out = Path(known.out)
    out.mkdir(parents=True, exist_ok=True)

    cases = []
    level_netlist, blocks = known.netlist[0], known.netlist[1:]
    if known.chains:
        swapped = out / "swapped_chains.tsv"
        cases.append((swap_entries(known.chains, swapped), known.netlist, str(swapped), r"chain \d+ position \d+ after the load"))
        what, netlists, chain = cut_scan_input(known.netlist, out / "cut_netlist.v", known.chains)
        cases.append((what, netlists, known.chains, rf"chain {chain} after \d+ shifts"))
        what, netlists = stick_scan_enable(known.netlist, out / "stuck_enable.v")
        cases.append((what, netlists, known.chains, r"the capture of \d+ edges left the loaded state shifted on"))
    if known.level == "scarab_rast":
        swapped = out / "swapped_clocks.v"
        what = swap_slice_clocks(level_netlist, swapped)
        cases.append((what, [str(swapped)] + blocks, known.chains, r"clocks groups 00010, expected 00001"))
        port = out / "port_clock.v"
        what = register_clock_from_port(level_netlist, port)
        cases.append((what, [str(port)] + blocks, known.chains, r"the register-port clock misses the top group's"))
        early = out / "early_copy.v"
        what = early_copy(level_netlist, early)
        cases.append((what, [str(early)] + blocks, known.chains,
                      r"group 4: its scan-enable copy at the scan-out gate falls at [\d.]+ ns, before the group's last read"))
    if not cases:
        raise SystemExit("no bad input applies without a chain file at this level")

    failed = 0
    for number, (what, netlist, chains, expected) in enumerate(cases):
        status, text = run(rest + ["--level", known.level], netlist, chains, str(out / f"case{number}"))
        log = out / f"case{number}" / "simulation.log"
        found = re.search(expected, log.read_text(errors="replace")) if log.is_file() else None
        caught = status == 1 and "scan shift: FAIL" in text and found
        print(f"{'caught' if caught else 'MISSED'}: {what}")
        if found:
            print(f"  {found.group(0)}")
        else:
            print(f"  no line matches {expected!r}")
        failed += not caught
    if failed:
        print(f"scan shift test: FAIL, {failed} bad inputs passed")
        sys.exit(1)
    print("scan shift test: PASS, every bad input failed")


if __name__ == "__main__":
    main()

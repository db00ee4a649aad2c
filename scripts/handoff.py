#!/usr/bin/env python3
"""Gathers one level's hand-off views into a folder and checks them.

Each view is copied under the name that integration reads. The script fails when a view is
missing or empty, and when the abstract LEF, the Liberty models and the netlist do not list the
same signal ports. It also writes the scan chain table (chain, pins, group, length, first and last
flop) from the stitcher's chain file, and, given them, the stagger table and the drop reports.
"""
import argparse
import json
import re
import shutil
import sys
from pathlib import Path


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def expand(name, high, low):
    return {f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)}


def lef_ports(path, macro):
    ports, supplies = set(), set()
    inside, pin, use = False, None, None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            inside = len(words) > 1 and words[1] == macro
        elif inside and words[0] == "PIN":
            pin, use = words[1], "SIGNAL"
        elif inside and pin and words[0] == "USE":
            use = words[1].rstrip(";").strip()
        elif inside and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
            (supplies if use in ("POWER", "GROUND") else ports).add(pin.replace("\\", ""))
            pin = None
        elif inside and words[0] == "END" and len(words) > 1 and words[1] == macro:
            inside = False
    if not ports:
        fail(f"{path}: no signal pin of macro {macro}")
    return ports, supplies


def liberty_ports(path, cell):
    text = path.read_text()
    types = {}
    for match in re.finditer(r'type\s*\(\s*"?([\w$]+)"?\s*\)\s*\{(.*?)\}', text, re.S):
        body = match.group(2)
        low = re.search(r"bit_to\s*:\s*(\d+)", body)
        high = re.search(r"bit_from\s*:\s*(\d+)", body)
        if low and high:
            types[match.group(1)] = (int(high.group(1)), int(low.group(1)))
    start = re.search(r'cell\s*\(\s*"?' + re.escape(cell) + r'"?\s*\)\s*\{', text)
    if not start:
        fail(f"{path}: no cell {cell}")
    body = text[start.end():]
    ports = set()
    depth, index, buses = 1, 0, []
    # walk the cell's groups, taking pins at the cell's level and buses with their type
    token = re.compile(r'(\{)|(\})|\b(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{|bus_type\s*:\s*"?([\w$]+)"?')
    current_bus = []
    for match in token.finditer(body):
        if match.group(1):
            depth += 1
        elif match.group(2):
            depth -= 1
            if current_bus and depth < current_bus[-1][1]:
                current_bus.pop()
            if depth == 0:
                break
        elif match.group(3):
            kind, name = match.group(3), match.group(4).strip()
            depth += 1
            if kind == "pin" and not current_bus:
                ports.add(name)
            elif kind == "bus":
                current_bus.append((name, depth))
        elif match.group(5) and current_bus:
            name = current_bus[-1][0]
            if match.group(5) not in types:
                fail(f"{path}: bus {name} has the unknown type {match.group(5)}")
            high, low = types[match.group(5)]
            ports |= expand(name, high, low)
    if not ports:
        fail(f"{path}: cell {cell} has no pin")
    return ports


def netlist_ports(path, module):
    text = path.read_text()
    start = re.search(r"\bmodule\s+" + re.escape(module) + r"\b", text)
    if not start:
        fail(f"{path}: no module {module}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = set()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([^;]+);", body, re.M):
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\")
            if match.group(2):
                ports |= expand(name, int(match.group(3)), int(match.group(4)))
            else:
                ports.add(name)
    if not ports:
        fail(f"{path}: module {module} has no port")
    return ports


def compare(label_a, a, label_b, b):
    only_a, only_b = sorted(a - b), sorted(b - a)
    if only_a or only_b:
        fail(f"ports differ between {label_a} and {label_b}: only in {label_a}: {only_a[:8]}{' ...' if len(only_a) > 8 else ''}; "
             f"only in {label_b}: {only_b[:8]}{' ...' if len(only_b) > 8 else ''}")


def chain_table(source, target):
    heads, flops = {}, {}
    for line in source.read_text().splitlines():
        head = re.match(r"# chain (\d+): (?:group (\S+)|block (\S+), its chain \d+), (\S+) to (\S+) through .*, (\d+) flops", line)
        if head:
            number, group, block, scan_in, scan_out, length = head.groups()
            heads[int(number)] = (group or block, scan_in, scan_out, length)
        elif line and not line.startswith("#"):
            chain, position, flop = line.split("\t")
            flops.setdefault(int(chain), []).append((int(position), flop))
    if not heads or sorted(heads) != sorted(flops):
        fail(f"{source}: chain headers and chain bodies do not match")
    rows = ["# generated by scripts/handoff.py from the stitcher's chain file: chain, group, scan_in, scan_out, "
            "length, first flop (next to scan_in), last flop (next to scan_out)"]
    for chain in sorted(heads):
        group, scan_in, scan_out, length = heads[chain]
        order = [flop for _, flop in sorted(flops[chain])]
        if len(order) != int(length):
            fail(f"{source}: chain {chain} lists {len(order)} flops, its header {length}")
        rows.append("\t".join([str(chain), group, scan_in, scan_out, length, order[0], order[-1]]))
    target.write_text("\n".join(rows) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", action="append", default=[], metavar="NAME=FILE",
                        help="a view copied as NAME; every one must exist and hold something")
    parser.add_argument("--lef", required=True, help="the name of the abstract among the views")
    parser.add_argument("--lib", action="append", required=True, help="the names of the Liberty models among the views")
    parser.add_argument("--netlist", required=True, help="the name of the netlist among the views")
    parser.add_argument("--chains", required=True, help="the stitcher's chain file")
    parser.add_argument("--report", action="append", default=[], metavar="NAME=FILE",
                        help="a text report copied as NAME, such as a drop or stagger report")
    parser.add_argument("--signoff-report", help="the level's sign-off report.json, whose ir items are written out")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    names = {}
    for entry in args.view + args.report:
        if "=" not in entry:
            fail(f"{entry}: not NAME=FILE")
        name, source = entry.split("=", 1)
        source = Path(source)
        if not source.is_file():
            fail(f"{name}: {source} is missing")
        if source.stat().st_size == 0:
            fail(f"{name}: {source} is empty")
        shutil.copyfile(source, out / name)
        names[name] = out / name
    for name in [args.lef, args.netlist] + args.lib:
        if name not in names:
            fail(f"{name} is not among the views")

    lef, supplies = lef_ports(names[args.lef], args.level)
    netlist = netlist_ports(names[args.netlist], args.level)
    compare(args.lef, lef, args.netlist, netlist)
    for lib in args.lib:
        compare(lib, liberty_ports(names[lib], args.level), args.netlist, netlist)
    chain_table(Path(args.chains), out / "scan_chains.tsv")
    if args.signoff_report:
        report = json.loads(Path(args.signoff_report).read_text())
        ir = report.get("checks", {}).get("ir")
        if not ir or ir.get("status") != "pass" or not ir.get("items"):
            fail(f"{args.signoff_report}: no passed ir check with items")
        lines = [f"# generated by scripts/handoff.py from the sign-off run's ir check of {args.level}, verdict {report.get('verdict')}"]
        lines += [f"{item['name']}: {item['status']}: {item['text']}" for item in ir["items"]]
        (out / "ir_signoff.txt").write_text("\n".join(lines) + "\n")
        names["ir_signoff.txt"] = out / "ir_signoff.txt"

    listing = [f"# generated by scripts/handoff.py: the hand-off views of {args.level}, name and bytes"]
    names["scan_chains.tsv"] = out / "scan_chains.tsv"
    listing += [f"{name}\t{path.stat().st_size}" for name, path in sorted(names.items())]
    (out / "VIEWS.txt").write_text("\n".join(listing) + "\n")
    print(f"handoff: PASS {args.level}: {len(names)} views in {out}; {len(netlist)} signal ports agree in "
          f"{args.lef}, {', '.join(args.lib)} and {args.netlist}; supply pins {', '.join(sorted(supplies)) or 'none'}")


if __name__ == "__main__":
    main()

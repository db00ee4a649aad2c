#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan" / "scan_shift_tb.sv"

# group order of the shift sequence, and the clock that each group's registers see
LEVELS = {
    "raster_slice": {
        "groups": ["slice"],
        "clocks": ["clk"],
        "period_ns": 40.0,
        "staggered": False,
        "ports": 3,
    },
    "scarab_rast": {
        "groups": ["slice0", "slice1", "slice2", "slice3", "top"],
        "clocks": [
            "\\u_slice0 .clk",
            "\\u_slice1 .clk",
            "\\u_slice2 .clk",
            "\\u_slice3 .clk",
            "\\u_clock_control.u_top_gate.u_gate .GCLK",
        ],
        # the register-port domain joins the top group in test mode
        "follower": ("\\u_clock_control.u_reg_clock.u_mux .X", 4),
        # the scan-enable copy at each group's scan-out gate, which the flow inserts
        "gate_copies": [f"scan_out_open_{slot}.B" for slot in range(5)],
        "period_ns": 8.0,
        "staggered": True,
        "ports": 16,
    },
}


def fail(message):
    print(f"scan shift: FAIL: {message}")
    sys.exit(1)


def read_chains(path, level):
    chains = {}
    groups = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip():
            continue
        if line.startswith("#"):
            head = re.match(r"# chain (\d+): (?:group (\S+),|block u_slice(\d+),)", line)
            if head:
                chain = int(head.group(1))
                if head.group(3) is not None:
                    groups[chain] = f"slice{head.group(3)}"
                else:
                    groups[chain] = head.group(2).rstrip(",")
            continue
        fields = line.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            fail(f"{path}:{number}: not a chain, position and instance: {line!r}")
        chain, position, instance = int(fields[0]), int(fields[1]), fields[2]
        chains.setdefault(chain, {})
        if position in chains[chain]:
            fail(f"{path}:{number}: chain {chain} position {position} given twice")
        chains[chain][position] = instance
    if not chains:
        fail(f"{path}: no chain entries")
    ordered = {}
    for chain, entries in sorted(chains.items()):
        if sorted(entries) != list(range(len(entries))):
            fail(f"{path}: chain {chain} positions are not 0 to {len(entries) - 1}")
        if chain not in groups:
            fail(f"{path}: chain {chain} has no heading line naming its group")
        ordered[chain] = [entries[p] for p in range(len(entries))]
    names = LEVELS[level]["groups"]
    if level == "raster_slice":
        groups = {chain: "slice" for chain in groups}
    for chain in ordered:
        if groups[chain] not in names:
            fail(f"{path}: chain {chain} is in group {groups[chain]}, which {level} does not have")
    ports = LEVELS[level]["ports"]
    if max(ordered) >= ports:
        fail(f"{path}: chain {max(ordered)} has no scan port at {level}, which has {ports}")
    return ordered, {chain: names.index(groups[chain]) for chain in ordered}


# A DEF name escapes brackets and keeps the block's path before a slash; Verilog takes each level
# as an escaped identifier, ended by a space.
def hierarchical(instance):
    parts = instance.replace("\\", "").split("/")
    return ".".join(f"\\{part} " for part in parts)


def write_probe(path, chains, level):
    lines = [
        "// written by scripts/scan_shift.py from the chain file and the level's clock names",
        "module scan_probe #(",
        "  parameter int CHAIN_SLOTS = 1,",
        "  parameter int GROUPS = 1,",
        "  parameter int MAX_LENGTH = 1",
        ") (",
        "  output wire [MAX_LENGTH-1:0] chain_state [CHAIN_SLOTS],",
        "  output wire [GROUPS-1:0] group_clock,",
        "  output wire [GROUPS-1:0] gate_copy,",
        "  output wire follower_clock",
        ");",
    ]
    setting = LEVELS[level]
    for slot, flops in enumerate(chains.values()):
        for position, instance in enumerate(flops):
            lines.append(f"  assign chain_state[{slot}][{position}] = scan_shift_tb.dut.{hierarchical(instance)}.Q;")
    for group, clock in enumerate(setting["clocks"]):
        lines.append(f"  assign group_clock[{group}] = scan_shift_tb.dut.{clock};")
    if "gate_copies" in setting:
        for group, pin in enumerate(setting["gate_copies"]):
            lines.append(f"  assign gate_copy[{group}] = scan_shift_tb.dut.{pin};")
    else:
        lines.append("  assign gate_copy = '0;")
    if "follower" in setting:
        lines.append(f"  assign follower_clock = scan_shift_tb.dut.{setting['follower'][0]};")
    else:
        lines.append("  assign follower_clock = 1'b0;")
    lines.append("endmodule")
    path.write_text("\n".join(lines) + "\n")


def write_config(path, chains, groups, level, loads, length):
    setting = LEVELS[level]
    lengths = [len(chains[c]) for c in sorted(chains)] or [length]
    lines = [
        "// written by scripts/scan_shift.py from the chain file",
        f"localparam int CHAINS = {len(chains)};",
        f"localparam int CHAIN_SLOTS = {max(len(chains), 1)};",
        f"localparam int PORTS = {setting['ports']};",
        f"localparam int GROUPS = {len(setting['groups'])};",
        f"localparam int MAX_LENGTH = {max(lengths)};",
        f"localparam int PORT [CHAIN_SLOTS] = '{{{', '.join(map(str, sorted(chains))) or '0'}}};",
        f"localparam int LENGTH [CHAIN_SLOTS] = '{{{', '.join(map(str, lengths))}}};",
        f"localparam int GROUP [CHAIN_SLOTS] = '{{{', '.join(str(groups[c]) for c in sorted(chains)) or '0'}}};",
        f"localparam realtime PERIOD = {setting['period_ns']}ns;",
        f"localparam bit STAGGERED = {int(setting['staggered'])};",
        f"localparam int FOLLOWED_GROUP = {setting['follower'][1] if 'follower' in setting else -1};",
        f"localparam bit GATE_COPIES = {int('gate_copies' in setting)};",
        f"localparam int CAPTURES [{len(loads)}] = '{{{', '.join(map(str, loads))}}};",
    ]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="shift a random pattern through every scan chain of a netlist")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--netlist", required=True, action="append", help="the level's netlist, then any block netlists")
    parser.add_argument("--chains", help="chain file; without it only the groups' clock edges are checked")
    parser.add_argument("--partial", action="store_true", help="let scan ports without a chain pass, and say so")
    parser.add_argument("--length", type=int, default=20, help="shifts of a load where no chain file is given")
    parser.add_argument("--cells", required=True, action="append", help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="command that runs the simulator on a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--captures", default="1,2,3,1", help="capture edges after each load, one load more than given")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in args.netlist + args.cells + ([args.chains] if args.chains else []):
        if not Path(name).is_file():
            fail(f"{name} is missing")

    chains, groups = read_chains(args.chains, args.level) if args.chains else ({}, {})
    missing = [port for port in range(LEVELS[args.level]["ports"]) if port not in chains]
    if chains and missing and not args.partial:
        fail(f"scan ports {missing} have no chain in {args.chains}")
    captures = [int(n) for n in args.captures.split(",")]
    if not captures or min(captures) < 1:
        fail("every capture needs at least one edge")
    write_config(out / "scan_config.svh", chains, groups, args.level, captures, args.length)
    write_probe(out / "scan_probe.sv", chains, args.level)
    files = [str(Path(f).resolve()) for f in args.cells + args.netlist]
    files += [str(BENCH), str((out / "scan_probe.sv").resolve())]
    defines = ["+define+SCAN_TOP"] if args.level == "scarab_rast" else []
    (out / "files.f").write_text("\n".join([f"+incdir+{out.resolve()}"] + defines + files) + "\n")

    if chains:
        lengths = ", ".join(f"{c}:{len(f)}" for c, f in chains.items())
        print(f"scan shift: {args.level}, {len(chains)} chains (lengths {lengths}), captures {args.captures}, seed {args.seed}")
    else:
        print(f"scan shift: {args.level}, no chain file: the groups' clock edges alone are checked, in loads of {args.length} shifts")
    log = out / "simulation.log"
    start = time.time()
    command = args.simulate.split() + ["--files", str(out / "files.f"), "--top", "scan_shift_tb", "--seed", str(args.seed), "--netlist"]
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s (log {log})")
    seconds = time.time() - start
    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.search(r"\berror\b|\bfatal\b|mismatch", line, re.IGNORECASE)]
    for line in errors[:50]:
        print(f"  {line}")
    passed = re.search(r"^scan shift bench: PASS (.*)$", text, re.MULTILINE)
    print(f"scan shift: simulation took {seconds:.0f} s, exit {result.returncode}, log {log}")
    if result.returncode != 0 or errors or not passed:
        fail(f"{len(errors)} error lines, exit {result.returncode}" + ("" if passed else ", no pass line"))
    verdict = "PASS" if chains else "PASS (clock edges only, no chain was shifted)"
    if chains and missing:
        verdict = f"PASS (partial: scan ports {missing} have no chain and were not shifted)"
    print(f"scan shift: {verdict} {passed.group(1)}")


if __name__ == "__main__":
    main()

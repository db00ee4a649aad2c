#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
BENCH = ROOT / "tests" / "port" / "register_port_tb.sv"
RTL = [
    "rtl/raster_pkg.sv",
    "rtl/wrap/reset_sync.sv",
    "rtl/wrap/sync_2ff.sv",
    "rtl/wrap/tie_cell.sv",
    "rtl/top/event_counter.sv",
    "rtl/top/register_port.sv",
]


def fail(message):
    print(f"register-port test: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description="register_port alone, with a skewed reset tree at a port reset and at a core reset")
    parser.add_argument("--cells", required=True, action="append", help="cell models")
    parser.add_argument("--simulate", required=True, help="command that runs the simulator on a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=300, help="seconds")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    files = [str(Path(c).resolve()) for c in args.cells] + [str(ROOT / f) for f in RTL] + [str(BENCH)]
    for name in files:
        if not Path(name).is_file():
            fail(f"{name} is missing")
    (out / "files.f").write_text("\n".join(files) + "\n")

    command = args.simulate.split() + ["--files", str(out / "files.f"), "--top", "register_port_tb", "--seed", str(args.seed)]
    log = out / "simulation.log"
    start = time.time()
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=args.timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"the simulation ran past {args.timeout} s (log {log})")
    except OSError as error:
        fail(f"the simulator did not start: {error}")
    seconds = time.time() - start

    text = log.read_text(errors="replace")
    errors = [line for line in text.splitlines() if re.search(r"\berror\b|\bfatal\b", line, re.IGNORECASE)]
    for line in errors[:20]:
        print(f"  {line}")
    summary = re.search(r"^register port bench: (\d+) scenarios, (\d+) checks, (\d+) errors$", text, re.MULTILINE)
    passed = re.search(r"^register port bench: PASS$", text, re.MULTILINE)
    print(f"register-port test: simulation took {seconds:.1f} s, exit {result.returncode}, log {log}")
    if not summary:
        fail("no summary line")
    if result.returncode != 0 or errors or not passed or int(summary.group(2)) == 0:
        fail(f"{len(errors)} error lines, exit {result.returncode}, {summary.group(2)} checks" + ("" if passed else ", no pass line"))
    print(f"register-port test: PASS, {summary.group(1)} scenarios, {summary.group(2)} checks")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""fill_evict's gate enable against the assertion fill_evict_edge_kept.

The top's assertion fill_evict_edge_kept holds that the unit's clock gate is open in every cycle that the
unit's combinational need covers. This test runs one bench run on the design, where the bench must pass
and the assertion must stay silent, and on two copies of the top with a planted fault in the gate's
enable, where the assertion must fire and the bench must fail:

  request-late   slice requests no longer open the gate in their own cycle
  reset-closed   the enable's register resets closed, so mem_rd_data_ready gets no first edge
"""
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOP_FILE = "rtl/top/scarab_rast.sv"
ASSERTION = "fill_evict_edge_kept"

# each pattern must match exactly once in the top
PLANTS = {
    "request-late": [(r"^(  assign fill_evict_work = ~fill_evict_quiet) \| fill_evict_request;$", r"\1;")],
    "reset-closed": [(r"^(      fill_evict_quiet <= )1'b0;$", r"\g<1>1'b1;")],
}


def fail(message):
    print(f"gate-enable test: FAIL: {message}")
    sys.exit(1)


def plant(name, out):
    text = (ROOT / TOP_FILE).read_text()
    for pattern, replacement in PLANTS[name]:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            fail(f"planted fault {name}: the pattern {pattern!r} matched {count} lines of {TOP_FILE}")
    out.mkdir(parents=True, exist_ok=True)
    copy = out / "scarab_rast.sv"
    copy.write_text(text)
    return copy


def run_bench(files, top, plusargs, simulate, out, timeout):
    seed = re.search(r"\+seed=(\d+)", plusargs)
    seed = seed.group(1) if seed else "1"
    out.mkdir(parents=True, exist_ok=True)
    (out / "files.f").write_text("\n".join(files + plusargs.split()) + "\n")
    command = simulate.split() + ["--files", str(out / "files.f"), "--top", top, "--seed", seed]
    log = out / "simulation.log"
    start = time.time()
    try:
        # the bench opens its case files relative to the checkout
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{out.name}: the run went past {timeout} s (log {log})")
    except OSError as error:
        fail(f"{out.name}: the simulator did not start: {error}")
    lines = log.read_text(errors="replace").splitlines()
    return result.returncode, time.time() - start, lines, log


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description listing the RTL and the bench")
    parser.add_argument("--cells", required=True, action="append", help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="command that runs the simulator on a file list")
    parser.add_argument("--run", default="+test=shapes +seed=1", help="plusargs of one of the bench's runs")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    description = json.loads(Path(args.design).read_text())
    if args.run not in description["bench"]["plusargs"]:
        fail(f"{args.run} is not one of the bench's runs")
    cells = [str(Path(c).resolve()) for c in args.cells]
    design = [str(ROOT / f) for f in description["files"]]
    bench = [str(ROOT / f) for f in description["bench"]["files"]]
    if str(ROOT / TOP_FILE) not in design:
        fail(f"{TOP_FILE} is not in the design's files")
    for name in cells + design + bench:
        if not Path(name).is_file():
            fail(f"{name} is missing")

    missed = []
    for name in ["design"] + sorted(PLANTS):
        files = design
        if name != "design":
            copy = str(plant(name, out / name))
            files = [copy if f == str(ROOT / TOP_FILE) else f for f in design]
        code, took, lines, log = run_bench(cells + files + bench, description["bench"]["top"], args.run, args.simulate, out / name, args.timeout)
        fired = sum(1 for line in lines if ASSERTION in line)
        verdict = [line.strip() for line in lines if line.strip() in ("BENCH PASS", "BENCH FAIL")]
        verdict = verdict[-1] if verdict else "no bench verdict"
        print(f"{name}: {args.run} took {took:.0f} s, exit {code}, {verdict}, {fired} lines name {ASSERTION} (log {log})")
        if name == "design":
            if code != 0 or verdict != "BENCH PASS" or fired:
                fail("the design does not pass the run with the assertion silent, so the planted faults prove nothing")
        elif not (code != 0 and verdict == "BENCH FAIL" and fired):
            missed.append(name)
    if missed:
        fail(f"the assertion did not catch {', '.join(missed)}")
    print(f"gate-enable test: PASS, the design passes and {ASSERTION} fails the bench on {len(PLANTS)} planted faults")


if __name__ == "__main__":
    main()

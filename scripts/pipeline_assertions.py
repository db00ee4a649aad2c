#!/usr/bin/env python3
import argparse
import json
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
ASSERTIONS = ["start_not_on_leave", "no_leave_during_move", "no_pixel_on_moved_line"]
BIND_FILES = [ROOT / "tests" / "assert" / "pipeline_assertions.sv", ROOT / "tests" / "assert" / "bind_pipeline_assertions.sv"]
SLICE_FILE = "rtl/slice/raster_slice.sv"
COVERS = ["cycles", "flush_held", "flush_leave", "flush_starts", "nearest_flush", "miss_held", "miss_active", "miss_starts"]

ADVANCE = r"^(  assign advance = l0_valid & ~miss_first & ~miss_second & ~conflict) & mover_idle;$"
FLUSH_START = r"^(    \.pipeline_idle    \(~input_active & )~l0_valid( & pipeline_empty\),)$"

# planted faults on a copy of the slice: each pattern must match exactly once
PLANTS = {
    "advance-ignores-mover": [(ADVANCE, r"\1;")],
    "flush-on-leave": [(FLUSH_START, r"\1(~l0_valid | advance)\2")],
    "move-ignores-l1": [(ADVANCE, r"\1;"), (FLUSH_START, r"\1\2")],
}


def fail(message):
    print(f"pipeline-asserts: FAIL: {message}")
    sys.exit(1)


def plant(name, out):
    text = (ROOT / SLICE_FILE).read_text()
    for pattern, replacement in PLANTS[name]:
        text, count = re.subn(pattern, replacement, text, flags=re.MULTILINE)
        if count != 1:
            fail(f"planted fault {name}: the pattern {pattern!r} matched {count} lines of {SLICE_FILE}")
    copy = out / "raster_slice.sv"
    copy.write_text(text)
    print(f"pipeline-asserts: planted fault {name} in {copy}")
    return copy


def slice_count():
    found = re.search(r"localparam int SLICES = (\d+);", (ROOT / "rtl" / "raster_pkg.sv").read_text())
    if not found:
        fail("no SLICES in rtl/raster_pkg.sv")
    return int(found.group(1))


def run_bench(plusargs, design, cells, bench, top, simulate, out, timeout):
    # the bench takes seed 1 where a run names none
    seed = re.search(r"\+seed=(\d+)", plusargs)
    seed = seed.group(1) if seed else "1"
    out.mkdir(parents=True, exist_ok=True)
    lines = cells + design + bench + [str(f) for f in BIND_FILES] + plusargs.split()
    (out / "files.f").write_text("\n".join(lines) + "\n")
    command = simulate.split() + ["--files", str(out / "files.f"), "--top", top, "--seed", seed]
    log = out / "simulation.log"
    start = time.time()
    try:
        # the bench opens its case file relative to the checkout
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        return None, f"{plusargs} ran past {timeout} s (log {log})"
    return (result.returncode, time.time() - start, log.read_text(errors="replace"), log), None


def main():
    parser = argparse.ArgumentParser(description="pixel groups leaving L1 against line moves, asserted in every slice of the bench's runs")
    parser.add_argument("--design", default=str(ROOT / "design.json"), help="design description listing the RTL and the bench")
    parser.add_argument("--cells", required=True, action="append", help="cell and macro models")
    parser.add_argument("--simulate", required=True, help="command that runs the simulator on a file list")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, action="append", help="plusargs of one of the bench's runs")
    parser.add_argument("--plant", choices=sorted(PLANTS), help="planted fault in a copy of the slice")
    parser.add_argument("--timeout", type=int, default=900, help="seconds a run")
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    description = json.loads(Path(args.design).read_text())
    design = [str(ROOT / f) for f in description["files"]]
    bench = [str(ROOT / f) for f in description["bench"]["files"]]
    if args.plant:
        copy = str(plant(args.plant, out))
        design = [copy if f == str(ROOT / SLICE_FILE) else f for f in design]
    cells = [str(Path(c).resolve()) for c in args.cells]
    for name in cells + design + bench + [str(f) for f in BIND_FILES]:
        if not Path(name).is_file():
            fail(f"{name} is missing")
    for plusargs in args.run:
        if plusargs not in description["bench"]["plusargs"]:
            fail(f"{plusargs} is not one of the bench's runs")
    slices = slice_count()

    problems = []
    fired = {name: 0 for name in ASSERTIONS}
    totals = {name: 0 for name in COVERS if name != "nearest_flush"}
    nearest = []
    seconds = 0.0
    for number, plusargs in enumerate(args.run):
        outcome, error = run_bench(plusargs, design, cells, bench, description["bench"]["top"], args.simulate, out / f"run{number}", args.timeout)
        if error:
            problems.append(error)
            continue
        code, took, text, log = outcome
        seconds += took
        lines = text.splitlines()
        run_fired = {name: sum(1 for line in lines if f"pipeline assertion {name} fired" in line) for name in ASSERTIONS}
        other_errors = [line for line in lines if re.search(r"\berror\b|\bfatal\b", line, re.IGNORECASE) and "pipeline assertion" not in line]
        covers = [line for line in lines if line.startswith("pipeline assertions in ")]
        passed = "BENCH PASS" in lines
        print(f"pipeline-asserts: {plusargs} took {took:.0f} s, exit {code}, log {log}")
        for name in ASSERTIONS:
            fired[name] += run_fired[name]
            if run_fired[name]:
                first = next(line for line in lines if f"pipeline assertion {name} fired" in line)
                print(f"  {name} fired {run_fired[name]} times, first: {first}")
        for line in other_errors[:6]:
            print(f"  {line}")

        if not passed:
            problems.append(f"{plusargs}: no BENCH PASS")
        if other_errors:
            problems.append(f"{plusargs}: {len(other_errors)} error lines besides the assertions")
        if code != 0 and not any(run_fired.values()) and not other_errors:
            problems.append(f"{plusargs}: simulator exit {code} without an error line")
        if len(covers) != slices:
            problems.append(f"{plusargs}: {len(covers)} cover lines for {slices} slices")
            continue

        run_totals = {name: 0 for name in totals}
        for line in covers:
            values = dict(re.findall(r"(\w+) (-?\d+)", line.split(": ", 1)[-1]))
            if sorted(values) != sorted(COVERS):
                problems.append(f"{plusargs}: unparsed cover line: {line}")
                continue
            for name in run_totals:
                run_totals[name] += int(values[name])
            if int(values["nearest_flush"]) >= 0:
                nearest.append(int(values["nearest_flush"]))
        print("  " + ", ".join(f"{name} {value}" for name, value in run_totals.items()))
        if run_totals["flush_held"] == 0 or run_totals["flush_leave"] == 0:
            problems.append(f"{plusargs}: no pixel group left L1 while a flush waited, so the flush window was not reached")
        for name in totals:
            totals[name] += run_totals[name]

    count = sum(fired.values())
    if count:
        problems.append(f"{count} assertion failures: " + ", ".join(f"{name} {value}" for name, value in fired.items() if value))
    closest = f"{min(nearest)} cycles" if nearest else "none"
    summary = (f"{len(ASSERTIONS)} assertions in {slices} slices over {len(args.run)} runs, {totals['cycles']} slice cycles checked, {count} fired; "
               f"covers: flush held {totals['flush_held']}, pixel group left while a flush waited {totals['flush_leave']}, "
               f"flush starts {totals['flush_starts']} (nearest {closest} after a pixel left L1), "
               f"miss held {totals['miss_held']}, miss move with its group in L1 {totals['miss_active']}, miss starts {totals['miss_starts']}; "
               f"simulation {seconds:.0f} s")
    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"pipeline-asserts: FAIL, {summary}")
        sys.exit(1)
    print(f"pipeline-asserts: PASS, {summary}")


if __name__ == "__main__":
    main()

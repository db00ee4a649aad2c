#!/usr/bin/env python3
import argparse
import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent.parent / "scripts" / "pipeline_assertions.py"

# copies of the slice that break the start rule of a line move, and what each must fire
CAUGHT = {
    "flush-on-leave": "start_not_on_leave",
    "move-ignores-l1": "no_leave_during_move",
}

# Without mover_idle in advance no group can leave L1 during a move all the same: a miss move holds the one
# group in L1, which misses until its fill commits, and a flush starts only with L1 and the input empty.
# The copy could differ only if pixels reached a slice during a flush, which the top does not do, so it
# must run exactly as the design does or fire.
SAME_AS_DESIGN = "advance-ignores-mover"


def run(rest, out, plant=None):
    command = [sys.executable, str(SCRIPT)] + rest + ["--out", str(out)]
    if plant:
        command += ["--plant", plant]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


# every line that the bench and the assertion module print of a run's figures
def figures(out):
    lines = []
    for log in sorted(out.glob("run*/simulation.log")):
        for line in log.read_text(errors="replace").splitlines():
            if line.startswith(("pipeline assertions in ", "FIGURE ", "compared ", "counters at ", "BENCH ")):
                lines.append(f"{log.parent.name}: {line}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="the pipeline assertion check must fail on slices whose line moves start beside a group leaving L1")
    parser.add_argument("--out", required=True)
    known, rest = parser.parse_known_args()
    out = Path(known.out).resolve()

    code, text = run(rest, out / "design")
    print(text.rstrip().splitlines()[-1] if text.strip() else "pipeline-asserts: no output")
    if code != 0 or "pipeline-asserts: PASS" not in text:
        print("pipeline-asserts test: FAIL, the check does not pass on the design, so the planted faults prove nothing")
        sys.exit(1)
    design_figures = figures(out / "design")

    missed = 0
    for plant, expected in CAUGHT.items():
        code, text = run(rest, out / plant, plant)
        caught = code == 1 and "pipeline-asserts: FAIL" in text and f"pipeline assertion {expected} fired" in text
        print(f"{'caught' if caught else 'MISSED'}: {plant}")
        for line in text.splitlines():
            if " fired " in line or line.startswith("pipeline-asserts: FAIL"):
                print(f"  {line.strip()}")
        missed += not caught

    code, text = run(rest, out / SAME_AS_DESIGN, SAME_AS_DESIGN)
    fired = code == 1 and "pipeline-asserts: FAIL" in text and " fired " in text
    planted_figures = figures(out / SAME_AS_DESIGN)
    if fired:
        print(f"caught: {SAME_AS_DESIGN}")
    elif code == 0 and planted_figures and planted_figures == design_figures:
        print(f"not caught, runs as the design: {SAME_AS_DESIGN} gives the design's {len(planted_figures)} figure and cover lines exactly, "
              "because a miss move holds its own group in L1 until the fill commits and a flush starts only with L1 and the input empty")
    else:
        print(f"MISSED: {SAME_AS_DESIGN} runs differently from the design and no assertion fired")
        missed += 1

    if missed:
        print(f"pipeline-asserts test: FAIL, {missed} planted faults missed")
        sys.exit(1)
    print(f"pipeline-asserts test: PASS, {len(CAUGHT)} planted faults caught, {SAME_AS_DESIGN} runs as the design")


if __name__ == "__main__":
    main()

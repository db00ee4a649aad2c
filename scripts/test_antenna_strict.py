#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

import klayout.db as db

SCRIPT = Path(__file__).resolve().parent / "antenna_strict.py"
KIT_GDS = "ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
DECK_FOLDER = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


# inverter at the origin, its input pin A on Metal1 at x 0.31..0.625, y 1.52..1.85 um
def layout(cell_gds, name, wire=0, diode_above=False):
    cells = db.Layout()
    cells.read(str(cell_gds))
    top = cells.create_cell(name)
    top.insert(db.CellInstArray(cells.cell("sg13g2_inv_1").cell_index(), db.Trans()))

    # Metal1 wire from the input pin to the left, 0.3 um wide, length in um
    if wire:
        top.shapes(cells.layer(*METAL1)).insert(db.Box(-wire * 1000, 1550, 400, 1850))

    # the wire's far end climbs to Metal2 and comes back down onto an antenna diode's pin
    if diode_above:
        top.insert(db.CellInstArray(cells.cell("sg13g2_antennanp").cell_index(), db.Trans(2000, 0)))
        left = -wire * 1000
        top.shapes(cells.layer(*VIA1)).insert(db.Box(left + 100, 1605, left + 290, 1795))
        top.shapes(cells.layer(*METAL2)).insert(db.Box(left, 1550, 2630, 1850))
        top.shapes(cells.layer(*VIA1)).insert(db.Box(2410, 1605, 2600, 1795))
    return cells, top


def write(cell_gds, out, name, **shape):
    cells, top = layout(cell_gds, name, **shape)
    path = out / f"{name}.gds"
    options = db.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    cells.write(str(path), options)
    return path


# kit deck whose diode line no longer matches the edit, in a scratch kit folder
def changed_kit(pdk_root, out):
    deck = (Path(pdk_root) / DECK_FOLDER / "antenna.drc").read_text()
    changed = deck.replace("area(d) > 0.16 ? 1 : 0", "area(d) >= 0.16 ? 1 : 0")
    folder = out / "changed_kit" / DECK_FOLDER
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "antenna.drc").write_text(changed)
    return out / "changed_kit"


# stand-in klayout that exits 0 and writes a report with no categories
def empty_tool(out):
    folder = out / "empty_tool"
    folder.mkdir(parents=True, exist_ok=True)
    tool = folder / "klayout"
    tool.write_text("#!/bin/sh\n"
                    "for word in \"$@\"; do case $word in report=*) report=${word#report=};; esac; done\n"
                    "echo '<report-database><categories/><items/></report-database>' > \"$report\"\n")
    tool.chmod(0o755)
    return folder


# stand-in klayout that writes a cut-off report, and one that exits with an error
def broken_tool(out, name, script):
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    tool = folder / "klayout"
    tool.write_text("#!/bin/sh\n"
                    "for word in \"$@\"; do case $word in report=*) report=${word#report=};; esac; done\n"
                    + script)
    tool.chmod(0o755)
    return folder


def check(gds, top, out, extra=(), tools=None):
    command = [sys.executable, str(SCRIPT), "--gds", str(gds), "--top", top, "--out", str(out), *extra]
    environment = dict(os.environ)
    if tools:
        environment["PATH"] = f"{tools}{os.pathsep}{environment['PATH']}"
    result = subprocess.run(command, capture_output=True, text=True, env=environment)
    return result.returncode, result.stdout + result.stderr


def count(output, category):
    match = re.search(rf"^{re.escape(category)}: (\d+)", output, re.M)
    return int(match.group(1)) if match else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--cell-gds")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    cell_gds = args.cell_gds or Path(args.pdk_root) / KIT_GDS

    # planted layouts
    long_wire = write(cell_gds, out, "long_wire", wire=400)
    diode_above = write(cell_gds, out, "diode_above", wire=400, diode_above=True)
    margin = write(cell_gds, out, "margin", wire=169)
    inverter = write(cell_gds, out, "inverter")

    # name, layout, top, options, expected to pass, category that must hold items, tool folder
    kit = ["--pdk-root", args.pdk_root]
    cases = [
        ("long Metal1 wire on a gate, ratio near 497", long_wire, "long_wire", [], False, "Ant.b_Metal1"),
        ("same wire with a diode joined only by Metal2", diode_above, "diode_above", [], False, "Ant.b_Metal1"),
        ("wire of ratio near 210 within the allowed 220", margin, "margin", [], True, "Ant.b_Metal1"),
        ("same wire against an allowed ratio of 200", margin, "margin", ["--allow-ratio", "200"], False, "Ant.b_Metal1"),
        ("time-out", long_wire, "long_wire", ["--timeout", "0.2"], False, None),
        ("missing layout", out / "absent.gds", "absent", [], False, None),
        ("bare inverter", inverter, "inverter", [], True, None),
        ("kit deck the edit no longer matches", long_wire, "long_wire", ["--pdk-root", str(changed_kit(args.pdk_root, out))],
         False, None),
        ("report without the deck's categories", inverter, "inverter", [], False, None, empty_tool(out)),
        ("report cut off mid-element", inverter, "inverter", [], False, None,
         broken_tool(out, "cut_tool", "echo '<report-database><categories><category><name>Ant' > \"$report\"\n")),
        ("klayout exiting with an error", inverter, "inverter", [], False, None,
         broken_tool(out, "failing_tool", "echo '<report-database><categories/><items/></report-database>' > \"$report\"\nexit 3\n")),
    ]

    misses = 0
    for number, (name, gds, top, extra, passes, category, *tools) in enumerate(cases):
        if "--pdk-root" not in extra:
            extra = kit + extra
        code, output = check(gds, top, out / f"case_{number}", extra, *tools)
        verdict = [line for line in output.splitlines() if line.startswith("antenna strict:")]
        items = count(output, category) if category else None
        expected = "PASS" if passes else "FAIL"
        met = (code == 0) == passes and len(verdict) == 1 and verdict[0].startswith(f"antenna strict: {expected}")
        if category:
            met = met and items is not None and items > 0
        elif passes:
            met = met and "(0 items" in verdict[0]
        shown = verdict[-1] if verdict else "no verdict line"
        detail = f", {category} items {items}" if category else ""
        print(f"{'ok  ' if met else 'MISS'} {name}: exit {code}{detail}, {shown}")
        misses += not met

    if misses:
        print(f"antenna strict test: FAIL ({misses} of {len(cases)} cases missed)")
        sys.exit(1)
    print(f"antenna strict test: PASS ({len(cases)} cases)")


if __name__ == "__main__":
    main()

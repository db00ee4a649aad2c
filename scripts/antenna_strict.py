#!/usr/bin/env python3
import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

DECK_FOLDER = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"

# The kit's deck takes a net as protected when a diode joins it at any metal, so a gate whose
# long lower-metal wire reaches its diode only through a higher metal passes. The strict deck
# counts a layer's area for every net that has no diode up to that layer, and has no
# "with diode" case left.
EDIT = [
    "s/area(d) > 0.16 ? 1 : 0/0/",
    's/{ var =>/{ "d" => diode, var =>/',
    "s/area(#{var})/area(d) > 0.16 ? 0 : &/",
]
EDITED = [
    "\"put('has_diode', 0)\"",
    '{ "d" => diode, var =>',
    "area(d) > 0.16 ? 0 : area(#{var}) / area",
]

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"]
              + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"]
              + ["Ant.g", "Ant.h", "Ant.i"])

# cumulative metal ratio each Ant.b category tests, as the deck names it
METAL_RATIO = {
    "Ant.b_Metal1": "m1_ratio",
    "Ant.b_Metal2": "sum_m1_m2",
    "Ant.b_Metal3": "sum_m1_m3",
    "Ant.b_Metal4": "sum_m1_m4",
    "Ant.b_Metal5": "sum_m1_m5",
    "Ant.b_TopMetal1": "sum_m1_tm1",
    "Ant.b_TopMetal2": "sum_m1_tm2",
}


def fail(message):
    print(f"antenna strict: FAIL ({message})")
    sys.exit(1)


def make_deck(kit_folder, out):
    kit_deck = kit_folder / "antenna.drc"
    if not kit_deck.is_file():
        fail(f"kit deck {kit_deck} missing")
    deck = out / "antenna_strict.drc"
    command = ["sed"]
    for expression in EDIT + [f"s|^ *script_dir = .*|script_dir = '{kit_folder}'|"]:
        command += ["-e", expression]
    with open(deck, "w") as handle:
        result = subprocess.run(command + [str(kit_deck)], stdout=handle)
    if result.returncode != 0:
        fail("sed failed on the kit deck")

    # exactly the three rule lines and the deck folder line differ
    before = kit_deck.read_text().splitlines()
    after = deck.read_text().splitlines()
    removed = []
    added = []
    for line in difflib.unified_diff(before, after, lineterm="", n=0):
        if line.startswith("-") and not line.startswith("---"):
            removed.append(line)
        elif line.startswith("+") and not line.startswith("+++"):
            added.append(line)
    expected = EDITED + [f"script_dir = '{kit_folder}'"]
    if len(removed) != 4 or len(added) != 4:
        fail(f"strict deck differs from the kit's in {len(removed)} lines, not 4")
    for text in expected:
        hits = [line for line in added if text in line]
        if len(hits) != 1:
            fail(f"strict deck lacks the edit {text!r}")
    return deck


def run_klayout(deck, gds, top, report, log, threads, timeout):
    klayout = shutil.which("klayout")
    if klayout is None:
        fail("klayout not found")
    command = [klayout, "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={threads}"]
    print("run: " + " ".join(command))
    try:
        with open(log.with_suffix(".out"), "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"klayout timed out after {timeout} s")
    if result.returncode != 0:
        fail(f"klayout exited with {result.returncode}, see {log.with_suffix('.out')}")


def category_names(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = prefix + (category.findtext("name") or "")
        names.append(name)
        nested = category.find("categories")
        if nested is not None:
            names += category_names(nested, name + ".")
    return names


def read_report(report):
    if not report.is_file():
        fail(f"report {report} missing")
    try:
        root = ElementTree.parse(report).getroot()
    except ElementTree.ParseError as error:
        fail(f"report {report} unparsable: {error}")
    categories = root.find("categories")
    items = root.find("items")
    if root.tag != "report-database" or categories is None or items is None:
        fail(f"report {report} has no categories or items section")
    names = category_names(categories)
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        fail(f"report lacks {len(missing)} of the deck's {len(CATEGORIES)} categories, first {missing[0]}")

    found = []
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip().strip("'")
        if category not in names:
            fail(f"item of unknown category {category!r}")
        values = {}
        for value in item.iter("value"):
            match = re.fullmatch(r"\[#(\w+)\] float: (\S+)", (value.text or "").strip())
            if match:
                values[match.group(1)] = match.group(2)
        found.append((category, values))
    return names, found


# an item stands only in an Ant.b category, with its cumulative ratio at most the allowed one
def item_stands(category, values, allow_ratio):
    name = METAL_RATIO.get(category)
    if name is None or name not in values:
        return False, None
    try:
        ratio = float(values[name])
    except ValueError:
        return False, None
    return ratio <= allow_ratio, ratio


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--allow-ratio", type=float, default=220.0)
    parser.add_argument("--timeout", type=float, default=6000.0)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    args = parser.parse_args()

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    gds = Path(args.gds).resolve()
    if not gds.is_file():
        fail(f"layout {gds} missing")

    deck = make_deck(Path(args.pdk_root).resolve() / DECK_FOLDER, out)

    report = out / "antenna_strict.lyrdb"
    report.unlink(missing_ok=True)
    run_klayout(deck, gds, args.top, report, out / "antenna_strict.log", args.threads, args.timeout)

    names, items = read_report(report)

    # counts by category
    counts = {name: 0 for name in names}
    standing = {name: 0 for name in names}
    worst = {}
    for category, values in items:
        stands, ratio = item_stands(category, values, args.allow_ratio)
        counts[category] += 1
        if stands:
            standing[category] += 1
        if ratio is not None:
            worst[category] = max(worst.get(category, 0.0), ratio)
    for name in names:
        line = f"{name}: {counts[name]}"
        if counts[name]:
            line += f" ({standing[name]} within {args.allow_ratio:g}"
            if name in worst:
                line += f", highest ratio {worst[name]:.1f}"
            line += ")"
        print(line)

    violations = sum(counts.values()) - sum(standing.values())
    if violations:
        print(f"antenna strict: FAIL ({violations} violations above {args.allow_ratio:g} or without a ratio, "
              f"{len(items)} items in {report})")
        sys.exit(1)
    print(f"antenna strict: PASS ({len(items)} items, all Ant.b ratios at most {args.allow_ratio:g}, "
          f"{len(names)} categories in {report})")


if __name__ == "__main__":
    main()

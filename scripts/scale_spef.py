#!/usr/bin/env python3
"""Writes a corner's SPEF from the nominal extraction, with every capacitance multiplied by the corner's
wire scale and a capacitance unit of 1, so that the file holds the values that the corner is timed with.
Net totals, ground and coupling capacitances and pin loads are scaled; resistance and everything else is
copied. The file is streamed, and any line that the script does not understand stops it.
"""
import argparse
import re
import sys
from pathlib import Path

HEADER = {"*SPEF", "*DESIGN", "*DATE", "*VENDOR", "*PROGRAM", "*VERSION", "*DESIGN_FLOW", "*DIVIDER", "*DELIMITER",
          "*BUS_DELIMITER", "*T_UNIT", "*R_UNIT", "*L_UNIT", "*POWER_NETS", "*GROUND_NETS"}
UNITS = {"FF", "PF"}


class Unreadable(Exception):
    pass


def wire_scale(settings, corner):
    found = re.search(r"^set wire_scales \{([^}]*)\}", Path(settings).read_text(), re.M)
    if not found:
        raise Unreadable(f"{settings}: no wire_scales line")
    words = found.group(1).split()
    scales = dict(zip(words[0::2], words[1::2]))
    if len(words) % 2 or corner not in scales:
        raise Unreadable(f"{settings}: wire_scales gives no scale for {corner}")
    return float(scales[corner])


def number(text):
    try:
        return float(text)
    except ValueError:
        raise Unreadable(f"{text} is not a number") from None


def scaled_attributes(words, factor):
    # connection attributes: *C x y, *L load, *S rise fall, *D cell
    out = []
    index = 0
    while index < len(words):
        word = words[index]
        if word == "*C" and index + 2 < len(words):
            out += words[index:index + 3]
            index += 3
        elif word == "*L" and index + 1 < len(words):
            out += [word, f"{number(words[index + 1]) * factor:.9g}"]
            index += 2
        elif word == "*S" and index + 2 < len(words):
            out += words[index:index + 3]
            index += 3
        elif word == "*D" and index + 1 < len(words):
            out += words[index:index + 2]
            index += 2
        else:
            raise Unreadable(f"unknown connection attribute {word}")
    return out


def scale(source, target, wire, note):
    factor = None
    unit = None
    section = "header"
    nets = 0
    values = 0
    with open(source, buffering=1 << 20) as spef, open(target, "w", buffering=1 << 20) as out:
        for count, line in enumerate(spef, 1):
            words = line.split()
            try:
                if not words or words[0].startswith("//"):
                    out.write(line)
                    continue
                key = words[0]
                if key == "*C_UNIT":
                    if section != "header" or len(words) != 3 or words[2].upper() not in UNITS:
                        raise Unreadable("a capacitance unit must be one value and PF or FF, in the header")
                    unit = words[2]
                    factor = number(words[1]) * wire
                    out.write(f"*C_UNIT 1 {unit}\n")
                    continue
                if section == "header" and key in HEADER:
                    out.write(line)
                    if key == "*SPEF":
                        out.write(f"// {note}\n")
                    continue
                if key in ("*NAME_MAP", "*PORTS"):
                    section = key
                    out.write(line)
                    continue
                if key == "*D_NET":
                    if factor is None:
                        raise Unreadable("a net comes before the capacitance unit")
                    if section not in ("header", "*NAME_MAP", "*PORTS", "*END") or len(words) != 3:
                        raise Unreadable("a *D_NET line must follow a finished net and give a name and a total")
                    section = "*D_NET"
                    nets += 1
                    values += 1
                    out.write(f"*D_NET {words[1]} {number(words[2]) * factor:.9g}\n")
                    continue
                if key in ("*CONN", "*CAP", "*RES", "*INDUC"):
                    if section not in ("*D_NET", "*CONN", "*CAP", "*RES", "*INDUC"):
                        raise Unreadable(f"{key} outside a net")
                    section = key
                    out.write(line)
                    continue
                if key == "*END":
                    if section not in ("*D_NET", "*CONN", "*CAP", "*RES", "*INDUC"):
                        raise Unreadable("*END outside a net")
                    section = "*END"
                    out.write(line)
                    continue
                if section == "*NAME_MAP" and key.startswith("*") and len(words) == 2:
                    out.write(line)
                elif section == "*PORTS" and len(words) >= 2:
                    out.write(" ".join(words[:2] + scaled_attributes(words[2:], factor)) + "\n")
                elif section == "*CONN" and key in ("*P", "*I") and len(words) >= 3:
                    out.write(" ".join(words[:3] + scaled_attributes(words[3:], factor)) + "\n")
                elif section == "*CAP" and len(words) in (3, 4):
                    values += 1
                    out.write(" ".join(words[:-1]) + f" {number(words[-1]) * factor:.9g}\n")
                elif section in ("*RES", "*INDUC") and len(words) == 4:
                    number(words[3])
                    out.write(line)
                else:
                    raise Unreadable("not a line of a SPEF section that this script reads")
            except Unreadable as error:
                raise Unreadable(f"{source} line {count}: {error}: {line.strip()[:120]}") from None
    if section != "*END" or not nets:
        raise Unreadable(f"{source}: ends inside a net or holds none")
    return factor, unit, nets, values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--spef", required=True, help="the nominal SPEF")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--settings", required=True, help="the flow's settings that give wire_scales")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    partial = Path(f"{args.out}.part")
    try:
        wire = wire_scale(args.settings, args.corner)
        note = (f"capacitance of the {args.corner} corner: the extraction's values times {wire:g}, "
                f"written by scripts/scale_spef.py from {args.spef}")
        factor, unit, nets, values = scale(args.spef, partial, wire, note)
        partial.replace(args.out)
    except (Unreadable, OSError) as error:
        partial.unlink(missing_ok=True)
        Path(args.out).unlink(missing_ok=True)
        print(f"scale_spef: FAIL {error}")
        sys.exit(1)
    print(f"scale_spef: {args.out}: {nets} nets and {values} capacitance values of {args.spef} times {factor:.6g}, "
          f"in 1 {unit} ({args.corner} corner, wire scale {wire:g})")


if __name__ == "__main__":
    main()

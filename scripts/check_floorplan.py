#!/usr/bin/env python3
import argparse
import os
import re
import sys


class Unreadable(Exception):
    pass


CHANNEL_MAX_UM = 25.0
CHANNEL_SEARCH_UM = 100.0
UTILIZATION_RANGE = (60.0, 64.0)
SIGNAL_USES = {"SIGNAL", "CLOCK", "ANALOG", "RESET", "SCAN", "TIEOFF", ""}
SUPPLY_USES = {"POWER", "GROUND"}
INVERTED_OUTPUTS = {"Q_N", "QN"}
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# lower-left edge names in the LEF frame, as they face after each DEF orientation
ORIENTED_EDGE = {
    "N": {"S": "S", "N": "N", "W": "W", "E": "E"},
    "S": {"S": "N", "N": "S", "W": "E", "E": "W"},
    "W": {"S": "E", "N": "W", "W": "S", "E": "N"},
    "E": {"S": "W", "N": "E", "W": "N", "E": "S"},
    "FN": {"S": "S", "N": "N", "W": "E", "E": "W"},
    "FS": {"S": "N", "N": "S", "W": "W", "E": "E"},
    "FW": {"S": "W", "N": "E", "W": "S", "E": "N"},
    "FE": {"S": "E", "N": "W", "W": "N", "E": "S"},
}


class Report:
    def __init__(self, pending):
        self.misses = 0
        self.opens = 0
        self.pending = pending
        self.used = set()

    def item(self, ok, name, text):
        row = next((key for key in self.pending if not ok and re.fullmatch(key.replace("*", ".*"), name, re.S)), None)
        if row is not None:
            self.used.add(row)
            self.opens += 1
            print(f"OPEN  {name}: {text} (pending: {self.pending[row]})")
            return
        print(f"{'PASS' if ok else 'FAIL'}  {name}: {text}")
        if not ok:
            self.misses += 1

    def close(self):
        for key in sorted(set(self.pending) - self.used):
            self.item(False, "pending", f"nothing fails under the row {key}; remove it")

    def info(self, name, text):
        print(f"INFO  {name}: {text}")


# lef

def read_lef(path, macros, sites):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    macro = None
    pin = None
    layer = None
    site = None
    for number, raw in enumerate(lines, 1):
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SITE" and macro is None and len(words) == 2:
            site = words[1]
        elif key == "MACRO" and len(words) == 2:
            macro = {"name": words[1], "class": "", "size": None, "pins": {}}
            macros[words[1]] = macro
        elif macro is None and site is not None:
            if key == "SIZE":
                sites[site] = (float(words[1]), float(words[3]))
            elif key == "END" and words[1:] == [site]:
                site = None
        elif macro is None:
            continue
        elif key == "CLASS" and pin is None:
            macro["class"] = " ".join(words[1:])
        elif key == "SIZE" and pin is None:
            if len(words) != 4 or words[2] != "BY":
                raise Unreadable(f"{path}:{number}: SIZE not understood")
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN" and len(words) == 2:
            pin = {"direction": "", "use": "", "rects": []}
            macro["pins"][words[1]] = pin
            layer = None
        elif pin is not None and key == "DIRECTION":
            pin["direction"] = words[1]
        elif pin is not None and key == "USE":
            pin["use"] = words[1]
        elif pin is not None and key == "LAYER":
            layer = words[1]
        elif pin is not None and key == "RECT":
            numbers = [w for w in words[1:] if w != "MASK"]
            if len(numbers) < 4:
                raise Unreadable(f"{path}:{number}: RECT not understood")
            x1, y1, x2, y2 = (float(v) for v in numbers[-4:])
            pin["rects"].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        elif key == "END" and len(words) == 2:
            if pin is not None and words[1] in macro["pins"]:
                pin = None
            elif words[1] == macro["name"]:
                macro = None
                pin = None


# def

def def_tokens(text):
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()


def statements(words, start, section):
    index = start
    while words[index] != ";":
        index += 1
    index += 1
    found = []
    while True:
        if index >= len(words):
            raise Unreadable(f"END {section} not found")
        if words[index] == "END" and words[index + 1] == section:
            return found, index + 2
        end = index
        while words[end] != ";":
            end += 1
            if end >= len(words):
                raise Unreadable(f"statement in {section} has no ';'")
        found.append(words[index:end])
        index = end + 1


def point(words, at, scale):
    if words[at] != "(" or words[at + 3] != ")":
        raise Unreadable(f"point expected near '{' '.join(words[at:at + 4])}'")
    return float(words[at + 1]) / scale, float(words[at + 2]) / scale


def clean(name):
    return name.replace("\\", "")


def read_def(path):
    try:
        words = def_tokens(open(path).read())
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    design = {"scale": None, "die": None, "rows": [], "components": {}, "pins": {}, "nets": {}, "special": {}}
    index = 0
    while index < len(words):
        word = words[index]
        if word == "UNITS" and words[index + 1:index + 3] == ["DISTANCE", "MICRONS"]:
            design["scale"] = float(words[index + 3])
            index += 4
        elif word == "DIEAREA":
            if design["scale"] is None:
                raise Unreadable("DIEAREA before UNITS")
            points = []
            index += 1
            while words[index] != ";":
                points.append(point(words, index, design["scale"]))
                index += 4
            xs = [p[0] for p in points]
            ys = [p[1] for p in points]
            design["die"] = (min(xs), min(ys), max(xs), max(ys))
        elif word == "ROW":
            end = words.index(";", index)
            design["rows"].append(words[index + 1:end])
            index = end + 1
        elif word == "COMPONENTS":
            found, index = statements(words, index, "COMPONENTS")
            for statement in found:
                design["components"][clean(statement[1])] = component(statement, design["scale"])
        elif word == "PINS":
            found, index = statements(words, index, "PINS")
            for statement in found:
                design["pins"][clean(statement[1])] = def_pin(statement, design["scale"])
        elif word == "NETS":
            found, index = statements(words, index, "NETS")
            for statement in found:
                design["nets"][clean(statement[1])] = net(statement)
        elif word == "SPECIALNETS":
            found, index = statements(words, index, "SPECIALNETS")
            for statement in found:
                design["special"][clean(statement[1])] = net(statement)
        elif word in ("VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES", "FILLS", "PROPERTYDEFINITIONS",
                      "STYLES", "SCANCHAINS", "PINPROPERTIES"):
            end = index + 1
            while not (words[end] == "END" and words[end + 1] == word):
                end += 1
                if end + 1 >= len(words):
                    raise Unreadable(f"END {word} not found")
            index = end + 2
        else:
            index += 1
    if design["scale"] is None or design["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    return design


def component(statement, scale):
    if len(statement) < 3:
        raise Unreadable(f"component '{' '.join(statement)}' not understood")
    placed = {"master": statement[2], "at": None, "orient": None, "halo": None}
    index = 3
    while index < len(statement):
        if statement[index] == "+" and statement[index + 1] in ("PLACED", "FIXED", "COVER"):
            placed["at"] = point(statement, index + 2, scale)
            placed["orient"] = statement[index + 6]
            index += 7
        elif statement[index] == "+" and statement[index + 1] == "HALO":
            values = statement[index + 2:index + 7]
            if values and values[0] == "SOFT":
                values = values[1:]
            placed["halo"] = tuple(float(v) / scale for v in values[:4])
            index += 2
        else:
            index += 1
    return placed


def def_pin(statement, scale):
    pin = {"net": None, "direction": "", "use": "", "layers": [], "at": None, "ports": []}
    port = {"layers": [], "rects": [], "at": None}
    index = 2
    while index < len(statement):
        word = statement[index]
        following = statement[index + 1] if index + 1 < len(statement) else ""
        if word == "+" and following == "NET":
            pin["net"] = clean(statement[index + 2])
        elif word == "+" and following == "DIRECTION":
            pin["direction"] = statement[index + 2]
        elif word == "+" and following == "USE":
            pin["use"] = statement[index + 2]
        elif word == "+" and following == "PORT":
            if port["at"] is not None or port["rects"]:
                pin["ports"].append(port)
            port = {"layers": [], "rects": [], "at": None}
        elif word == "+" and following == "LAYER":
            at = index + 3
            if statement[at] == "MASK":
                at += 2
            first = point(statement, at, scale)
            second = point(statement, at + 4, scale)
            pin["layers"].append(statement[index + 2])
            port["layers"].append(statement[index + 2])
            port["rects"].append((first, second))
        elif word == "+" and following in ("PLACED", "FIXED", "COVER"):
            port["at"] = point(statement, index + 2, scale)
        index += 1
    pin["ports"].append(port)

    # each port's place is the centre of its first shape
    for each in pin["ports"]:
        if each["at"] is None:
            raise Unreadable(f"pin {clean(statement[1])} is not placed")
        if each["rects"]:
            (x1, y1), (x2, y2) = each["rects"][0]
            each["at"] = (each["at"][0] + (x1 + x2) / 2, each["at"][1] + (y1 + y2) / 2)
    pin["at"] = pin["ports"][-1]["at"]
    return pin


def net(statement):
    found = {"pins": [], "layers": set()}
    index = 2
    while index < len(statement):
        word = statement[index]
        if word == "(" and index + 3 < len(statement) and statement[index + 3] == ")":
            found["pins"].append((clean(statement[index + 1]), clean(statement[index + 2])))
            index += 4
            continue
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "SHIELD") and index + 1 < len(statement):
            layer = statement[index + 1]
            if layer in LAYERS:
                found["layers"].add(layer)
        index += 1
    return found


# geometry

def box_of(placed, macros):
    master = macros.get(placed["master"])
    if master is None or master["size"] is None:
        raise Unreadable(f"master {placed['master']} is in no LEF given")
    if placed["at"] is None:
        return None
    width, height = master["size"]
    if placed["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = placed["at"]
    return (x, y, x + width, y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 1e-6 and height > 1e-6 else 0.0


def clip(box, bounds):
    return (max(box[0], bounds[0]), max(box[1], bounds[1]), min(box[2], bounds[2]), min(box[3], bounds[3]))


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def grow(box, halo):
    left, bottom, right, top = halo
    return (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)


def pin_edge(master):
    width, height = master["size"]
    edges = set()
    for pin in master["pins"].values():
        if pin["use"] in SUPPLY_USES:
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            distance = {"W": x1, "E": width - x2, "S": y1, "N": height - y2}
            edges.add(min(distance, key=distance.get))
    return edges


def side(position, die):
    x, y = position
    distance = {"W": x - die[0], "E": die[2] - x, "S": y - die[1], "N": die[3] - y}
    return min(distance, key=distance.get)


def core_of(design, sites):
    boxes = []
    for row in design["rows"]:
        if len(row) < 5:
            raise Unreadable(f"row '{' '.join(row)}' not understood")
        site = sites.get(row[1])
        if site is None:
            raise Unreadable(f"site {row[1]} is in no LEF given")
        x = float(row[2]) / design["scale"]
        y = float(row[3]) / design["scale"]
        count_x, count_y, step_x, step_y = 1, 1, site[0], site[1]
        if "DO" in row:
            at = row.index("DO")
            count_x, count_y = int(row[at + 1]), int(row[at + 3])
            if "STEP" in row:
                step = row.index("STEP")
                step_x = float(row[step + 1]) / design["scale"] or site[0]
                step_y = float(row[step + 2]) / design["scale"] or site[1]
        boxes.append((x, y, x + max(count_x - 1, 0) * step_x + site[0], y + max(count_y - 1, 0) * step_y + site[1]))
    if not boxes:
        raise Unreadable("the DEF has no ROW")
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))


# flow settings

def read_settings(path):
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for raw in lines:
        line = raw.split("#")[0].strip()
        found = re.match(r"^(?:export\s+)?([A-Z_][A-Z0-9_]*)\s*(?:\?=|:=|\+=|=)\s*(.*)$", line)
        if found:
            settings[found.group(1)] = found.group(2).strip().strip("'\"")
    return settings


def read_pending(path, level):
    rows = {}
    if path is None:
        return rows
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    prefix = f"floorplan/{level}/"
    for raw in lines:
        fields = raw.split(None, 1)
        if fields and fields[0].startswith(prefix):
            if len(fields) < 2:
                raise Unreadable(f"{path}: the row {fields[0]} gives no figure or reason")
            rows[re.escape(fields[0][len(prefix):]).replace(r"\*", "*")] = fields[1].strip()
    return rows


def read_chains(path):
    chains = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, raw in enumerate(lines, 1):
        if not raw.strip() or raw.lstrip().startswith("#"):
            continue
        fields = raw.split("\t")
        if len(fields) != 3 or not fields[0].strip().isdigit() or not fields[1].strip().isdigit():
            raise Unreadable(f"{path}:{number}: expected 'chain<TAB>position<TAB>instance'")
        chains.setdefault(int(fields[0]), {})[int(fields[1])] = clean(fields[2].strip())
    ordered = {}
    for chain, positions in chains.items():
        if sorted(positions) != list(range(len(positions))):
            raise Unreadable(f"{path}: chain {chain} has gaps in its positions")
        ordered[chain] = [positions[p] for p in range(len(positions))]
    return ordered


# netlist tracing

class Netlist:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        self.net_of = {}
        for name, found in design["nets"].items():
            for instance, pin in found["pins"]:
                self.net_of[(instance, pin)] = name

    def direction(self, instance, pin):
        if instance == "PIN":
            port = self.design["pins"].get(pin)
            return "OUTPUT" if port and port["direction"] == "INPUT" else "INPUT"
        master = self.macros.get(self.design["components"][instance]["master"])
        return master["pins"].get(pin, {}).get("direction", "") if master else ""

    def driver(self, net):
        for instance, pin in self.design["nets"].get(net, {"pins": []})["pins"]:
            if instance in self.design["components"] or instance == "PIN":
                if self.direction(instance, pin) == "OUTPUT":
                    return instance, pin
        return None

    def inputs(self, instance):
        master = self.macros[self.design["components"][instance]["master"]]
        return [pin for pin, found in master["pins"].items()
                if found["direction"] == "INPUT" and found["use"] not in SUPPLY_USES]

    # buffers, delay cells and inverters that repair puts into a path; None for any other cell
    def repeater(self, instance):
        master = self.design["components"][instance]["master"]
        found = re.search(r"_(buf|dlygate\w*|inv)_\d+$", master)
        return None if found is None else found.group(1)

    # the cell or port that drives a pin through any repeaters, and how many of them invert
    def source(self, instance, pin):
        net = self.net_of.get((instance, pin))
        inversions = 0
        while net is not None:
            found = self.driver(net)
            if found is None:
                return None, 0
            kind = self.repeater(found[0]) if found[0] != "PIN" else None
            if kind is None:
                return found, inversions
            inputs = self.inputs(found[0])
            if len(inputs) != 1:
                return found, inversions
            inversions += kind == "inv"
            net = self.net_of.get((found[0], inputs[0]))
        return None, 0

    # cells within the given number of logic levels ahead of a pin; repeaters are passed and not counted
    def cone(self, instance, pin, depth):
        found = set()
        frontier = [(instance, pin)]
        for _ in range(depth):
            following = []
            for sink in frontier:
                driver, _ = self.source(*sink)
                if driver is None:
                    continue
                found.add(driver[0])
                if driver[0] != "PIN":
                    following += [(driver[0], p) for p in self.inputs(driver[0])]
            frontier = following
        return found


# checks

def check_utilization(report, design, macros, sites, halo_of, judged):
    core = core_of(design, sites)
    cells = 0.0
    blocked = 0.0
    for name, placed in design["components"].items():
        master = macros.get(placed["master"])
        if master is None:
            raise Unreadable(f"master {placed['master']} is in no LEF given")
        if master["class"].startswith("BLOCK"):
            blocked += area(clip(grow(box_of(placed, macros), halo_of(name, placed)), core))
        elif master["class"].startswith("CORE") and "_fill" not in placed["master"]:
            width, height = master["size"]
            cells += width * height
    free = area(core) - blocked
    if free <= 0:
        raise Unreadable("no core area is left once the macros and halos are taken off")
    percent = 100.0 * cells / free
    text = (f"{percent:.1f}% ({cells:.0f} um2 of standard cells over {free:.0f} um2, the core less each macro "
            f"and its halo)")
    if judged:
        low, high = UTILIZATION_RANGE
        report.item(low <= percent <= high, "utilization", f"{text}, within {low:.0f} to {high:.0f}%")
    else:
        report.info("utilization", text)


def check_keepouts(report, design, macros, halo_of):
    macro_boxes = {}
    cells = []
    unplaced = []
    for name, placed in design["components"].items():
        master = macros[placed["master"]]
        box = box_of(placed, macros)
        if box is None:
            unplaced.append(name)
            continue
        if master["class"].startswith("BLOCK"):
            macro_boxes[name] = (box, grow(box, halo_of(name, placed)), placed)
        elif "_fill" not in placed["master"]:
            cells.append((name, box))
    report.item(not unplaced, "placed", f"{len(unplaced)} instances not placed" + (f", such as {unplaced[0]}" if unplaced else ""))
    for name, (box, halo_box, _) in sorted(macro_boxes.items()):
        inside = [cell for cell, cell_box in cells if overlap(cell_box, halo_box) > 0]
        report.item(not inside, f"keepout/{name}",
                    f"{len(inside)} cells inside the macro or its halo" + (f", such as {inside[0]}" if inside else ""))
    return macro_boxes, cells


def facing_edge(placed, macros):
    edges = pin_edge(macros[placed["master"]])
    if len(edges) != 1:
        return None
    return ORIENTED_EDGE[placed["orient"]][edges.pop()]


def check_channels(report, macro_boxes, cells, macros):
    names = sorted(macro_boxes)
    found = 0
    for first in range(len(names)):
        for second in range(first + 1, len(names)):
            a_box, _, a_placed = macro_boxes[names[first]]
            b_box, _, b_placed = macro_boxes[names[second]]
            a_face = facing_edge(a_placed, macros)
            b_face = facing_edge(b_placed, macros)
            if min(a_box[3], b_box[3]) - max(a_box[1], b_box[1]) > 1e-6:
                left, right = (a_box, b_box) if a_box[0] < b_box[0] else (b_box, a_box)
                faces = ("E", "W") if left is a_box else ("W", "E")
                gap = right[0] - left[2]
                channel = (left[2], max(left[1], right[1]), right[0], min(left[3], right[3]))
            elif min(a_box[2], b_box[2]) - max(a_box[0], b_box[0]) > 1e-6:
                low, high = (a_box, b_box) if a_box[1] < b_box[1] else (b_box, a_box)
                faces = ("N", "S") if low is a_box else ("S", "N")
                gap = high[1] - low[3]
                channel = (max(low[0], high[0]), low[3], min(low[2], high[2]), high[1])
            else:
                continue
            if gap < 0 or gap > CHANNEL_SEARCH_UM or faces[0] == a_face or faces[1] == b_face:
                continue
            found += 1
            inside = [cell for cell, cell_box in cells if overlap(cell_box, channel) > 0]
            report.item(gap <= CHANNEL_MAX_UM and not inside, f"channel/{names[first]}|{names[second]}",
                        f"{gap:.1f} um wide (at most {CHANNEL_MAX_UM:.0f}), {len(inside)} cells in it")
    return found


def check_pins(report, design, rules):
    die = design["die"]
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in SUPPLY_USES:
            continue
        wanted = next((edge for pattern, edge in rules if re.fullmatch(pattern, name)), None)
        if wanted is None:
            report.item(False, f"pin/{name}", "no edge is planned for this pin")
            continue
        report.item(side(pin["at"], die) == wanted, f"pin/{name}", f"on the {side(pin['at'], die)} edge, planned {wanted}")


def check_supply_taps(report, design):
    die = design["die"]
    for net_name in ("VDD", "VSS"):
        taps = [port for pin in design["pins"].values() if pin["net"] == net_name for port in pin["ports"]]
        north = sum(1 for pin in taps if side(pin["at"], die) == "N")
        south = sum(1 for pin in taps if side(pin["at"], die) == "S")
        layers = sorted({layer for pin in taps for layer in pin["layers"]})
        report.item(len(taps) == 5 and north == 2 and south == 3 and layers == ["TopMetal2"], f"supply/{net_name}",
                    f"{len(taps)} taps, {north} north and {south} south, on {', '.join(layers) or 'no layer'}; "
                    f"planned 5, 2 north and 3 south, on TopMetal2")


def check_orientation(report, design, macros, rules):
    for name, placed in sorted(design["components"].items()):
        master = macros[placed["master"]]
        if not master["class"].startswith("BLOCK"):
            continue
        wanted = next((edge for pattern, edge in rules if re.fullmatch(pattern, name)), None)
        if wanted is None:
            report.item(False, f"macro/{name}", "no facing is planned for this macro")
            continue
        facing = facing_edge(placed, macros)
        report.item(facing == wanted, f"macro/{name}",
                    f"pins face {facing or 'several edges'} ({placed['orient']}), planned {wanted}")


def check_order(report, design, macros, names, what):
    boxes = []
    for name in names:
        placed = design["components"].get(name)
        if placed is None or placed["at"] is None:
            report.item(False, f"order/{what}", f"{name} is not placed")
            return
        boxes.append(box_of(placed, macros))
    centres = [(box[0] + box[2]) / 2 for box in boxes]
    report.item(centres == sorted(centres), f"order/{what}", "west to east: " + ", ".join(names))
    return boxes


def check_chains(report, design, macros, chains, expected, unscanned):
    netlist = Netlist(design, macros)
    report.item(sorted(chains) == expected, "chains/count",
                f"chains {sorted(chains)} in the chain file, planned {expected}")
    seen = {}
    for chain, members in sorted(chains.items()):
        problems = []
        for position, instance in enumerate(members):
            placed = design["components"].get(instance)
            if placed is None:
                problems.append(f"{instance} is not in the DEF")
                continue
            pins = macros[placed["master"]]["pins"]
            if "SCD" not in pins or "SCE" not in pins:
                problems.append(f"{instance} ({placed['master']}) is no scan flop")
            if instance in seen:
                problems.append(f"{instance} is also in chain {seen[instance]}")
            seen[instance] = chain
            if any(re.fullmatch(pattern, instance) for pattern in unscanned):
                problems.append(f"{instance} must stay unscanned")
        if not problems:
            head, inversions = netlist.source(members[0], "SCD")
            if head != ("PIN", f"scan_in[{chain}]"):
                problems.append(f"the head's scan input comes from {head}, not scan_in[{chain}]")
            elif inversions % 2:
                problems.append(f"the head's scan input comes from scan_in[{chain}] through an odd number of "
                                f"inversions ({inversions})")
            for position in range(1, len(members)):
                previous, inversions = netlist.source(members[position], "SCD")
                if previous is None or previous[0] != members[position - 1]:
                    problems.append(f"position {position} is fed by {previous}, not by {members[position - 1]}")
                    break
                inversions += previous[1] in INVERTED_OUTPUTS
                if inversions % 2:
                    problems.append(f"position {position} is fed by {members[position - 1]} ({previous[1]}) "
                                    f"through an odd number of inversions ({inversions})")
                    break
            if not netlist.cone("PIN", f"scan_out[{chain}]", 4) & {members[-1]}:
                problems.append(f"the tail {members[-1]} does not reach scan_out[{chain}]")
            if re.search(r"(sync|reset)[^.]*\.meta", members[-1]):
                problems.append(f"the chain ends on a synchronizer's first stage, {members[-1]}")
        report.item(not problems, f"chain/{chain}", f"{len(members)} flops" + ("; " + "; ".join(problems) if problems else ""))


def check_slice_chains(report, chains):
    if not chains:
        report.info("chains/slices", "the chain file lists no slice chain; each slice's own check covers them")
        return
    report.item(sorted(chains) == list(range(4, 16)), "chains/slices",
                f"slice chains {sorted(chains)} in the chain file, planned 4 to 15")
    for chain, members in sorted(chains.items()):
        group = f"u_slice{(chain - 4) // 3}/"
        strays = [member for member in members if not member.startswith(group)]
        report.item(not strays, f"chain/{chain}", f"{len(members)} flops, all in {group[:-1]}"
                    + (f"; {len(strays)} outside it, such as {strays[0]}" if strays else ""))


# At the top each group's scan outputs open on scan_en or the group's own scan-enable copy, through one OR
# gate, since scan_en alone falls before the later groups' last reads. Slots: slices 0 to 3, the top 4.
def open_problem(netlist, gate, slot):
    opener, inversions = netlist.source(gate, "B")
    wanted = f"scan_en or u_clock_control.scan_enable[{slot}]"
    if opener is None or opener[0] == "PIN" or inversions % 2 \
            or not re.fullmatch(r"sg13g2_or2_\d+", netlist.design["components"][opener[0]]["master"]):
        return f"{gate} is enabled by {opener}, not by {wanted}"
    found = set()
    for pin in netlist.inputs(opener[0]):
        source, source_inversions = netlist.source(opener[0], pin)
        if source is None or source_inversions % 2:
            found.add(str(source))
        elif source == ("PIN", "scan_en"):
            found.add("scan_en")
        elif source[1] == "Q" and source[0].replace("\\", "").startswith(f"u_clock_control.scan_enable[{slot}]$"):
            found.add("copy")
        else:
            found.add(source[0])
    if found != {"scan_en", "copy"}:
        return f"{gate} is enabled by {opener[0]} of {', '.join(sorted(found))}, not by {wanted}"
    return None


def check_scan_out_gates(report, design, macros):
    netlist = Netlist(design, macros)
    for port in range(4):
        driver, _ = netlist.source("PIN", f"scan_out[{port}]")
        if driver is None or not driver[0].startswith("scan_out_gate_"):
            report.item(False, f"gate/{port}", f"scan_out[{port}] comes from {driver}, not from its gate")
            continue
        problem = open_problem(netlist, driver[0], 4)
        report.item(problem is None, f"gate/{port}", f"scan_out[{port}] through {driver[0]}, open on scan_en or "
                    f"the top group's scan-enable copy" + (f"; {problem}" if problem else ""))


def check_slice_scan_ports(report, design, macros):
    netlist = Netlist(design, macros)
    for port in range(4, 16):
        slice_index, local = divmod(port - 4, 3)
        instance = f"u_slice{slice_index}"
        scan_in, in_inversions = netlist.source(instance, f"scan_in[{local}]")
        scan_out, inversions = netlist.source("PIN", f"scan_out[{port}]")
        # the top gates the slice's chain output again
        gated = ""
        if scan_out and scan_out[0] != "PIN" and scan_out[0].startswith("scan_out_gate_"):
            gate = scan_out[0]
            problem = open_problem(netlist, gate, slice_index)
            scan_out, tail_inversions = netlist.source(gate, "A")
            inversions += tail_inversions
            if problem:
                scan_out = ("gate", problem)
            gated = f" through {gate}"
        ok = scan_in == ("PIN", f"scan_in[{port}]") and in_inversions % 2 == 0 \
            and scan_out == (instance, f"scan_out[{local}]") and inversions % 2 == 0
        report.item(ok, f"chain/{port}", f"scan_in[{port}] and scan_out[{port}]{gated} on {instance} chain {local}"
                    + ("" if ok else f"; scan_out comes from {scan_out}"))


def check_layers(report, design, settings, signal_top, supply_top):
    signal_limit = LAYERS.index(signal_top)
    wanted = settings.get("MAX_ROUTING_LAYER")
    report.item(wanted in LAYERS and LAYERS.index(wanted) <= signal_limit, "layers/setting",
                f"MAX_ROUTING_LAYER is {wanted}, planned {signal_top} at most")
    supply_limit = LAYERS.index(supply_top)
    high_signal = sorted(name for name, found in design["nets"].items()
                         if any(LAYERS.index(layer) > signal_limit for layer in found["layers"]))
    report.item(not high_signal, "layers/signal",
                f"{len(high_signal)} signal nets above {signal_top}" + (f", such as {high_signal[0]}" if high_signal else ""))
    high_supply = sorted(name for name, found in design["special"].items()
                         if any(LAYERS.index(layer) > supply_limit for layer in found["layers"]))
    report.item(not high_supply, "layers/supply",
                f"{len(high_supply)} supply nets above {supply_top}" + (f", such as {high_supply[0]}" if high_supply else ""))
    high_pins = sorted(name for name, pin in design["pins"].items() if pin["use"] not in SUPPLY_USES
                       and any(LAYERS.index(layer) > signal_limit for layer in pin["layers"] if layer in LAYERS))
    report.item(not high_pins, "layers/pins",
                f"{len(high_pins)} signal pins above {signal_top}" + (f", such as {high_pins[0]}" if high_pins else ""))


def halo_lookup(settings):
    text = settings.get("MACRO_PLACE_HALO")
    default = None
    if text:
        values = [float(v) for v in text.split()]
        if len(values) != 2:
            raise Unreadable(f"MACRO_PLACE_HALO '{text}' not understood")
        default = (values[0], values[1], values[0], values[1])

    def halo_of(name, placed):
        if placed["halo"] is not None:
            return placed["halo"]
        if default is None:
            raise Unreadable(f"{name} has no HALO in the DEF and the flow sets no MACRO_PLACE_HALO")
        return default
    return halo_of


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["raster_slice", "scarab_rast"])
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending")
    arguments = parser.parse_args()

    kit = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
    lefs = arguments.lef or [
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"),
        os.path.join(kit, "sg13g2_stdcell", "lef", "sg13g2_stdcell.lef"),
        os.path.join(kit, "sg13g2_sram", "lef", "RM_IHPSG13_2P_256x32_c2_bm_bist.lef"),
    ]
    try:
        report = Report(read_pending(arguments.pending, arguments.level))
        macros = {}
        sites = {}
        for path in lefs:
            read_lef(path, macros, sites)
        design = read_def(arguments.def_path)
        settings = read_settings(arguments.config)
        chains = read_chains(arguments.chains)
        halo_of = halo_lookup(settings)
        for placed in design["components"].values():
            if placed["master"] not in macros:
                raise Unreadable(f"master {placed['master']} is in no LEF given")

        slice_level = arguments.level == "raster_slice"
        check_utilization(report, design, macros, sites, halo_of, slice_level)
        macro_boxes, cells = check_keepouts(report, design, macros, halo_of)
        channels = check_channels(report, macro_boxes, cells, macros)
        if slice_level:
            report.item(channels >= 1, "channels", f"{channels} plain channels found, planned one between bank1 and bank2")
            check_pins(report, design, [(r".*", "N")])
            check_orientation(report, design, macros, [
                (r"g_bank\[[02]\]\..*", "E"),
                (r"g_bank\[[13]\]\..*", "W"),
            ])
            banks = sorted((name for name in macro_boxes if name.startswith("g_bank[")), key=lambda n: n[7])
            check_order(report, design, macros, banks, "banks")
            check_chains(report, design, macros, chains, [0, 1, 2], [])
            check_layers(report, design, settings, "TopMetal1", "TopMetal1")
        else:
            report.item(channels >= 3, "channels", f"{channels} plain channels found, planned three between the slices")
            check_pins(report, design, [
                (r"prim_.*", "W"),
                (r"mem_.*", "E"),
                (r"(reg_.*|scan_.*|test_mode|clk|rst_n)", "N"),
            ])
            check_supply_taps(report, design)
            check_orientation(report, design, macros, [
                (r"u_slice[0-3]", "N"),
                (r"u_(prim_queue|fill_evict)\..*", "S"),
            ])
            slices = check_order(report, design, macros, [f"u_slice{s}" for s in range(4)], "slices")
            die = design["die"]
            middle = (die[0] + die[2]) / 2
            for name, (box, _, _) in sorted(macro_boxes.items()):
                if name.startswith("u_prim_queue."):
                    report.item(box[2] <= middle, f"place/{name}", "primitive-queue SRAM in the west half")
                elif name.startswith("u_fill_evict."):
                    report.item(box[0] >= middle, f"place/{name}", "evict SRAM in the east half")
                if slices and not name.startswith("u_slice"):
                    report.item(box[1] >= max(s[3] for s in slices), f"band/{name}", "above the row of slices")
            inside_slices = {chain: chains.pop(chain) for chain in list(chains) if chain >= 4}
            check_slice_chains(report, inside_slices)
            check_chains(report, design, macros, chains, [0, 1, 2, 3], [
                r"u_clock_control\.ring.*",
                r"u_clock_control\.scan_enable.*",
                r"u_clock_control\.u_core_reset\..*",
            ])
            check_slice_scan_ports(report, design, macros)
            check_scan_out_gates(report, design, macros)
            check_layers(report, design, settings, "TopMetal1", "TopMetal2")
        report.close()
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL  input: cannot read or find what the check needs: {error}")
        return 2
    opens = f", {report.opens} open items on the pending list" if report.opens else ""
    print(f"{report.misses} misses{opens}" if report.misses else f"floorplan check passed{opens}")
    return 1 if report.misses else 0


if __name__ == "__main__":
    sys.exit(main())

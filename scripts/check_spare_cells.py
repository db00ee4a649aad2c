#!/usr/bin/env python3
"""Checks a level's spare cells on its final DEF against the insertion list that the flow wrote when it
placed them, and at the top the ID register's tie cells, which are kept for the same kind of metal-only
change. Only the COMPONENTS and NETS sections are read, so routing text costs little."""
import argparse
import math
import re
import sys
from collections import defaultdict
from decimal import Decimal, InvalidOperation


class Unreadable(Exception):
    pass


# odb's orientation names and DEF's
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MX": "FS", "MXR90": "FW", "MYR90": "FE"}
ORIENTATIONS.update({value: value for value in list(ORIENTATIONS.values())})
TURNED = {"W", "E", "FW", "FE"}
SUPPLY_USES = {"POWER", "GROUND"}
MACRO_CLASSES = ("BLOCK", "PAD", "RING", "COVER")
TRACE_DEPTH = 64
CONNECTION = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)(?:\s+\+\s*SYNTHESIZED)?\s*\)|(\+)|(;)|(\S+)")
PLACEMENT = {"PLACED", "FIXED", "COVER"}


def clean(name):
    return name.replace("\\", "")


# lef

def read_lefs(paths):
    cells = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(f"{path}: {error.strerror}")
        macro = None
        pin = None
        for number, raw in enumerate(lines, 1):
            words = raw.split("#")[0].replace(";", " ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                cells[words[1]] = macro
                pin = None
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif key == "SIZE" and pin is None:
                try:
                    if len(words) != 4 or words[2] != "BY":
                        raise ValueError
                    macro["size"] = (float(words[1]), float(words[3]))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: SIZE not understood")
            elif key == "PIN" and len(words) == 2:
                pin = {"direction": "INPUT", "use": "SIGNAL"}
                macro["pins"][words[1]] = pin
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif key == "END" and len(words) == 2:
                if pin is not None and words[1] in macro["pins"]:
                    pin = None
                elif words[1] == macro["name"]:
                    if macro["class"] is None or macro["size"] is None:
                        raise Unreadable(f"{path}: macro {macro['name']} has no CLASS or SIZE")
                    macro = None
                    pin = None
        if macro is not None:
            raise Unreadable(f"{path}: macro {macro['name']} has no END")
    if not cells:
        raise Unreadable("no macro in the LEF files")
    for macro in cells.values():
        signal = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in SUPPLY_USES}
        macro["inputs"] = sorted(name for name, pin in signal.items() if pin["direction"] == "INPUT")
        macro["outputs"] = sorted(name for name, pin in signal.items() if pin["direction"] in ("OUTPUT", "INOUT"))
        macro["supplies"] = {name for name, pin in macro["pins"].items() if pin["use"] in SUPPLY_USES}
    return cells


def is_tie(macro):
    return not macro["inputs"] and bool(macro["outputs"])


def is_macro(macro):
    return macro["class"].startswith(MACRO_CLASSES)


def is_standard(macro):
    return not is_macro(macro) and macro["class"] != "CORE SPACER"


# def

def read_components(handle, path, number, expected):
    components = {}
    statement = []
    start = number
    for line in handle:
        number += 1
        stripped = line.strip()
        if not statement:
            if not stripped:
                continue
            if stripped == "END COMPONENTS":
                if len(components) != expected:
                    raise Unreadable(f"{path}: COMPONENTS says {expected}, {len(components)} read")
                return components, number
            if not stripped.startswith("-"):
                raise Unreadable(f"{path}:{number}: component expected, not '{stripped[:60]}'")
            start = number
        statement.append(stripped)
        if not stripped.endswith(";"):
            continue
        words = " ".join(statement).replace("(", " ( ").replace(")", " ) ").split()
        statement = []
        if len(words) < 4 or words[0] != "-" or words[-1] != ";":
            raise Unreadable(f"{path}:{start}: component not understood")
        name = clean(words[1])
        status = None
        x = y = orientation = None
        index = 3
        while index < len(words) - 1:
            if words[index] == "+" and words[index + 1] in PLACEMENT:
                if words[index + 2] != "(" or words[index + 5] != ")":
                    raise Unreadable(f"{path}:{start}: placement of {name} not understood")
                status = words[index + 1]
                try:
                    x, y = int(words[index + 3]), int(words[index + 4])
                except ValueError:
                    raise Unreadable(f"{path}:{start}: placement of {name} not understood")
                orientation = words[index + 6]
                if orientation not in TURNED and orientation not in ("N", "S", "FN", "FS"):
                    raise Unreadable(f"{path}:{start}: orientation {orientation} of {name} not understood")
                index += 7
            elif words[index] == "+" and words[index + 1] == "UNPLACED":
                status = "UNPLACED"
                index += 2
            else:
                index += 1
        if name in components:
            raise Unreadable(f"{path}:{start}: component {name} twice")
        components[name] = {"cell": words[2], "status": status, "x": x, "y": y, "orientation": orientation}
    raise Unreadable(f"{path}: END COMPONENTS not found")


def read_nets(handle, path, number, expected):
    nets = {}
    name = None
    routing = False
    for line in handle:
        number += 1
        if routing:
            if line.rstrip().endswith(";"):
                routing = False
                name = None
            continue
        stripped = line.strip()
        if not stripped:
            continue
        if name is None:
            if stripped == "END NETS":
                if len(nets) != expected:
                    raise Unreadable(f"{path}: NETS says {expected}, {len(nets)} read")
                return nets, number
            words = stripped.split(None, 2)
            if words[0] != "-" or len(words) < 2:
                raise Unreadable(f"{path}:{number}: net expected, not '{stripped[:60]}'")
            name = clean(words[1])
            if name in nets:
                raise Unreadable(f"{path}:{number}: net {name} twice")
            nets[name] = []
            stripped = words[2] if len(words) > 2 else ""
        for found in CONNECTION.finditer(stripped):
            instance, pin, plus, end, other = found.groups()
            if instance is not None:
                nets[name].append((clean(instance), clean(pin)))
            elif end is not None:
                name = None
                break
            elif plus is not None:
                if stripped.rstrip().endswith(";"):
                    name = None
                else:
                    routing = True
                break
            else:
                raise Unreadable(f"{path}:{number}: '{other}' in the pins of net {name} not understood")
    raise Unreadable(f"{path}: END NETS not found")


def read_def(path):
    design = {"scale": None, "components": None, "nets": None}
    number = 0
    try:
        with open(path) as handle:
            for line in handle:
                number += 1
                words = line.split()
                if not words:
                    continue
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["scale"] = int(words[3])
                elif words[0] == "COMPONENTS" and len(words) == 3:
                    if design["scale"] is None or design["components"] is not None:
                        raise Unreadable(f"{path}:{number}: COMPONENTS before UNITS or twice")
                    design["components"], number = read_components(handle, path, number, int(words[1]))
                elif words[0] == "NETS" and len(words) == 3:
                    if design["nets"] is not None:
                        raise Unreadable(f"{path}:{number}: NETS twice")
                    design["nets"], number = read_nets(handle, path, number, int(words[1]))
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    except (ValueError, IndexError):
        raise Unreadable(f"{path}:{number}: line not understood")
    for section in ("components", "nets"):
        if design[section] is None:
            raise Unreadable(f"{path}: no {section.upper()} section")
    pin_net = {}
    instance_pins = defaultdict(list)
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            instance_pins[instance].append((pin, net))
    design["pin_net"] = pin_net
    design["instance_pins"] = instance_pins
    return design


# insertion list and chain table

def read_list(path):
    spares = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, raw in enumerate(lines, 1):
        if not raw.strip() or raw.lstrip().startswith("#"):
            continue
        fields = [field.strip() for field in raw.split("\t")]
        if len(fields) != 7 or not all(fields):
            raise Unreadable(f"{path}:{number}: {len(fields)} fields, not 7: '{raw[:60]}'")
        name, cell, x, y, orientation, module, inputs = fields
        try:
            x, y = Decimal(x), Decimal(y)
        except InvalidOperation:
            raise Unreadable(f"{path}:{number}: position '{fields[2]} {fields[3]}' not understood")
        if not x.is_finite() or not y.is_finite():
            raise Unreadable(f"{path}:{number}: position '{fields[2]} {fields[3]}' not understood")
        if orientation not in ORIENTATIONS:
            raise Unreadable(f"{path}:{number}: orientation '{orientation}' not understood")
        connections = {}
        if inputs != "-":
            for item in inputs.split(","):
                pin, equals, net = item.partition("=")
                if not equals or not pin or not net or pin in connections:
                    raise Unreadable(f"{path}:{number}: input '{item}' not understood")
                connections[pin] = net if net in ("-", "chain") else clean(net)
        name = clean(name)
        if name in spares:
            raise Unreadable(f"{path}:{number}: {name} listed twice")
        spares[name] = {"cell": cell, "x": x, "y": y, "orientation": ORIENTATIONS[orientation],
                        "module": module, "inputs": connections, "line": number}
    if not spares:
        raise Unreadable(f"{path}: no spare cell listed")
    return spares


def read_chains(path):
    flops = {}
    order = defaultdict(dict)
    heads = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for number, raw in enumerate(lines, 1):
        if raw.startswith("#"):
            found = re.match(r"# chain (\d+): .*?(\S+) to (\S+) through (\S+) gated by (\S+)(?:, enable (\S+))?,", raw)
            if found:
                heads[int(found.group(1))] = {"scan_in": found.group(2), "gate": found.group(4),
                                              "enable": clean(found.group(6)) if found.group(6) else None}
            continue
        if not raw.strip():
            continue
        fields = raw.split("\t")
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit() or not fields[2]:
            raise Unreadable(f"{path}:{number}: line not understood: '{raw[:60]}'")
        chain, position, flop = int(fields[0]), int(fields[1]), clean(fields[2])
        if flop in flops or position in order[chain]:
            raise Unreadable(f"{path}:{number}: {flop} or chain {chain} position {position} twice")
        flops[flop] = (chain, position)
        order[chain][position] = flop
    if not flops:
        raise Unreadable(f"{path}: no chain listed")
    return {"flops": flops, "order": order, "heads": heads}


# checks

class Faults:
    def __init__(self):
        self.count = 0

    def add(self, kind, text):
        self.count += 1
        print(f"FAIL  {kind}: {text}")


def footprint(macro, orientation):
    width, height = macro["size"]
    return (height, width) if orientation in TURNED else (width, height)


def stage_pins(macro):
    if is_macro(macro) or len(macro["inputs"]) != 1 or len(macro["outputs"]) != 1:
        return None
    return macro["inputs"][0], macro["outputs"][0]


class Netlist:
    def __init__(self, design, cells, spares):
        self.design = design
        self.cells = cells
        self.spares = spares

    def macro(self, instance):
        component = self.design["components"].get(instance)
        return self.cells[component["cell"]] if component else None

    def drivers(self, net):
        found = []
        for instance, pin in self.design["nets"].get(net, []):
            macro = self.macro(instance)
            if instance == "PIN" or (macro and pin in macro["outputs"]):
                found.append((instance, pin))
        return found

    # a buffer, delay cell or inverter between two nets, but never a spare
    def stage(self, instance):
        if instance in self.spares or instance == "PIN":
            return None
        macro = self.macro(instance)
        return stage_pins(macro) if macro else None

    # the net reached backwards from net through one-input cells, up to target
    def reaches_back(self, net, target):
        for _ in range(TRACE_DEPTH + 1):
            if net == target:
                return True
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return False
            stage = self.stage(drivers[0][0])
            if stage is None:
                return False
            net = self.design["pin_net"].get((drivers[0][0], stage[0]))
            if net is None:
                return False
        return False

    # the first pin backwards from net that is not a one-input cell's output
    def source(self, net):
        for _ in range(TRACE_DEPTH + 1):
            drivers = self.drivers(net)
            if len(drivers) != 1:
                return None
            stage = self.stage(drivers[0][0])
            if stage is None:
                return drivers[0]
            net = self.design["pin_net"].get((drivers[0][0], stage[0]))
            if net is None:
                return None
        return None

    # every pin that net reaches forwards through one-input cells
    def loads(self, net, source, depth=0):
        found = []
        for instance, pin in self.design["nets"].get(net, []):
            if (instance, pin) == source:
                continue
            stage = self.stage(instance)
            if stage and pin == stage[0] and depth < TRACE_DEPTH:
                after = self.design["pin_net"].get((instance, stage[1]))
                if after is None:
                    found.append((instance, stage[1]))
                else:
                    found.extend(self.loads(after, (instance, stage[1]), depth + 1))
            else:
                found.append((instance, pin))
        return found


def pin_text(pins):
    return " ".join(f"{instance}/{pin}" for instance, pin in pins) or "nothing"


def check_placement(design, cells, spares, faults):
    scale = design["scale"]
    components = design["components"]
    for name, spare in spares.items():
        if spare["cell"] not in cells:
            faults.add("cell", f"{name}: listed cell {spare['cell']} is in no LEF")
        component = components.get(name)
        if component is None:
            faults.add("missing", f"{name} ({spare['cell']}, module {spare['module']}) is not in the DEF")
            continue
        if component["cell"] != spare["cell"]:
            faults.add("cell", f"{name} is {component['cell']}, listed as {spare['cell']}")
        if component["status"] != "FIXED":
            faults.add("placement", f"{name} is {component['status']}, not FIXED")
        if component["status"] in PLACEMENT:
            x, y = spare["x"] * scale, spare["y"] * scale
            if component["x"] != x or component["y"] != y:
                faults.add("placement", f"{name} is at ({component['x']} {component['y']}), "
                                        f"listed at ({x.normalize():f} {y.normalize():f}) in DEF units")
            if component["orientation"] != spare["orientation"]:
                faults.add("placement", f"{name} is oriented {component['orientation']}, "
                                        f"listed {spare['orientation']}")
    extra = sorted(name for name in components if name.startswith("spare_") and name not in spares)
    for name in extra:
        faults.add("extra", f"{name} ({components[name]['cell']}) is named as a spare but not listed")


def check_connections(netlist, chains, faults):
    design, cells, spares = netlist.design, netlist.cells, netlist.spares
    pin_net = design["pin_net"]
    tie_nets = {}
    for name, spare in spares.items():
        macro = cells.get(spare["cell"])
        if macro and is_tie(macro) and name in design["components"]:
            for pin in macro["outputs"]:
                if (name, pin) in pin_net:
                    tie_nets[pin_net[(name, pin)]] = name

    for name, spare in spares.items():
        macro = cells.get(spare["cell"])
        if macro is None or name not in design["components"]:
            continue
        listed = spare["inputs"]
        if sorted(listed) != macro["inputs"]:
            faults.add("input", f"{name}: the list gives pins {' '.join(sorted(listed)) or 'none'}, "
                                f"{spare['cell']} has inputs {' '.join(macro['inputs']) or 'none'}")
        for pin, expected in sorted(listed.items()):
            actual = pin_net.get((name, pin))
            if expected == "-":
                if actual is not None:
                    faults.add("input", f"{name}/{pin} is on {actual}, listed on no net")
            elif expected == "chain":
                check_scan_input(netlist, chains, name, pin, actual, faults)
            elif actual is None:
                faults.add("input", f"{name}/{pin} is on no net, listed on {expected}")
            elif actual != expected and (expected in tie_nets or not netlist.reaches_back(actual, expected)):
                faults.add("input", f"{name}/{pin} is on {actual}, listed on {expected}")

        for pin, net in design["instance_pins"].get(name, []):
            if pin in macro["supplies"] or pin in listed:
                continue
            if pin not in macro["pins"]:
                faults.add("input", f"{name}: {spare['cell']} has no pin {pin}, yet it is on {net}")
            elif pin not in macro["outputs"]:
                faults.add("input", f"{name}/{pin} is on {net}, which the list does not give it")
            elif "SCD" in macro["inputs"] and pin == "Q":
                check_scan_output(netlist, chains, name, net, faults)
            elif is_tie(macro):
                others = [(instance, other) for instance, other in design["nets"][net] if instance != name]
                strange = [(instance, other) for instance, other in others
                           if instance not in spares or spares[instance]["module"] != spare["module"]
                           or other not in cells.get(spares[instance]["cell"], {"inputs": []})["inputs"]]
                if strange:
                    faults.add("tie net", f"{name}'s net {net} also reaches {pin_text(strange[:6])}"
                                          f"{' and more' if len(strange) > 6 else ''}")
            else:
                others = [(instance, other) for instance, other in design["nets"][net] if (instance, other) != (name, pin)]
                if others:
                    faults.add("output", f"{name}/{pin} drives {net}, which reaches {pin_text(others[:6])}")
        if "SCD" in macro["inputs"] and "Q" in macro["outputs"] and (name, "Q") not in pin_net and name in chains["flops"]:
            faults.add("scan", f"{name}/Q is on no net, so its chain is cut")


def check_scan_input(netlist, chains, name, pin, net, faults):
    if name not in chains["flops"]:
        faults.add("scan", f"{name} is listed on a chain, but the chain table does not hold it")
        return
    chain, position = chains["flops"][name]
    if net is None:
        faults.add("scan", f"{name}/{pin} is on no net, listed on chain {chain}")
        return
    source = netlist.source(net)
    head = chains["heads"].get(chain, {})
    if position == 0:
        expected = ("PIN", head["scan_in"]) if head.get("scan_in") else None
        ok = source is not None and source[0] == "PIN" and (expected is None or source == expected)
    else:
        expected = (chains["order"][chain].get(position - 1), "Q")
        ok = source == expected
    if not ok:
        faults.add("scan", f"{name}/{pin} (chain {chain}, position {position}) is fed by "
                           f"{pin_text([source]) if source else 'no single driver'}, "
                           f"not by {pin_text([expected]) if expected else 'a scan input'}")
    enable = head.get("enable")
    listed = netlist.spares[name]["inputs"].get("SCE")
    if enable and listed and listed != enable:
        faults.add("scan", f"{name}/SCE is listed on {listed}, chain {chain} shifts on {enable}")


def check_scan_output(netlist, chains, name, net, faults):
    if name not in chains["flops"]:
        faults.add("scan", f"{name}/Q drives {net}, and the chain table does not hold {name}")
        return
    chain, position = chains["flops"][name]
    after = chains["order"][chain].get(position + 1)
    gate = chains["heads"].get(chain, {}).get("gate")
    loads = netlist.loads(net, (name, "Q"))
    if after is not None:
        ok = loads == [(after, "SCD")]
        expected = f"{after}/SCD"
    else:
        # timing repair may swap the gate's inputs, so either input will do
        macro = netlist.macro(loads[0][0]) if len(loads) == 1 else None
        ok = bool(macro) and loads[0][1] in macro["inputs"] and \
            (loads[0][0] == gate if gate else loads[0][0].startswith("scan_out_gate_"))
        expected = f"an input of {gate or 'scan_out_gate_*'}"
    if not ok:
        faults.add("scan", f"{name}/Q (chain {chain}, position {position}) reaches {pin_text(loads[:6])}"
                           f"{' and more' if len(loads) > 6 else ''}, not {expected} alone")


def areas(design, cells, spares):
    total = 0.0
    spare = 0.0
    for name, component in design["components"].items():
        macro = cells[component["cell"]]
        if not is_standard(macro):
            continue
        width, height = macro["size"]
        total += width * height
        if name in spares:
            spare += width * height
    return spare, total


def centre(component, macro, scale):
    width, height = footprint(macro, component["orientation"])
    return component["x"] / scale + width / 2, component["y"] / scale + height / 2


def module_centres(design, cells, spares):
    boxes = {}
    scale = design["scale"]
    for name, spare in spares.items():
        component = design["components"].get(name)
        if component is None or component["status"] not in PLACEMENT:
            continue
        width, height = footprint(cells[component["cell"]], component["orientation"])
        x, y = component["x"] / scale, component["y"] / scale
        box = boxes.get(spare["module"])
        boxes[spare["module"]] = (x, y, x + width, y + height) if box is None else \
            (min(box[0], x), min(box[1], y), max(box[2], x + width), max(box[3], y + height))
    return {module: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for module, box in boxes.items()}


class Grid:
    def __init__(self, points, size):
        self.size = size
        self.bins = defaultdict(list)
        for name, (x, y) in points.items():
            self.bins[(math.floor(x / size), math.floor(y / size))].append((x, y, name))
        keys = list(self.bins)
        self.span = max(max(abs(i) for i, _ in keys), max(abs(j) for _, j in keys)) + 1

    def nearest(self, x, y):
        column, row = math.floor(x / self.size), math.floor(y / self.size)
        best = None
        ring = 0
        while ring <= self.span + max(abs(column), abs(row)):
            for i in range(column - ring, column + ring + 1):
                for j in range(row - ring, row + ring + 1):
                    if max(abs(i - column), abs(j - row)) != ring:
                        continue
                    for px, py, name in self.bins.get((i, j), ()):
                        distance = math.hypot(px - x, py - y)
                        if best is None or distance < best[0]:
                            best = (distance, name)
            if best is not None and best[0] <= ring * self.size:
                break
            ring += 1
        return best


def check_distance(design, cells, spares, limit, faults):
    centres = module_centres(design, cells, spares)
    if not centres:
        faults.add("distance", "no spare module is placed")
        return None
    grid = Grid(centres, max(limit, 10.0))
    scale = design["scale"]
    worst = None
    beyond = 0
    logic = 0
    unplaced = []
    for name, component in design["components"].items():
        macro = cells[component["cell"]]
        if macro["class"] != "CORE" or is_tie(macro) or name in spares:
            continue
        if component["status"] not in PLACEMENT:
            unplaced.append(name)
            continue
        logic += 1
        x, y = centre(component, macro, scale)
        distance, module = grid.nearest(x, y)
        beyond += distance > limit
        if worst is None or distance > worst[0]:
            worst = (distance, name, module)
    if unplaced:
        faults.add("distance", f"{len(unplaced)} logic cells are not placed ({' '.join(unplaced[:4])})")
    if worst is None:
        faults.add("distance", "no logic cell is placed")
        return None
    if beyond:
        faults.add("distance", f"{beyond} of {logic} logic cells lie over {limit:g} um from a spare module, "
                               f"farthest {worst[1]} at {worst[0]:.1f} um from module {worst[2]}")
    return worst, logic, len(centres)


def check_id_ties(design, cells, arguments, faults):
    components = design["components"]
    scale = design["scale"]
    ties = sorted(name for name in components if re.fullmatch(arguments.id_ties, name))
    if len(ties) != arguments.id_count:
        faults.add("id ties", f"{len(ties)} instances match {arguments.id_ties}, not {arguments.id_count}")
    near = [name for name in components if re.fullmatch(arguments.id_near, name) and name not in ties
            and is_standard(cells[components[name]["cell"]])]
    if not near:
        faults.add("id ties", f"no standard cell matches {arguments.id_near}")
        return None
    points = [centre(components[name], cells[components[name]["cell"]], scale) for name in near]
    middle = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    farthest = 0.0
    loads = []
    for name in ties:
        macro = cells[components[name]["cell"]]
        if not is_tie(macro):
            faults.add("id ties", f"{name} is {components[name]['cell']}, not a tie cell")
            continue
        nets = [design["pin_net"].get((name, pin)) for pin in macro["outputs"]]
        pins = [pin for net in nets if net for pin in design["nets"][net] if pin[0] != name]
        loads.append(len(pins))
        if len(pins) != 1:
            faults.add("id ties", f"{name} drives {len(pins)} loads ({pin_text(pins[:6])}), not one")
        x, y = centre(components[name], macro, scale)
        distance = math.hypot(x - middle[0], y - middle[1])
        farthest = max(farthest, distance)
        if distance > arguments.id_max_distance:
            faults.add("id ties", f"{name} lies {distance:.1f} um from the centroid of {len(near)} cells matching "
                                  f"{arguments.id_near} (limit {arguments.id_max_distance:g} um)")
    return len(ties), loads, farthest, len(near)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
    parser.add_argument("--list", required=True, help="the flow's insertion list")
    parser.add_argument("--lef", action="extend", nargs="+", required=True,
                        help="technology, cell, SRAM and block LEF files")
    parser.add_argument("--chains", required=True, help="the stitcher's chain table")
    parser.add_argument("--min-share", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--max-share", type=float, required=True, help="percent of the standard-cell area")
    parser.add_argument("--max-distance", type=float, required=True, help="um from a logic cell to a spare module")
    parser.add_argument("--id-ties", help="regular expression for the ID register's tie cells")
    parser.add_argument("--id-count", type=int)
    parser.add_argument("--id-near", help="regular expression for the cells that the ID ties must sit among")
    parser.add_argument("--id-max-distance", type=float, help="um from the centroid of those cells")
    arguments = parser.parse_args()
    id_options = [arguments.id_ties, arguments.id_count, arguments.id_near, arguments.id_max_distance]
    if any(option is not None for option in id_options) and not all(option is not None for option in id_options):
        parser.error("--id-ties, --id-count, --id-near and --id-max-distance go together")

    faults = Faults()
    try:
        cells = read_lefs(arguments.lef)
        spares = read_list(arguments.list)
        chains = read_chains(arguments.chains)
        design = read_def(arguments.def_file)
        unknown = sorted({component["cell"] for component in design["components"].values()} - set(cells))
        if unknown:
            raise Unreadable(f"{arguments.def_file}: cells without a LEF macro: {' '.join(unknown[:5])}")
    except Unreadable as error:
        faults.add("unreadable", str(error))
        print(f"spare cells: FAIL {arguments.level}: {faults.count} faults")
        return 1

    netlist = Netlist(design, cells, spares)
    check_placement(design, cells, spares, faults)
    check_connections(netlist, chains, faults)

    spare_area, total_area = areas(design, cells, spares)
    share = 100.0 * spare_area / total_area if total_area else 0.0
    if not arguments.min_share <= share <= arguments.max_share:
        faults.add("share", f"spares take {spare_area:.1f} um2, {share:.2f}% of {total_area:.1f} um2 of standard "
                            f"cells, outside {arguments.min_share:g} to {arguments.max_share:g}%")

    reach = check_distance(design, cells, spares, arguments.max_distance, faults)
    ties = check_id_ties(design, cells, arguments, faults) if arguments.id_ties else None

    if faults.count:
        print(f"spare cells: FAIL {arguments.level}: {faults.count} faults")
        return 1
    (distance, farthest, _), logic, modules = reach
    line = (f"spare cells: PASS {arguments.level}: {modules} modules, {len(spares)} cells, {spare_area:.1f} um2, "
            f"{share:.2f}% of {total_area:.1f} um2 of standard cells (limits {arguments.min_share:g} to "
            f"{arguments.max_share:g}%), farthest of {logic} logic cells (spares, ties, spacers and antenna cells "
            f"left out) {farthest} at {distance:.1f} um (limit {arguments.max_distance:g} um)")
    if ties:
        count, _, tie_distance, near = ties
        line += (f", {count} ID ties with one load each, farthest {tie_distance:.1f} um from the centroid of "
                 f"{near} cells matching {arguments.id_near} (limit {arguments.id_max_distance:g} um)")
    print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())

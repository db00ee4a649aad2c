#!/usr/bin/env python3
"""Runs scripts/check_spare_cells.py on a routed level's final DEF and insertion list, unchanged and in bad
copies that it writes to its own folder, and on the ID register's ties of the top or of a small DEF that it
writes itself. The check must pass on the unchanged files and report the planted fault in every copy."""
import argparse
import re
import subprocess
import sys
from collections import defaultdict
from decimal import Decimal
from pathlib import Path

CHECK = Path(__file__).resolve().parent / "check_spare_cells.py"
COMPONENT = re.compile(r"^\s*- (\S+) (\S+) (?:.*?)\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")
PIN = re.compile(r"\(\s*([^\s()]+)\s+([^\s()]+)\s*\)")
HALF_TURN = {"N": "S", "S": "N", "FN": "FS", "FS": "FN", "W": "E", "E": "W", "FW": "FE", "FE": "FW"}
LIST_ORIENTATION = {"N": "R0", "W": "R90", "S": "R180", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
FIXTURE_TIES = r"u_register_port\.g_id_bit\[\d+\]\.u_tie"
FIXTURE_NEAR = r"u_register_port\..*"


class Broken(Exception):
    pass


def clean(name):
    return name.replace("\\", "")


def escape(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# cell sizes and signal pins by direction
def read_cells(paths):
    cells = {}
    for path in paths:
        text = Path(path).read_text()
        for found in re.finditer(r"^MACRO (\S+)\s*\n(.*?)^END \1\s*$", text, re.M | re.S):
            body = found.group(2)
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", body, re.M)
            kind = re.search(r"^\s*CLASS ([A-Z ]+?)\s*;", body, re.M)
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\s*\n(.*?)^\s*END \1\s*$", body, re.M | re.S):
                direction = re.search(r"DIRECTION (\w+)", pin.group(2))
                use = re.search(r"USE (\w+)", pin.group(2))
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            cells[found.group(1)] = {"size": (float(size.group(1)), float(size.group(2))) if size else None,
                                     "class": kind.group(1) if kind else "",
                                     "inputs": sorted(p for p, d in pins.items() if d == "INPUT"),
                                     "outputs": sorted(p for p, d in pins.items() if d != "INPUT")}
    return cells


# the components and each net's pins, as OpenROAD writes them, with the line numbers of the sections
def scan_def(path):
    design = {"components": {}, "nets": {}, "scale": None, "lines": {}}
    section = None
    routing = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if section is None:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    design["scale"] = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["NETS"]) and len(words) == 3:
                    section = words[0]
                    design["lines"][section] = [number, None]
                continue
            if line.strip() == f"END {section}":
                design["lines"][section][1] = number
                section = None
                continue
            if section == "COMPONENTS":
                found = COMPONENT.match(line)
                if not found:
                    raise Broken(f"{path}:{number}: component not in the expected form")
                raw, cell, status, x, y, orientation = found.groups()
                design["components"][clean(raw)] = {"raw": raw, "cell": cell, "status": status, "x": int(x),
                                                    "y": int(y), "orientation": orientation}
                continue
            if routing:
                routing = not line.rstrip().endswith(";")
                continue
            if line.lstrip().startswith("- "):
                words = line.split(None, 2)
                current = []
                design["nets"][clean(words[1])] = (words[1], current)
                line = words[2] if len(words) > 2 else ""
            head, rest = split_head(line)
            current.extend(PIN.findall(head))
            routing = rest is not None and not line.rstrip().endswith(";")
    for section in ("COMPONENTS", "NETS"):
        if section not in design["lines"] or design["lines"][section][1] is None:
            raise Broken(f"{path}: no complete {section} section")
    design["pin_net"] = {}
    design["instance_nets"] = defaultdict(set)
    design["instance_pins"] = defaultdict(set)
    for net, (_, pins) in design["nets"].items():
        for raw, pin in pins:
            design["pin_net"][(clean(raw), pin)] = net
            design["instance_nets"][clean(raw)].add(net)
            design["instance_pins"][clean(raw)].add(pin)
    return design


# a net line's pins, and what follows them from the first '+' or ';'
def split_head(line):
    for found in re.finditer(r"\([^()]*\)|\+|;", line):
        if found.group(0) in "+;":
            return line[:found.start()], line[found.start():]
    return line, None


class Edit:
    def __init__(self, design):
        self.design = design
        self.components = {}
        self.added = []
        self.nets = {}
        self.new_nets = {}
        self.where = {}
        self.list_drop = set()
        self.list_extra = []
        self.chain_drop = set()
        self.no_chains = False
        self.cut_nets = False

    def pins(self, net):
        if net in self.new_nets:
            return self.new_nets[net]
        if net not in self.nets:
            self.nets[net] = list(self.design["nets"][net][1])
        return self.nets[net]

    def net_of(self, instance, pin):
        if (instance, pin) in self.where:
            return self.where[(instance, pin)]
        return self.design["pin_net"].get((instance, pin))

    def move_pin(self, instance, pin, target):
        source = self.net_of(instance, pin)
        if source is not None:
            self.pins(source)[:] = [item for item in self.pins(source) if (clean(item[0]), item[1]) != (instance, pin)]
        if target not in self.design["nets"] and target not in self.new_nets:
            self.new_nets[target] = []
        self.pins(target).append((self.design["components"][instance]["raw"], pin))
        self.where[(instance, pin)] = target
        return source

    def remove(self, instance, cells):
        component = self.design["components"][instance]
        macro = cells[component["cell"]]
        if "SCD" in macro["inputs"] and "Q" in macro["outputs"]:
            self.unstitch(instance)
        self.components[instance] = None
        nets = set(self.design["instance_nets"].get(instance, ()))
        nets |= {net for (name, _), net in self.where.items() if name == instance and net is not None}
        for net in nets:
            self.pins(net)[:] = [item for item in self.pins(net) if clean(item[0]) != instance]
        for pin in self.design["instance_pins"].get(instance, ()):
            self.where[(instance, pin)] = None

    # the flop's loads move to the net that fed it, so the chain stays whole without it
    def unstitch(self, instance):
        feed = self.net_of(instance, "SCD")
        out = self.net_of(instance, "Q")
        if out is not None:
            loads = [item for item in self.pins(out) if clean(item[0]) != instance]
            self.pins(out)[:] = [item for item in self.pins(out) if clean(item[0]) == instance]
            if feed is not None:
                self.pins(feed).extend(loads)
                for raw, pin in loads:
                    self.where[(clean(raw), pin)] = feed
        self.chain_drop.add(instance)

    def place(self, instance, **changes):
        component = dict(self.design["components"][instance])
        component.update(changes)
        self.components[instance] = component


def component_line(component):
    return (f"    - {component['raw']} {component['cell']} + {component['status']} "
            f"( {component['x']} {component['y']} ) {component['orientation']} ;\n")


def net_line(raw, pins):
    return f"    - {raw}" + "".join(f" ( {instance} {pin} )" for instance, pin in pins)


def write_def(source, target, edit, cut_nets=False):
    design = edit.design
    removed = sum(1 for name, change in edit.components.items() if change is None)
    components = len(design["components"]) - removed + len(edit.added)
    emptied = {net for net, pins in edit.nets.items() if not pins}
    nets = len(design["nets"]) - len(emptied) + len([net for net, pins in edit.new_nets.items() if pins])
    first, last = design["lines"]["NETS"]
    section = None
    skipping = False
    routing = False
    with open(source) as reader, open(target, "w") as writer:
        for number, line in enumerate(reader, 1):
            if cut_nets and number > (first + last) // 2:
                break
            if section is None:
                words = line.split()
                if words[:1] == ["COMPONENTS"] and len(words) == 3:
                    section = "COMPONENTS"
                    line = f"COMPONENTS {components} ;\n"
                elif words[:1] == ["NETS"] and len(words) == 3:
                    section = "NETS"
                    line = f"NETS {nets} ;\n"
                writer.write(line)
                continue
            if line.strip() == f"END {section}":
                if section == "COMPONENTS":
                    writer.writelines(component_line(component) for component in edit.added)
                else:
                    for net, pins in edit.new_nets.items():
                        if pins:
                            writer.write(net_line(escape(net), pins) + " + USE SIGNAL ;\n")
                section = None
                writer.write(line)
                continue
            if section == "COMPONENTS":
                name = clean(line.split()[1])
                if name in edit.components:
                    if edit.components[name] is not None:
                        writer.write(component_line(edit.components[name]))
                    continue
                writer.write(line)
                continue
            if routing:
                routing = not line.rstrip().endswith(";")
                if not skipping:
                    writer.write(line)
                continue
            if line.lstrip().startswith("- "):
                words = line.split(None, 2)
                name = clean(words[1])
                skipping = name in emptied
                changed = name in edit.nets and not skipping
                head, rest = split_head(words[2] if len(words) > 2 else "")
                if changed:
                    writer.write(net_line(words[1], edit.nets[name]) + "\n")
                    if rest is not None:
                        writer.write("      " + rest if rest.endswith("\n") else "      " + rest + "\n")
                elif not skipping:
                    writer.write(line)
                routing = rest is not None and not line.rstrip().endswith(";")
                continue
            head, rest = split_head(line)
            if not skipping and not changed:
                writer.write(line)
            elif changed and rest is not None:
                writer.write("      " + rest)
            routing = rest is not None and not line.rstrip().endswith(";")


def read_list(path):
    rows = []
    for raw in Path(path).read_text().splitlines():
        if raw.startswith("#") or not raw.strip():
            continue
        fields = raw.split("\t")
        inputs = {} if fields[6] == "-" else dict(item.split("=", 1) for item in fields[6].split(","))
        rows.append({"name": clean(fields[0]), "cell": fields[1], "x": Decimal(fields[2]), "y": Decimal(fields[3]),
                     "module": fields[5], "inputs": inputs, "raw": raw})
    return rows


def write_list(source, target, edit):
    lines = [raw for raw in Path(source).read_text().splitlines()
             if raw.startswith("#") or not raw.strip() or clean(raw.split("\t")[0]) not in edit.list_drop]
    Path(target).write_text("\n".join(lines + edit.list_extra) + "\n")


def write_chains(source, target, edit):
    positions = defaultdict(int)
    lines = []
    for raw in Path(source).read_text().splitlines():
        if raw.startswith("#") or not raw.strip():
            lines.append(raw)
            continue
        chain, _, flop = raw.split("\t")
        if clean(flop) in edit.chain_drop:
            continue
        lines.append(f"{chain}\t{positions[chain]}\t{flop}")
        positions[chain] += 1
    Path(target).write_text("\n".join(lines) + "\n")


# case data

class Level:
    def __init__(self, name, def_file, list_file, chains, lefs, arguments):
        self.name = name
        self.def_file = def_file
        self.list_file = list_file
        self.chains = chains
        self.lefs = lefs
        self.limits = ["--min-share", str(arguments.min_share), "--max-share", str(arguments.max_share),
                       "--max-distance", str(arguments.max_distance)]
        self.extra = []
        self.cells = read_cells(lefs)
        self.design = scan_def(def_file)
        self.rows = read_list(list_file)
        self.spares = {row["name"]: row for row in self.rows}

    def kind(self, row):
        macro = self.cells[row["cell"]]
        if "SCD" in macro["inputs"]:
            return "flop"
        if not macro["inputs"]:
            return "tie" if macro["outputs"] else "other"
        return "logic" if macro["outputs"] else "diode"

    def first(self, kind):
        for row in self.rows:
            if self.kind(row) == kind and row["name"] in self.design["components"]:
                return row
        raise Broken(f"{self.name}: no placed spare {kind} in the list")

    def logic(self, name):
        macro = self.cells.get(self.design["components"].get(name, {}).get("cell"))
        return bool(macro) and name not in self.spares and macro["class"] == "CORE" and bool(macro["inputs"])

    # a net between logic cells alone, and one data input on it
    def logic_net(self, skip=()):
        for net, (_, pins) in self.design["nets"].items():
            names = [clean(instance) for instance, _ in pins]
            if len(pins) >= 2 and net not in skip and all(self.logic(name) for name in names):
                for instance, pin in pins:
                    inputs = self.cells[self.design["components"][clean(instance)]["cell"]]["inputs"]
                    if pin in inputs and pin not in ("CLK", "SCD", "SCE", "RESET_B"):
                        return net, clean(instance), pin
        raise Broken(f"{self.name}: no net between logic cells alone")

    def centre(self, name):
        component = self.design["components"][name]
        width, height = self.cells[component["cell"]]["size"]
        if component["orientation"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        scale = self.design["scale"]
        return component["x"] / scale + width / 2, component["y"] / scale + height / 2

    def modules(self):
        boxes = defaultdict(list)
        for row in self.rows:
            if row["name"] in self.design["components"]:
                x, y = self.centre(row["name"])
                boxes[row["module"]].append((x, y))
        return {module: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
                for module, points in boxes.items()}

    def area(self, names=None):
        total = 0.0
        for name, component in self.design["components"].items():
            macro = self.cells[component["cell"]]
            if names is not None and name not in names:
                continue
            if macro["class"].startswith(("BLOCK", "PAD", "RING", "COVER")) or macro["class"] == "CORE SPACER":
                continue
            total += macro["size"][0] * macro["size"][1]
        return total


def drop_modules(level, edit, modules):
    for row in level.rows:
        if row["module"] in modules:
            edit.list_drop.add(row["name"])
            if row["name"] in level.design["components"]:
                edit.remove(row["name"], level.cells)


# each planted fault: a name, the fault kind that the check must report, and the edit
def plant_moved(level, edit):
    row = level.first("logic")
    component = level.design["components"][row["name"]]
    edit.place(row["name"], x=component["x"] + round(0.48 * level.design["scale"]))


def plant_resized(level, edit):
    for row in level.rows:
        macro = level.cells[row["cell"]]
        stem = row["cell"].rsplit("_", 1)[0]
        other = next((name for name, cell in sorted(level.cells.items()) if name != row["cell"]
                      and name.rsplit("_", 1)[0] == stem and cell["inputs"] == macro["inputs"]
                      and cell["outputs"] == macro["outputs"]), None)
        if other and row["name"] in level.design["components"]:
            edit.place(row["name"], cell=other)
            return
    raise Broken(f"{level.name}: no listed spare has a cell of another size")


def plant_rotated(level, edit):
    row = level.first("logic")
    component = level.design["components"][row["name"]]
    edit.place(row["name"], orientation=HALF_TURN[component["orientation"]])


def plant_rewired(level, edit):
    row = level.first("logic")
    pin = sorted(row["inputs"])[0]
    net, _, _ = level.logic_net()
    edit.move_pin(row["name"], pin, net)


def plant_output_load(level, edit):
    row = level.first("logic")
    output = level.cells[row["cell"]]["outputs"][0]
    _, instance, pin = level.logic_net()
    target = edit.net_of(row["name"], output) or "planted_spare_load"
    edit.move_pin(instance, pin, target)
    if target == "planted_spare_load":
        edit.move_pin(row["name"], output, target)


def plant_scan_load(level, edit):
    row = level.first("flop")
    _, instance, pin = level.logic_net()
    target = edit.net_of(row["name"], "Q")
    if target is None:
        raise Broken(f"{level.name}: spare flop {row['name']} has no Q net")
    edit.move_pin(instance, pin, target)


def plant_missing(level, edit):
    edit.remove(level.first("logic")["name"], level.cells)


def plant_extra(level, edit):
    row = level.first("logic")
    component = dict(level.design["components"][row["name"]])
    component.update(raw="spare_planted_extra", y=component["y"] + 10 * level.design["scale"])
    edit.added.append(component)


def plant_low_share(level, edit, minimum):
    total = level.area()
    spare = level.area(set(level.spares))
    dropped = set()
    for module in sorted(level.modules(), key=lambda item: (len(item), item)):
        names = {row["name"] for row in level.rows if row["module"] == module}
        area = level.area(names)
        spare -= area
        total -= area
        dropped.add(module)
        if 100.0 * spare / total < minimum:
            drop_modules(level, edit, dropped)
            return
    raise Broken(f"{level.name}: the share stays at {minimum}% or more with every module removed")


def plant_far_cell(level, edit, limit):
    logic = [name for name in level.design["components"] if level.logic(name)]
    if not logic:
        raise Broken(f"{level.name}: no logic cell")
    corner = min(logic, key=lambda name: sum(level.centre(name)))
    x, y = level.centre(corner)
    near = {module for module, (mx, my) in level.modules().items() if (mx - x) ** 2 + (my - y) ** 2 <= (limit + 1) ** 2}
    if not near:
        raise Broken(f"{level.name}: no module within {limit} um of {corner}")
    drop_modules(level, edit, near)


def plant_list_line(level, edit):
    edit.list_extra.append("spare_planted_line\tsg13g2_inv_1\t12.5")


def plant_cut(level, edit):
    edit.cut_nets = True


def plant_no_chains(level, edit):
    edit.no_chains = True


def id_ties(level, pattern):
    ties = sorted(name for name in level.design["components"] if re.fullmatch(pattern, name))
    if not ties:
        raise Broken(f"{level.name}: no instance matches {pattern}")
    return ties


def plant_id_missing(level, edit, pattern):
    edit.remove(id_ties(level, pattern)[0], level.cells)


def plant_id_loads(level, edit, pattern):
    tie = id_ties(level, pattern)[0]
    output = level.cells[level.design["components"][tie]["cell"]]["outputs"][0]
    net = edit.net_of(tie, output)
    if net is None:
        raise Broken(f"{level.name}: ID tie {tie} is on no net")
    _, instance, pin = level.logic_net(skip={net})
    edit.move_pin(instance, pin, net)


def run_check(level, def_file, list_file, chains):
    command = [sys.executable, str(CHECK), "--level", level.name, "--def", str(def_file), "--list", str(list_file),
               "--chains", str(chains), "--lef", *level.lefs, *level.limits, *level.extra]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout.splitlines(), result.stderr


def run_case(level, out, name, kind, plant):
    if kind is None:
        code, lines, error = run_check(level, level.def_file, level.list_file, level.chains)
        last = lines[-1] if lines else error.strip()[-200:]
        ok = code == 0 and last.startswith(f"spare cells: PASS {level.name}:")
        print(f"{'pass  ' if ok else 'WRONG '} {level.name} {name}: exit {code}, {last}")
        return ok
    folder = out / level.name / name.replace(" ", "_")
    folder.mkdir(parents=True, exist_ok=True)
    edit = Edit(level.design)
    try:
        plant(level, edit)
    except Broken as error:
        print(f"WRONG  {level.name} {name}: cannot plant the fault: {error}")
        return False
    def_file, list_file, chains = folder / "final.def", folder / "spare_cells.tsv", folder / "scan_chains.tsv"
    write_def(level.def_file, def_file, edit, cut_nets=edit.cut_nets)
    write_list(level.list_file, list_file, edit)
    if edit.no_chains:
        chains.unlink(missing_ok=True)
    else:
        write_chains(level.chains, chains, edit)
    code, lines, error = run_check(level, def_file, list_file, chains)
    faults = [line for line in lines if line.startswith(f"FAIL  {kind}: ")]
    last = lines[-1] if lines else ""
    ok = code == 1 and faults and re.fullmatch(rf"spare cells: FAIL {re.escape(level.name)}: \d+ faults", last)
    shown = faults[0] if faults else (last or error.strip()[-200:])
    print(f"{'caught' if ok else 'MISSED'} {level.name} {name}: exit {code}, {shown}")
    return bool(ok)


# a small top with the ID register's 32 ties, each on the input of a read buffer, and one spare module
def write_fixture(folder, value=0x5C4B0001):
    folder.mkdir(parents=True, exist_ok=True)
    components = []
    nets = []
    for bit in range(32):
        x, y = 40000 + 2880 * (bit % 8), 40320 + 3780 * (bit // 8)
        tie = "sg13g2_tiehi" if value >> bit & 1 else "sg13g2_tielo"
        output = "L_HI" if value >> bit & 1 else "L_LO"
        components.append(f"- u_register_port.g_id_bit\\[{bit}\\].u_tie {tie} + FIXED ( {x} {y} ) N ;")
        components.append(f"- u_register_port.read_buffer\\[{bit}\\] sg13g2_buf_1 + PLACED ( {x + 960} {y} ) N ;")
        nets.append(f"- u_register_port.id_value\\[{bit}\\] ( u_register_port.g_id_bit\\[{bit}\\].u_tie {output} ) "
                    f"( u_register_port.read_buffer\\[{bit}\\] A ) + USE SIGNAL ;")
        if bit:
            nets.append(f"- u_register_port.read_value\\[{bit}\\] ( u_register_port.read_buffer\\[{bit}\\] X ) + USE SIGNAL ;")
    spares = [("spare_0_inv_0", "sg13g2_inv_1", 60000, "A=spare_0_low"),
              ("spare_0_flop_0", "sg13g2_sdfrbpq_1", 61440,
               "CLK=clk,D=spare_0_low,RESET_B=spare_0_high,SCD=chain,SCE=scan_en"),
              ("spare_0_tie_low", "sg13g2_tielo", 78240, "-"),
              ("spare_0_tie_high", "sg13g2_tiehi", 80160, "-"),
              ("spare_0_diode_0", "sg13g2_antennanp", 82080, "A=-")]
    rows = ["# instance, cell, x and y of the lower left corner in um, orientation, module, inputs"]
    for name, cell, x, inputs in spares:
        components.append(f"- {name} {cell} + FIXED ( {x} 60480 ) N ;")
        rows.append(f"{name}\t{cell}\t{Decimal(x) / 1000}\t60.48\tR0\t0\t{inputs}")
    components += ["- chain_flop sg13g2_sdfrbpq_1 + PLACED ( 40000 60480 ) N ;",
                   "- scan_out_gate_0 sg13g2_and2_1 + PLACED ( 84000 60480 ) N ;",
                   "- FILLER_0_0 sg13g2_fill_2 + PLACED ( 86400 60480 ) N ;"]
    nets += ["- scan_in\\[0\\] ( PIN scan_in[0] ) ( chain_flop SCD ) + USE SIGNAL ;",
             "- chain_flop_q ( chain_flop Q ) ( spare_0_flop_0 SCD ) + USE SIGNAL ;",
             "- spare_0_flop_0_scan ( spare_0_flop_0 Q ) ( scan_out_gate_0 A ) + USE SIGNAL ;",
             "- scan_out\\[0\\] ( scan_out_gate_0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;",
             "- test_mode ( PIN test_mode ) ( scan_out_gate_0 B ) + USE SIGNAL ;",
             "- clk ( PIN clk ) ( chain_flop CLK ) ( spare_0_flop_0 CLK ) + USE CLOCK ;",
             "- scan_en ( PIN scan_en ) ( chain_flop SCE ) ( spare_0_flop_0 SCE ) + USE SIGNAL ;",
             "- rst_n ( PIN rst_n ) ( chain_flop RESET_B ) + USE SIGNAL ;",
             "- u_register_port.read_value\\[0\\] ( u_register_port.read_buffer\\[0\\] X ) ( chain_flop D ) + USE SIGNAL ;",
             "- spare_0_low ( spare_0_tie_low L_LO ) ( spare_0_inv_0 A ) ( spare_0_flop_0 D ) + USE SIGNAL ;",
             "- spare_0_high ( spare_0_tie_high L_HI ) ( spare_0_flop_0 RESET_B ) + USE SIGNAL ;"]
    ports = ["scan_in[0]", "scan_out[0]", "test_mode", "clk", "scan_en", "rst_n"]
    text = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN id_fixture ;",
            "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 200000 ) ;",
            f"COMPONENTS {len(components)} ;", *("    " + line for line in components), "END COMPONENTS",
            f"PINS {len(ports)} ;", *(f"    - {port} + NET {port} + USE SIGNAL ;" for port in ports), "END PINS",
            f"NETS {len(nets)} ;", *("    " + line for line in nets), "END NETS", "END DESIGN"]
    (folder / "final.def").write_text("\n".join(text) + "\n")
    (folder / "spare_cells.tsv").write_text("\n".join(rows) + "\n")
    (folder / "scan_chains.tsv").write_text(
        "# chain, position from scan_in, flop\n"
        "# chain 0: group top, scan_in[0] to scan_out[0] through scan_out_gate_0 gated by test_mode, enable scan_en, 2 flops\n"
        "0\t0\tchain_flop\n0\t1\tspare_0_flop_0\n")
    return folder / "final.def", folder / "spare_cells.tsv", folder / "scan_chains.tsv"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", required=True, help="the routed level's final DEF")
    parser.add_argument("--list", required=True, help="its insertion list")
    parser.add_argument("--chains", required=True, help="its chain table")
    parser.add_argument("--lef", action="extend", nargs="+", required=True, help="technology, cell and SRAM LEF files")
    parser.add_argument("--min-share", type=float, required=True)
    parser.add_argument("--max-share", type=float, required=True)
    parser.add_argument("--max-distance", type=float, required=True)
    parser.add_argument("--top", help="the top's name, with --top-def, --top-list, --top-chains and the ID options")
    parser.add_argument("--top-def")
    parser.add_argument("--top-list")
    parser.add_argument("--top-chains")
    parser.add_argument("--top-lef", action="extend", nargs="+", default=[], help="block LEF files of the top")
    parser.add_argument("--id-ties")
    parser.add_argument("--id-count", type=int, default=32)
    parser.add_argument("--id-near")
    parser.add_argument("--id-max-distance", type=float)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    results = []
    try:
        level = Level(arguments.level, arguments.def_file, arguments.list, arguments.chains, arguments.lef, arguments)
    except (Broken, OSError) as error:
        print(f"WRONG  {arguments.level}: cannot read the inputs: {error}")
        print("spare cell check test: FAIL, the inputs could not be read")
        return 1

    cases = [
        ("unchanged", None, None),
        ("moved spare", "placement", plant_moved),
        ("resized spare", "cell", plant_resized),
        ("rotated spare", "placement", plant_rotated),
        ("input on a logic net", "input", plant_rewired),
        ("output with a load", "output", plant_output_load),
        ("flop output with a logic load", "scan", plant_scan_load),
        ("missing spare", "missing", plant_missing),
        ("extra spare instance", "extra", plant_extra),
        ("share below the minimum", "share", lambda level, edit: plant_low_share(level, edit, arguments.min_share)),
        ("logic cell beyond the distance", "distance", lambda level, edit: plant_far_cell(level, edit, arguments.max_distance)),
        ("unreadable list line", "unreadable", plant_list_line),
        ("missing chain table", "unreadable", plant_no_chains),
        ("DEF cut off in NETS", "unreadable", plant_cut),
    ]
    for name, kind, plant in cases:
        results.append(run_case(level, out, name, kind, plant))

    top_given = [arguments.top, arguments.top_def, arguments.top_list, arguments.top_chains, arguments.id_ties,
                 arguments.id_near, arguments.id_max_distance]
    if any(top_given) and not all(item is not None for item in top_given):
        print("WRONG  top: --top, --top-def, --top-list, --top-chains, --id-ties, --id-near and --id-max-distance "
              "go together")
        results.append(False)
    elif arguments.top:
        try:
            top = Level(arguments.top, arguments.top_def, arguments.top_list, arguments.top_chains,
                        arguments.lef + arguments.top_lef, arguments)
        except (Broken, OSError) as error:
            print(f"WRONG  {arguments.top}: cannot read the inputs: {error}")
            print("spare cell check test: FAIL, the top's inputs could not be read")
            return 1
        pattern = arguments.id_ties
        top.extra = ["--id-ties", pattern, "--id-count", str(arguments.id_count), "--id-near", arguments.id_near,
                     "--id-max-distance", str(arguments.id_max_distance)]
    else:
        files = write_fixture(out / "id_fixture")
        top = Level("id_fixture", *files, arguments.lef, arguments)
        pattern = FIXTURE_TIES
        top.limits = ["--min-share", "0", "--max-share", "100", "--max-distance", "1000"]
        top.extra = ["--id-ties", pattern, "--id-count", "32", "--id-near", FIXTURE_NEAR, "--id-max-distance", "50"]
        print(f"       ID ties on a fixture that the test writes ({files[0]}), as no top was given")
    if arguments.top or not any(top_given):
        results.append(run_case(top, out, "unchanged", None, None))
        results.append(run_case(top, out, "missing ID tie", "id ties", lambda level, edit: plant_id_missing(level, edit, pattern)))
        results.append(run_case(top, out, "ID tie with two loads", "id ties", lambda level, edit: plant_id_loads(level, edit, pattern)))

    failed = results.count(False)
    if failed:
        print(f"spare cell check test: FAIL, {failed} of {len(results)} cases wrong")
        return 1
    print(f"spare cell check test: PASS, {len(results)} cases (clean inputs pass, every planted fault is reported)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

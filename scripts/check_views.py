#!/usr/bin/env python3
# ============================================================================
# check_views.py
# Holds the hand-off views of one level to each other
# ============================================================================

import argparse
import fnmatch
import json
import mmap
import os
import re
import struct
import subprocess
import sys
import tkinter
import tomllib

failures = 0


class Unreadable(Exception):
    pass


def verdict(name, misses, figure=""):
    global failures
    if misses:
        failures += 1
    print(f"{'FAIL' if misses else 'PASS'}  {name:<14} {figure}".rstrip())
    for miss in misses[:10]:
        print(f"      {miss}")
    if len(misses) > 10:
        print(f"      ... {len(misses) - 10} more")


def bus_of(name):
    match = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

def read_lef(path, design):
    words = re.sub(r"#[^\n]*", "", open(path).read()).split()
    size, pins, obstructions = None, {}, []
    position = 0

    def statement():
        nonlocal position
        try:
            end = words.index(";", position)
        except ValueError:
            raise Unreadable(f"{path}: statement without ';' after word {position}")
        found = words[position:end]
        position = end + 1
        return found

    def shapes(owner, into):
        nonlocal position
        layer = None
        while words[position] != "END":
            entry = statement()
            if entry[0] == "LAYER":
                layer = entry[1]
            elif entry[0] == "RECT":
                numbers = [float(value) for value in entry[1:] if value != "MASK"][-4:]
                into.append((layer, *numbers))
            elif entry[0] != "CLASS":
                raise Unreadable(f"{path}: {owner}: unread statement {' '.join(entry)}")
        position += 1

    while position < len(words) and words[position:position + 2] != ["MACRO", design]:
        position += 1
    if position >= len(words):
        raise Unreadable(f"{path}: no MACRO {design}")
    position += 2
    while words[position] != "END":
        if words[position] == "PIN":
            name = words[position + 1]
            pin = pins.setdefault(name, {"direction": None, "use": "SIGNAL", "shapes": []})
            position += 2
            while words[position] != "END":
                if words[position] == "PORT":
                    position += 1
                    shapes(name, pin["shapes"])
                    continue
                entry = statement()
                if entry[0] == "DIRECTION":
                    pin["direction"] = entry[1].lower()
                elif entry[0] == "USE":
                    pin["use"] = entry[1]
            if words[position + 1] != name:
                raise Unreadable(f"{path}: PIN {name} ends as {words[position + 1]}")
            position += 2
        elif words[position] == "OBS":
            position += 1
            shapes("OBS", obstructions)
        else:
            entry = statement()
            if entry[0] == "SIZE":
                size = (float(entry[1]), float(entry[3]))
    if words[position + 1] != design or size is None:
        raise Unreadable(f"{path}: MACRO {design} has no SIZE or no END")
    return size, pins, obstructions


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

TOKENS = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


def read_liberty(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKENS.findall(text)
    position = 0

    def group():
        nonlocal position
        node = {"attrs": {}, "complex": {}, "groups": []}
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            if tokens[position + 1] == ":":
                node["attrs"][name] = tokens[position + 2].strip('"')
                position += 3
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            if tokens[position + 1] != "(":
                raise Unreadable(f"{path}: unread token {name} {tokens[position + 1]}")
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            position = end + 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                child = group()
                child["kind"], child["args"] = name, args
                node["groups"].append(child)
                position += 1
            else:
                node["complex"].setdefault(name, []).append(args)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return node

    root = group()
    libraries = [node for node in root["groups"] if node["kind"] == "library"]
    if len(libraries) != 1:
        raise Unreadable(f"{path}: {len(libraries)} library groups")
    return libraries[0]


def children(node, kind):
    return [child for child in node["groups"] if child["kind"] == kind]


def numbers(args):
    return [float(value) for arg in args for value in arg.replace(",", " ").split()]


def liberty_cell(library, design, path):
    units = (library["attrs"].get("time_unit"), library["complex"].get("capacitive_load_unit"))
    if units != ("1ns", [["1", "pf"]]) and units != ("1ns", [["1", "pF"]]):
        raise Unreadable(f"{path}: units {units}, expected 1ns and 1pF")
    templates = {node["args"][0]: node for node in children(library, "lu_table_template")}
    types = {node["args"][0]: int(node["attrs"]["bit_width"]) for node in children(library, "type")}
    cells = [node for node in children(library, "cell") if node["args"] == [design]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: no cell {design}")

    pins, widths = {}, {}
    for bus in children(cells[0], "bus"):
        name = bus["args"][0]
        widths[name] = types.get(bus["attrs"].get("bus_type"))
        for pin in children(bus, "pin"):
            pin.setdefault("bus_direction", bus["attrs"].get("direction"))
            pins[pin["args"][0]] = pin
    for pin in children(cells[0], "pin"):
        pins[pin["args"][0]] = pin

    found = {}
    for name, pin in pins.items():
        arcs = []
        for timing in children(pin, "timing"):
            tables = {}
            for table in timing["groups"]:
                index = table["complex"].get("index_1")
                if index is None and table["args"] and table["args"][0] in templates:
                    index = templates[table["args"][0]]["complex"].get("index_1")
                tables[table["kind"]] = (numbers(index[0]) if index else None,
                                         numbers(table["complex"]["values"][0]))
            arcs.append({"related": timing["attrs"].get("related_pin"),
                         "type": timing["attrs"].get("timing_type", "combinational"),
                         "tables": tables})
        found[name] = {"direction": pin["attrs"].get("direction", pin.get("bus_direction")), "arcs": arcs,
                       "capacitance": float(pin["attrs"].get("capacitance", 0.0))}
    comment = library["attrs"].get("comment", "")
    means = {port: float(value) for port, value in re.findall(r"(\S+) (-?[\d.]+) ns", comment.split(":", 1)[-1])}
    return found, widths, means


# A table's value at one load, interpolated along its first index
def at_load(table, load):
    index, values = table
    if index is None or len(values) == 1:
        return max(values)
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            share = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + share * (values[low + 1] - values[low])


# ----------------------------------------------------------------------------
# Netlist, SPEF, SDC, pin order and GDS
# ----------------------------------------------------------------------------

# Yosys reads the netlist with every cell as a black box from its Liberty,
# which also fails on a net that has the name of an instance.
def read_netlist(path, design, libraries, work):
    result = os.path.join(work, f"{design}.netlist.json")
    script = [f"read_liberty -lib {library}" for library in libraries]
    script += [f"read_verilog {path}", f"hierarchy -check -top {design}", f"write_json {result}"]
    log = os.path.join(work, f"{design}.netlist.log")
    with open(log, "w") as out:
        status = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], stdout=out, stderr=subprocess.STDOUT)
    if status.returncode != 0:
        raise Unreadable(f"{path}: yosys could not read it, see {log}")
    modules = json.load(open(result))["modules"]
    defined = re.findall(r"^\s*module\s+(\S+)", open(path).read(), re.M)
    top = modules[design]
    ports = {}
    for name, port in top["ports"].items():
        width = len(port["bits"])
        for bit in range(width):
            ports[f"{name}[{bit + port.get('offset', 0)}]" if width > 1 or "upto" in port else name] = port["direction"]
    cells = {name: cell["type"] for name, cell in top["cells"].items()}
    pins = {(name, pin) for name, cell in top["cells"].items() for pin in cell["connections"]}
    return ports, cells, pins, defined


def read_spef_ports(path):
    names, ports = {}, {}
    section = None
    directions = {"I": "input", "O": "output", "B": "inout"}
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            if re.fullmatch(r"\*[A-Z_]+", fields[0]):
                section = fields[0]
                if section == "*D_NET":
                    break
            elif section == "*NAME_MAP":
                names[fields[0]] = fields[1]
            elif section == "*PORTS":
                ports[names.get(fields[0], fields[0]).replace("\\", "")] = directions[fields[1]]
    if not ports:
        raise Unreadable(f"{path}: no *PORTS section")
    return ports


def read_sdc(path):
    text = open(path).read().replace("\\\n", " ")
    if "create_clock" not in text:
        raise Unreadable(f"{path}: no create_clock")
    ports = [name for group in re.findall(r"\[get_ports \{([^}]*)\}\]", text) for name in group.split()]
    pins = [name for group in re.findall(r"\[get_pins \{([^}]*)\}\]", text) for name in group.split()]
    return ports, pins


def read_pin_order(path):
    rows = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 4:
            raise Unreadable(f"{path}:{number}: expected edge, layer, place and pin")
        rows.append((fields[0], fields[1], float(fields[2]), fields[3]))
    return rows


def read_gds(path, design):
    with open(path, "rb") as gds, mmap.mmap(gds.fileno(), 0, access=mmap.ACCESS_READ) as data:
        if data[:4] != b"\x00\x06\x00\x02":
            raise Unreadable(f"{path}: no GDS header")
        name = design.encode() + b"\x00" * (len(design) % 2)
        return data.find(struct.pack(">HBB", 4 + len(name), 6, 6) + name) >= 0


# A timer reads the netlist, both SPEF files and one mode's SDC, as a chip
# team's session would. Every warning after the link counts as a miss.
def read_back(views, design, libraries, mode, work):
    script = os.path.join(work, f"{design}_{mode}.readback.tcl")
    view = lambda suffix: os.path.abspath(os.path.join(views, design + suffix))
    with open(script, "w") as out:
        out.writelines(f"read_liberty {{{library}}}\n" for library in libraries)
        out.write(f"read_verilog {{{view('.v')}}}\nlink_design {design}\nputs \"READBACK LINKED\"\n")
        if mode == "func":
            out.write(f"read_spef {{{view('_fast.spef')}}}\nread_spef {{{view('_slow.spef')}}}\n")
        out.write(f"read_sdc {{{view(f'_{mode}.sdc')}}}\n")
        if mode == "func":
            out.write("report_parasitic_annotation\n")
        out.write("puts \"READBACK DONE\"\n")
    log = os.path.join(work, f"{design}_{mode}.readback.log")
    with open(log, "w") as out:
        status = subprocess.run(["sta", "-no_init", "-exit", script], stdout=out, stderr=subprocess.STDOUT)
    text = open(log).read()
    if status.returncode != 0 or "READBACK DONE" not in text or "READBACK LINKED" not in text:
        return [f"{mode}: the timer did not read the views, see {log}"], None
    after = text.split("READBACK LINKED", 1)[1]
    misses = [f"{mode}: {line}" for line in after.splitlines() if re.match(r"(Warning|Error)", line)]
    unannotated = re.search(r"Found (\d+) unannotated drivers", after)
    return misses, unannotated.group(1) if unannotated else None


def read_targets(path):
    tcl = tkinter.Tcl()
    tcl.eval(f"source {{{path}}}")
    return {key: tcl.eval(f"set targets({key})") for key in tcl.eval("array names targets").split()}


def tcl_list(text):
    return tkinter.Tcl().splitlist(text)


# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# A configuration with the files it includes, theirs first
def read_config(path):
    config = tomllib.load(open(path, "rb"))
    merged = {"clock": [], "port": [], "allow": []}
    for included in [config["include"]] if "include" in config else []:
        for key, entries in read_config(included).items():
            merged[key] += entries
    merged["clock"] += config.get("timing", {}).get("clock", [])
    merged["port"] += config.get("timing", {}).get("port", [])
    merged["allow"] += config.get("allow", [])
    return merged


def first_value(entries, name, key):
    for entry in entries:
        if key in entry and fnmatch.fnmatchcase(name, entry["name"]):
            return entry[key], entry["name"]
    return None, None


# Budgets count from the mean clock arrival at the registers, which the
# model states in its comment. Each slack is the period, less the model's
# arc and the budget outside: setup and clock-to-output at their longest,
# hold and clock-to-output at their shortest, with the clock's uncertainty.
# write_timing_model writes nominal arcs, without the 5% derates that
# sign-off applies, so these slacks are those of a timer that reads the
# model without derates.
def budget_checks(cell, means, corner, budgets, allowed, skipped, load_default):
    clocks = [entry for entry in budgets["clock"] if "func" in entry.get("modes", ["func"])]
    ports = [entry for entry in budgets["port"] if "func" in entry.get("modes", ["func"])]
    named = [entry for entry in ports if entry["name"] != "*"]

    misses, rows, through = [], [], []
    feeding = {arc["related"] for pin in cell.values() for arc in pin["arcs"] if arc["type"] == "combinational"}
    for name in sorted(cell):
        direction = cell[name]["direction"]
        key = "input_ns" if direction == "input" else "output_ns"
        budget, entry = first_value(named, name, key)
        if budget is None or any(fnmatch.fnmatchcase(name, pattern) for pattern in skipped):
            continue
        # A timer adds the model's own output capacitance to the load.
        load = (first_value(ports, name, "load_ff")[0] or load_default) / 1000.0 + cell[name]["capacitance"]
        checked = 0
        for arc in cell[name]["arcs"]:
            clock = arc["related"]
            if arc["type"] == "combinational":
                continue
            if clock not in means:
                misses.append(f"{name}: the {corner} model states no mean arrival of {clock}")
                continue
            period, _ = first_value(clocks, clock, "period_ns")
            uncertainty, _ = first_value(clocks, clock, "uncertainty_ns")
            if period is None or uncertainty is None:
                misses.append(f"{name}: no period or uncertainty for clock {clock}")
                continue
            latency = means[clock]
            edge = period / 2 if arc["type"].endswith("falling") or arc["type"] == "falling_edge" else 0.0
            hold, setup = uncertainty
            low, high = budget
            tables = arc["tables"]
            if arc["type"].startswith("setup"):
                value = max(max(values) for index, values in tables.values())
                slack = edge + period - setup - value - latency - high
                rows.append((name, corner, "setup", slack))
            elif arc["type"].startswith("hold"):
                value = max(max(values) for index, values in tables.values())
                slack = latency + low - value - hold - edge
                rows.append((name, corner, "hold", slack))
            elif arc["type"] in ("rising_edge", "falling_edge"):
                delays = [at_load(tables[kind], load) for kind in ("cell_rise", "cell_fall") if kind in tables]
                late = edge + max(delays)
                early = edge + min(delays)
                rows.append((name, corner, "output max", period + latency - high - setup - late))
                rows.append((name, corner, "output min", early - latency + low - hold))
            else:
                continue
            checked += 1
        if checked == 0 and (name in feeding or any(arc["type"] == "combinational" for arc in cell[name]["arcs"])):
            through.append(name)
        elif checked == 0 and name not in allowed:
            misses.append(f"{name} ({corner}) has no clocked arc for its {entry} budget")
    for name, corner_name, kind, slack in rows:
        if slack < 0:
            misses.append(f"{name} {kind} at {corner_name}: {slack:.3f} ns past its budget")
    return misses, rows, through


# ----------------------------------------------------------------------------
# Checks of one level
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--libraries", nargs="*", default=[], help="Liberty files of the cells and macros inside")
    parser.add_argument("--budgets", help="a limits file whose [[timing.port]] entries the model must meet")
    parser.add_argument("--allow", help="a configuration whose [[allow]] ports may have no arc")
    parser.add_argument("--skip", nargs="*", default=[], help="ports whose budgets are left out")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    design = args.design
    view = lambda suffix: os.path.join(args.views, design + suffix)
    targets = read_targets(args.targets)
    print(f"views of {design} in {args.views}")

    # Every view is read before any is compared.
    readers = {
        "lef": lambda: read_lef(view(".lef"), design),
        "slow": lambda: liberty_cell(read_liberty(view("_slow.lib")), design, view("_slow.lib")),
        "fast": lambda: liberty_cell(read_liberty(view("_fast.lib")), design, view("_fast.lib")),
        "netlist": lambda: read_netlist(view(".v"), design, args.libraries, args.work),
        "order": lambda: read_pin_order(view(".pins")),
        "spef slow": lambda: read_spef_ports(view("_slow.spef")),
        "spef fast": lambda: read_spef_ports(view("_fast.spef")),
        "sdc func": lambda: read_sdc(view("_func.sdc")),
        "sdc shift": lambda: read_sdc(view("_shift.sdc")),
        "gds": lambda: read_gds(view(".gds"), design),
    }
    read, misses = {}, []
    for name, reader in readers.items():
        try:
            read[name] = reader()
        except (OSError, Unreadable, ValueError, IndexError, KeyError) as error:
            misses.append(f"{name}: {error}")
    if "gds" in read and not read["gds"]:
        misses.append(f"{view('.gds')} holds no structure {design}")
    verdict("files", misses, f"{len(read)} of {len(readers)} views read")
    if misses:
        print(f"VIEWS CHECK FAIL {design}")
        return 1

    # Pins: names, directions and bus widths in every view
    size, lef_pins, obstructions = read["lef"]
    ports, cells, instance_pins, defined = read["netlist"]
    sources = {
        "LEF": {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")},
        "slow Liberty": {name: pin["direction"] for name, pin in read["slow"][0].items()},
        "fast Liberty": {name: pin["direction"] for name, pin in read["fast"][0].items()},
        "netlist": ports,
        "slow SPEF": read["spef slow"],
        "fast SPEF": read["spef fast"],
        "pin order": {row[3]: None for row in read["order"]},
    }
    # write_timing_model gives the supply pins as inputs without arcs.
    supply_names = {name for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    sources = {source: {name: way for name, way in pins.items() if name not in supply_names}
               for source, pins in sources.items()}
    reference = sources["LEF"]
    misses = []
    for source, pins in sources.items():
        for name in sorted(set(reference) - set(pins)):
            misses.append(f"{name} is in the LEF and not in the {source}")
        for name in sorted(set(pins) - set(reference)):
            misses.append(f"{name} is in the {source} and not in the LEF")
    verdict("pin names", misses, f"{len(reference)} signal pins in {len(sources)} views")

    misses = []
    for source, pins in sources.items():
        for name in sorted(set(reference) & set(pins)):
            if pins[name] is not None and pins[name] != reference[name]:
                misses.append(f"{name} is {reference[name]} in the LEF and {pins[name]} in the {source}")
    verdict("directions", misses)

    misses = []
    buses = {}
    for source, pins in sources.items():
        for name in pins:
            bus, bit = bus_of(name)
            if bit is not None:
                buses.setdefault(bus, {}).setdefault(source, set()).add(bit)
    for corner in ("slow", "fast"):
        for bus, width in read[corner][1].items():
            if width != len(buses.get(bus, {}).get(f"{corner} Liberty", ())):
                misses.append(f"bus {bus} is declared {width} bits wide in the {corner} Liberty")
    for bus, seen in sorted(buses.items()):
        widths = {len(bits) for bits in seen.values()}
        if len(widths) > 1 or len(seen) != len(sources):
            misses.append(f"bus {bus}: " + ", ".join(f"{len(bits)} bits in the {source}" for source, bits in seen.items()))
    verdict("bus widths", misses, f"{len(buses)} buses")

    # Edges and layers of the LEF's pins, and the pin order against them
    width, height = size
    faces = {side: [float(value) for value in tcl_list(targets[f"face,{side}"])]
             for side in tcl_list(targets["pin_sides"]) if f"face,{side}" in targets}
    edges = tcl_list(targets.get("pin_edges", ""))
    layers = tcl_list(targets["pin_layers"])
    misses, places = [], {}
    for name in sorted(reference):
        shapes = lef_pins[name]["shapes"]
        if len(shapes) != 1:
            misses.append(f"{name} has {len(shapes)} shapes")
            continue
        layer, x1, y1, x2, y2 = shapes[0]
        side = ""
        if x1 == 0:
            side = "west"
        if x2 == width:
            side = "east"
        if y1 == 0:
            side = "south"
        if y2 == height:
            side = "north"
        for face, (fx1, fy1, fx2, fy2) in faces.items():
            if fx1 == fx2 and fx1 in (x1, x2) and fy1 <= y1 and y2 <= fy2:
                side = face
            if fy1 == fy2 and fy1 in (y1, y2) and fx1 <= x1 and x2 <= fx2:
                side = face
        expected = [edge for pattern, edge in zip(edges[::2], edges[1::2]) if fnmatch.fnmatchcase(name, pattern)]
        if edges and not expected:
            misses.append(f"{name} matches no entry of pin_edges")
        elif side not in (expected[:1] or tcl_list(targets["pin_sides"])):
            where = f"on the {side} edge" if side else "off every edge"
            misses.append(f"{name} is {where}, not on the {' or '.join(expected[:1] or tcl_list(targets['pin_sides']))} edge")
        if layer not in layers:
            misses.append(f"{name} is on {layer}, not on {' or '.join(layers)}")
        along = (y1 + y2) / 2 if side in ("west", "east") or (side in faces and faces[side][0] == faces[side][2]) else (x1 + x2) / 2
        places[name] = (side, layer, along)
    verdict("pin edges", misses, f"{' and '.join(tcl_list(targets['pin_sides']))}, {' or '.join(layers)}")

    misses = []
    listed = {}
    for edge, layer, along, name in read["order"]:
        if name in listed:
            misses.append(f"{name} is listed twice")
        listed[name] = (edge, layer, along)
        if name in places:
            side, pin_layer, pin_along = places[name]
            if (edge, layer) != (side, pin_layer) or abs(along - pin_along) > 0.006:
                misses.append(f"{name}: {edge} {layer} {along:.2f} in the pin order, {side} {pin_layer} {pin_along:.2f} in the LEF")
    verdict("pin order", misses, f"{len(listed)} pins")

    misses = []
    supplies = {name: pin for name, pin in lef_pins.items() if pin["use"] in ("POWER", "GROUND")}
    if {pin["use"] for pin in supplies.values()} != {"POWER", "GROUND"}:
        misses.append(f"supply pins {sorted(supplies)}, expected a power and a ground pin")
    for name, pin in supplies.items():
        for layer in sorted({shape[0] for shape in pin["shapes"]} - {targets["supply_layer"]}):
            misses.append(f"{name} has shapes on {layer}")
    verdict("supply pins", misses, f"{' '.join(sorted(supplies))} on {targets['supply_layer']}")

    # The notch: no pin, supply shape or obstruction inside it. The top's own
    # grid runs over the channel north of the tile row, which therefore stays
    # obstructed up to channel_max above the keep-out's south edge.
    for keepout in tcl_list(targets.get("keepouts", "")):
        label, *box = tcl_list(keepout)
        kx1, ky1, kx2, ky2 = (float(value) for value in box)
        allowance = float(targets.get("channel_max", 0.0))
        misses = []
        free_y = ky1
        shapes = [(f"pin {name}", *shape) for name, pin in lef_pins.items() for shape in pin["shapes"]]
        shapes += [("obstruction", *shape) for shape in obstructions]
        for owner, layer, x1, y1, x2, y2 in shapes:
            if x1 < kx2 and x2 > kx1 and y1 < ky2 and y2 > ky1:
                free_y = max(free_y, y2)
                if y2 > ky1 + allowance:
                    misses.append(f"{owner}: {layer} {x1} {y1} {x2} {y2} covers the {label}")

        # The obstructions of each layer still reach the east and north
        # edges, west and south of the notch, so the outline is the L.
        for layer in sorted({shape[0] for shape in obstructions}):
            boxes = [shape[1:] for shape in obstructions if shape[0] == layer]
            if max(box[2] for box in boxes) < width - 1.0 or max(box[3] for box in boxes) < height - 1.0:
                misses.append(f"the {layer} obstructions do not reach the east and north edges")
        if not obstructions:
            misses.append("the LEF has no obstructions")
        verdict(label, misses, f"free from y = {free_y:.2f} um, keep-out {kx1} {ky1} {kx2} {ky2}")

    # Netlist: macros as module references, and every flip-flop scanned
    misses = []
    counts = {}
    for cell_type in cells.values():
        counts[cell_type] = counts.get(cell_type, 0) + 1
    macros = tcl_list(targets.get("macro_counts", ""))
    for name, count in zip(macros[::2], macros[1::2]):
        if counts.get(name, 0) != int(count):
            misses.append(f"{counts.get(name, 0)} instances of {name}, expected {count}")
        if name in defined:
            misses.append(f"the netlist defines module {name}, which must stay a reference")
    if defined != [design]:
        misses.append(f"modules {defined}, expected {design} alone")
    scanned = sum(count for name, count in counts.items()
                  if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_list(targets["scan_cells"])))
    plain = sorted(name for name in counts
                   if any(fnmatch.fnmatchcase(name, pattern) for pattern in tcl_list(targets["plain_flops"])))
    if scanned == 0:
        misses.append("no scan flip-flop")
    for name in plain:
        misses.append(f"{counts[name]} {name} flip-flops without scan")
    verdict("netlist", misses, f"{len(cells)} instances, {scanned} scan flip-flops")

    # SDC: every port and pin that the constraints name
    misses = []
    for mode in ("func", "shift"):
        port_names, pin_names = read[f"sdc {mode}"]
        for name in port_names:
            if name.endswith("[*]"):
                found = any(bus_of(port)[0] == name[:-3] for port in reference)
            else:
                found = name in reference or name in ports
            if not found:
                misses.append(f"{mode}: port {name} is not in the design")
        for name in pin_names:
            instance, _, pin = name.rpartition("/")
            if (instance, pin) not in instance_pins and (instance, bus_of(pin)[0]) not in instance_pins:
                misses.append(f"{mode}: pin {name} is not in the netlist")
    verdict("sdc", misses, "func and shift")

    misses, unannotated = [], None
    for mode in ("func", "shift"):
        mode_misses, count = read_back(args.views, design, args.libraries, mode, args.work)
        misses += mode_misses
        if mode == "func":
            unannotated = count
    verdict("read back", misses, f"netlist, SPEF and SDC in one timer, {unannotated} drivers without parasitics")

    # Port budgets of the timing models
    if args.budgets:
        budgets = read_config(args.budgets)
        allowed = set()
        for entry in read_config(args.allow)["allow"] if args.allow else []:
            allowed.update(entry.get("names", []))
        load_default = first_value(budgets["port"], "*", "load_ff")[0] or 0.0
        misses, rows, through = [], [], set()
        for corner in ("slow", "fast"):
            cell, widths, means = read[corner]
            corner_misses, corner_rows, corner_through = \
                budget_checks(cell, means, corner, budgets, allowed, args.skip, load_default)
            misses += corner_misses
            rows += corner_rows
            through.update(corner_through)
            print(f"      {corner}: mean clock arrival " + ", ".join(f"{port} {value:.3f} ns" for port, value in means.items()))
        if args.skip:
            print(f"NOTE  budgets not checked here: {' '.join(args.skip)}")
        if through:
            print(f"NOTE  {len(through)} ports with budgets have only paths through the block, "
                  f"which the budgets of both ends bound and this check leaves out: {' '.join(sorted(through)[:6])} ...")
        worst = {}
        for name, corner, kind, slack in rows:
            group = re.sub(r"\[\d+\]$", "", name).split("_")[0] + "_*"
            key = (group, kind)
            worst[key] = min(worst.get(key, slack), slack)
        for (group, kind), slack in sorted(worst.items()):
            print(f"      {group:<10} {kind:<11} least slack {slack:7.3f} ns")
        verdict("port budgets", misses, f"{len(rows)} arcs from {os.path.basename(args.budgets)}")

    print(f"VIEWS CHECK {'FAIL' if failures else 'PASS'} {design}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

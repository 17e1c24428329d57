#!/usr/bin/env python3
# Hand-off views of the top

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import tomllib

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift", "mbist"]

# Pin edges and the layers of each edge come from the interface's port
# table and the table after it (Kinglet-CAL interface, Top-level ports)

# The top wires signals on Metal1 to TopMetal1 and supplies on TopMetal2, so
# the abstract must block each of these layers over the whole outline
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# Supply taps: the sign-off configuration's power sources, which the IR run
# fed. Each must lie on a TopMetal2 wire of its net that reaches the die
# edge, so that the chip grid can join it without crossing the other net.
TAP_TOLERANCE_UM = 0.05

# The model holds each setup and hold margin as the number that the timer
# found, so only rounding may differ. Clock-to-output comes from the port
# driver's own table over load, which leaves out the driver's wire, and is
# read between seven points by straight lines.
CHECK_TOLERANCE_NS = 0.005
OUTPUT_TOLERANCE_NS = 0.020

# The hand-off constraints take one reference register a clock for all
# three corners, where the project's constraints take the one nearest the
# mean at the corner in hand. The two lie a few picoseconds apart.
SLACK_TOLERANCE_NS = 0.010

failures = []


def item(ok, name, detail):
    print(f"{'ok  ' if ok else 'FAIL'} {name}: {detail}", flush=True)
    if not ok:
        failures.append(name)


def read(path):
    with open(path) as handle:
        return handle.read()


# Netlist ports: name -> (direction, msb, lsb), msb and lsb None for a bit
def netlist_ports(path):
    text = read(path)
    header = re.search(r"module\s+kinglet_cal\s*\((.*?)\);(.*?)endmodule", text, re.S)
    if not header:
        raise ValueError(f"{path} has no module kinglet_cal")
    ports = {}
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;",
                             header.group(2), re.M):
        direction, msb, lsb, name = match.groups()
        ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
    listed = [name.strip() for name in header.group(1).split(",")]
    if sorted(listed) != sorted(ports):
        raise ValueError(f"{path}: the port list and the declarations differ")
    return ports


def bits(ports):
    result = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            result[name] = direction
        else:
            for index in range(min(msb, lsb), max(msb, lsb) + 1):
                result[f"{name}[{index}]"] = direction
    return result


# Interface table: port -> (direction, width, edge)
def interface_ports(path):
    lines = read(path).split("\n")
    start = lines.index("Top-level ports")
    rows, row, field = [], None, None
    for line in lines[start + 2:]:
        if re.match(r"^\S", line) and row is not None:
            break
        match = re.match(r"^   \* - (.*)$", line)
        if match:
            row = [match.group(1)]
            rows.append(row)
            continue
        match = re.match(r"^     - ?(.*)$", line)
        if match and row is not None:
            row.append(match.group(1))
            continue
        if line.startswith("       ") and row is not None:
            row[-1] += " " + line.strip()
    header, rows = rows[0], rows[1:]
    if header[:4] != ["Port", "Dir", "Width", "Edge"]:
        raise ValueError(f"{path}: unexpected columns {header}")
    layers = interface_layers(lines, path)
    ports = {}
    for row in rows:
        names = re.findall(r"``(\w+)``", row[0])
        each = re.match(r"^(\d+) each$", row[2])
        widths = [int(each.group(1))] * len(names) if each else [int(w) for w in row[2].split(",")]
        if len(widths) != len(names):
            raise ValueError(f"{path}: widths {row[2]} for {names}")
        for name, width in zip(names, widths):
            ports[name] = (row[1].strip(), width, row[3].strip())
    return ports, layers


# Pin layers by edge, from the table headed Edge and Pin layers
def interface_layers(lines, path):
    layers = {}
    for index, line in enumerate(lines):
        if line == "   * - Edge" and index + 1 < len(lines) and lines[index + 1] == "     - Pin layers":
            at = index + 2
            while at + 1 < len(lines):
                edge = re.match(r"^   \* - (\w+)$", lines[at])
                names = re.match(r"^     - (.+)$", lines[at + 1])
                if not edge or not names:
                    break
                layers[edge.group(1)] = {name.strip() for name in names.group(1).split(",")}
                at += 2
    if set(layers) != {"north", "south", "west", "east"}:
        raise ValueError(f"{path}: no pin layer table for the four edges")
    return layers


# LEF macro: size, pins {name: {direction, use, shapes [(layer, x1, y1, x2, y2)], ports}}
def lef_macro(path):
    words = re.sub(r"#.*", "", read(path)).replace(";", " ; ").split()
    macro = {"pins": {}, "obstructions": {}}
    at = 0
    while at < len(words):
        if words[at] == "MACRO":
            macro["name"] = words[at + 1]
        elif words[at] == "SIZE":
            macro["size"] = (float(words[at + 1]), float(words[at + 3]))
        elif words[at] == "PIN":
            name = words[at + 1]
            pin = {"direction": None, "use": None, "shapes": [], "ports": 0}
            at += 2
            layer = None
            while not (words[at] == "END" and words[at + 1] == name):
                if words[at] == "DIRECTION":
                    pin["direction"] = words[at + 1]
                elif words[at] == "USE":
                    pin["use"] = words[at + 1]
                elif words[at] == "PORT":
                    pin["ports"] += 1
                elif words[at] == "LAYER":
                    layer = words[at + 1]
                elif words[at] == "RECT":
                    pin["shapes"].append((layer, *map(float, words[at + 1:at + 5])))
                at += 1
            macro["pins"][name] = pin
        elif words[at] == "OBS":
            at += 1
            layer = None
            while words[at] != "END":
                if words[at] == "LAYER":
                    layer = words[at + 1]
                    macro["obstructions"].setdefault(layer, [])
                elif words[at] == "RECT":
                    macro["obstructions"][layer].append(tuple(map(float, words[at + 1:at + 5])))
                at += 1
        at += 1
    return macro


# Liberty groups: (kind, arguments, attributes, children)
def liberty(path):
    text = re.sub(r"/\*.*?\*/", "", read(path), flags=re.S)
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[^\s(){}:;,"]+|[(){}:;,]', text)
    position = 0

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def group():
        nonlocal position
        kind = tokens[position]
        position += 2
        arguments = []
        while tokens[position] != ")":
            if tokens[position] != ",":
                arguments.append(value(tokens[position]))
            position += 1
        position += 1
        if tokens[position] == ";":
            position += 1
            return (kind, arguments, None, None)
        position += 1
        attributes, children = {}, []
        while tokens[position] != "}":
            if tokens[position + 1] == ":":
                attributes[tokens[position]] = value(tokens[position + 2])
                position += 4 if tokens[position + 3] == ";" else 3
            elif tokens[position + 1] == "(":
                child = group()
                if child[2] is None:
                    attributes[child[0]] = child[1]
                    attributes.setdefault(("every", child[0]), []).append(child[1])
                else:
                    children.append(child)
            else:
                raise ValueError(f"{path}: unexpected {tokens[position]}")
        position += 1
        return (kind, arguments, attributes, children)

    return group()


def children(node, kind):
    return [child for child in node[3] if child[0] == kind]


# Liberty cell ports: name -> (direction, msb, lsb, {bit: pin group})
def liberty_ports(library, cell_name):
    types = {node[1][0]: node[2] for node in children(library, "type")}
    cells = [node for node in children(library, "cell") if node[1][0] == cell_name]
    if len(cells) != 1:
        raise ValueError(f"no cell {cell_name}")
    ports = {}
    for node in cells[0][3]:
        if node[0] == "pin":
            ports[node[1][0]] = (node[2].get("direction"), None, None, {node[1][0]: node})
        elif node[0] == "bus":
            bus_type = types[node[2]["bus_type"]]
            pins = {pin[1][0]: pin for pin in children(node, "pin")}
            direction = node[2].get("direction") or next(iter(pins.values()))[2].get("direction")
            ports[node[1][0]] = (direction, int(bus_type["bit_from"]), int(bus_type["bit_to"]), pins)
    return ports


def numbers(attribute):
    return [float(word) for word in ",".join(attribute).split(",") if word.strip()]


def interpolate(axis, values, x):
    if x <= axis[0]:
        low = 0
    elif x >= axis[-1]:
        low = len(axis) - 2
    else:
        low = max(index for index in range(len(axis) - 1) if axis[index] <= x)
    fraction = (x - axis[low]) / (axis[low + 1] - axis[low])
    return values[low] + fraction * (values[low + 1] - values[low])


def run(command, environment, log):
    with open(log, "w") as handle:
        done = subprocess.run(command, env=dict(os.environ, **environment), stdout=handle,
                              stderr=subprocess.STDOUT)
    return done.returncode, read(log)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--interface", required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--power-config", default="signoff/kinglet_cal.toml")
    parser.add_argument("--lane-views", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--work", required=True)
    arguments = parser.parse_args()
    handoff = arguments.handoff
    lef = os.path.join(arguments.views, "kinglet_cal.lef")
    os.makedirs(arguments.work, exist_ok=True)
    netlist = os.path.join(handoff, "kinglet_cal.v")
    supply_netlist = os.path.join(handoff, "kinglet_cal.pg.v")
    model_sdcs = {corner: os.path.join(handoff, "work", f"kinglet_cal_model_{corner}.sdc") for corner in CORNERS}

    # Read every view first, so that a missing or unreadable one fails
    views = {}
    readers = [("netlist", netlist, netlist_ports), ("supply netlist", supply_netlist, netlist_ports),
               ("interface", arguments.interface, interface_ports),
               ("lef", lef, lef_macro)]
    readers += [(f"lib {corner}", os.path.join(arguments.views, f"kinglet_cal_{corner}.lib"), liberty)
                for corner in CORNERS]
    for name, path, reader in readers:
        try:
            views[name] = reader(path)
            item(True, f"read {name}", path)
        except (OSError, ValueError, IndexError, KeyError) as error:
            item(False, f"read {name}", f"{path}: {error}")
    if failures:
        return finish()
    ports = views["netlist"]
    port_bits = bits(ports)
    item(bool(ports), "netlist ports", f"{len(ports)} ports, {len(port_bits)} bits in {netlist}")

    # Interface table against the netlist
    interface, edge_layers = views["interface"]
    wrong = []
    for name, (direction, width, edge) in interface.items():
        if name not in ports:
            wrong.append(f"{name} missing")
            continue
        have, msb, lsb = ports[name]
        have_width = 1 if msb is None else abs(msb - lsb) + 1
        if have != {"in": "input", "out": "output"}.get(direction) or have_width != width:
            wrong.append(f"{name} is {have} {have_width}, interface {direction} {width}")
    wrong += [f"{name} not in the interface" for name in ports if name not in interface]
    item(not wrong, "interface ports", f"{len(interface)} ports with direction and width"
         + (": " + ", ".join(wrong) if wrong else ""))

    # LEF pins against the netlist
    macro = views["lef"]
    pins = macro["pins"]
    lef_directions = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
    wrong = []
    for bit, direction in port_bits.items():
        if bit not in pins:
            wrong.append(f"{bit} missing")
        elif lef_directions.get(pins[bit]["direction"]) != direction:
            wrong.append(f"{bit} is {pins[bit]['direction']}, netlist {direction}")
    extra = [name for name in pins if name not in port_bits and name not in ("VDD", "VSS")]
    wrong += [f"{name} not in the netlist" for name in extra]
    item(not wrong and macro.get("name") == "kinglet_cal", "lef pins",
         f"{len(port_bits)} netlist bits in macro {macro.get('name')} with direction"
         + (": " + ", ".join(wrong[:20]) + (" ..." if len(wrong) > 20 else "") if wrong else ""))

    # LEF pins on the interface's edge and layer
    width, height = macro["size"]
    wrong = []
    checked = 0
    for bit in port_bits:
        base = bit.split("[")[0]
        if bit not in pins or base not in interface:
            continue
        edge = interface[base][2]
        if not pins[bit]["shapes"]:
            wrong.append(f"{bit} has no shape")
        for layer, x1, y1, x2, y2 in pins[bit]["shapes"]:
            touches = {"west": x1 == 0.0, "east": abs(x2 - width) < 1e-3,
                       "south": y1 == 0.0, "north": abs(y2 - height) < 1e-3}
            if not touches.get(edge) or layer not in edge_layers[edge]:
                wrong.append(f"{bit} {layer} {x1} {y1} {x2} {y2}, interface {edge}")
        checked += 1
    item(not wrong and checked == len(port_bits), "lef edges",
         f"{checked} pins on the interface's edge and layer"
         + (": " + ", ".join(wrong[:20]) if wrong else ""))

    # Obstructions by layer
    outline = (0.0, 0.0, width, height)
    wrong = [layer for layer in LAYERS if layer != "TopMetal2" and outline not in macro["obstructions"].get(layer, [])]
    item(not wrong, "lef obstructions", f"{len(LAYERS) - 1 - len(wrong)} of {len(LAYERS) - 1} layers below TopMetal2"
         " blocked over the outline" + (": open on " + ", ".join(wrong) if wrong else ""))

    # TopMetal2 is blocked but for a channel from each tap to the outline
    def overlap(a, b):
        return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))
    blocked = macro["obstructions"].get("TopMetal2", [])
    channels = []
    for net in ("VDD", "VSS"):
        for layer, x1, y1, x2, y2 in pins.get(net, {}).get("shapes", []):
            channels.append((x1, y2, x2, height) if y2 > height / 2 else (x1, 0.0, x2, y1))
    open_area = width * height - sum((r[2] - r[0]) * (r[3] - r[1]) for r in blocked)
    channel_area = sum((c[2] - c[0]) * (c[3] - c[1]) for c in channels)
    crossed = [c for c in channels if any(overlap(c, r) > 1e-6 for r in blocked)]
    tm2_ok = bool(blocked) and len(channels) == 10 and not crossed and abs(open_area - channel_area) < 0.01
    item(tm2_ok, "lef TopMetal2 blockage", f"{len(blocked)} rectangles, open only between the {len(channels)} taps and"
         f" the outline ({open_area:.2f} um2 open, {channel_area:.2f} um2 of channels)"
         + (f": {len(crossed)} channels blocked" if crossed else ""))

    # Supply taps against the specification and the layout's ring strips
    code, text = run(["openroad", "-exit", "-no_init", "flow/checks/views_supply.tcl"],
                     {"VIEWS_ODB": arguments.odb}, os.path.join(arguments.work, "supply.log"))
    wires = {"VDD": [], "VSS": []}
    die = None
    for line in text.split("\n"):
        words = line.split()
        if words[:1] == ["die"]:
            die = tuple(map(float, words[1:3]))
        elif words[:1] == ["wire"]:
            wires[words[1]].append(tuple(map(float, words[2:6])))
    item(code == 0 and die is not None and all(wires.values()), "layout supply wiring",
         f"{len(wires['VDD'])} VDD and {len(wires['VSS'])} VSS TopMetal2 wires in {arguments.odb}")
    item(die is not None and all(abs(a - b) < 1e-3 for a, b in zip(macro["size"], die)), "lef size",
         f"{width} x {height} um against the layout's {die[0] if die else '?'} x {die[1] if die else '?'} um")
    try:
        with open(arguments.power_config, "rb") as stream:
            sources = tomllib.load(stream)["power"]["sources"]
    except (OSError, KeyError, tomllib.TOMLDecodeError) as error:
        sources = {}
        item(False, "taps", f"no power sources in {arguments.power_config}: {error}")
    for net, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        pin = pins.get(net)
        if pin is None or die is None or net not in sources:
            item(False, f"taps {net}", "no supply pin, no layout or no sources")
            continue
        planned = [(float(x), float(y)) for layer, x, y in sources[net] if layer == "TopMetal2"]
        shapes = list(pin["shapes"])
        wrong = []
        if len(planned) != len(sources[net]):
            wrong.append("a source off TopMetal2")
        for x, y in planned:
            found = [shape for shape in shapes if shape[0] == "TopMetal2"
                     and abs((shape[1] + shape[3]) / 2 - x) <= TAP_TOLERANCE_UM
                     and abs((shape[2] + shape[4]) / 2 - y) <= TAP_TOLERANCE_UM]
            if len(found) != 1:
                wrong.append(f"none at {x:.2f} {y:.2f}")
                continue
            shape = found[0]
            shapes.remove(shape)
            under = [wire for wire in wires[net] if wire[0] <= shape[1] and shape[3] <= wire[2]
                     and wire[1] <= shape[2] and shape[4] <= wire[3]]
            if not under:
                wrong.append(f"{shape} on no {net} TopMetal2 wire")
            elif not any(wire[1] <= 1.0 or wire[3] >= die[1] - 1.0 for wire in under):
                wrong.append(f"{shape} on a {net} wire that does not reach the die edge")
        wrong += [f"extra shape {shape}" for shape in shapes]
        if pin["use"] != use or pin["ports"] != len(planned):
            wrong.append(f"USE {pin['use']}, {pin['ports']} ports")
        item(not wrong, f"taps {net}", f"{len(planned)} TopMetal2 pins at the sign-off sources, each on a {net} wire"
             " at the die edge" + (": " + ", ".join(wrong) if wrong else ""))

    # Liberty ports against the netlist
    for corner in CORNERS:
        library = views[f"lib {corner}"]
        try:
            model = liberty_ports(library, "kinglet_cal")
        except (ValueError, KeyError) as error:
            item(False, f"lib {corner} ports", str(error))
            continue
        views[f"model {corner}"] = model
        wrong = []
        signals = {name: port for name, port in ports.items() if name not in ("VDD", "VSS")}
        for name, (direction, msb, lsb) in signals.items():
            if name not in model:
                wrong.append(f"{name} missing")
                continue
            have, have_msb, have_lsb, members = model[name]
            if have != direction or (have_msb, have_lsb) != (msb, lsb):
                wrong.append(f"{name} is {have} [{have_msb}:{have_lsb}], netlist {direction} [{msb}:{lsb}]")
            elif msb is not None and len(members) != abs(msb - lsb) + 1:
                wrong.append(f"{name} has {len(members)} bits")
        wrong += [f"{name} not in the netlist" for name in model if name not in signals]
        item(not wrong, f"lib {corner} ports", f"{len(signals)} ports with direction and bus width"
             + (": " + ", ".join(wrong[:20]) if wrong else ""))

        # Supply pins as in the netlist with supply pins
        cell = [node for node in children(library, "cell") if node[1][0] == "kinglet_cal"][0]
        supplies = {node[1][0]: node[2].get("pg_type") for node in children(cell, "pg_pin")}
        maps = {entry[0] for entry in library[2].get(("every", "voltage_map"), [])}
        wanted = {name: {"VDD": "primary_power", "VSS": "primary_ground"}.get(name)
                  for name, (direction, msb, lsb) in views["supply netlist"].items() if name not in ports}
        item(supplies == wanted and maps == set(wanted), f"lib {corner} supply pins",
             ", ".join(f"{name} {kind}" for name, kind in sorted(supplies.items()))
             + f", voltage maps {', '.join(sorted(maps))}, against {', '.join(sorted(wanted))} of {supply_netlist}")

    # Port timing of the models against the netlist at each corner
    loads = {}
    for corner, model_sdc in model_sdcs.items():
        load = re.search(r"^set_load\s+([\d.]+)\s+\[all_outputs\]", read(model_sdc), re.M)
        item(load is not None, f"model load {corner}",
             f"{load.group(1)} pF on every output" if load else f"no set_load in {model_sdc}")
        if load is not None:
            loads[corner] = float(load.group(1))
    if len(loads) != len(CORNERS) or len(set(loads.values())) != 1:
        return finish()
    load = loads[CORNERS[0]]
    exempt = set(re.findall(r"^set_false_path -hold -from \[get_clocks (\w+)\] -to \[get_clocks (\w+)\]",
                            read(model_sdcs[CORNERS[0]]), re.M))
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
        for corner in CORNERS:
            environment = {"VIEWS_CORNER": corner, "VIEWS_PLATFORM": arguments.platform,
                           "VIEWS_LANE_VIEWS": arguments.lane_views, "VIEWS_NETLIST": netlist,
                           "VIEWS_SPEF": os.path.join(handoff, f"kinglet_cal_{corner}.spef"),
                           "VIEWS_SDC": model_sdcs[corner], "VIEWS_PORTS": "*"}
            jobs[corner] = pool.submit(run, ["sta", "-no_init", "-exit", "flow/checks/views_timing.tcl"],
                                       environment, os.path.join(arguments.work, f"timing_{corner}.log"))
    for corner in CORNERS:
        code, text = jobs[corner].result()
        if code != 0 or "views timing: done" not in text or f"model {corner}" not in views:
            item(False, f"timing {corner}", f"the netlist timing did not finish (exit {code})")
            continue
        compare(corner, views[f"model {corner}"], text, load, exempt)

    # Hand-off constraints against the project's, mode by mode
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        for mode in MODES:
            for corner in CORNERS:
                for label, sdc in (("project", f"constraints/kinglet_cal_{mode}.sdc"),
                                   ("handoff", os.path.join(arguments.views, f"kinglet_cal_{mode}_{corner}.sdc"))):
                    environment = {"VIEWS_CORNER": corner, "VIEWS_PLATFORM": arguments.platform,
                                   "VIEWS_LANE_VIEWS": arguments.lane_views, "VIEWS_NETLIST": netlist,
                                   "VIEWS_SPEF": os.path.join(handoff, f"kinglet_cal_{corner}.spef"),
                                   "VIEWS_SDC": sdc}
                    log = os.path.join(arguments.work, f"slack_{label}_{mode}_{corner}.log")
                    jobs[(mode, corner, label)] = pool.submit(run, ["sta", "-no_init", "-exit",
                                                                    "flow/checks/views_slack.tcl"], environment, log)
    for mode in MODES:
        for corner in CORNERS:
            slacks = {}
            for label in ("project", "handoff"):
                code, text = jobs[(mode, corner, label)].result()
                found = dict(re.findall(r"^slack (setup|hold) (\S+)$", text, re.M))
                if code == 0 and len(found) == 2:
                    slacks[label] = {side: float(value) for side, value in found.items()}
            if len(slacks) != 2:
                item(False, f"sdc {mode} {corner}", "a timing run did not finish")
                continue
            differences = {side: slacks["handoff"][side] - slacks["project"][side] for side in ("setup", "hold")}
            item(all(abs(value) <= SLACK_TOLERANCE_NS for value in differences.values()), f"sdc {mode} {corner}",
                 ", ".join(f"{side} {slacks['handoff'][side]:.4f} ns against {slacks['project'][side]:.4f} "
                           f"({differences[side] * 1000:+.1f} ps)" for side in ("setup", "hold"))
                 + f", limit {SLACK_TOLERANCE_NS * 1000:.0f} ps")
    return finish()


# One corner's model against the netlist's own port timing
def compare(corner, model, text, load, exempt):
    pins = {}
    for direction, msb, lsb, members in model.values():
        pins.update(members)
    reference = {"input": {}, "output": {}, "early": {}}
    launches = {}
    for line in text.split("\n"):
        words = line.split()
        if words[:1] == ["clock_port"]:
            item(float(words[2]) == 0.0, f"timing {corner} clock port {words[1]}",
                 f"slew {words[2]} ns at the port, so the model constraints give it no driver")
        elif words[:1] == ["launch"]:
            launches[words[1]] = set(words[2:])
        elif words[:1] == ["input"]:
            port, clock, mark, check, edge, value = words[1:]
            reference["input"][(port, clock, mark, check, edge)] = float(value)
        elif words[:1] == ["output"]:
            port, clock, mark, side, edge, value = words[1:]
            reference["output" if side == "max" else "early"][(port, clock, mark, edge)] = float(value)

    # Collect the model's arcs
    arcs = {"input": {}, "output": {}}
    capacitance = {}
    for name, pin in pins.items():
        capacitance[name] = float(pin[2].get("capacitance", 0.0))
        for timing in children(pin, "timing"):
            kind = timing[2].get("timing_type")
            clock = timing[2].get("related_pin")
            match = re.match(r"^(setup|hold)_(rising|falling)$", kind or "")
            if match:
                mark = "^" if match.group(2) == "rising" else "v"
                for edge in ("rise", "fall"):
                    table = [node for node in children(timing, f"{edge}_constraint")]
                    if table:
                        arcs["input"][(name, clock, mark, match.group(1), edge)] = numbers(table[0][2]["values"])[0]
            elif kind in ("rising_edge", "falling_edge"):
                mark = "^" if kind == "rising_edge" else "v"
                for edge in ("rise", "fall"):
                    table = children(timing, f"cell_{edge}")
                    if table:
                        axis = numbers(table[0][2]["index_1"])
                        values = numbers(table[0][2]["values"])
                        arcs["output"][(name, clock, mark, edge)] = interpolate(axis, values, load + capacitance[name])
            elif kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                item(False, f"timing {corner} arc", f"{name} has an arc of type {kind}, which this check does not read")

    # A hold arc in the model alone is right where the port's input delays
    # are all on other clocks, from which the constraints exempt hold to the
    # arc's clock. The model counts every input from no clock at all.
    skipped = []
    for key in sorted(set(arcs["input"]) - set(reference["input"])):
        port, clock, mark, check, edge = key
        sources = launches.get(port, set())
        if check == "hold" and sources and clock not in sources \
                and all((source, clock) in exempt for source in sources):
            skipped.append(key)
            del arcs["input"][key]
    for key in skipped:
        print(f"note timing {corner} {' '.join(key)}: in the model only, hold from "
              f"{', '.join(sorted(launches[key[0]]))} to {key[1]} is a false path in the constraints")

    # Compare both ways, so that an arc on one side alone fails too
    for kind, tolerance, label in (("input", CHECK_TOLERANCE_NS, "setup and hold"),
                                   ("output", OUTPUT_TOLERANCE_NS, "clock to output")):
        have, want = arcs[kind], reference[kind]
        missing = sorted(set(want) - set(have))
        extra = sorted(set(have) - set(want))
        worst, where, wrong = 0.0, "", []
        for key in sorted(set(have) & set(want)):
            difference = have[key] - want[key]
            if abs(difference) > abs(worst):
                worst, where = difference, " ".join(key)
            if abs(difference) > tolerance:
                wrong.append(f"{' '.join(key)} model {have[key]:.4f} netlist {want[key]:.4f}")
        for key in missing:
            wrong.append(f"{' '.join(key)} missing in the model")
        for key in extra:
            wrong.append(f"{' '.join(key)} in the model only")
        detail = (f"{len(set(have) & set(want))} arcs, worst difference {worst * 1000:+.1f} ps at {where}, "
                  f"limit {tolerance * 1000:.0f} ps")
        if kind == "output":
            detail += f", read at {load} pF plus the pin's own capacitance"
        item(not wrong and bool(want), f"timing {corner} {label}", detail)
        for line in wrong[:30]:
            print(f"     {line}")
        if len(wrong) > 30:
            print(f"     ... {len(wrong) - 30} more")

    # The model has one clock-to-output per arc, the latest
    early = [(reference["output"][key] - value, key) for key, value in reference["early"].items()
             if key in reference["output"]]
    if early:
        spread, key = max(early)
        print(f"note timing {corner} earliest clock to output: up to {spread * 1000:.1f} ps before the latest "
              f"({' '.join(key)}), which the model does not hold")


def finish():
    if failures:
        print(f"VIEWS FAIL ({len(failures)} items)")
        return 1
    print("VIEWS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

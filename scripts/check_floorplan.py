#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path


class InputError(Exception):
    pass


# LEVEL RULES
# Pin sides name the die edge by its outward direction and whether it lies on
# the bounding box (outer) or inside it (inner), so the notch's west edge of
# the L is an inner east edge.
LEVELS = {
    "wfe_chan": {
        "pin_sides": [
            (["rsp_*", "req_*", "ch_clk", "ch_rst_n", "scan_in[[]0]", "scan_out[[]0]"], ("south", "outer")),
            (["core_clk", "core_rst_n", "cmd_*", "actw_*", "psum_*", "stat_*", "scan_mode", "scan_en",
              "scan_in[[]1]", "scan_out[[]1]"], ("north", "outer")),
        ],
        "facing_pairs": "fakeregfile_128x64",
        "pin_edges": {},
        "utilization": True,
        "outline": False,
    },
    "wfe": {
        "pin_sides": [
            (["pc*_rsp_*", "pc*_req_*", "ch_clk[0-9]", "ch_rst_n[0-9]"], ("south", "outer")),
            (["act_*", "res_*"], ("east", "inner")),
            (["axil_*", "scan_*", "core_clk", "cfg_clk", "core_rst_n", "cfg_rst_n"], ("north", "inner")),
        ],
        "below_partition": ["pc{n}_*", "ch_clk{n}", "ch_rst_n{n}"],
        "partition": "wfe_chan",
        "facing_pairs": None,
        "pin_edges": {"fakeram7_256x34": "east"},
        "utilization": False,
        "outline": True,
    },
}


# INPUTS
def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise InputError(f"input: cannot read {path}: {error.strerror}")


def read_settings(paths):
    settings = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^[ \t]*set[ \t]+(\w+)[ \t]+", text, re.M):
            start = match.end()
            if text[start:start + 1] != "{":
                settings[match.group(1)] = text[start:].split(None, 1)[0]
                continue
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth:
                raise InputError(f"input: {path}: unbalanced braces in {match.group(1)}")
            settings[match.group(1)] = text[start + 1:end]
    return settings


def read_limits(path):
    try:
        return tomllib.loads(read_text(path))
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"input: {path}: {error}")


# LEF
class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lefs(paths):
    layers = []
    sites = {}
    masters = {}
    for path in paths:
        block = None
        master = None
        pin = None
        in_obstruction = False
        for number, line in enumerate(read_text(path).splitlines(), 1):
            words = line.replace(";", " ; ").split()
            if not words or words[0].startswith("#"):
                continue
            try:
                if block is None:
                    if words[0] in ("LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
                        block = (words[0], words[1])
                        if words[0] == "MACRO":
                            master = Master(words[1])
                            masters[master.name] = master
                    elif words[0] in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                        block = (words[0], words[0])
                    continue
                kind, name = block
                if words[0] == "END" and words[1:2] == [name]:
                    block = master = None
                elif kind == "LAYER" and words[:2] == ["TYPE", "ROUTING"]:
                    layers.append(name)
                elif kind == "SITE" and words[0] == "SIZE":
                    sites[name] = (float(words[1]), float(words[3]))
                elif kind != "MACRO":
                    continue
                elif words[0] == "OBS":
                    in_obstruction = True
                elif in_obstruction:
                    in_obstruction = words[0] != "END"
                elif pin is None:
                    if words[0] == "CLASS":
                        master.kind = " ".join(w for w in words[1:] if w != ";")
                    elif words[0] == "SIZE":
                        master.width, master.height = float(words[1]), float(words[3])
                    elif words[0] == "PIN":
                        pin = {"name": words[1], "direction": "", "use": "SIGNAL", "rects": []}
                elif words[0] == "DIRECTION":
                    pin["direction"] = words[1]
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "RECT":
                    pin["rects"].append(tuple(float(w) for w in words[1:5]))
                elif words[0] == "END" and words[1:2] == [pin["name"]]:
                    master.pins[pin["name"]] = pin
                    pin = None
            except (IndexError, ValueError):
                raise InputError(f"input: {path}:{number}: cannot parse '{line.strip()}'")
    return layers, sites, masters


# DEF
class Design:
    def __init__(self):
        self.units = 1000
        self.die = []
        self.rows = []
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.wires = []


ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def points_of(words):
    text = " ".join(words)
    return [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]


def read_def(path):
    design = Design()
    text = read_text(path)
    statements = []
    line = 1
    for piece in text.split(";"):
        leading = len(piece) - len(piece.lstrip())
        statements.append((line + piece.count("\n", 0, leading), piece.split()))
        line += piece.count("\n")

    section = None
    for number, words in statements:
        if not words:
            continue
        try:
            while words and words[0] == "END" and len(words) >= 2:
                section = None if words[1] == section else section
                words = words[2:]
            if not words:
                continue
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] in ("VIAS", "NONDEFAULTRULES", "REGIONS", "GROUPS", "BLOCKAGES",
                                  "PROPERTYDEFINITIONS", "SCANCHAINS", "FILLS", "STYLES"):
                    section = words[0]
                elif words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    design.die = points_of(words)
                    if len(design.die) == 2:
                        (x0, y0), (x1, y1) = design.die
                        design.die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
                    if len(design.die) < 4:
                        raise ValueError
                elif words[0] == "ROW":
                    x, y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x, step_y = int(words[11]), int(words[12])
                    design.rows.append((x, y, count_x, count_y, step_x, step_y, words[2]))
                continue
            if section == "COMPONENTS":
                parse_component(design, words)
            elif section == "PINS":
                parse_pin(design, words)
            elif section == "NETS":
                parse_net(design, words)
            elif section == "SPECIALNETS":
                parse_special_net(design, words)
        except (IndexError, ValueError):
            raise InputError(f"input: {path}:{number}: cannot parse '{' '.join(words)[:100]}'")
    if not design.die:
        raise InputError(f"input: {path}: no DIEAREA")
    return design


def parse_component(design, words):
    if words[0] != "-":
        raise ValueError
    component = {"name": words[1], "master": words[2], "location": None, "orient": "N", "halo": None}
    for index, word in enumerate(words):
        if word in ("PLACED", "FIXED", "COVER") and words[index - 1] == "+":
            component["location"] = (int(words[index + 2]), int(words[index + 3]))
            component["orient"] = words[index + 5]
            if component["orient"] not in ORIENTS:
                raise ValueError
        elif word == "HALO" and words[index - 1] == "+":
            values = [w for w in words[index + 1:index + 6] if w != "SOFT"][:4]
            component["halo"] = tuple(int(v) for v in values)
    design.components[component["name"]] = component


def parse_pin(design, words):
    if words[0] != "-":
        raise ValueError
    pin = {"name": words[1], "net": None, "use": "SIGNAL", "shapes": []}
    layer = None
    rect = None
    for index, word in enumerate(words):
        if words[index - 1] != "+":
            continue
        if word == "NET":
            pin["net"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "LAYER":
            layer = words[index + 1]
            end = words.index("+", index + 2) if "+" in words[index + 2:] else len(words)
            rect = points_of(words[index + 2:end])[:2]
        elif word in ("PLACED", "FIXED", "COVER"):
            (x, y), orient = points_of(words[index + 1:index + 5])[0], words[index + 5]
            if layer is None or len(rect) != 2 or orient not in ORIENTS:
                raise ValueError
            (ax, ay), (bx, by) = [transform(px, py, 0, 0, orient) for px, py in rect]
            pin["shapes"].append((layer, (x + min(ax, bx), y + min(ay, by), x + max(ax, bx), y + max(ay, by))))
    design.pins[pin["name"]] = pin


def parse_net(design, words):
    if words[0] != "-":
        raise ValueError
    name = words[1]
    connections = []
    index = 2
    while index < len(words) and words[index] == "(":
        connections.append((words[index + 1], words[index + 2]))
        if words[index + 3] != ")":
            raise ValueError
        index += 4
    design.nets[name] = connections
    for layer in routed_layers(words[index:]):
        design.wires.append(("signal", name, layer, None))


def parse_special_net(design, words):
    if words[0] != "-":
        raise ValueError
    name = words[1]
    use = "SIGNAL"
    if "USE" in words:
        use = words[words.index("USE") + 1]
    text = " ".join(words)
    for match in re.finditer(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+\w+\s+\w+)*\s+((?:\(\s*[-\d*]+\s+[-\d*]+\s*\)\s*){1,2})", text):
        layer, width = match.group(1), int(match.group(2))
        coordinates = re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)\s*\)", match.group(3))
        box = None
        if width and len(coordinates) == 2:
            (x0, y0), (x1, y1) = coordinates
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1 = int(x0), int(y0), int(x1), int(y1)
            half = width // 2
            if y0 == y1:
                box = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                box = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        design.wires.append(("supply" if use in ("POWER", "GROUND") else "signal", name, layer, box))


def routed_layers(words):
    layers = []
    for index, word in enumerate(words):
        if word in ("ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD") and index + 1 < len(words):
            layers.append(words[index + 1])
    return layers


# GEOMETRY
def transform(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def component_box(design, component, master):
    width = round(master.width * design.units)
    height = round(master.height * design.units)
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    x, y = component["location"]
    return (x, y, x + width, y + height)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def slabs(polygon):
    """Horizontal slabs of a rectilinear polygon, each with its inside x spans."""
    ys = sorted({y for _, y in polygon})
    edges = [(polygon[i], polygon[(i + 1) % len(polygon)]) for i in range(len(polygon))]
    result = []
    for low, high in zip(ys, ys[1:]):
        middle = (low + high) / 2
        crossings = sorted(a[0] for a, b in edges if a[0] == b[0] and min(a[1], b[1]) < middle < max(a[1], b[1]))
        result.append((low, high, list(zip(crossings[0::2], crossings[1::2]))))
    return result


def inside(box, polygon_slabs):
    for low, high, spans in polygon_slabs:
        if high <= box[1] or low >= box[3]:
            continue
        if not any(x0 <= box[0] and box[2] <= x1 for x0, x1 in spans):
            return False
    return box[1] >= polygon_slabs[0][0] and box[3] <= polygon_slabs[-1][1]


def die_edges(polygon):
    area = sum(a[0] * b[1] - b[0] * a[1] for a, b in zip(polygon, polygon[1:] + polygon[:1]))
    xs = [x for x, _ in polygon]
    ys = [y for _, y in polygon]
    edges = []
    for a, b in zip(polygon, polygon[1:] + polygon[:1]):
        dx, dy = b[0] - a[0], b[1] - a[1]
        normal = (dy, -dx) if area > 0 else (-dy, dx)
        direction = {(0, -1): "south", (0, 1): "north", (1, 0): "east", (-1, 0): "west"}[
            (normal[0] and normal[0] // abs(normal[0]), normal[1] and normal[1] // abs(normal[1]))]
        if dx == 0:
            outer = a[0] in (min(xs), max(xs))
        else:
            outer = a[1] in (min(ys), max(ys))
        edges.append((a, b, direction, "outer" if outer else "inner"))
    return edges


def side_of(box, edges):
    for a, b, direction, position in edges:
        if a[0] == b[0] and box[0] <= a[0] <= box[2] and min(a[1], b[1]) <= box[1] and box[3] <= max(a[1], b[1]):
            return direction, position
        if a[1] == b[1] and box[1] <= a[1] <= box[3] and min(a[0], b[0]) <= box[0] and box[2] <= max(a[0], b[0]):
            return direction, position
    return None


def pin_edge(design, component, master):
    """The edge of the placed macro that its signal pins face."""
    points = [((r[0] + r[2]) / 2, (r[1] + r[3]) / 2) for pin in master.pins.values()
              if pin["use"] == "SIGNAL" for r in pin["rects"]]
    if not points:
        return None
    x = sum(p[0] for p in points) / len(points)
    y = sum(p[1] for p in points) / len(points)
    x, y = transform(x, y, master.width, master.height, component["orient"])
    width, height = master.width, master.height
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


# RULES
def check_utilization(design, masters, sites, settings, report):
    target = settings.get("core_utilization")
    if target is None:
        report("utilization", "no core_utilization in the settings")
        return
    limit = float(target) + float(settings.get("utilization_margin", 0))
    rows = []
    for x, y, count_x, count_y, step_x, step_y, site in design.rows:
        width, height = (round(size * design.units) for size in sites[site])
        rows.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    if not rows:
        report("utilization", "the DEF has no rows")
        return
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    used = 0.0
    for component in design.components.values():
        master = masters[component["master"]]
        if "SPACER" in master.kind or master.name.startswith("DECAP"):
            continue
        used += master.width * master.height
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / design.units ** 2
    utilization = 100.0 * used / core_area
    print(f"note: utilization {utilization:.1f}% of {core_area:.0f} um2, limit {limit:.1f}%")
    if utilization > limit:
        report("utilization", f"{utilization:.1f}% of the core is over the limit of {limit:.1f}%")


def check_keepouts(design, masters, settings, report):
    default = round(float(settings.get("macro_halo", 0)) * design.units)
    keepouts = []
    for component in design.components.values():
        master = masters[component["master"]]
        if master.kind.startswith("BLOCK") and component["location"]:
            left, bottom, right, top = component["halo"] or (default,) * 4
            box = component_box(design, component, master)
            keepouts.append((component["name"], (box[0] - left, box[1] - bottom, box[2] + right, box[3] + top)))
    for component in design.components.values():
        master = masters[component["master"]]
        if not master.kind.startswith("CORE") or not component["location"]:
            continue
        box = component_box(design, component, master)
        for name, zone in keepouts:
            if overlaps(box, zone):
                report("keepout", f"{component['name']} lies within the halo of {name}")


def check_pin_sides(design, masters, rules, report):
    edges = die_edges(design.die)
    partitions = {}
    if "partition" in rules:
        for component in design.components.values():
            if component["master"] == rules["partition"]:
                number = re.search(r"(\d+)$", component["name"]).group(1)
                partitions[number] = component_box(design, component, masters[component["master"]])
    for pin in design.pins.values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        expected = None
        for patterns, side in rules["pin_sides"]:
            if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns):
                expected = side
                break
        if expected is None:
            report("pin_side", f"{pin['name']} has no side in the rules")
            continue
        if not pin["shapes"]:
            report("pin_side", f"{pin['name']} is not placed")
            continue
        box = pin["shapes"][0][1]
        found = side_of(box, edges)
        if found != expected:
            where = f"the {' '.join(found)} edge" if found else "no edge"
            report("pin_side", f"{pin['name']} is on {where}, not the {' '.join(expected)} one")
            continue
        for number, span in partitions.items():
            patterns = [pattern.format(n=number) for pattern in rules["below_partition"]]
            if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in patterns):
                if not span[0] <= (box[0] + box[2]) / 2 <= span[2]:
                    report("pin_side", f"{pin['name']} is not below partition {number}")


def check_orientation(design, masters, rules, report):
    for master_name, wanted in rules["pin_edges"].items():
        for component in design.components.values():
            if component["master"] == master_name:
                edge = pin_edge(design, component, masters[master_name])
                if edge != wanted:
                    report("orientation", f"{component['name']} ({component['orient']}) has its pins on the {edge}, not the {wanted}")
    master_name = rules["facing_pairs"]
    if not master_name:
        return
    placed = sorted((c for c in design.components.values() if c["master"] == master_name and c["location"]),
                    key=lambda c: c["location"][0])
    if not placed or len(placed) % 2:
        report("orientation", f"{len(placed)} {master_name} macros cannot stand in pairs")
        return
    for left, right in zip(placed[0::2], placed[1::2]):
        edges = (pin_edge(design, left, masters[master_name]), pin_edge(design, right, masters[master_name]))
        if edges != ("east", "west"):
            report("orientation", f"{left['name']} and {right['name']} face {edges[0]} and {edges[1]}, not each other")


def check_scan(design, masters, settings, report):
    mapped = [masters[name] for name in settings.get("scan_flop_map", "").split()[1::2] if name in masters]
    if not mapped:
        report("scan", "no scan_flop_map in the settings, or none of its masters in the LEFs")
        return
    # Repair resizes scan flops beyond the map, so any master with the same pins counts.
    interfaces = [set(master.pins) for master in mapped]
    scan_masters = {name for name, master in masters.items()
                    if master.kind == "CORE" and any(pins <= set(master.pins) for pins in interfaces)}
    loads = defaultdict(list)
    drivers = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            loads[net].append((owner, pin))
            if owner != "PIN" and owner in design.components:
                master = masters[design.components[owner]["master"]]
                if master.pins.get(pin, {}).get("direction") == "OUTPUT":
                    drivers[(owner, pin)] = net
    net_of = {}
    for net, connections in design.nets.items():
        for owner, pin in connections:
            net_of[(owner, pin)] = net

    def next_stops(net, seen):
        stops = []
        for owner, pin in loads[net]:
            if owner == "PIN":
                if pin.startswith("scan_out"):
                    stops.append(("port", pin))
                continue
            component = design.components.get(owner)
            master = masters[component["master"]]
            if component["master"] in scan_masters and pin == "SI":
                stops.append(("flop", owner))
            elif master.kind.startswith("BLOCK") and pin.startswith("scan_in"):
                stops.append(("block", (owner, pin)))
            else:
                inputs = [p for p in master.pins.values() if p["direction"] == "INPUT" and p["use"] == "SIGNAL"]
                outputs = [p for p in master.pins.values() if p["direction"] == "OUTPUT"]
                if len(inputs) == 1 and len(outputs) == 1 and (owner, outputs[0]["name"]) in net_of:
                    following = net_of[(owner, outputs[0]["name"])]
                    if following not in seen:
                        seen.add(following)
                        stops.extend(next_stops(following, seen))
        return stops

    inputs = sorted((p for p in design.pins if p.startswith("scan_in")), key=lambda n: int(re.sub(r"\D", "", n) or 0))
    on_chain = defaultdict(int)
    complete = 0
    for port in inputs:
        net = design.pins[port]["net"]
        chain = port.replace("scan_in", "scan_out")
        flops = 0
        while True:
            stops = next_stops(net, {net}) if net else []
            if len(stops) != 1:
                problem = "ends" if not stops else f"forks into {len(stops)}"
                report("scan", f"{port} {problem} after {flops} flops")
                break
            kind, where = stops[0]
            if kind == "port":
                if where != chain:
                    report("scan", f"{port} reaches {where}, not {chain}")
                else:
                    complete += 1
                break
            if kind == "flop":
                flops += 1
                on_chain[where] += 1
                if on_chain[where] > 1:
                    report("scan", f"{where} is on more than one chain")
                    break
                output = [p for p in masters[design.components[where]["master"]].pins.values() if p["direction"] == "OUTPUT"]
                net = net_of.get((where, output[0]["name"])) if output else None
            else:
                owner, pin = where
                net = net_of.get((owner, pin.replace("scan_in", "scan_out")))
    flops = [c["name"] for c in design.components.values() if c["master"] in scan_masters]
    missing = [name for name in flops if name not in on_chain]
    for name in missing[:20]:
        report("scan", f"{name} is on no chain")
    if len(missing) > 20:
        report("scan", f"{len(missing) - 20} more scan flops are on no chain")
    named = re.findall(r"\{\s*\S+\s+(scan_in\[\d+\])\s+(scan_out\[\d+\])\s*\}", settings.get("scan_chains", ""))
    for scan_in, _ in named:
        if scan_in not in design.pins:
            report("scan", f"the settings name a chain from {scan_in}, which the design lacks")
    print(f"note: {complete} of {len(inputs)} scan chains complete, {len(on_chain)} of {len(flops)} scan flops on them")
    if not inputs:
        report("scan", "the design has no scan_in port")


def check_layers(design, layers, limits, report):
    routing = limits.get("routing", {})
    if "top_layer" not in routing:
        report("layers", "the limits give no routing.top_layer")
        return
    order = {name: index for index, name in enumerate(layers)}
    tops = {"signal": routing["top_layer"], "supply": routing.get("top_supply_layer", routing["top_layer"])}
    for kind, top in tops.items():
        if top not in order:
            report("layers", f"{top} is no routing layer of the technology LEF")
            return
    for pin in design.pins.values():
        kind = "supply" if pin["use"] in ("POWER", "GROUND") else "signal"
        for layer, _ in pin["shapes"]:
            if order.get(layer, -1) > order[tops[kind]]:
                report("layers", f"pin {pin['name']} is on {layer}, above {tops[kind]}")
    counted = set()
    for kind, net, layer, _ in design.wires:
        if layer in order and order[layer] > order[tops[kind]] and (net, layer) not in counted:
            counted.add((net, layer))
            report("layers", f"net {net} has wires on {layer}, above {tops[kind]}")


def check_outline(design, masters, report):
    polygon_slabs = slabs(design.die)
    for component in design.components.values():
        if component["location"] and not inside(component_box(design, component, masters[component["master"]]), polygon_slabs):
            report("outline", f"{component['name']} lies outside the die outline")
    for pin in design.pins.values():
        for _, box in pin["shapes"]:
            if not inside(box, polygon_slabs):
                report("outline", f"pin {pin['name']} lies outside the die outline")
    counted = set()
    for _, net, layer, box in design.wires:
        if box and not inside(box, polygon_slabs) and (net, layer) not in counted:
            counted.add((net, layer))
            report("outline", f"net {net} has {layer} wires outside the die outline")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan rules.")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--settings", nargs="+", required=True)
    parser.add_argument("--limits", required=True)
    arguments = parser.parse_args()
    rules = LEVELS[arguments.level]

    violations = []

    def report(rule, message):
        violations.append(f"{rule}: {message}")
        print(f"{rule}: {message}")

    try:
        settings = read_settings(arguments.settings)
        limits = read_limits(arguments.limits)
        layers, sites, masters = read_lefs(arguments.lef)
        design = read_def(arguments.def_file)
    except InputError as error:
        print(error)
        return 2
    unknown = sorted({c["master"] for c in design.components.values()} - set(masters))
    if unknown:
        print(f"input: no LEF for {', '.join(unknown[:5])}")
        return 2
    unplaced = [c["name"] for c in design.components.values() if c["location"] is None]
    for name in unplaced[:20]:
        report("placement", f"{name} is not placed")

    if rules["utilization"]:
        check_utilization(design, masters, sites, settings, report)
    check_keepouts(design, masters, settings, report)
    check_pin_sides(design, masters, rules, report)
    check_orientation(design, masters, rules, report)
    check_scan(design, masters, settings, report)
    check_layers(design, layers, limits, report)
    if rules["outline"]:
        check_outline(design, masters, report)

    if violations:
        print(f"check_floorplan: {len(violations)} violations in {arguments.def_file}")
        return 1
    print(f"check_floorplan: {arguments.def_file} follows the {arguments.level} floorplan rules")
    return 0


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re

parser = argparse.ArgumentParser(description="Summarize a level's signal pins by group, edge and layer from its DEF.")
parser.add_argument("def_file")
arguments = parser.parse_args()

units = 1000
pins = []
with open(arguments.def_file) as stream:
    inside = False
    current = None
    for line in stream:
        if match := re.match(r"UNITS DISTANCE MICRONS (\d+)", line):
            units = int(match.group(1))
        elif line.startswith("PINS"):
            inside = True
        elif line.startswith("END PINS"):
            break
        elif inside and (match := re.match(r"\s*-\s+(\S+)\s.*DIRECTION (\w+).*USE (\w+)", line)):
            current = {"name": match.group(1), "direction": match.group(2), "use": match.group(3)}
        elif inside and current and (match := re.match(r"\s*\+\s+LAYER (\w+)", line)):
            current["layer"] = match.group(1)
        elif inside and current and (match := re.match(r"\s*\+\s+(?:FIXED|PLACED) \(\s*([-\d]+)\s+([-\d]+)\s*\)", line)):
            current["x"], current["y"] = int(match.group(1)), int(match.group(2))
            if current["use"] not in ("POWER", "GROUND"):
                pins.append(current)
            current = None


def group_of(name):
    if match := re.match(r"pc(\d)_|ch_(?:clk|rst_n)(\d)$", name):
        return f"channel {match.group(1) or match.group(2)}"
    for prefix in ("act_", "res_", "axil_"):
        if name.startswith(prefix):
            return prefix + "*"
    if re.match(r"scan_(in|out)\[", name):
        return "scan_in, scan_out"
    if name in ("scan_clk", "scan_mode", "scan_en"):
        return "scan_clk, scan_mode, scan_en"
    return name


def edge_of(pin):
    if pin["y"] <= units:
        return "south"
    if pin["layer"] == "M4":
        return "notch, west edge"
    return "long leg, north edge"


groups = {}
for pin in pins:
    groups.setdefault((group_of(pin["name"]), edge_of(pin), pin["layer"]), []).append(pin)

rows = []
for (group, edge, layer), members in groups.items():
    axis = "y" if edge.startswith("notch") else "x"
    along = sorted(pin[axis] / units for pin in members)
    span = f"{axis} {along[0]:.3f}" if len(along) == 1 else f"{axis} {along[0]:.3f} to {along[-1]:.3f}"
    rows.append((edge, along[0], [group, str(len(members)), edge, layer, span]))
rows = [row for _, _, row in sorted(rows)]

header = ["Group", "Pins", "Edge", "Layer", "Position (um)"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
print(f".. Written by scripts/handoff/pin_table.py from the top's final DEF, {len(pins)} signal pins.")
print()
print(rule)
print("  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip())
print(rule)
for row in rows:
    print("  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip())
print(rule)

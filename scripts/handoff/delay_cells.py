import argparse
import collections
import gzip
import re

parser = argparse.ArgumentParser(description="Count the hold and delay cells (HB*) behind each input family of a level.")
parser.add_argument("--def", dest="def_file", required=True, help="the level's final DEF")
parser.add_argument("--netlist", required=True, help="the level's netlist without physical cells")
parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files that hold the HB cells, at one corner")
arguments = parser.parse_args()

FAMILIES = [
    ("pcN_rsp_*", re.compile(r"pc\d_rsp_")),
    ("pcN_req_ready", re.compile(r"pc\d_req_ready")),
    ("act_*", re.compile(r"act_")),
    ("res_ready", re.compile(r"res_ready")),
    ("axil_*", re.compile(r"axil_")),
    ("scan_*", re.compile(r"scan_")),
    ("clocks and resets", re.compile(r"(core|cfg|ch)_(clk|rst_n)")),
]
PASS_THROUGH = re.compile(r"^(HB|BUF)")


def family_of(port):
    for name, pattern in FAMILIES:
        if pattern.match(port):
            return name
    return "other"


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


# LIBERTY
# The kit gives leakage for each input state only, so a cell's leakage is
# the mean over its states on the supply pin.
area = {}
states = collections.defaultdict(list)
leakage_unit = None
cell = None
state = None
for path in arguments.liberty:
    with open_text(path) as stream:
        for line in stream:
            if match := re.match(r'\s*leakage_power_unit\s*:\s*"?1?(\w+)"?', line):
                leakage_unit = match.group(1)
            elif match := re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line):
                cell = match.group(1)
            elif cell and (match := re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)):
                area[cell] = float(match.group(1))
            elif cell and re.match(r"\s*leakage_power\s*\(", line):
                state = {}
            elif state is not None and (match := re.match(r"\s*value\s*:\s*([\d.eE+-]+)", line)):
                state["value"] = float(match.group(1))
            elif state is not None and (match := re.match(r"\s*related_pg_pin\s*:\s*(\w+)", line)):
                if match.group(1) == "VDD" and "value" in state:
                    states[cell].append(state["value"])
                state = None
scale = {"pW": 1e-6, "nW": 1e-3, "uW": 1.0, "mW": 1e3}[leakage_unit]
leakage = {cell: scale * sum(values) / len(values) for cell, values in states.items()}

# PLACED CELLS
placed = collections.Counter()
with open(arguments.def_file) as stream:
    inside = False
    for line in stream:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and (match := re.match(r"\s*-\s+\S+\s+(HB\w+)", line)):
            placed[match.group(1)] += 1

# NETLIST
# Each instance with its connections, and each net with the instance inputs
# that it feeds. Escaped names end at the next blank.
text = open(arguments.netlist).read()
body = text[text.index(";") + 1:]
statements = re.split(r";\s*\n", body)
inputs = []
instances = {}
loads = collections.defaultdict(list)
name_token = r"(\\\S+|[\w$]+)"
for statement in statements:
    statement = " ".join(statement.split())
    if match := re.match(r"input\s+(?:\[(\d+):(\d+)\]\s+)?" + name_token, statement):
        high, low, port = match.groups()
        if high is None:
            inputs.append(port)
        else:
            step = 1 if int(high) >= int(low) else -1
            inputs += [f"{port}[{bit}]" for bit in range(int(low), int(high) + step, step)]
        continue
    match = re.match(r"(\w+)\s+" + name_token + r"\s*\((.*)\)$", statement)
    if not match or match.group(1) in ("module", "wire", "output", "assign"):
        continue
    master, instance, connections = match.groups()
    pins = dict(re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)", connections))
    pins = {pin: net.strip() for pin, net in pins.items()}
    instances[instance] = (master, pins)
    for pin, net in pins.items():
        if pin != "Y":
            loads[net].append(instance)

# TRACE
# From each input through buffers and delay cells alone, up to the first
# other cell. Every HB cell on the way counts for that input.
on_input = collections.defaultdict(collections.Counter)
ports_with_cells = collections.Counter()
ports_in_family = collections.Counter()
for port in inputs:
    family = family_of(port)
    ports_in_family[family] += 1
    found = collections.Counter()
    waiting = [port]
    seen = set()
    while waiting:
        net = waiting.pop()
        for instance in loads.get(net, []):
            master, pins = instances[instance]
            if instance in seen or not PASS_THROUGH.match(master):
                continue
            seen.add(instance)
            if master.startswith("HB"):
                found[master] += 1
            if "Y" in pins:
                waiting.append(pins["Y"])
    if found:
        ports_with_cells[family] += 1
        on_input[family].update(found)

# REPORT
def cost(counter):
    missing = sorted(master for master in counter if master not in area or master not in leakage)
    if missing:
        raise SystemExit(f"delay_cells: no area or leakage for {' '.join(missing)}")
    return (sum(count * area[master] for master, count in counter.items()),
            sum(count * leakage[master] for master, count in counter.items()))


print(f"{'family':<18} {'inputs':>6} {'with HB':>7} {'HB cells':>8} {'area um2':>9} {'leakage uW':>10}  by cell")
total = collections.Counter()
for family in [name for name, _ in FAMILIES] + ["other"]:
    counter = on_input.get(family, collections.Counter())
    if not ports_in_family[family]:
        continue
    total.update(counter)
    cell_area, cell_leakage = cost(counter)
    detail = ", ".join(f"{master} {count}" for master, count in sorted(counter.items()))
    print(f"{family:<18} {ports_in_family[family]:>6} {ports_with_cells[family]:>7} {sum(counter.values()):>8} "
          f"{cell_area:>9.2f} {cell_leakage:>10.3f}  {detail}")
cell_area, cell_leakage = cost(total)
print(f"{'on inputs':<18} {len(inputs):>6} {sum(ports_with_cells.values()):>7} {sum(total.values()):>8} "
      f"{cell_area:>9.2f} {cell_leakage:>10.3f}")
cell_area, cell_leakage = cost(placed)
print(f"{'placed in all':<18} {'':>6} {'':>7} {sum(placed.values()):>8} {cell_area:>9.2f} {cell_leakage:>10.3f}  "
      + ", ".join(f"{master} {count}" for master, count in sorted(placed.items())))

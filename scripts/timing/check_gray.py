import argparse
import re
import sys
from pathlib import Path

from check_flat import write_top_netlist
from session import PROJECT_ROOT, SCRIPT_DIR, CheckError, finish, newest, run_tcl, spef_beside

POINTER_WIDTHS = {"head_even": 7, "head_odd": 7, "write": 4, "read": 4}
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
COPIES = [f"u_chan{index}" for index in range(8)]

BIT_LINE = re.compile(r"^(bit|early) (\w+) (\w+) (\d+) (-?[0-9.]+) (bounded|unbounded) (\S+) (\S+)$")
POINTER_LINE = re.compile(r"^pointer (\w+) (\w+) (\d+) (\d+)$")


def measure(corner, executable, inputs, copies, out, threads):
    """Each bit's late (max) and early (min) delay from the source clock pin, ps."""
    tag = CORNER_TAGS[corner]
    lines = run_tcl(executable, SCRIPT_DIR / "gray.tcl", out / f"gray_{corner}.log", threads,
                    dict(inputs, CORNER=corner, GRAY_SDC=out / f"gray_{corner}_partition.sdc"))
    notes = []
    bits = {"bit": {}, "early": {}}
    launches = {}
    problems = []
    for line in lines:
        if line.startswith(("corner ", "input ", "parasitics ", "clocks ", "hold exceptions ")):
            notes.append(line)
        elif line.startswith(("unparsed ", "unreached ")):
            problems.append(f"{tag}: {line}")
        elif line.startswith(("bit ", "early ")):
            match = BIT_LINE.match(line)
            if not match:
                problems.append(f"{tag}: unparsed line '{line}'")
                continue
            timing, copy, pointer, bit, delay, kind, source, destination = match.groups()
            if kind != "bounded":
                bound = "set_max_delay" if timing == "bit" else "early bound"
                problems.append(f"{tag}: {source} -> {destination} has no {bound}")
            bits[timing].setdefault((copy, pointer), {})[int(bit)] = float(delay)
            launches.setdefault((copy, pointer, int(bit)), set()).add(source)
        elif line.startswith("pointer "):
            if not POINTER_LINE.match(line):
                problems.append(f"{tag}: unparsed line '{line}'")
    if not any(note.startswith("hold exceptions dropped ") for note in notes):
        problems.append(f"{tag}: the session did not report the hold exceptions it dropped")

    expected = {(copy, pointer) for copy in copies for pointer in POINTER_WIDTHS}
    for timing, name in (("bit", "late"), ("early", "early")):
        for copy, pointer in sorted(set(bits[timing]) - expected):
            problems.append(f"{tag}: unexpected {name} pointer {copy} {pointer}")
        for copy in copies:
            for pointer, width in POINTER_WIDTHS.items():
                found = sorted(bits[timing].get((copy, pointer), {}))
                if found != list(range(width)):
                    problems.append(f"{tag}: {copy} {pointer} has {name} bits {found}, expected 0 to {width - 1}")
    # Both timings of a bit start at the same source register, and the early
    # delay is never above the late one.
    for (copy, pointer, bit), sources in sorted(launches.items()):
        if len(sources) != 1:
            problems.append(f"{tag}: {copy} {pointer} bit {bit} starts at {sorted(sources)}")
        late = bits["bit"].get((copy, pointer), {}).get(bit)
        early = bits["early"].get((copy, pointer), {}).get(bit)
        if late is not None and early is not None and early > late:
            problems.append(f"{tag}: {copy} {pointer} bit {bit} early {early:.1f} ps above late {late:.1f} ps")
    return bits["bit"], bits["early"], notes, problems


def hierarchy_inputs(arguments):
    """The final netlists and SPEFs of both levels, found as the flat check finds them."""
    failures = []
    try:
        top_netlist = write_top_netlist(arguments.top_def, arguments.out, arguments.threads) \
            if arguments.top_def else arguments.top_netlist
    except CheckError as error:
        finish([str(error)])
    for kind, path in (("top netlist", top_netlist), ("partition netlist", arguments.partition_netlist)):
        if not path.exists():
            failures.append(f"no {kind} at {path}")
    if failures:
        finish(failures)

    spefs = [arguments.top_spef, arguments.partition_spef]
    missing = [str(path) for path in spefs if not path.exists()]
    if missing:
        failures.append(f"the run is without parasitics: no {' and no '.join(missing)}")
    inputs = {
        "LEVEL": "flat",
        "TOP_NETLIST": top_netlist,
        "CHAN_NETLIST": arguments.partition_netlist,
        "TOP_SPEF": "" if missing else arguments.top_spef,
        "CHAN_SPEF": "" if missing else arguments.partition_spef,
    }
    return inputs, failures


def partition_inputs(arguments):
    layout = arguments.layout or newest(PROJECT_ROOT / "build/wfe_chan", "*.def")
    if layout is None or not layout.exists():
        finish([f"no partition layout at {layout or 'build/wfe_chan/*.def'}"])
    spef = arguments.spef or spef_beside(layout)
    return {"LEVEL": "wfe_chan", "LAYOUT_DEF": layout, "LAYOUT_SPEF": spef or ""}, []


def main():
    parser = argparse.ArgumentParser(description="Gray pointer delay and bit-to-bit skew in every partition copy")
    parser.add_argument("--top-netlist", type=Path, default=PROJECT_ROOT / "build/wfe/final.v")
    parser.add_argument("--top-def", type=Path, help="write the top's netlist from this layout instead")
    parser.add_argument("--top-spef", type=Path, default=PROJECT_ROOT / "build/wfe/final.spef")
    parser.add_argument("--partition-netlist", type=Path, default=PROJECT_ROOT / "build/wfe_chan/final.v")
    parser.add_argument("--partition-spef", type=Path, default=PROJECT_ROOT / "build/wfe_chan/final.spef")
    parser.add_argument("--partition-only", action="store_true",
                        help="time the partition's own layout alone, once for all its copies")
    parser.add_argument("--def", dest="layout", type=Path,
                        help="partition layout with --partition-only (default: the newest DEF in build/wfe_chan)")
    parser.add_argument("--spef", type=Path,
                        help="parasitics with --partition-only (default: the SPEF of the same stage, if any)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_TAGS))
    parser.add_argument("--max-delay", type=float, default=800.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--out", type=Path, default=PROJECT_ROOT / "build/checks-sta/gray")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    # The partition alone is read from its DEF, which OpenSTA cannot read.
    if arguments.partition_only:
        inputs, failures = partition_inputs(arguments)
        executable, copies = "openroad", ["wfe_chan"]
    else:
        inputs, failures = hierarchy_inputs(arguments)
        executable, copies = "sta", COPIES

    rows = []
    for corner in arguments.corners:
        tag = CORNER_TAGS[corner]
        try:
            late, early, notes, problems = measure(corner, executable, inputs, copies, arguments.out,
                                                   arguments.threads)
        except CheckError as error:
            failures.append(f"{tag}: {error}")
            continue
        for note in notes:
            print(f"{tag} {note}")
        failures.extend(problems)
        # SKEW
        # One bit can arrive as late as its late delay while another arrives
        # as early as its early delay, so the skew is the latest late delay
        # less the earliest early one. The spread of the late delays alone is
        # printed beside it.
        for (copy, pointer), delays in late.items():
            worst = max(delays.values())
            worst_bit = max(delays, key=delays.get)
            early_delays = early.get((copy, pointer), {})
            if not early_delays:
                continue
            earliest = min(early_delays.values())
            earliest_bit = min(early_delays, key=early_delays.get)
            skew = worst - earliest
            spread = worst - min(delays.values())
            rows.append((tag, copy, pointer, len(delays), worst, worst_bit, earliest, earliest_bit, skew, spread))
            if worst > arguments.max_delay:
                failures.append(f"{tag} {copy} {pointer}: delay {worst:.1f} ps above {arguments.max_delay:g}")
            if skew > arguments.max_skew:
                failures.append(f"{tag} {copy} {pointer}: skew {skew:.1f} ps above {arguments.max_skew:g}")

    print()
    if arguments.partition_only:
        print(f"The partition was timed alone, so each of its pointers stands for all {len(COPIES)} copies.")
        print()
    print(f"{'corner':6} {'copy':8} {'pointer':9} {'bits':>4} {'late (ps)':>9} {'bit':>3} "
          f"{'early (ps)':>10} {'bit':>3} {'skew (ps)':>9} {'late spread':>11}")
    for tag, copy, pointer, count, worst, worst_bit, earliest, earliest_bit, skew, spread in rows:
        print(f"{tag:6} {copy:8} {pointer:9} {count:4d} {worst:9.1f} {worst_bit:3d} "
              f"{earliest:10.1f} {earliest_bit:3d} {skew:9.1f} {spread:11.1f}")
    print()

    # WORST OVER THE BLOCK
    for tag in dict.fromkeys(row[0] for row in rows):
        corner_rows = [row for row in rows if row[0] == tag]
        by_delay = max(corner_rows, key=lambda row: row[4])
        by_skew = max(corner_rows, key=lambda row: row[8])
        print(f"worst {tag}: delay {by_delay[4]:.1f} ps ({by_delay[1]} {by_delay[2]}), "
              f"skew {by_skew[8]:.1f} ps ({by_skew[1]} {by_skew[2]}, late {by_skew[4]:.1f} less early "
              f"{by_skew[6]:.1f}), over {len(corner_rows)} pointers")
    print(f"limits: delay {arguments.max_delay:g} ps, skew {arguments.max_skew:g} ps")
    finish(failures)


if __name__ == "__main__":
    sys.exit(main())

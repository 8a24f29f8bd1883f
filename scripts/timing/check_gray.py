import argparse
import re
import sys
from pathlib import Path

from session import PROJECT_ROOT, SCRIPT_DIR, CheckError, finish, newest, run_tcl, spef_beside

POINTER_WIDTHS = {"head_even": 7, "head_odd": 7, "write": 4, "read": 4}
CORNER_TAGS = {"slow": "SS", "fast": "FF"}
COPIES = 8

BIT_LINE = re.compile(r"^bit (\w+) (\d+) (-?[0-9.]+) (bounded|unbounded) (\S+) (\S+)$")
POINTER_LINE = re.compile(r"^pointer (\w+) (\d+) (\d+)$")


def measure(corner, layout, spef, out, threads):
    lines = run_tcl("openroad", SCRIPT_DIR / "gray.tcl", out / f"gray_{corner}.log", threads,
                    {"LEVEL": "wfe_chan", "CORNER": corner, "LAYOUT_DEF": layout, "LAYOUT_SPEF": spef or ""})
    notes = []
    bits = {name: {} for name in POINTER_WIDTHS}
    problems = []
    for line in lines:
        if line.startswith(("corner ", "input ", "parasitics ", "clocks ")):
            notes.append(line)
        elif line.startswith(("unparsed ", "unreached ")):
            problems.append(f"{CORNER_TAGS[corner]}: {line}")
        elif line.startswith("bit "):
            match = BIT_LINE.match(line)
            if not match:
                problems.append(f"{CORNER_TAGS[corner]}: unparsed line '{line}'")
                continue
            pointer, bit, delay, kind, source, destination = match.groups()
            if kind != "bounded":
                problems.append(f"{CORNER_TAGS[corner]}: {source} -> {destination} has no set_max_delay")
            bits.setdefault(pointer, {})[int(bit)] = float(delay)
        elif line.startswith("pointer "):
            if not POINTER_LINE.match(line):
                problems.append(f"{CORNER_TAGS[corner]}: unparsed line '{line}'")
    for pointer, width in POINTER_WIDTHS.items():
        if sorted(bits[pointer]) != list(range(width)):
            problems.append(f"{CORNER_TAGS[corner]}: pointer {pointer} has bits {sorted(bits[pointer])}, "
                            f"expected 0 to {width - 1}")
    return bits, notes, problems


def main():
    parser = argparse.ArgumentParser(description="Gray pointer delay and bit-to-bit skew in the partition")
    parser.add_argument("--def", dest="layout", type=Path,
                        help="partition layout (default: the newest DEF in build/wfe_chan)")
    parser.add_argument("--spef", type=Path, help="parasitics (default: the SPEF of the same stage, if any)")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_TAGS))
    parser.add_argument("--max-delay", type=float, default=800.0, help="ps")
    parser.add_argument("--max-skew", type=float, default=100.0, help="ps")
    parser.add_argument("--out", type=Path, default=PROJECT_ROOT / "build/checks-sta/gray")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layout = arguments.layout or newest(PROJECT_ROOT / "build/wfe_chan", "*.def")
    if layout is None or not layout.exists():
        finish([f"no partition layout at {layout or 'build/wfe_chan/*.def'}"])
    spef = arguments.spef or spef_beside(layout)

    failures = []
    rows = []
    for corner in arguments.corners:
        try:
            bits, notes, problems = measure(corner, layout, spef, arguments.out, arguments.threads)
        except CheckError as error:
            failures.append(str(error))
            continue
        for note in notes:
            print(f"{CORNER_TAGS[corner]} {note}")
        failures.extend(problems)
        for pointer, delays in bits.items():
            if not delays:
                continue
            worst = max(delays.values())
            skew = worst - min(delays.values())
            worst_bit = max(delays, key=delays.get)
            rows.append((CORNER_TAGS[corner], pointer, len(delays), worst, worst_bit, skew))
            if worst > arguments.max_delay:
                failures.append(f"{CORNER_TAGS[corner]} {pointer}: delay {worst:.1f} ps above {arguments.max_delay:.0f}")
            if skew > arguments.max_skew:
                failures.append(f"{CORNER_TAGS[corner]} {pointer}: skew {skew:.1f} ps above {arguments.max_skew:.0f}")

    print()
    print("The partition is one hardened block placed eight times, so each of its four pointers")
    print(f"stands for {COPIES} copies and the table covers all {COPIES * len(POINTER_WIDTHS)} pointers of the block.")
    print()
    print(f"{'corner':6} {'pointer':9} {'bits':>4} {'delay (ps)':>10} {'worst bit':>9} {'skew (ps)':>9}")
    for corner, pointer, count, worst, worst_bit, skew in rows:
        print(f"{corner:6} {pointer:9} {count:4d} {worst:10.1f} {worst_bit:9d} {skew:9.1f}")
    print(f"limits: delay {arguments.max_delay:.0f} ps, skew {arguments.max_skew:.0f} ps")
    finish(failures)


if __name__ == "__main__":
    sys.exit(main())

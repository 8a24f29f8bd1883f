import argparse
import re
import sys
from collections import Counter
from pathlib import Path

from session import PROJECT_ROOT, finish, newest

COPIES = 8
STANDARD_CELL = re.compile(r"_ASAP7_75t_(L|SL|R)$")
# Fill and decap cells carry no logic, and taps only tie the wells.
PHYSICAL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
COMPONENTS_START = re.compile(r"^COMPONENTS (\d+) ;")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)")


def count_masters(layout):
    """Masters of every component, and the count the DEF header gives."""
    masters = Counter()
    declared = None
    inside = False
    with open(layout) as stream:
        for line in stream:
            text = line.strip()
            if not inside:
                match = COMPONENTS_START.match(text)
                if match:
                    declared = int(match.group(1))
                    inside = True
                continue
            if text.startswith("END COMPONENTS"):
                break
            if text.startswith("-"):
                match = COMPONENT.match(text)
                if not match:
                    raise ValueError(f"{layout}: unparsed component line '{text}'")
                masters[match.group(2)] += 1
    if declared is None:
        raise ValueError(f"{layout}: no COMPONENTS section")
    if sum(masters.values()) != declared:
        raise ValueError(f"{layout}: {sum(masters.values())} components read, the header declares {declared}")
    return masters


def split(masters):
    share = Counter()
    for master, count in masters.items():
        if not STANDARD_CELL.search(master):
            share["macro or block"] += count
        elif PHYSICAL.match(master):
            share["fill and tap"] += count
        elif master.endswith("_SL"):
            share["slvt"] += count
        else:
            share["other vt"] += count
    share["cells"] = share["slvt"] + share["other vt"]
    return share


def main():
    parser = argparse.ArgumentParser(description="SLVT share of standard cells per level and for the block")
    parser.add_argument("--partition-def", type=Path, help="default: the newest DEF in build/wfe_chan")
    parser.add_argument("--top-def", type=Path, help="default: the newest DEF in build/wfe")
    parser.add_argument("--max-share", type=float, default=32.0, help="percent")
    arguments = parser.parse_args()

    layouts = {
        "wfe_chan": arguments.partition_def or newest(PROJECT_ROOT / "build/wfe_chan", "*.def"),
        "wfe": arguments.top_def or newest(PROJECT_ROOT / "build/wfe", "*.def"),
    }
    failures = []
    shares = {}
    for level, layout in layouts.items():
        if layout is None or not layout.exists():
            failures.append(f"{level}: no layout at {layout or 'build/' + level + '/*.def'}")
            continue
        try:
            shares[level] = split(count_masters(layout))
        except (OSError, ValueError) as error:
            failures.append(str(error))
            continue
        print(f"{level}: {layout}")
    if len(shares) == len(layouts):
        block = Counter()
        for key, count in shares["wfe_chan"].items():
            block[key] += COPIES * count
        block.update(shares["wfe"])
        shares[f"block ({COPIES} x wfe_chan + wfe)"] = block

    print("Standard cells exclude fill, decap and tap cells, and the macros and partitions.")
    print()
    print(f"{'level':32} {'cells':>8} {'SLVT':>8} {'share':>7} {'fill/tap':>9}")
    for level, share in shares.items():
        percent = 100.0 * share["slvt"] / share["cells"] if share["cells"] else 0.0
        print(f"{level:32} {share['cells']:8d} {share['slvt']:8d} {percent:6.1f}% {share['fill and tap']:9d}")
        if not share["cells"]:
            failures.append(f"{level}: no standard cells found")
        elif percent > arguments.max_share:
            failures.append(f"{level}: SLVT share {percent:.1f}% above {arguments.max_share:g}%")
    print(f"limit: {arguments.max_share:g}%")
    finish(failures)


if __name__ == "__main__":
    sys.exit(main())

import argparse
import re
import sys
from pathlib import Path

from session import PROJECT_ROOT, SCRIPT_DIR, CheckError, finish, newest, run_tcl, spef_beside

CORNER_TAGS = {"slow": "SS", "fast": "FF"}
PARTITIONS = [f"u_chan{index}" for index in range(8)]

TREE_LINE = re.compile(r"^tree (\S+) (ideal|partial|built|none) (\d+) (\d+)$")
LATENCY_LINE = re.compile(r"^latency (\S+) registers (\d+) (-?[0-9.]+) (-?[0-9.]+)$")
PIN_LINE = re.compile(r"^pin (u_chan\d)/(core_clk|ch_clk) (\S+) (-?[0-9.]+)$")


def measure(level, corner, layout, spef, out, threads):
    """Tree state, register latency range of each clock, and the top's partition pins."""
    lines = run_tcl("openroad", SCRIPT_DIR / "clocks.tcl", out / f"clocks_{level}_{corner}.log", threads,
                    {"LEVEL": level, "CORNER": corner, "LAYOUT_DEF": layout, "LAYOUT_SPEF": spef or ""})
    result = {"trees": {}, "registers": {}, "pins": {}, "notes": [], "problems": []}
    for line in lines:
        if line.startswith(("corner ", "input ", "parasitics ", "clocks ")):
            result["notes"].append(line)
        elif line.startswith("tree "):
            match = TREE_LINE.match(line)
            if match:
                result["trees"][match.group(1)] = (match.group(2), int(match.group(4)))
            else:
                result["problems"].append(f"{level}: unparsed line '{line}'")
        elif line.startswith("latency "):
            match = LATENCY_LINE.match(line)
            if match:
                result["registers"][match.group(1)] = (int(match.group(2)), float(match.group(3)), float(match.group(4)))
            else:
                result["problems"].append(f"{level}: unparsed line '{line}'")
        elif line.startswith("pin "):
            match = PIN_LINE.match(line)
            if match:
                result["pins"][(match.group(1), match.group(2))] = (match.group(3), float(match.group(4)))
            else:
                result["problems"].append(f"{level}: unparsed line '{line}'")
        elif line.startswith("unclocked "):
            result["problems"].append(f"{level}: {line}")
    if not result["trees"]:
        result["problems"].append(f"{level}: no clock found")
    return result


def ideal_clocks(level, result):
    return [name for name, (state, _) in result["trees"].items() if state in ("ideal", "partial")]


def main():
    parser = argparse.ArgumentParser(description="Clock insertion and skew across the partition and the top")
    parser.add_argument("--partition-def", type=Path, help="default: the newest DEF in build/wfe_chan")
    parser.add_argument("--partition-spef", type=Path, help="default: the SPEF of the same stage, if any")
    parser.add_argument("--top-def", type=Path, help="default: the newest DEF in build/wfe")
    parser.add_argument("--top-spef", type=Path, help="default: the SPEF of the same stage, if any")
    parser.add_argument("--corners", nargs="+", default=["slow"], choices=sorted(CORNER_TAGS))
    parser.add_argument("--core-insertion", type=float, default=600.0, help="ps")
    parser.add_argument("--core-skew", type=float, default=100.0, help="ps, also cfg_clk against core_clk")
    parser.add_argument("--channel-insertion", type=float, default=350.0, help="ps")
    parser.add_argument("--channel-skew", type=float, default=80.0, help="ps")
    parser.add_argument("--out", type=Path, default=PROJECT_ROOT / "build/checks-sta/clocks")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    layouts = {
        "wfe_chan": (arguments.partition_def or newest(PROJECT_ROOT / "build/wfe_chan", "*.def"), arguments.partition_spef),
        "wfe": (arguments.top_def or newest(PROJECT_ROOT / "build/wfe", "*.def"), arguments.top_spef),
    }
    failures = []
    for level, (layout, _) in layouts.items():
        if layout is None or not layout.exists():
            failures.append(f"{level}: no layout at {layout or 'build/' + level + '/*.def'}")
    if failures:
        finish(failures)

    print("Latency is the late arrival of the rising edge at every register and macro clock pin.")
    print("Skew is the spread of those arrivals over all pins of the clock, OCV derates included.")
    for corner in arguments.corners:
        tag = CORNER_TAGS[corner]
        results = {}
        for level, (layout, spef) in layouts.items():
            try:
                results[level] = measure(level, corner, layout, spef or spef_beside(layout), arguments.out,
                                         arguments.threads)
            except CheckError as error:
                failures.append(f"{tag}: {error}")
                continue
            for note in results[level]["notes"]:
                print(f"{tag} {level} {note}")
            failures.extend(f"{tag}: {problem}" for problem in results[level]["problems"])
            for name in ideal_clocks(level, results[level]):
                state, bare = results[level]["trees"][name]
                failures.append(f"{tag} {level}: {name} has no tree above {bare} register clock pins ({state}), "
                                "so its insertion and skew cannot be measured")
        partition = results.get("wfe_chan")
        top = results.get("wfe")

        print()
        print(f"{'corner':6} {'clock':10} {'span':24} {'pins':>6} {'min (ps)':>9} {'max (ps)':>9} {'skew (ps)':>9}")

        def row(clock, span, count, low, high):
            print(f"{tag:6} {clock:10} {span:24} {count:6d} {low:9.1f} {high:9.1f} {high - low:9.1f}")

        # PARTITION ALONE
        if partition and not ideal_clocks("wfe_chan", partition):
            for clock in ("core_clk", "ch_clk"):
                if clock not in partition["registers"]:
                    failures.append(f"{tag} wfe_chan: no latency for {clock}")
                    continue
                row(clock, "partition from its port", *partition["registers"][clock])

        # TOP ALONE
        if top and not ideal_clocks("wfe", top):
            for clock in ("core_clk", "cfg_clk"):
                if clock not in top["registers"]:
                    failures.append(f"{tag} wfe: no latency for {clock}")
                    continue
                row(clock, "top registers", *top["registers"][clock])

        if not (partition and top) or ideal_clocks("wfe_chan", partition) or ideal_clocks("wfe", top):
            failures.append(f"{tag}: both levels need a built tree for the figures across the hierarchy")
            continue
        missing = [(name, port) for name in PARTITIONS for port in ("core_clk", "ch_clk") if (name, port) not in top["pins"]]
        if missing or "core_clk" not in partition["registers"] or "ch_clk" not in partition["registers"]:
            failures.append(f"{tag}: partition pins or latencies missing: {missing}")
            continue

        # ACROSS BOTH LEVELS
        # Each copy adds the top's arrival at its clock pin to the partition's
        # own range, which every copy shares.
        core_count, core_low, core_high = partition["registers"]["core_clk"]
        top_count, top_low, top_high = top["registers"]["core_clk"]
        lows = [top_low] + [top["pins"][(name, "core_clk")][1] + core_low for name in PARTITIONS]
        highs = [top_high] + [top["pins"][(name, "core_clk")][1] + core_high for name in PARTITIONS]
        core_all = (top_count + len(PARTITIONS) * core_count, min(lows), max(highs))
        row("core_clk", "top and 8 partitions", *core_all)
        if core_all[2] > arguments.core_insertion:
            failures.append(f"{tag} core_clk: insertion {core_all[2]:.1f} ps above {arguments.core_insertion:.0f}")
        if core_all[2] - core_all[1] > arguments.core_skew:
            failures.append(f"{tag} core_clk: skew {core_all[2] - core_all[1]:.1f} ps above {arguments.core_skew:.0f}")

        cfg_count, cfg_low, cfg_high = top["registers"]["cfg_clk"]
        pair = (cfg_count + core_all[0], min(cfg_low, core_all[1]), max(cfg_high, core_all[2]))
        row("cfg+core", "cfg_clk against core_clk", *pair)
        if pair[2] - pair[1] > arguments.core_skew:
            failures.append(f"{tag} cfg_clk: skew against core_clk {pair[2] - pair[1]:.1f} ps above {arguments.core_skew:.0f}")

        channel_count, channel_low, channel_high = partition["registers"]["ch_clk"]
        for name in PARTITIONS:
            clock, offset = top["pins"][(name, "ch_clk")]
            span = (channel_count, offset + channel_low, offset + channel_high)
            row(clock, f"{name} from ch_clk port", *span)
            if span[2] > arguments.channel_insertion:
                failures.append(f"{tag} {name} ch_clk: insertion {span[2]:.1f} ps above {arguments.channel_insertion:.0f}")
            if span[2] - span[1] > arguments.channel_skew:
                failures.append(f"{tag} {name} ch_clk: skew {span[2] - span[1]:.1f} ps above {arguments.channel_skew:.0f}")

    print(f"limits: core_clk insertion {arguments.core_insertion:.0f} ps and skew {arguments.core_skew:.0f} ps, "
          f"ch_clk insertion {arguments.channel_insertion:.0f} ps and skew {arguments.channel_skew:.0f} ps")
    finish(failures)


if __name__ == "__main__":
    sys.exit(main())

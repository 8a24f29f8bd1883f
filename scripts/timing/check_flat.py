import argparse
import re
import sys
from pathlib import Path

from session import PROJECT_ROOT, SCRIPT_DIR, CheckError, finish, run_tcl

CORNER_TAGS = {"slow": "SS", "fast": "FF"}
SLACK_LINE = re.compile(r"^slack (max|min) (-?[0-9.]+) (\S+) (\S+)$")
REFERENCE_LINE = re.compile(r"^reference (ch_clk\d) pin (-?[0-9.]+) registers (-?[0-9.]+) signoff (-?[0-9.]+)$")
FAMILY_LINE = re.compile(r"^family (\S+) (-?[0-9.]+) (-?[0-9.]+)$")


def write_top_netlist(layout, out, threads):
    """The top's netlist from its layout, for a top with no netlist of its own yet."""
    netlist = out / f"{layout.stem}.v"
    run_tcl("openroad", SCRIPT_DIR / "netlist.tcl", out / f"netlist_{layout.stem}.log", threads,
            {"LEVEL": "wfe", "CORNER": "slow", "LAYOUT_DEF": layout, "NETLIST": netlist})
    return netlist


def measure(mode, corner, inputs, out, threads):
    lines = run_tcl("sta", SCRIPT_DIR / "flat.tcl", out / f"flat_{mode}_{corner}.log", threads,
                    dict(inputs, LEVEL="flat", MODE=mode, CORNER=corner))
    notes = [line for line in lines if line.startswith(("corner ", "input ", "parasitics ", "clocks "))]
    slacks = {}
    families = []
    references = []
    problems = []
    if "clocks ideal" in lines:
        problems.append(f"{mode} {CORNER_TAGS[corner]}: clocks are ideal, because a level has no built tree")
    for line in lines:
        if line.startswith("slack "):
            match = SLACK_LINE.match(line)
            if match:
                slacks[match.group(1)] = (float(match.group(2)), match.group(3), match.group(4))
            else:
                problems.append(f"{mode} {CORNER_TAGS[corner]}: unparsed line '{line}'")
        if line.startswith("reference "):
            match = REFERENCE_LINE.match(line)
            if match:
                references.append((match.group(1),) + tuple(float(match.group(n)) for n in (2, 3, 4)))
            else:
                problems.append(f"{mode} {CORNER_TAGS[corner]}: unparsed line '{line}'")
        if line.startswith("family "):
            match = FAMILY_LINE.match(line)
            if match:
                families.append((match.group(1), float(match.group(2)), float(match.group(3))))
            else:
                problems.append(f"{mode} {CORNER_TAGS[corner]}: unparsed line '{line}'")
    if "clocks ideal" not in lines and len(references) != 8:
        problems.append(f"{mode} {CORNER_TAGS[corner]}: {len(references)} channel references measured, not 8")
    if len(families) != 3:
        problems.append(f"{mode} {CORNER_TAGS[corner]}: {len(families)} channel port families timed, not 3")
    for side in ("max", "min"):
        if side not in slacks:
            problems.append(f"{mode} {CORNER_TAGS[corner]}: no {'setup' if side == 'max' else 'hold'} path timed")
    return slacks, families, references, notes, problems


def partition_arrival(path):
    """The partition's mean ch_clk arrival past its pin, from the file beside its view."""
    if not path.exists():
        return None
    for line in path.read_text().splitlines():
        match = re.match(r"^ch_clk (-?[0-9.]+)$", line)
        if match:
            return float(match.group(1))
    return None


def main():
    parser = argparse.ArgumentParser(description="Flat timing of the top with every partition copy linked")
    parser.add_argument("--top-netlist", type=Path, default=PROJECT_ROOT / "build/wfe/final.v")
    parser.add_argument("--top-def", type=Path, help="write the top's netlist from this layout instead")
    parser.add_argument("--top-spef", type=Path, default=PROJECT_ROOT / "build/wfe/final.spef")
    parser.add_argument("--partition-netlist", type=Path, default=PROJECT_ROOT / "build/wfe_chan/final.v")
    parser.add_argument("--partition-spef", type=Path, default=PROJECT_ROOT / "build/wfe_chan/final.spef")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"], choices=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=sorted(CORNER_TAGS))
    parser.add_argument("--min-setup", type=float, default=0.0, help="least setup slack, ps")
    parser.add_argument("--min-hold", type=float, default=0.0, help="least hold slack, ps")
    parser.add_argument("--partition-views", type=Path, default=PROJECT_ROOT / "build/wfe_chan/abstract",
                        help="folder of the partition's views, whose wfe_chan_TAG.arrivals the top's constraints read")
    parser.add_argument("--reference-tolerance", type=float, default=10.0,
                        help="largest difference, ps, between the flat mean channel clock arrival and the top's reference")
    parser.add_argument("--out", type=Path, default=PROJECT_ROOT / "build/checks-sta/flat")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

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
        "TOP_NETLIST": top_netlist,
        "CHAN_NETLIST": arguments.partition_netlist,
        "TOP_SPEF": "" if missing else arguments.top_spef,
        "CHAN_SPEF": "" if missing else arguments.partition_spef,
    }

    rows = []
    family_rows = []
    reference_rows = []
    for mode in arguments.modes:
        for corner in arguments.corners:
            tag = CORNER_TAGS[corner]
            try:
                slacks, families, references, notes, problems = measure(mode, corner, inputs, arguments.out, arguments.threads)
            except CheckError as error:
                failures.append(f"{mode} {tag}: {error}")
                continue
            for note in notes:
                print(f"{mode} {tag} {note}")
            failures.extend(problems)
            if references:
                arrival = partition_arrival(arguments.partition_views / f"wfe_chan_{tag}.arrivals")
                if arrival is None:
                    failures.append(f"{mode} {tag}: no ch_clk arrival in {arguments.partition_views}/wfe_chan_{tag}.arrivals")
                for clock, pin, registers, signoff in references:
                    # The top's estimate of the partition's registers, and the
                    # earlier and later of its two references; the flat mean
                    # must lie within the tolerance of that estimate.
                    model = pin + arrival if arrival is not None else float("nan")
                    offset = registers - model
                    earlier, later = min(signoff, model), max(signoff, model)
                    reference_rows.append((mode, tag, clock, pin, signoff, registers, model, earlier, later, offset))
                    if arrival is None or abs(offset) > arguments.reference_tolerance:
                        failures.append(f"{mode} {tag}: {clock} flat mean {registers:.1f} ps, top reference "
                                        f"{pin:.1f} + {arrival if arrival is not None else float('nan'):.1f} ps, "
                                        f"{offset:+.1f} ps apart")
            for family in families:
                family_rows.append((mode, tag) + family)
            if "max" in slacks and "min" in slacks:
                rows.append((mode, tag, slacks["max"], slacks["min"]))
                if slacks["max"][0] < arguments.min_setup:
                    failures.append(f"{mode} {tag}: setup WNS {slacks['max'][0]:.1f} ps, "
                                    f"{slacks['max'][1]} -> {slacks['max'][2]}")
                if slacks["min"][0] < arguments.min_hold:
                    failures.append(f"{mode} {tag}: hold WNS {slacks['min'][0]:.1f} ps, "
                                    f"{slacks['min'][1]} -> {slacks['min'][2]}")

    print()
    print(f"{'mode':6} {'corner':6} {'setup WNS (ps)':>14} {'hold WNS (ps)':>13}")
    for mode, tag, setup, hold in rows:
        print(f"{mode:6} {tag:6} {setup[0]:14.1f} {hold[0]:13.1f}")
    print()
    print(f"{'mode':6} {'corner':6} {'family':14} {'setup (ps)':>10} {'hold (ps)':>10}")
    for mode, tag, family, setup, hold in family_rows:
        print(f"{mode:6} {tag:6} {family:14} {setup:10.1f} {hold:10.1f}")
    print()
    print(f"{'mode':6} {'corner':6} {'channel':8} {'pin':>7} {'sign-off':>9} {'registers':>10} {'top est.':>9} "
          f"{'earlier':>8} {'later':>8} {'est. off':>9}")
    for mode, tag, clock, pin, signoff, registers, model, earlier, later, offset in reference_rows:
        print(f"{mode:6} {tag:6} {clock:8} {pin:7.1f} {signoff:9.1f} {registers:10.1f} {model:9.1f} "
              f"{earlier:8.1f} {later:8.1f} {offset:+9.1f}")
    print("reference: all ps, flat. pin: arrival at the driver of the partition's clock pin; sign-off: the reference "
          "that sign-off reads at the top (the pin in func, the top's own scan_clk registers in shift); registers: "
          "the flat mean at the partition's registers; top est.: the pin plus the partition's own arrival, which the "
          "top's constraints take for the registers; earlier and later: the top's two references, from which its "
          "input minimums and output maximums, and its input maximums and output minimums, count.")
    print(f"reference: flat mean within {arguments.reference_tolerance:g} ps of the top's estimate, in both modes")
    print(f"limits: setup slack at least {arguments.min_setup:g} ps, hold slack at least {arguments.min_hold:g} ps")
    finish(failures)


if __name__ == "__main__":
    sys.exit(main())

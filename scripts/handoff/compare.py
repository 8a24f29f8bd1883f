import argparse
import hashlib
import json
import pathlib
import sys

parser = argparse.ArgumentParser(description="Compare the read-back slack of the top with its sign-off figures.")
parser.add_argument("results", nargs="+", type=pathlib.Path, help="read-back files: MODE CORNER SETUP HOLD, in ps")
parser.add_argument("--report", type=pathlib.Path, help="the top's sign-off report.json")
parser.add_argument("--figure", action="append", default=[], help="NAME=NS, as named in the report, taking precedence")
parser.add_argument("--judged", action="append", default=[],
                    help="NAME=FILE, a file that the report must have judged under that name, with the same content")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference allowed, ps")
arguments = parser.parse_args()

failed = False
figures = {}
if arguments.report:
    report = json.loads(arguments.report.read_text())
    figures.update(report["figures"])
    for entry in arguments.judged:
        name, path = entry.split("=")
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 22), b""):
                digest.update(block)
        judged = report["inputs"].get(name)
        same = judged == digest.hexdigest()
        print(f"sign-off judged {name}: {'the same file' if same else 'another file' if judged else 'nothing'}"
              + ("" if same else f", not {path}"))
        failed = failed or not same
for entry in arguments.figure:
    name, value = entry.split("=")
    figures[name] = float(value)

print(f"{'mode':<6} {'corner':<6} {'check':<6} {'read-back':>10} {'sign-off':>10} {'difference':>11}   (ps)")
for path in arguments.results:
    mode, corner, setup, hold = path.read_text().split()
    for check, value in (("setup", float(setup)), ("hold", float(hold))):
        name = f"{check}_slack_{mode}_{corner}_ns"
        if name not in figures:
            print(f"{mode:<6} {corner:<6} {check:<6} {value:>10.1f} {'missing':>10}   no figure {name}")
            failed = True
            continue
        reference = figures[name] * 1000
        difference = value - reference
        flag = "" if abs(difference) <= arguments.tolerance else "   over the tolerance"
        failed = failed or bool(flag)
        print(f"{mode:<6} {corner:<6} {check:<6} {value:>10.1f} {reference:>10.1f} {difference:>+11.1f}{flag}")

sys.exit(1 if failed else 0)

import argparse
import hashlib
import pathlib
import subprocess

parser = argparse.ArgumentParser(description="List the hand-off views with their sizes and checksums.")
parser.add_argument("--dir", required=True, type=pathlib.Path)
parser.add_argument("--levels", nargs="+", required=True)
parser.add_argument("--run", required=True)
parser.add_argument("--commit", required=True)
parser.add_argument("--root", required=True, help="the checkout that made the views")
parser.add_argument("--note", action="append", default=[])
parser.add_argument("--out", required=True, type=pathlib.Path)
arguments = parser.parse_args()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


changed = subprocess.run(["git", "-C", arguments.root, "status", "--porcelain", "--untracked-files=no"],
                         capture_output=True, text=True, check=True).stdout.split("\n")
changed = [line for line in changed if line.strip()]

files = sorted(path for level in arguments.levels for path in (arguments.dir / level).iterdir() if path.is_file())
if not files:
    raise SystemExit("manifest: no views")

lines = [
    "# Hand-off views, written by make handoff (scripts/handoff/manifest.py).",
    f"# run {arguments.run}, commit {arguments.commit}"
    + (f", with {len(changed)} tracked files changed in the checkout" if changed else ""),
]
lines += [f"# {note}" for note in arguments.note]
lines.append("#")
width = max(len(str(path.relative_to(arguments.dir))) for path in files)
lines.append(f"# {'file':<{width - 2}} {'bytes':>12}  sha256{' ' * 58}  run  commit")
for path in files:
    name = str(path.relative_to(arguments.dir))
    lines.append(f"{name:<{width}} {path.stat().st_size:>12}  {sha256(path)}  {arguments.run}  {arguments.commit}")

arguments.out.write_text("\n".join(lines) + "\n")
print(f"manifest: {len(files)} files in {arguments.out}")

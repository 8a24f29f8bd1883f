import os
import subprocess
import sys
from pathlib import Path

PROJECT_ROOT = Path(__file__).resolve().parents[2]
SCRIPT_DIR = Path(__file__).resolve().parent
MAX_THREADS = 4


class CheckError(Exception):
    pass


def run_tcl(executable, script, log, threads, variables):
    """Run one OpenROAD or OpenSTA session and return its output lines."""
    if threads > MAX_THREADS:
        raise CheckError(f"{threads} threads asked for, at most {MAX_THREADS} allowed")
    environment = dict(os.environ, PROJECT_ROOT=str(PROJECT_ROOT))
    environment.update({key: str(value) for key, value in variables.items()})
    command = [executable, "-no_init", "-no_splash", "-threads", str(threads), "-exit", str(script)]
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        result = subprocess.run(command, cwd=PROJECT_ROOT, env=environment, stdout=stream,
                                stderr=subprocess.STDOUT, text=True)
    lines = log.read_text().splitlines()
    # A Tcl error ends the session early, and OpenROAD does not always say so
    # in its exit code, so the script's last line must be there as well.
    errors = [line for line in lines if line.startswith("Error") or "[ERROR" in line]
    if result.returncode != 0 or errors or "done" not in lines:
        shown = errors[-5:] or lines[-5:]
        raise CheckError(f"{script.name} failed (exit {result.returncode}), see {log}:\n  " + "\n  ".join(shown))
    return lines


def newest(folder, pattern):
    candidates = sorted(Path(folder).glob(pattern), key=lambda path: path.stat().st_mtime)
    return candidates[-1] if candidates else None


def spef_beside(layout):
    """The SPEF of the same stage, if the flow wrote one."""
    spef = layout.with_suffix(".spef")
    return spef if spef.exists() else None


def finish(failures):
    for failure in failures:
        print(f"FAIL: {failure}")
    if failures:
        sys.exit(1)
    print("PASS")

# ============================================================================
# checklib.py  Shared helpers of the project's own checks
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


class CannotRun(Exception):
    pass


def design():
    path = ROOT / "design.json"
    try:
        return json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise CannotRun(f"cannot read {path}: {error}")


def need_file(path, what):
    path = Path(path)
    if not path.is_file() or path.stat().st_size == 0:
        raise CannotRun(f"{what} {path} is missing or empty")
    return path


def run(command, log, timeout, cwd=ROOT):
    log = Path(log)
    log.parent.mkdir(parents=True, exist_ok=True)
    with open(log, "w") as stream:
        stream.write(" ".join(str(part) for part in command) + "\n")
        stream.flush()
        try:
            result = subprocess.run([str(part) for part in command], cwd=cwd, stdout=stream,
                                    stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CannotRun(f"{command[0]} ran past {timeout} s, see {log}")
        except OSError as error:
            raise CannotRun(f"cannot start {command[0]}: {error}")
    return result.returncode, log.read_text(errors="replace")


def finish(name, misses, notes=()):
    for note in notes:
        print(f"note: {note}")
    for miss in misses:
        print(f"MISS {miss}")
    if misses:
        print(f"{name} FAIL ({len(misses)} misses)")
        sys.exit(1)
    print(f"{name} PASS")
    sys.exit(0)


def main_guard(name, body):
    # A missing input, a crash or a time-out fails the check like a miss.
    try:
        body()
    except CannotRun as error:
        print(f"MISS cannot run: {error}")
        print(f"{name} FAIL (cannot run)")
        sys.exit(2)
    except SystemExit:
        raise
    except Exception as error:
        print(f"MISS cannot run: {type(error).__name__}: {error}")
        print(f"{name} FAIL (crash)")
        sys.exit(2)

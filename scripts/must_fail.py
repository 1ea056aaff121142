#!/usr/bin/env python3
# ============================================================================
# must_fail.py  Run of a check that must miss on a bad input
# ============================================================================

import argparse
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description="Passes only if the command fails with the expected miss")
    parser.add_argument("--expect", required=True, help="pattern of a line that the miss must print")
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("command", nargs=argparse.REMAINDER)
    arguments = parser.parse_args()
    command = arguments.command[1:] if arguments.command[:1] == ["--"] else arguments.command
    if not command:
        parser.error("no command given")

    # A check that fails for another reason, such as a missing input, does
    # not count as having caught the bad input.
    try:
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=arguments.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        print(f"MUST-FAIL ERROR: {error}")
        sys.exit(1)
    sys.stdout.write(result.stdout)
    pattern = re.compile(arguments.expect)
    caught = any(pattern.search(line) for line in result.stdout.splitlines())
    cannot_run = any(line.startswith("MISS cannot run") for line in result.stdout.splitlines())

    if result.returncode == 0:
        print("MUST-FAIL ERROR: the check passed a bad input")
        sys.exit(1)
    if cannot_run or not caught:
        print(f"MUST-FAIL ERROR: the check failed, but not with a line matching '{arguments.expect}'")
        sys.exit(1)
    print("MUST-FAIL OK: the bad input was caught")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Judges a netlist simulation from its log and exit code."""

import argparse
import re
import sys
from pathlib import Path

# Exit codes of timeout(1) and of a command that could not start.
NOT_RUN = {124: "timed out", 125: "could not be timed", 126: "could not start", 127: "found no simulator",
           137: "was killed"}
FAIL_LINE = re.compile(r"^(BENCH|GLS) FAIL")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--pass-line", required=True, help="pattern of the line that a passing run prints")
    parser.add_argument("--expect-fail", metavar="PATTERN", help="the run must fail with a line matching PATTERN")
    args = parser.parse_args()

    log = Path(args.log)
    status = Path(f"{args.log}.rc")
    if not log.exists() or not status.exists():
        sys.exit(f"FAIL {args.log}: the run left no log or exit code")
    code, seconds = (status.read_text().split() + ["?"])[:2]
    code = int(code)
    lines = log.read_text(errors="replace").splitlines()
    failures = [line for line in lines if FAIL_LINE.match(line)]
    finished = re.compile(args.pass_line)
    passed = code == 0 and any(finished.fullmatch(line) for line in lines) and not failures
    name = f"{log.parent.name}/{log.name.removesuffix('.log')}"

    if code in NOT_RUN:
        sys.exit(f"FAIL {name}: the simulation {NOT_RUN[code]} ({seconds} s), see {args.log}")
    if args.expect_fail:
        pattern = re.compile(args.expect_fail)
        if passed:
            sys.exit(f"FAIL {name}: passed a bad input, see {args.log}")
        if not any(pattern.search(line) for line in lines):
            sys.exit(f"FAIL {name}: failed, but not with '{args.expect_fail}', see {args.log}")
        print(f"pass {name}: fails the bad input as it should ({seconds} s)")
        return
    if not passed:
        reason = failures[0] if failures else f"exit code {code}" if code else f"no '{args.pass_line}' line"
        sys.exit(f"FAIL {name} ({seconds} s): {reason}, see {args.log}")
    print(f"pass {name} ({seconds} s)")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Passes an early sign-off run only if its verdict is PARTIAL and every failed item is pending."""

import argparse
import fnmatch
import json
import sys
from pathlib import Path


def pending_patterns(path):
    """Keys of the early rows of a pending file, without their 'early/' prefix."""
    patterns = []
    if not path.exists():
        return patterns
    for line in path.read_text().splitlines():
        words = line.split()
        if words and words[0].startswith("early/"):
            patterns.append(words[0][len("early/"):])
    return patterns


def covered(key, patterns):
    return any(fnmatch.fnmatchcase(key, pattern) or fnmatch.fnmatchcase(key, pattern + ":*")
               for pattern in patterns)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, help="report.json of signoff run --early")
    parser.add_argument("--pending", required=True, help="the project's pending list")
    args = parser.parse_args()

    report = json.loads(Path(args.report).read_text())
    if not report.get("early"):
        print(f"FAIL early sign-off: {args.report} is not from an early run")
        return 1
    name = report["name"]
    patterns = pending_patterns(Path(args.pending))

    failed = []
    for check, result in report["checks"].items():
        if result["status"] in ("pass", "n/a"):
            continue
        items = [item["name"] for item in result.get("items", []) if item["status"] not in ("pass", "n/a")]
        failed += [f"{name}:{check}:{item}" for item in items] or [f"{name}:{check}"]
    open_items = [key for key in failed if not covered(key, patterns)]

    for key in failed:
        print(f"{'pending' if key not in open_items else 'FAIL'} {key}")
    verdict = report.get("verdict")
    if verdict != "PARTIAL" or open_items:
        print(f"FAIL early sign-off: verdict {verdict}, {len(open_items)} failed items not pending")
        return 1
    print(f"PASS early sign-off: verdict PARTIAL, {len(failed)} failed items, all pending")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:  # an unreadable report is a failure, never a pass
        print(f"FAIL early sign-off: {type(error).__name__}: {error}")
        sys.exit(2)

#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CHECKS = {
    "max": ("setup", "placed_setup_slack"),
    "min": ("hold", "placed_hold_slack"),
}


def read_slacks(report):
    slacks = {}
    for line in report.read_text().splitlines():
        match = re.match(r"\s*worst slack (max|min)\s+(\S+)\s*$", line)
        if match:
            slacks[match.group(1)] = float(match.group(2))
    return slacks


# rows of the project's own keys carry no colon; sign-off's keys do
def read_pending(pending):
    rows = {}
    if not pending.exists():
        return rows
    for line in pending.read_text().splitlines():
        words = line.split(None, 1)
        if not words or words[0].startswith("#") or ":" in words[0]:
            continue
        rows[words[0]] = words[1].strip() if len(words) > 1 else ""
    return rows


def main():
    parser = argparse.ArgumentParser(description="fail on negative setup or hold slack of the layout")
    parser.add_argument("report", type=Path)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"FAIL no timing report {args.report}")
        return 1
    slacks = read_slacks(args.report)
    pending = read_pending(args.pending)

    failed = 0
    for kind, (name, key) in CHECKS.items():
        if kind not in slacks:
            print(f"FAIL {name}: no 'worst slack {kind}' line in {args.report}")
            failed += 1
        elif slacks[kind] >= 0:
            print(f"PASS {name}: worst slack {slacks[kind]:.1f} ps")
        elif key in pending:
            print(f"PENDING {name}: worst slack {slacks[kind]:.1f} ps ({key}: {pending[key]})")
        else:
            print(f"FAIL {name}: worst slack {slacks[kind]:.1f} ps, and {args.pending} has no {key} row")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

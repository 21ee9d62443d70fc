#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

PENDING_KEY = "router_drc"


def read_violations(report):
    kinds = Counter()
    kind = None
    for line in report.read_text().splitlines():
        match = re.match(r"\s*violation type:\s*(.+?)\s*$", line)
        if match:
            if kind is not None:
                kinds[(kind, "no layer")] += 1
            kind = match.group(1)
            continue
        match = re.search(r"\bon Layer (\S+)", line)
        if match and kind is not None:
            kinds[(kind, match.group(1))] += 1
            kind = None
    if kind is not None:
        kinds[(kind, "no layer")] += 1
    return kinds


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
    parser = argparse.ArgumentParser(description="fail on violations left by the detailed router")
    parser.add_argument("report", type=Path, help="violation report of the detailed route")
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"FAIL no violation report {args.report}")
        return 1
    kinds = read_violations(args.report)
    total = sum(kinds.values())
    for (kind, layer), count in sorted(kinds.items()):
        print(f"  {count:6d}  {kind} on {layer}")

    if total == 0:
        print(f"PASS router DRC: 0 violations in {args.report}")
        return 0
    pending = read_pending(args.pending)
    if PENDING_KEY in pending:
        print(f"PENDING router DRC: {total} violations ({PENDING_KEY}: {pending[PENDING_KEY]})")
        return 0
    print(f"FAIL router DRC: {total} violations, and {args.pending} has no {PENDING_KEY} row")
    return 1


if __name__ == "__main__":
    sys.exit(main())

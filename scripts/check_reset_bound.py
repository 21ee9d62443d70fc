#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path

from check_slack import read_pending

PENDING_KEY = "reset_gate_slack"


def read_rows(report):
    rows = []
    for line in report.read_text().splitlines()[1:]:
        words = line.split()
        if len(words) == 4 and words[3] == "none":
            rows.append({"corner": words[0], "port": words[1], "gate": words[2], "slack": None})
        elif len(words) == 7:
            rows.append({
                "corner": words[0], "port": words[1], "gate": words[2], "arrival": float(words[3]),
                "required": float(words[4]), "slack": float(words[5]), "clear": words[6],
            })
    return rows


def main():
    parser = argparse.ArgumentParser(description="fail where a reset's assertion misses its bound at a ready or valid gate")
    parser.add_argument("report", type=Path)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--pending", type=Path, default=Path("signoff/pending"))
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"FAIL no reset bound report {args.report}")
        return 1
    rows = read_rows(args.report)
    pending = read_pending(args.pending)

    failed = 0
    for corner in args.corners:
        if not any(row["corner"] == corner for row in rows):
            print(f"FAIL {corner}: no gate in {args.report}")
            failed += 1
    for row in rows:
        name = f"{row['corner']} {row['port']} to {row['gate']}"
        if row["slack"] is None:
            print(f"FAIL {name}: no timed path")
            failed += 1
            continue
        figure = f"slack {row['slack']:.1f} ps (arrival {row['arrival']:.1f} ps, bound {row['required']:.1f} ps)"
        if row["clear"] == "-":
            print(f"FAIL {name}: {figure}, not through a synchronizer's clear")
            failed += 1
        elif row["slack"] >= 0:
            print(f"PASS {name}: {figure}, through {row['clear']}")
        elif PENDING_KEY in pending:
            print(f"PENDING {name}: {figure} ({PENDING_KEY}: {pending[PENDING_KEY]})")
        else:
            print(f"FAIL {name}: {figure}, misses the bound, and {args.pending} has no {PENDING_KEY} row")
            failed += 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
